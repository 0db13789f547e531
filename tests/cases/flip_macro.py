#!/usr/bin/env python3
"""Copy a placed DEF with the first mirrored (FS) macro turned upright (N), pins away from the logic."""

import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
pattern = re.compile(r"(- \S+ RM_IHPSG13_\S+ \+ FIXED \( -?\d+ -?\d+ \)) FS ;")
flipped, count = pattern.subn(r"\1 N ;", text, count=1)
if count != 1:
    sys.exit(f"no mirrored macro in {source}")
open(target, "w").write(flipped)
print(f"{target}: {pattern.search(text).group(1).split()[1]} turned from FS to N")

#!/usr/bin/env python3
"""Copy an RTL file with one register left out of its reset branch."""

import re
import sys

source, register, target = sys.argv[1:4]
text = open(source).read()
pattern = re.compile(r"(if \(!\w*rst_n\w*\) begin\n(?:(?!\bend\b).)*?)^\s*" + re.escape(register) + r" <= [^;]*;\n",
                     re.S | re.M)
cut, count = pattern.subn(r"\1", text, count=1)
if count != 1:
    sys.exit(f"{source}: no reset of {register}")
open(target, "w").write(cut)
print(f"{target}: {register} no longer reset")

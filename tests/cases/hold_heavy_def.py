#!/usr/bin/env python3
"""Copy a placed DEF with every plain buffer turned into a delay cell, so that hold buffers exceed the limit."""

import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
heavy, count = re.subn(r"(^\s*- \S+ )sg13g2_buf_\d+ ", r"\1sg13g2_dlygate4sd3_1 ", text, flags=re.M)
if count == 0:
    sys.exit(f"no plain buffer in {source}")
open(target, "w").write(heavy)
print(f"{target}: {count} buffers turned into delay cells")

#!/usr/bin/env python3
"""Write damaged copies of the kit's views that the kit update must refuse: extraction rules without
Metal4, and a slow Liberty without the banned sg13g2_dlygate4sd2_1."""

import os
import re
import sys
from pathlib import Path

platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2"
out = Path(sys.argv[1])
out.mkdir(parents=True, exist_ok=True)

rules = (platform / "rcx_patterns.rules").read_text()
cut = re.sub(r"^Metal 4 .*?(?=^Metal 5 )", "", rules, count=1, flags=re.M | re.S)
if cut == rules:
    sys.exit("the rules have no Metal 4 tables to drop")
(out / "no_metal4.rules").write_text(cut)

lib = (platform / "lib/sg13g2_stdcell_slow_1p08V_125C.lib").read_text()
cells = [match.start() for match in re.finditer(r"^ *cell \(", lib, re.M)]
start = re.search(r"^ *cell \(sg13g2_dlygate4sd2_1\)", lib, re.M).start()
end = min(at for at in cells if at > start)
(out / "no_dlygate4sd2_1.lib").write_text(lib[:start] + lib[end:])
print(f"{out}: no_metal4.rules, no_dlygate4sd2_1.lib")

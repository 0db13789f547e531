#!/usr/bin/env python3
"""Hold a placed layout to its constraints, macro legality and supply connections."""
import argparse
import re
import subprocess
import sys
import tempfile
from pathlib import Path

TCL = r"""
foreach lef $lefs { read_lef $lef }
foreach lib $libs { read_liberty $lib }
read_def $def_file
foreach sdc $sdcs { read_sdc $sdc }
puts "SECTION setup"
check_setup -verbose
puts "SECTION macros"
set block [ord::get_db_block]
set die [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
puts "MACROS [llength $macros]"
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    puts "MACRO_FAULT $name unplaced"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    puts "MACRO_FAULT $name outside the die"
  }
  set origin [$inst getOrigin]
  if {[lindex $origin 0] % $grid != 0 || [lindex $origin 1] % $grid != 0} {
    puts "MACRO_FAULT $name off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst || [$other getName] <= $name} { continue }
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      puts "MACRO_FAULT $name overlaps [$other getName]"
    }
  }
}
puts "SECTION supplies"
set checked 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} { continue }
    incr checked
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      puts "SUPPLY_FAULT [$inst getName]/[[$iterm getMTerm] getName] unconnected"
    } elseif {[$net getSigType] ne $type} {
      puts "SUPPLY_FAULT [$inst getName]/[[$iterm getMTerm] getName] on [$net getName] of type [$net getSigType]"
    }
  }
}
puts "SUPPLY_PINS $checked"
puts "SECTION end"
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--sdc", action="append", required=True)
    parser.add_argument("--openroad", default="openroad")
    args = parser.parse_args()

    for path in [args.def_file] + args.lef + args.lib + args.sdc:
        if not Path(path).is_file():
            print(f"fail: missing input {path}")
            return 1

    with tempfile.TemporaryDirectory() as scratch:
        script = Path(scratch) / "check.tcl"
        words = {
            "lefs": args.lef,
            "libs": args.lib,
            "sdcs": [str(Path(s).resolve()) for s in args.sdc],
        }
        header = "".join(
            "set %s [list %s]\n" % (key, " ".join("{%s}" % v for v in values))
            for key, values in words.items()
        )
        header += "set def_file {%s}\n" % args.def_file
        script.write_text(header + TCL)
        run = subprocess.run(
            [args.openroad, "-exit", "-no_init", "-threads", "1", str(script)],
            capture_output=True, text=True, timeout=1800)
    output = run.stdout + run.stderr
    print(output[-20000:])

    faults = []
    if run.returncode != 0:
        faults.append(f"the timer exited with {run.returncode}")
    for section in ("setup", "macros", "supplies", "end"):
        if f"SECTION {section}" not in output:
            faults.append(f"section {section} never reached")

    # A constraint that matches nothing
    for line in output.splitlines():
        if re.search(r"\[WARNING STA-\d+\].*(not found|no valid objects)", line):
            faults.append("constraint matches nothing: " + line.strip())
        if re.search(r"\[ERROR ", line):
            faults.append("error: " + line.strip())

    # Unconstrained endpoints and ports
    setup = output.split("SECTION setup", 1)[-1].split("SECTION macros", 1)[0]
    for line in setup.splitlines():
        if line.startswith("Warning:"):
            faults.append("setup: " + line.strip())

    macros = re.search(r"^MACROS (\d+)", output, re.M)
    supplies = re.search(r"^SUPPLY_PINS (\d+)", output, re.M)
    if not macros or not supplies:
        faults.append("macro or supply count missing")
    elif int(supplies.group(1)) == 0:
        faults.append("no supply pin was checked")
    faults += [line.strip() for line in output.splitlines()
               if line.startswith(("MACRO_FAULT", "SUPPLY_FAULT"))]

    if macros and supplies:
        print(f"macros {macros.group(1)}, supply pins {supplies.group(1)}")
    for fault in faults:
        print("fail:", fault)
    print("check_placed:", "FAIL" if faults else "PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())

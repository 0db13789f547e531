#!/usr/bin/env python3
"""Antenna ratios of a GDS by the kit's KLayout deck, made stricter about diodes."""

import argparse
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree
from pathlib import Path

# Strict deck
# The kit's deck sets one diode flag for a net that any layer joins to a diode, which
# also covers the lower metal that charges the gate before the diode is joined. The
# copy counts a layer's area as protected only where the diode is joined at that
# layer, and never sets the flag, so every other ratio is held to the limits without
# a diode (Ant.b, Ant.d). Each anchor must appear exactly once, or a changed kit deck
# would quietly run as it is.
STRICT_EDITS = [
    ("\"put('has_diode', area(d) > 0.16 ? 1 : 0)\"", "\"put('has_diode', 0)\""),
    ("{ var => eval(layer.to_s) }", "{ 'd' => diode, var => eval(layer.to_s) }"),
    ("\"put('#{ratio_name}', area(#{var}) / area)\"",
     "\"put('#{ratio_name}', area(d) > 0.16 ? 0 : area(#{var}) / area)\""),
]
SCRIPT_DIR = "script_dir = File.expand_path(File.dirname(__FILE__))"

# Categories that prove the deck ran to its end
LAST_CATEGORIES = ["Ant.b_TopMetal2", "Ant.d_TopVia2", "Ant.i"]

parser = argparse.ArgumentParser()
parser.add_argument("deck", help="the kit's antenna.drc")
parser.add_argument("gds")
parser.add_argument("top", help="top cell")
parser.add_argument("work", help="folder for the deck, report and log")
parser.add_argument("--threads", type=int, default=1)
parser.add_argument("--plain", action="store_true", help="run the kit's deck as it is")
arguments = parser.parse_args()
label = f"antenna {'plain' if arguments.plain else 'strict'} {arguments.top}"


def fail(message):
    print(f"{label}: FAIL, {message}")
    sys.exit(1)


# Deck
kit_deck = Path(arguments.deck).resolve()
gds = Path(arguments.gds).resolve()
work = Path(arguments.work).resolve()
if not kit_deck.is_file():
    fail(f"missing deck {kit_deck}")
if not gds.is_file():
    fail(f"missing input {gds}")
work.mkdir(parents=True, exist_ok=True)

if arguments.plain:
    deck = kit_deck
else:
    text = kit_deck.read_text()
    # The copy runs from the work folder, so the deck's folder, where it finds its
    # rule values, is written in.
    if "'" in str(kit_deck.parent):
        fail(f"quote in the deck's path {kit_deck.parent}")
    edits = STRICT_EDITS + [(SCRIPT_DIR, f"script_dir = '{kit_deck.parent}'")]
    for anchor, replacement in edits:
        count = text.count(anchor)
        if count != 1:
            fail(f"{kit_deck} holds [{anchor}] {count} times, not once, so no strict deck was made")
        text = text.replace(anchor, replacement)
    deck = work / "antenna_strict.drc"
    deck.write_text(text)

# Run
report = work / f"{arguments.top}.lyrdb"
log = work / f"{arguments.top}.log"
report.unlink(missing_ok=True)
command = ["klayout", "-b", "-r", str(deck), "-rd", f"input={gds}", "-rd", f"topcell={arguments.top}",
           "-rd", f"report={report}", "-rd", f"threads={arguments.threads}"]
start = time.time()
with open(log, "w") as handle:
    status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode
seconds = time.time() - start
elapsed = f"{seconds:.0f} s" if seconds < 120 else f"{seconds / 60:.0f} min"
output = log.read_text(errors="replace")
errors = [line for line in output.splitlines() if re.search(r"\bERROR\b|\bError\b|[Ee]xception", line)]
if status != 0 or errors:
    print("\n".join((errors or output.splitlines())[-10:]))
    fail(f"klayout exited with {status} and {len(errors)} error lines, log in {log}")

# Report
try:
    root = ElementTree.parse(report).getroot()
except FileNotFoundError:
    fail(f"no report {report}")
except ElementTree.ParseError as error:
    fail(f"report {report} does not parse ({error})")
if root.tag != "report-database":
    fail(f"{report} is no report database")


def category_name(text):
    return ".".join(part.strip("'") for part in re.findall(r"'[^']*'|[^.]+", text.strip()))


categories = {(name.text or "").strip() for name in root.findall("categories//category/name")}
missing = [name for name in LAST_CATEGORIES if name not in categories]
if missing:
    fail(f"the report has no category {', '.join(missing)}, so the deck did not run to its end")

# Markers by category, with the worst cumulative ratio of each
markers = {}
worst = {}
for item in root.iter("item"):
    name = category_name(item.findtext("category", ""))
    markers[name] = markers.get(name, 0) + 1
    for value in item.iter("value"):
        match = re.match(r"\[#(m1_ratio|sum_\w+)\] float: (\S+)", value.text or "")
        if match:
            worst[name] = max(worst.get(name, 0.0), float(match[2]))

antenna = {name: count for name, count in markers.items() if name.startswith("Ant.")}
for name in sorted(antenna):
    ratio = f", worst ratio {worst[name]:.1f}" if name in worst else ""
    print(f"  {name:18} {antenna[name]:6} markers{ratio}")
others = sum(count for name, count in markers.items() if name not in antenna)
if others:
    print(f"  {others} markers outside the Ant.* categories")

total = sum(antenna.values())
if total:
    fail(f"{total} markers in {len(antenna)} categories ({elapsed}), report {report}")
print(f"{label}: PASS, no marker in {len(categories)} categories ({elapsed})")

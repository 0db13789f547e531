#!/usr/bin/env python3
"""Check that a level's mode constraints stand alone and give the port slacks of its sign-off run."""

import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
SOURCE = re.compile(r"(^|[;\[{]\s*)source\s")
OPT = re.compile(r"/opt(/|\b)")
BIT = re.compile(r"\[\d+\]$")
CORNERS = ("slow", "typ", "fast")


class CheckError(Exception):
    pass


def text_faults(path):
    """Lines of a constraints file that lean on a file outside it."""
    faults = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        code = "" if line.lstrip().startswith("#") else line
        if SOURCE.search(code):
            faults.append(f"{path.name}:{number}: sources a file: {line.strip()}")
        if OPT.search(line):
            faults.append(f"{path.name}:{number}: names a path under /opt: {line.strip()}")
        if "info script" in code:
            faults.append(f"{path.name}:{number}: finds files beside itself: {line.strip()}")
    return faults


def group(port):
    return BIT.sub("", port)


def port_figures(rows, directions):
    """{(group, 'in' or 'out', side): worst slack} from (side, slack, end, start) rows."""
    worst = {}

    def keep(key, slack):
        worst[key] = min(slack, worst.get(key, slack))

    for side, slack, end, start in rows:
        if directions.get(start) == "input":
            keep((group(start), "in", side), slack)
        if directions.get(end) == "output":
            keep((group(end), "out", side), slack)
    return worst


def signoff_rows(path):
    """Rows and port directions of a sign-off timing session's table."""
    if not path.is_file():
        raise CheckError(f"no sign-off table {path}")
    rows, directions = [], {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "slack":
            if len(fields) != 7:
                raise CheckError(f"{path}: unexpected slack row {line!r}")
            rows.append((fields[1], float(fields[4]), fields[5], fields[6]))
        elif fields[0] == "port":
            directions[fields[1]] = fields[2]
    if not rows or not directions:
        raise CheckError(f"{path} holds no slacks or no ports")
    return rows, directions


def standalone_rows(path):
    rows, directions = [], {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "slack" and len(fields) == 5:
            rows.append((fields[1], float(fields[2]), fields[3], fields[4]))
        elif fields[0] == "port" and len(fields) == 3:
            directions[fields[1]] = fields[2]
        else:
            raise CheckError(f"{path}: unexpected row {line!r}")
    if not rows or not directions:
        raise CheckError(f"{path} holds no slacks or no ports")
    return rows, directions


def report_value(report, name):
    """The slack in ns that sign-off's report gives for a slack item, and half its last digit."""
    for item in report["checks"].get("slack", {}).get("items", []):
        if item["name"] == name:
            number = re.match(r"\s*(-?\d+)(?:\.(\d+))? ns", item["text"])
            if not number:
                raise CheckError(f"report.json: cannot read item {name}: {item['text']!r}")
            decimals = number.group(2) or ""
            return float(f"{number.group(1)}.{decimals or 0}"), 0.5 * 10 ** -len(decimals)
    raise CheckError(f"report.json has no item {name}")


def endpoint_figures(theirs, ours, side):
    """The endpoint of a side whose slack differs most, or None where the endpoints differ."""
    def by_end(rows):
        found = {}
        for row_side, slack, end, _ in rows:
            if row_side == side:
                found.setdefault(end, []).append(slack)
        return {end: sorted(slacks) for end, slacks in found.items()}

    their_ends, our_ends = by_end(theirs), by_end(ours)
    if set(their_ends) != set(our_ends) or any(len(their_ends[end]) != len(our_ends[end]) for end in their_ends):
        return len(their_ends), None, None
    largest = max(their_ends, key=lambda end: max(abs(a - b) for a, b in zip(their_ends[end], our_ends[end])))
    pair = max(zip(their_ends[largest], our_ends[largest]), key=lambda values: abs(values[0] - values[1]))
    return len(their_ends), pair[0], pair[1]


def run_timer(arguments, mode, corner, sdc, out):
    short = corner.split("_")[0]
    if short not in arguments.libraries:
        raise CheckError(f"no Liberty given for the {short} corner")
    netlist = arguments.signoff / "layout" / "final.v"
    spef = arguments.signoff / "parasitics" / f"{corner}.spef"
    for path in (netlist, spef):
        if not path.is_file():
            raise CheckError(f"no {path}")
    # A plain session, with no home folder, no start-up file and nothing of sign-off's on the path
    environment = {
        "PATH": "/usr/bin:/bin",
        "HOME": "",
        "SLACK_LIBERTY": " ".join(arguments.libraries[short]),
        "SLACK_NETLIST": str(netlist),
        "SLACK_DESIGN": arguments.design,
        "SLACK_SPEF": str(spef),
        "SLACK_CORNER": short,
        "SLACK_SDC": str(sdc),
        "SLACK_OUT": str(out),
    }
    log = out.with_suffix(".log")
    command = [arguments.sta, "-no_init", "-exit", str(HERE / "port_slacks.tcl")]
    try:
        with open(log, "w") as stream:
            result = subprocess.run(command, env=environment, stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=arguments.timeout, cwd=arguments.work)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{mode} {corner}: the timer took over {arguments.timeout} s") from None
    text = log.read_text()
    problems = [line for line in text.splitlines() if line.startswith(("Error", "Warning"))]
    if result.returncode != 0 or problems or not out.is_file():
        shown = "; ".join(problems[:3]) or f"exit {result.returncode}"
        raise CheckError(f"{mode} {corner}: the timer session failed ({shown}), see {log}")
    return standalone_rows(out)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", type=Path, required=True, help="folder of the level's sign-off run")
    parser.add_argument("--sdc-dir", type=Path, required=True, help="folder with DESIGN.MODE.sdc")
    parser.add_argument("--design", required=True)
    parser.add_argument("--liberty", action="append", default=[], metavar="CORNER=FILE")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--modes", nargs="*", help="default: every mode of the sign-off run")
    parser.add_argument("--sta", default="/usr/local/bin/sta")
    parser.add_argument("--tolerance-ps", type=float, default=1.0)
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()
    arguments.work.mkdir(parents=True, exist_ok=True)
    arguments.work = arguments.work.resolve()
    arguments.signoff = arguments.signoff.resolve()

    arguments.libraries = {}
    for pair in arguments.liberty:
        corner, _, path = pair.partition("=")
        if corner not in CORNERS or not Path(path).is_file():
            print(f"standalone SDC: FAIL, --liberty {pair}: no such corner or file")
            sys.exit(1)
        arguments.libraries.setdefault(corner, []).append(str(Path(path).resolve()))

    faults = []
    table = []
    try:
        report_path = arguments.signoff / "report.json"
        if not report_path.is_file():
            raise CheckError(f"no sign-off report {report_path}")
        report = json.loads(report_path.read_text())
        timing = arguments.signoff / "timing"
        modes = arguments.modes or sorted(path.name for path in timing.iterdir() if path.is_dir())
        if not modes:
            raise CheckError(f"no timed mode in {timing}")

        for mode in modes:
            sdc = arguments.sdc_dir / f"{arguments.design}.{mode}.sdc"
            if not sdc.is_file():
                raise CheckError(f"no {sdc}")
            faults += text_faults(sdc)
        if faults:
            raise CheckError(f"{len(faults)} lines lean on other files")

        for mode in modes:
            sdc = (arguments.sdc_dir / f"{arguments.design}.{mode}.sdc").resolve()
            corners = sorted(path.name for path in (timing / mode).iterdir() if path.is_dir())
            if not corners:
                raise CheckError(f"no timed corner of {mode}")
            for corner in corners:
                theirs, their_ports = signoff_rows(timing / mode / corner / "sta.tsv")
                ours, our_ports = run_timer(arguments, mode, corner, sdc, arguments.work / f"{mode}.{corner}.tsv")
                if their_ports != our_ports:
                    raise CheckError(f"{mode} {corner}: the ports differ from sign-off's")
                pairs = []
                for side, word in (("max", "setup"), ("min", "hold")):
                    figure = report["figures"].get(f"{word}_slack_{mode}_{corner}_ns")
                    if figure is None:
                        raise CheckError(f"report.json has no figure {word}_slack_{mode}_{corner}_ns")
                    pairs.append((f"all {word}", figure, min(slack for row_side, slack, _, _ in ours if row_side == side), 0))
                    outputs = [slack for row_side, slack, end, _ in ours
                               if row_side == side and our_ports.get(end) == "output"]
                    value, rounding = report_value(report, f"output_{word}/{mode}/{corner}")
                    pairs.append((f"outputs {word}", value, min(outputs) if outputs else None, rounding))
                    count, signoff, standalone = endpoint_figures(theirs, ours, side)
                    pairs.append((f"{count} endpoints {word}, largest difference", signoff, standalone, 0))
                their_ports_worst = port_figures(theirs, their_ports)
                our_ports_worst = port_figures(ours, our_ports)
                for key in sorted(set(their_ports_worst) | set(our_ports_worst)):
                    name, direction, side = key
                    label = f"{name} {direction} {'setup' if side == 'max' else 'hold'}"
                    pairs.append((label, their_ports_worst.get(key), our_ports_worst.get(key), 0))
                for label, signoff, standalone, rounding in pairs:
                    table.append((mode, corner, label, signoff, standalone, rounding))
    except CheckError as error:
        for fault in faults:
            print(fault)
        print(f"standalone SDC: FAIL, {error}")
        sys.exit(1)

    tolerance = arguments.tolerance_ps / 1000
    failed = 0
    lines = ["mode\tcorner\tfigure\tsign-off (ns)\tstandalone (ns)\tdifference (ps)"]
    worst = {}
    for mode, corner, label, signoff, standalone, rounding in table:
        # The report prints five digits, so its figure may be off by half its last one
        allowed = arguments.tolerance_ps + rounding * 1000
        if signoff is None or standalone is None:
            difference = None
            failed += 1
        else:
            difference = (standalone - signoff) * 1000
            failed += abs(difference) > allowed
            if not rounding:
                worst[(mode, corner)] = max(worst.get((mode, corner), 0), abs(difference))
        shown = "missing" if difference is None else f"{difference:+.3f}"
        lines.append(f"{mode}\t{corner}\t{label}\t{signoff}\t{standalone}\t{shown}")
        if difference is None or abs(difference) > allowed:
            print(f"differs: {mode} {corner} {label}: sign-off {signoff}, standalone {standalone} ({shown} ps)")
    (arguments.work / "comparison.tsv").write_text("\n".join(lines) + "\n")

    for (mode, corner), largest in sorted(worst.items()):
        count = sum(1 for row in table if row[:2] == (mode, corner))
        print(f"{mode} {corner}: {count} figures, largest difference {largest:.3f} ps beside the report's rounded ones")
    verdict = "PASS" if failed == 0 else "FAIL"
    print(f"standalone SDC: {verdict}, {len(table) - failed} of {len(table)} figures within "
          f"{arguments.tolerance_ps:g} ps of sign-off; table in {arguments.work / 'comparison.tsv'}")
    sys.exit(0 if failed == 0 else 1)


if __name__ == "__main__":
    main()

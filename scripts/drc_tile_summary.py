#!/usr/bin/env python3
"""Rule results of the sign-off drc runs on the top's row tiles; fails on any marker or missing run."""
import json
import sys


def main():
    folder, tiles = sys.argv[1], [int(tile) for tile in sys.argv[2:]]
    if not tiles:
        sys.exit("drc tiles: no tile named")
    bad = 0
    for tile in tiles:
        run = f"{folder}/rob_top_133-tile{tile}"
        try:
            items = json.load(open(f"{run}/report.json"))["checks"]["drc"]["items"]
        except (OSError, KeyError, ValueError) as error:
            print(f"tile {tile}: no drc result in {run} ({error})")
            bad += 1
            continue
        rules = {item["name"]: item for item in items if item["name"] == "deck" or item["name"].startswith("rule/")}
        failed = [f"{name}: {item['text']}" for name, item in rules.items() if item["status"] != "pass"]
        if "deck" not in rules:
            failed.append("no deck item")
        bad += bool(failed)
        print(f"tile {tile}: " + ("; ".join(failed) if failed else rules["deck"]["text"]))
    print(f"drc tiles: {len(tiles) - bad} of {len(tiles)} tiles without a marker, {'PASS' if not bad else 'FAIL'}")
    return 1 if bad else 0


if __name__ == "__main__":
    sys.exit(main())

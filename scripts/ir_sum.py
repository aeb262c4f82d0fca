#!/usr/bin/env python3
"""Sum of the slice's and the top's static IR drop on each rail, against 3% of the supply.

The drops are read from the items drop/VDD and drop/VSS of the ir check in each level's sign-off report.
"""
import argparse
import json
import re
import sys

RAILS = ("VDD", "VSS")


def drops(path):
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        sys.exit(f"ir_sum: FAIL, cannot read {path}: {error}")
    check = report.get("checks", {}).get("ir")
    if not check:
        sys.exit(f"ir_sum: FAIL, {path} has no ir check")
    found = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = re.match(r"\s*([0-9.]+) %", item.get("text", ""))
        if not match:
            sys.exit(f"ir_sum: FAIL, unparsed item {name} in {path}: {item.get('text')!r}")
        found[name.split("/", 1)[1]] = float(match.group(1))
    missing = [rail for rail in RAILS if rail not in found]
    if missing:
        sys.exit(f"ir_sum: FAIL, {path} gives no drop for {', '.join(missing)}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice", default="build/signoff/weq_slice/report.json")
    parser.add_argument("--top", default="build/signoff/weq_top/report.json")
    parser.add_argument("--limit", type=float, default=3.0)
    args = parser.parse_args()

    slice_drops = drops(args.slice)
    top_drops = drops(args.top)
    failed = False
    for rail in RAILS:
        total = slice_drops[rail] + top_drops[rail]
        verdict = "pass" if total <= args.limit else "FAIL"
        failed |= verdict == "FAIL"
        print(f"ir_sum: {rail} slice {slice_drops[rail]:.3f}% + top {top_drops[rail]:.3f}% = {total:.3f}% "
              f"(at most {args.limit}%) {verdict}")
    print("ir_sum: FAIL" if failed else "ir_sum: PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

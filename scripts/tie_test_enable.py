#!/usr/bin/env python3
"""Copy a netlist with the test enable of one clock gate tied low, as a bad input for the scan shift simulation."""

import argparse
import pathlib
import re
import sys

GATE = re.compile(r"^\s*(ICGx\w*_ASAP7_75t_(?:R|L|SL))\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
TEST_ENABLE = re.compile(r"\.SE\(([^()]*)\)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--gate", help="part of the gate's instance name; default: the first gate")
    args = parser.parse_args()

    text = pathlib.Path(args.netlist).read_text()
    for match in GATE.finditer(text):
        if args.gate and args.gate not in match.group(2):
            continue
        pins, count = TEST_ENABLE.subn(".SE(1'b0)", match.group(3))
        if count != 1:
            sys.exit(f"tie_test_enable: gate {match.group(2)} has {count} SE connections")
        start, end = match.span(3)
        pathlib.Path(args.copy).write_text(
            "// Copy of " + str(args.netlist) + " with the test enable of " + match.group(2)
            + " tied low, written by scripts/tie_test_enable.py\n" + text[:start] + pins + text[end:])
        print(f"tie_test_enable: SE of {match.group(2)} ({match.group(1)}) tied low in {args.copy}")
        return
    sys.exit(f"tie_test_enable: no clock gate{' matching ' + args.gate if args.gate else ''} in {args.netlist}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Hold a level's last flow reports to the CI rules: no unconstrained endpoint, no constraint that
matches nothing, no tool error, and no negative slack, router violation or unrouted net that
signoff/pending does not list."""
import argparse
import pathlib
import re
import sys


def pending_keys(path):
    keys = set()
    if path.exists():
        for line in path.read_text().splitlines():
            line = line.strip()
            if line and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("--build", default="build")
    parser.add_argument("--stage", default="8_detail_place")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    reports = pathlib.Path(args.build) / args.level / "reports" / args.stage
    pending = pending_keys(pathlib.Path(args.pending))
    failures = []

    # Unconstrained endpoints and other constraint faults
    check_setup = reports / "check_setup.rpt"
    if not check_setup.exists():
        failures.append(f"{check_setup}: missing")
    else:
        text = check_setup.read_text().strip()
        if text:
            failures.append(f"{check_setup}: not clean: {text.splitlines()[0]}")

    # Setup slack
    wns_report = reports / "wns.rpt"
    if not wns_report.exists():
        failures.append(f"{wns_report}: missing")
    else:
        match = re.search(r"worst slack max\s+(-?[0-9.]+)", wns_report.read_text())
        if not match:
            failures.append(f"{wns_report}: no worst slack line")
        else:
            wns = float(match.group(1))
            key = f"{args.level}_setup"
            if wns < 0 and key not in pending:
                failures.append(f"{args.level}: WNS {wns} ps at {args.stage} is negative and {key} is not pending")
            print(f"{args.level}: WNS {wns} ps at {args.stage}")

    # Router violations and unrouted nets, from the finishing step's log
    log = pathlib.Path(args.build) / args.level / "logs" / f"{args.stage}.log"
    if args.stage == "13_finish" and log.exists():
        text = log.read_text(errors="replace")
        for what, key in (("router violations", "router_drc"), ("unrouted nets", "unrouted")):
            match = re.search(rf"^finish: (\d+) {what}$", text, re.M)
            if not match:
                failures.append(f"{log}: no count of {what}")
                continue
            count = int(match.group(1))
            print(f"{args.level}: {count} {what}")
            if count and f"{args.level}_{key}" not in pending:
                failures.append(f"{args.level}: {count} {what}, and {args.level}_{key} is not pending")

    # Constraints that match nothing and tool errors, from the step's log
    log = pathlib.Path(args.build) / args.level / "logs" / f"{args.stage}.log"
    if not log.exists():
        failures.append(f"{log}: missing")
    else:
        for line in log.read_text(errors="replace").splitlines():
            unmatched = re.search(r"\[WARNING STA-\d+\].* not found", line)
            if unmatched or re.search(r"\[ERROR", line) or re.match(r"\s*Error:", line):
                failures.append(f"{log}: {line.strip()}")

    for failure in failures:
        print(f"FAIL {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

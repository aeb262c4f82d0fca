#!/usr/bin/env python3
"""Hold the ECO revision to the rules that its sign-off configuration can't state."""

import argparse
import gzip
import os
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent

# ECO targets of the specification (ps)
HOLD_UNCERTAINTY = 10.0
MAX_TRANSITION = 100.0

LEVELS = ("weq_slice", "weq_top")
MODES = ("func", "shift")

# Lines of the generated header, which the base file lacks
HEADER_LINES = 3

CLOCK = re.compile(r"^\s*create_clock\s.*-name\s+(\S+)")
HOLD = re.compile(r"^\s*set_clock_uncertainty\s+-hold\s+(\S+)\s+\[get_clocks\s+(\S+)\]\s*$")
ANY_HOLD = re.compile(r"^\s*set_clock_uncertainty\s.*-hold")
SLEW = re.compile(r"^\s*set_max_transition\s+(\S+)\s+\[current_design\]\s*$")
ANY_SLEW = re.compile(r"^\s*set_max_transition\s")


def check_sdc(eco_path, base_path):
    """Faults of one ECO mode file against its base file."""
    faults = []
    if not eco_path.is_file():
        return [f"{eco_path} is missing"]
    if not base_path.is_file():
        return [f"{base_path} is missing"]
    eco = eco_path.read_text().splitlines()
    base = base_path.read_text().splitlines()

    # Every clock gets the ECO's hold uncertainty, and the design its slew limit
    clocks = [match.group(1) for line in eco if (match := CLOCK.match(line))]
    if not clocks:
        faults.append(f"{eco_path} creates no clock")
    holds = {}
    for line in eco:
        match = HOLD.match(line)
        if match:
            holds[match.group(2)] = float(match.group(1))
        elif ANY_HOLD.match(line):
            faults.append(f"{eco_path}: unread hold uncertainty line '{line.strip()}'")
    for clock in clocks:
        if clock not in holds:
            faults.append(f"{eco_path}: {clock} has no hold uncertainty")
        elif holds[clock] != HOLD_UNCERTAINTY:
            faults.append(f"{eco_path}: {clock} has {holds[clock]:g} ps of hold uncertainty, "
                          f"not {HOLD_UNCERTAINTY:g}")
    slews = []
    for line in eco:
        match = SLEW.match(line)
        if match:
            slews.append(float(match.group(1)))
        elif ANY_SLEW.match(line):
            faults.append(f"{eco_path}: unread transition limit '{line.strip()}'")
    if slews != [MAX_TRANSITION]:
        faults.append(f"{eco_path}: design transition limits {slews}, not one of {MAX_TRANSITION:g} ps")

    # Every other line is the base's, so budgets and exceptions stay
    body = eco[HEADER_LINES:]
    if len(body) != len(base) - 1:
        faults.append(f"{eco_path} has {len(body)} lines after its header, the base {len(base) - 1}")
    else:
        for number, (line, base_line) in enumerate(zip(body, base[1:]), start=HEADER_LINES + 1):
            if line == base_line:
                continue
            if (HOLD.match(line) and HOLD.match(base_line)) or (SLEW.match(line) and SLEW.match(base_line)):
                continue
            faults.append(f"{eco_path}:{number} differs from the base: '{line.strip()}'")
    return faults


def sequential_cells():
    """Flip-flop and latch masters of the kit's sequential libraries."""
    lib_dir = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
    names = set()
    for path in sorted(lib_dir.glob("asap7sc7p5t_SEQ_*_SS_*.lib*")):
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as lib:
            cell = None
            for line in lib:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                elif cell and re.match(r"\s*(ff|latch)\s*\(", line):
                    names.add(cell)
    if not names:
        raise RuntimeError(f"no sequential cells in {lib_dir}")
    return names


def components(def_path):
    """{instance: (master, x, y, orientation)} of a DEF's placed components."""
    found = {}
    inside = False
    entry = ""
    with open(def_path) as lines:
        for line in lines:
            if not inside:
                if line.startswith("COMPONENTS "):
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            entry += line
            if not line.rstrip().endswith(";"):
                continue
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|LOCKED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                             entry, re.S)
            if match:
                name, master, x, y, orient = match.groups()
                found[name.replace("\\", "")] = (master, int(x), int(y), orient)
            entry = ""
    if not found:
        raise RuntimeError(f"no placed components in {def_path}")
    return found


def check_places(eco_def, base_def, sequential):
    """Faults where a flop or a macro was added, removed, resized or moved."""
    for path in (eco_def, base_def):
        if not path.is_file():
            return [f"{path} is missing"], 0
    eco = components(eco_def)
    base = components(base_def)

    def held(master):
        return master in sequential or "_ASAP7_75t_" not in master

    faults = []
    count = 0
    for name, (master, x, y, orient) in base.items():
        if not held(master):
            continue
        count += 1
        if name not in eco:
            faults.append(f"{name} ({master}) is gone")
            continue
        if eco[name][0] != master:
            faults.append(f"{name} changed from {master} to {eco[name][0]}")
        if eco[name][1:] != (x, y, orient):
            faults.append(f"{name} moved from {(x, y, orient)} to {eco[name][1:]}")
    for name, (master, *_) in eco.items():
        if held(master) and name not in base:
            faults.append(f"{name} ({master}) was added")
    return faults, count


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("levels", nargs="*", default=list(LEVELS))
    parser.add_argument("--base-root", type=pathlib.Path, default=ROOT / "build")
    parser.add_argument("--eco-root", type=pathlib.Path, default=ROOT / "build/eco")
    parser.add_argument("--sdc-dir", type=pathlib.Path, default=ROOT / "eco/constraints")
    parser.add_argument("--base-sdc-dir", type=pathlib.Path, default=ROOT / "constraints")
    parser.add_argument("--def-name", default="13_finish.def")
    args = parser.parse_args()

    failed = False
    try:
        sequential = sequential_cells()
    except (OSError, RuntimeError) as error:
        print(f"check_eco: FAIL, {error}")
        return 1
    for level in args.levels:
        for mode in MODES:
            name = f"{level}.{mode}.sdc"
            faults = check_sdc(args.sdc_dir / name, args.base_sdc_dir / name)
            for fault in faults:
                print(f"check_eco: {fault}")
            verdict = "FAIL" if faults else "PASS"
            print(f"check_eco: {level} {mode} constraints, hold uncertainty {HOLD_UNCERTAINTY:g} ps and "
                  f"slew limit {MAX_TRANSITION:g} ps, the rest as the base: {verdict}")
            failed |= bool(faults)

        try:
            faults, count = check_places(args.eco_root / level / args.def_name,
                                         args.base_root / level / args.def_name, sequential)
        except (OSError, RuntimeError) as error:
            faults, count = [str(error)], 0
        for fault in faults[:20]:
            print(f"check_eco: {fault}")
        if len(faults) > 20:
            print(f"check_eco: and {len(faults) - 20} more")
        verdict = "FAIL" if faults or count == 0 else "PASS"
        print(f"check_eco: {level} flops and macros, {count} in the base, {len(faults)} added, removed, "
              f"resized or moved: {verdict}")
        failed |= verdict == "FAIL"
    print(f"check_eco: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

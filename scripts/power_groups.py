#!/usr/bin/env python3
"""Power by group, unit and register group from the power check's instance table."""
import argparse
import math
import re
import sys
from collections import defaultdict

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
GROUPS = ["clock tree", "registers", "logic", "memories", "blocks", "fill and taps"]

# Sequential cells of the kit; the integrated clock gate counts with the tree
FLOP_CELLS = re.compile(r"^(ASYNC_DFF|DFFH|DFFL|DHL|DLL|SDFH|SDFL)")
GATE_CELLS = re.compile(r"^ICG")
STANDARD_CELLS = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL_CELLS = re.compile(r"^(FILLER|TAPCELL|DECAP)")
MEMORY_CELLS = re.compile(r"^fake(ram|regfile)")

# Names that the clock tree step gives its buffers, also those placed by the flow's own script
CLOCK_NAMES = re.compile(r"^clkbuf")

# A held flop's data pin made no transition in the whole run. A quiet one made
# transitions in fewer than this share of core clock cycles.
QUIET_SHARE = 0.01

ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
ACTIVITY_TRAILER = "foreach {objects setter}"


class Level:
    def __init__(self):
        self.groups = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
        self.units = defaultdict(lambda: {"flops": 0, "power": 0.0, "memory": 0.0, "held": 0})
        self.registers = defaultdict(lambda: {"flops": 0, "power": 0.0, "held": 0, "quiet": 0, "busiest": 0.0})
        self.held_cells = defaultdict(lambda: [0, 0.0, 0.0])
        self.clocked_logic = []
        self.added = []
        self.activity = False
        self.core_hz = None


def fail(message):
    sys.exit(f"power_groups: FAIL, {message}")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_activity(path):
    """Transitions per second of each pin and port, and the fastest pin of each instance."""
    rates = {}
    fastest = defaultdict(float)
    trailer = False
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if trailer:
                if line.startswith('set "::so::activity('):
                    fail(f"{path}:{number}: activity after the setter block: {line[:120]}")
                continue
            if line.startswith(ACTIVITY_TRAILER):
                trailer = True
                continue
            match = ACTIVITY_LINE.match(line)
            if not match:
                fail(f"{path}:{number}: unparsed line: {line[:120]}")
            try:
                rate = float(match.group(2))
                duty = float(match.group(3))
            except ValueError:
                fail(f"{path}:{number}: unparsed rate or duty: {line[:120]}")
            if not (math.isfinite(rate) and rate >= 0.0 and 0.0 <= duty <= 1.0):
                fail(f"{path}:{number}: rate or duty out of range: {line[:120]}")
            name = unescape(match.group(1))
            rates[name] = rate
            instance, _, pin = name.rpartition(".")
            if instance and pin:
                fastest[instance] = max(fastest[instance], rate)
    if not trailer:
        fail(f"{path}: no setter block at the end, the file may be cut short")
    if rates.get("core_clk", 0.0) <= 0.0:
        fail(f"{path}: no activity on the core_clk port")
    return rates, fastest


def unit_of(name, split):
    parts = name.split(".")
    if len(parts) == 1:
        return "(level) " + register_of(name)
    if parts[0] in split and len(parts) > 2:
        return ".".join(parts[:2])
    return parts[0]


def register_of(name):
    stem = name.split("$", 1)[0]
    return re.sub(r"\[\d+\]", "[]", stem)


def parse_added(entries):
    added = {}
    for entry in entries or []:
        cell, _, value = entry.partition("=")
        try:
            added[cell] = float(value)
        except ValueError:
            fail(f"--add takes CELL=MW, not {entry!r}")
    return added


def read_table(path, activity_path, split, added):
    level = Level()
    rates, fastest = read_activity(activity_path) if activity_path else (None, None)
    if rates is not None:
        level.activity = True
        level.core_hz = rates["core_clk"] / 2.0
    added_count = defaultdict(int)
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != HEADER:
            fail(f"{path}:1: header is not {' '.join(HEADER)}")
        rows = 0
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: {len(fields)} fields, not 6: {line.rstrip()[:120]}")
            name, cell = fields[0], fields[1]
            try:
                watts = [float(value) for value in fields[2:]]
            except ValueError:
                fail(f"{path}:{number}: unparsed power: {line.rstrip()[:120]}")
            if not all(math.isfinite(value) and value >= 0.0 for value in watts):
                fail(f"{path}:{number}: power out of range: {line.rstrip()[:120]}")
            if abs(sum(watts[:3]) - watts[3]) > 1e-9 + 1e-6 * watts[3]:
                fail(f"{path}:{number}: total is not the sum of its parts: {line.rstrip()[:120]}")
            rows += 1

            if PHYSICAL_CELLS.match(cell):
                group = "fill and taps"
            elif CLOCK_NAMES.match(name) or GATE_CELLS.match(cell):
                group = "clock tree"
            elif FLOP_CELLS.match(cell):
                group = "registers"
            elif MEMORY_CELLS.match(cell):
                group = "memories"
            elif STANDARD_CELLS.search(cell):
                group = "logic"
            else:
                group = "blocks"
            # A data pin changes at most once a cycle, so a logic cell that sees the clock's rate is on the tree.
            if rates is not None and group == "logic" and fastest.get(name, 0.0) > 0.99 * 2.0 * level.core_hz:
                level.clocked_logic.append(name)
            total = level.groups[group]
            total[0] += 1
            for index in range(4):
                total[index + 1] += watts[index]
            if cell in added:
                added_count[cell] += 1

            if group == "memories":
                level.units[unit_of(name, split)]["memory"] += watts[3]
            if group != "registers":
                continue
            unit = level.units[unit_of(name, split)]
            register = level.registers[register_of(name)]
            unit["flops"] += 1
            unit["power"] += watts[3]
            register["flops"] += 1
            register["power"] += watts[3]
            if rates is None:
                continue
            pin = name + ".D"
            if pin not in rates:
                fail(f"{path}:{number}: flop {name} has no data pin activity in {activity_path}")
            share = rates[pin] / level.core_hz
            register["busiest"] = max(register["busiest"], share)
            clock = rates.get(name + ".CLK")
            if clock is None:
                fail(f"{path}:{number}: flop {name} has no clock pin activity in {activity_path}")
            if rates[pin] == 0.0:
                unit["held"] += 1
                register["held"] += 1
            if rates[pin] == 0.0 and abs(clock - 2.0 * level.core_hz) < 0.01 * clock:
                held = level.held_cells[cell]
                held[0] += 1
                held[1] += watts[0]
                held[2] += watts[3]
            if share < QUIET_SHARE:
                register["quiet"] += 1
        if rows == 0:
            fail(f"{path}: no instances")
    for cell, mw in added.items():
        if added_count[cell] == 0:
            fail(f"{path}: --add names {cell}, which has no instance")
        level.added.append((cell, added_count[cell], mw))
    return level


def milli(watts):
    return f"{1e3 * watts:.3f}"


def group_rows(level):
    rows = []
    for group in GROUPS:
        count, internal, switching, leakage, total = level.groups.get(group, [0, 0.0, 0.0, 0.0, 0.0])
        rows.append((group, count, internal, switching, leakage, total))
    for cell, count, mw in level.added:
        rows.append((f"{cell} added", count, count * mw * 1e-3, 0.0, 0.0, count * mw * 1e-3))
    return rows


def cell_power(level):
    return sum(level.groups[group][4] for group in ("clock tree", "registers", "logic") if group in level.groups)


def print_table(headings, rows, widths):
    line = "  ".join(f"{heading:<{width}}" if index == 0 else f"{heading:>{width}}"
                     for index, (heading, width) in enumerate(zip(headings, widths)))
    print(line)
    print("-" * len(line))
    for row in rows:
        print("  ".join(f"{str(value):<{width}}" if index == 0 else f"{str(value):>{width}}"
                        for index, (value, width) in enumerate(zip(row, widths))))
    print()


def held_text(entry, level):
    return f"{entry['held']}" if level.activity else "-"


def report(level, name):
    print(f"Power by group, {name} (mW)")
    rows = []
    for group, count, internal, switching, leakage, total in group_rows(level):
        rows.append((group, count, milli(internal), milli(switching), milli(leakage), milli(total)))
    everything = sum(row[5] for row in group_rows(level))
    rows.append(("all", "", "", "", "", milli(everything)))
    rows.append(("standard cells", "", "", "", "", milli(cell_power(level))))
    print_table(["group", "cells", "internal", "switching", "leakage", "total"], rows, [28, 8, 9, 9, 9, 9])

    print(f"Registers by unit, {name}")
    rows = []
    for unit in sorted(level.units, key=lambda key: -level.units[key]["power"]):
        entry = level.units[unit]
        rows.append((unit, entry["flops"], milli(entry["power"]), held_text(entry, level), milli(entry["memory"])))
    print_table(["unit", "flops", "mW", "held", "memory mW"], rows, [44, 7, 8, 6, 10])

    print(f"Register groups, {name}")
    rows = []
    for register in sorted(level.registers, key=lambda key: -level.registers[key]["power"]):
        entry = level.registers[register]
        each = 1e6 * entry["power"] / entry["flops"]
        quiet = f"{entry['quiet']}" if level.activity else "-"
        busiest = f"{100 * entry['busiest']:.3f}" if level.activity else "-"
        rows.append((register, entry["flops"], milli(entry["power"]), f"{each:.2f}", held_text(entry, level), quiet,
                     busiest))
    print_table(["register", "flops", "mW", "uW each", "held", "quiet", "busiest %"], rows,
                [60, 7, 8, 8, 6, 6, 10])

    if level.activity:
        print(f"Held flops on the core clock by cell, {name}: power of the clock pin, scan input and leakage")
        rows = []
        for cell in sorted(level.held_cells):
            count, internal, total = level.held_cells[cell]
            rows.append((cell, count, f"{1e6 * internal / count:.3f}", f"{1e6 * total / count:.3f}"))
        print_table(["cell", "flops", "internal uW", "total uW"], rows, [28, 7, 12, 10])
    print_notes(level)


def print_notes(level):
    if level.clocked_logic:
        shown = ", ".join(level.clocked_logic[:5])
        print(f"note: {len(level.clocked_logic)} cells outside the clock tree group have a pin at the core clock's "
              f"rate and may belong to the tree: {shown}")
    if level.activity:
        print(f"held: data pin without a transition in the run; quiet: data pin transitions in fewer than "
              f"{100 * QUIET_SHARE:.0f}% of core clock cycles ({level.core_hz / 1e9:.4f} GHz); busiest: the "
              f"group's most active data pin, transitions per core cycle in percent")
    else:
        print("held and quiet need the activity file (--activity)")


def difference(before, after):
    return f"{1e3 * (after - before):+.3f}"


def compare(before, after):
    print("Power by group, before and after (mW)")
    rows = []
    before_rows = {row[0]: row for row in group_rows(before)}
    after_rows = {row[0]: row for row in group_rows(after)}
    keys = list(dict.fromkeys(list(before_rows) + list(after_rows)))
    empty = ("", 0, 0.0, 0.0, 0.0, 0.0)
    for key in keys:
        old = before_rows.get(key, empty)
        new = after_rows.get(key, empty)
        rows.append((key, old[1], new[1], milli(old[4]), milli(new[4]), milli(old[5]), milli(new[5]),
                     difference(old[5], new[5])))
    total_before = sum(row[5] for row in before_rows.values())
    total_after = sum(row[5] for row in after_rows.values())
    rows.append(("all", "", "", "", "", milli(total_before), milli(total_after),
                 difference(total_before, total_after)))
    rows.append(("standard cells", "", "", "", "", milli(cell_power(before)), milli(cell_power(after)),
                 difference(cell_power(before), cell_power(after))))
    print_table(["group", "cells b", "cells a", "leak b", "leak a", "mW b", "mW a", "change"], rows,
                [28, 8, 8, 8, 8, 9, 9, 9])

    print("Registers by unit")
    rows = []
    blank = {"flops": 0, "power": 0.0, "held": 0, "memory": 0.0}
    for unit in sorted(set(before.units) | set(after.units), key=lambda key: -before.units.get(key, blank)["power"]):
        old = before.units.get(unit, blank)
        new = after.units.get(unit, blank)
        rows.append((unit, old["flops"], new["flops"], held_text(old, before), held_text(new, after),
                     milli(old["power"]), milli(new["power"]), difference(old["power"], new["power"])))
    print_table(["unit", "flops b", "flops a", "held b", "held a", "mW b", "mW a", "change"], rows,
                [44, 7, 7, 6, 6, 8, 8, 8])

    print("Register groups")
    rows = []
    blank = {"flops": 0, "power": 0.0, "held": 0, "quiet": 0}
    for register in sorted(set(before.registers) | set(after.registers),
                           key=lambda key: -before.registers.get(key, blank)["power"]):
        old = before.registers.get(register, blank)
        new = after.registers.get(register, blank)
        rows.append((register, old["flops"], new["flops"], held_text(old, before), held_text(new, after),
                     milli(old["power"]), milli(new["power"]), difference(old["power"], new["power"])))
    print_table(["register", "flops b", "flops a", "held b", "held a", "mW b", "mW a", "change"], rows,
                [60, 7, 7, 6, 6, 8, 8, 8])
    print("b: before, a: after, change: after less before in mW")
    print_notes(after if after.activity else before)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", nargs="?", help="a level's power/instances.tsv")
    parser.add_argument("--activity", help="that level's activity/activity.tcl")
    parser.add_argument("--before", help="instance table of the earlier run")
    parser.add_argument("--after", help="instance table of the later run")
    parser.add_argument("--before-activity")
    parser.add_argument("--after-activity")
    parser.add_argument("--split", default="u_tap_accum",
                        help="units shown one level deeper (default: %(default)s)")
    parser.add_argument("--add", action="append", metavar="CELL=MW",
                        help="power added to each instance of CELL, as the sign-off configuration adds it")
    parser.add_argument("--before-add", action="append", metavar="CELL=MW", help="--add for the earlier run only")
    parser.add_argument("--after-add", action="append", metavar="CELL=MW", help="--add for the later run only")
    args = parser.parse_args()

    split = set(filter(None, args.split.split(",")))
    added = parse_added(args.add)
    if args.before or args.after:
        if args.table or args.activity or not (args.before and args.after):
            parser.error("give --before and --after, with their own activity files, and no single table")
        before = read_table(args.before, args.before_activity, split, {**added, **parse_added(args.before_add)})
        after = read_table(args.after, args.after_activity, split, {**added, **parse_added(args.after_add)})
        compare(before, after)
    elif args.table:
        if args.before_activity or args.after_activity or args.before_add or args.after_add:
            parser.error("the --before-* and --after-* options go with --before and --after")
        report(read_table(args.table, args.activity, split, added), args.table)
    else:
        parser.error("give a table, or --before and --after")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Hold a placed level and its flow settings to the floorplan and scan targets."""

import argparse
import os
import pathlib
import re
import sys
import time
import tkinter
import tomllib

ROOT = pathlib.Path(__file__).resolve().parent.parent

# Floorplan targets
UTILIZATION_LIMIT = 0.66
CHANNEL_LIMIT = 10.0

# A region may be packed a few points above the level as a whole. A 10 um
# bin holds some 700 cells, about the reach of an ECO buffer. At the slice's
# 66% outline the port buffers of its 2,615 south-edge pins fill the rows
# along that edge, so its densest bins reach 72 to 73%, and the slice still
# routes with no overflow and no router violation. The margin of 8 points
# allows that and nothing denser.
DENSITY_MARGIN = 0.08
BIN_SIZE = 10.0

# Scan targets
CHAIN_LENGTH_LIMIT = 1000
CHAIN_SPREAD_LIMIT = 0.10

# Slice places at the top: column, row and orientation
SLICE_PLACES = {
    "u_slice0": ("west", "north", "R0"),
    "u_slice1": ("east", "north", "R0"),
    "u_slice2": ("west", "south", "MX"),
    "u_slice3": ("east", "south", "MX"),
}
RING_PORTS = re.compile(r"ring_clk$|ring_rst_n$|ring_in_|ring_out_")
LINES_PER_CHECK = 20

# DEF orientation names, their LEF names and the point map of each
ORIENT_NAMES = {"N": "R0", "S": "R180", "W": "R90", "E": "R270",
                "FN": "MY", "FS": "MX", "FW": "MYR90", "FE": "MXR90"}
ORIENT_MAP = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (-y, -x),
    "FE": lambda x, y: (y, x),
}
EDGE_VECTORS = {"west": (-1, 0), "east": (1, 0), "south": (0, -1), "north": (0, 1)}


class CheckError(Exception):
    pass


# Rectangles as (x0, y0, x1, y1) in microns

def overlap(a, b):
    return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))


def inside(inner, outer, tolerance=1e-6):
    return (inner[0] >= outer[0] - tolerance and inner[1] >= outer[1] - tolerance
            and inner[2] <= outer[2] + tolerance and inner[3] <= outer[3] + tolerance)


def grow(rect, margin):
    return (rect[0] - margin, rect[1] - margin, rect[2] + margin, rect[3] + margin)


def subtract(rect, cutter):
    """Pieces of rect left outside cutter."""
    if overlap(rect, cutter) <= 0:
        return [rect]
    x0, y0, x1, y1 = rect
    pieces = []
    if cutter[1] > y0:
        pieces.append((x0, y0, x1, cutter[1]))
    if cutter[3] < y1:
        pieces.append((x0, cutter[3], x1, y1))
    middle_y0 = max(y0, cutter[1])
    middle_y1 = min(y1, cutter[3])
    if cutter[0] > x0:
        pieces.append((x0, middle_y0, cutter[0], middle_y1))
    if cutter[2] < x1:
        pieces.append((cutter[2], middle_y0, x1, middle_y1))
    return [piece for piece in pieces if piece[2] > piece[0] and piece[3] > piece[1]]


def transform_edge(edge, orient):
    x, y = ORIENT_MAP[orient](*EDGE_VECTORS[edge])
    for name, vector in EDGE_VECTORS.items():
        if vector == (x, y):
            return name
    raise CheckError(f"no edge for {edge} under {orient}")


# LEF reading

class Macro:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = 0.0
        self.height = 0.0
        self.pins = {}
        self.pin_rects = {}
        self.obstruction_layers = set()

    @property
    def is_block(self):
        return self.kind.startswith("BLOCK")

    def outputs(self):
        return [pin for pin, (direction, _) in self.pins.items() if direction == "OUTPUT"]

    def signal_inputs(self):
        return [pin for pin, (direction, use) in self.pins.items()
                if direction == "INPUT" and use in ("SIGNAL", "CLOCK")]


class Library:
    def __init__(self):
        self.routing_layers = []
        self.via_layers = {}
        self.sites = {}
        self.macros = {}

    def rank(self, layer):
        if layer not in self.routing_layers:
            raise CheckError(f"layer {layer} is not a routing layer of the technology")
        return self.routing_layers.index(layer)

    def read(self, path):
        if not path.is_file():
            raise CheckError(f"missing LEF {path}")
        stack = []
        quoted = False
        macro = pin = None
        layer = None
        layer_type = None
        for raw in path.read_text().splitlines():
            line = raw.split("#", 1)[0]
            if line.count('"') % 2:
                quoted = not quoted
                continue
            if quoted:
                continue
            words = line.replace(";", " ").split()
            if not words:
                continue
            key = words[0]
            block = stack[-1][0] if stack else None

            if key == "END":
                if not stack:
                    continue
                kind, name = stack.pop()
                if kind == "LAYER" and layer_type == "ROUTING":
                    self.routing_layers.append(name)
                if kind == "MACRO":
                    macro = None
                if kind == "PIN":
                    pin = None
                continue

            if block is None:
                if key in ("LAYER", "VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE") and len(words) > 1:
                    stack.append((key, words[1]))
                    if key == "LAYER":
                        layer_type = None
                    elif key == "VIA":
                        self.via_layers[words[1]] = set()
                    elif key == "SITE":
                        self.sites[words[1]] = None
                    elif key == "MACRO":
                        macro = Macro(words[1])
                        self.macros[words[1]] = macro
                elif key in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
                    stack.append((key, key))
                continue

            if block == "NONDEFAULTRULE":
                if key in ("LAYER", "VIA") and len(words) > 1:
                    stack.append(("RULE", words[1]))
            elif block == "LAYER":
                if key == "TYPE":
                    layer_type = words[1]
            elif block == "VIA":
                if key == "LAYER":
                    self.via_layers[stack[-1][1]].add(words[1])
            elif block == "SITE":
                if key == "SIZE":
                    self.sites[stack[-1][1]] = (float(words[1]), float(words[3]))
            elif block == "MACRO":
                if key == "CLASS":
                    macro.kind = " ".join(words[1:])
                elif key == "SIZE":
                    macro.width, macro.height = float(words[1]), float(words[3])
                elif key == "PIN":
                    pin = words[1]
                    macro.pins[pin] = ["", "SIGNAL"]
                    macro.pin_rects[pin] = []
                    stack.append(("PIN", pin))
                elif key == "OBS":
                    stack.append(("OBS", "OBS"))
            elif block == "PIN":
                if key == "DIRECTION":
                    macro.pins[pin][0] = words[1]
                elif key == "USE":
                    macro.pins[pin][1] = words[1]
                elif key == "PORT":
                    stack.append(("PORT", pin))
            elif block == "PORT":
                if key == "LAYER":
                    layer = words[1]
                elif key == "RECT":
                    values = [float(word) for word in words[-4:]]
                    macro.pin_rects[pin].append((layer, tuple(values)))
            elif block == "OBS":
                if key == "LAYER":
                    macro.obstruction_layers.add(words[1])
        if stack:
            raise CheckError(f"{path.name}: unclosed {stack[-1][0]} {stack[-1][1]}")

    def master(self, name):
        if name not in self.macros:
            raise CheckError(f"no LEF view of {name}")
        return self.macros[name]


# DEF reading

class Component:
    __slots__ = ("name", "master", "x", "y", "orient", "rect")


class Pin:
    __slots__ = ("name", "direction", "use", "shapes", "placed")


class Design:
    def __init__(self, path, library):
        if not path.is_file():
            raise CheckError(f"missing DEF {path}")
        self.path = path
        self.library = library
        text = path.read_text()
        self.sections = {}
        self.declared = {}
        for name in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES", "VIAS"):
            start = re.search(rf"^{name}\s+(\d+)\s*;", text, re.M)
            if start is None:
                continue
            end = text.find(f"\nEND {name}", start.end())
            if end < 0:
                raise CheckError(f"{path.name}: {name} has no end")
            self.sections[name] = text[start.end():end]
            self.declared[name] = int(start.group(1))
        header = text[:text.find("\nCOMPONENTS")]
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", header, re.M)
        die = re.search(r"^DIEAREA ((?:\( -?\d+ -?\d+ \) ?)+);", header, re.M)
        if not units or not die or "COMPONENTS" not in self.sections or "PINS" not in self.sections:
            raise CheckError(f"{path.name}: no units, die area, components or pins")
        self.units = float(units.group(1))
        points = [int(value) / self.units for value in re.findall(r"-?\d+", die.group(1))]
        self.die = (min(points[0::2]), min(points[1::2]), max(points[0::2]), max(points[1::2]))

        self.rows = []
        self.site = None
        row_line = re.compile(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", re.M)
        for match in row_line.finditer(header):
            site, x, y, count_x, count_y, step_x, step_y = match.groups()
            if self.site not in (None, site):
                raise CheckError(f"rows of two sites, {self.site} and {site}")
            self.site = site
            if library.sites.get(site) is None:
                raise CheckError(f"no size for site {site}")
            width, height = library.sites[site]
            x0, y0 = int(x) / self.units, int(y) / self.units
            columns, lines = int(count_x), int(count_y)
            self.rows.append((x0, y0, x0 + (columns - 1) * int(step_x) / self.units + width,
                              y0 + (lines - 1) * int(step_y) / self.units + height))
        if not self.rows:
            raise CheckError(f"{path.name}: no rows")
        self.site_width, self.row_height = library.sites[self.site]
        self.core = (min(row[0] for row in self.rows), min(row[1] for row in self.rows),
                     max(row[2] for row in self.rows), max(row[3] for row in self.rows))

        self.read_components()
        self.read_pins()
        self.read_blockages()
        self.read_vias()
        self.count("COMPONENTS", len(self.components))
        self.count("PINS", len(self.pins))
        self.nets = None
        self.wire_layers = None
        self.unknown_vias = set()

    def count(self, section, found):
        if found != self.declared[section]:
            raise CheckError(f"{self.path.name}: {found} of {self.declared[section]} {section.lower()} read")

    def read_components(self):
        self.components = {}
        pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)([^;]*);", re.M)
        place = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
        for match in pattern.finditer(self.sections["COMPONENTS"]):
            component = Component()
            component.name = match.group(1).replace("\\", "")
            component.master = self.library.master(match.group(2))
            found = place.search(match.group(3))
            if found:
                component.x = int(found.group(2)) / self.units
                component.y = int(found.group(3)) / self.units
                component.orient = found.group(4)
                width, height = component.master.width, component.master.height
                if component.orient in ("W", "E", "FW", "FE"):
                    width, height = height, width
                component.rect = (component.x, component.y, component.x + width, component.y + height)
            else:
                component.x = component.y = None
                component.orient = None
                component.rect = None
            self.components[component.name] = component

    def read_pins(self):
        self.pins = {}
        for statement in self.sections["PINS"].split(";"):
            words = statement.split()
            if len(words) < 2 or words[0] != "-":
                continue
            pin = Pin()
            pin.name = words[1]
            pin.direction = "INPUT"
            pin.use = "SIGNAL"
            pin.shapes = []
            pin.placed = False
            ports = []
            shapes = []
            k = 2
            while k < len(words):
                word = words[k]
                if word == "DIRECTION":
                    pin.direction = words[k + 1]
                elif word == "USE":
                    pin.use = words[k + 1]
                elif word == "PORT":
                    if shapes:
                        ports.append((shapes, None))
                    shapes = []
                elif word == "LAYER":
                    layer = words[k + 1]
                    while words[k] != "(":
                        k += 1
                    values = [int(words[k + 1]), int(words[k + 2]), int(words[k + 5]), int(words[k + 6])]
                    shapes.append((layer, values))
                    k += 7
                    continue
                elif word in ("PLACED", "FIXED", "COVER"):
                    location = (int(words[k + 2]), int(words[k + 3]), words[k + 5])
                    ports.append((shapes, location))
                    shapes = []
                    k += 6
                    continue
                k += 1
            for port_shapes, location in ports:
                if location is None:
                    continue
                pin.placed = True
                x, y, orient = location
                for layer, (x0, y0, x1, y1) in port_shapes:
                    ax, ay = ORIENT_MAP[orient](x0, y0)
                    bx, by = ORIENT_MAP[orient](x1, y1)
                    pin.shapes.append((layer, ((min(ax, bx) + x) / self.units, (min(ay, by) + y) / self.units,
                                               (max(ax, bx) + x) / self.units, (max(ay, by) + y) / self.units)))
            self.pins[pin.name] = pin

    def read_blockages(self):
        self.placement_blockages = []
        for statement in self.sections.get("BLOCKAGES", "").split(";"):
            if "PLACEMENT" not in statement:
                continue
            numbers = [int(value) / self.units for value in re.findall(r"-?\d+", statement.split("RECT", 1)[-1])]
            if "RECT" in statement and len(numbers) >= 4:
                self.placement_blockages.append((min(numbers[0], numbers[2]), min(numbers[1], numbers[3]),
                                                 max(numbers[0], numbers[2]), max(numbers[1], numbers[3])))

    def read_vias(self):
        self.vias = dict(self.library.via_layers)
        for statement in self.sections.get("VIAS", "").split(";"):
            words = statement.split()
            if len(words) < 2 or words[0] != "-":
                continue
            layers = set()
            for k, word in enumerate(words):
                if word == "LAYERS":
                    layers.update(words[k + 1:k + 4])
                elif word in ("RECT", "POLYGON"):
                    layers.add(words[k + 1])
            self.vias[words[1]] = layers

    def read_nets(self):
        """Connections of every net, and the layers of its wires."""
        if self.nets is not None:
            return
        if "NETS" not in self.sections:
            raise CheckError(f"{self.path.name}: no nets")
        self.nets = {}
        self.pin_net = {}
        self.wire_layers = set()
        connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
        for statement in re.split(r";\s*\n", self.sections["NETS"]):
            statement = statement.strip()
            if not statement.startswith("-"):
                continue
            head, _, tail = statement.partition("+")
            name = head.split(None, 2)[1]
            members = []
            for inst, pin in connection.findall(head):
                inst = inst.replace("\\", "")
                pin = pin.replace("\\", "")
                members.append((inst, pin))
                self.pin_net[(inst, pin)] = name
            self.nets[name] = members
            if "ROUTED" in tail or "FIXED" in tail or "COVER" in tail:
                self.wire_layers.update(self.wiring_layers(tail))
        self.count("NETS", len(self.nets))

    def special_layers(self):
        statements = re.split(r";\s*\n", self.sections.get("SPECIALNETS", ""))
        return self.wiring_layers("\n".join(statement.partition("+")[2] for statement in statements))

    def wiring_layers(self, text):
        """Routing layers of the wires and vias in the wiring part of net statements."""
        layers = set(re.findall(r"\b(?:ROUTED|FIXED|COVER|NEW|RECT|POLYGON)\s+([A-Za-z]\w*)", text))
        layers.update(re.findall(r"\bSHIELD\s+\S+\s+([A-Za-z]\w*)", text))
        keywords = {"NEW", "MASK", "DO", "BY", "STEP", "SHAPE", "RECT", "VIRTUAL", "ROUTED", "FIXED", "COVER"}
        for via in set(re.findall(r"\)\s+([A-Za-z_]\S*)", text)) - keywords:
            if via in self.vias:
                layers.update(layer for layer in self.vias[via] if layer in self.library.routing_layers)
            else:
                self.unknown_vias.add(via)
        return layers


# Settings and targets

class Settings:
    def __init__(self, settings_path, build_root):
        if "FLOW_HOME" not in os.environ:
            raise CheckError("FLOW_HOME is not set, so the kit's views can't be found")
        if not settings_path.is_file():
            raise CheckError(f"missing settings {settings_path}")
        self.tcl = tkinter.Tcl()
        self.tcl.eval(f"set ::env(BUILD_ROOT) {{{build_root}}}")
        self.tcl.eval(f"source {{{ROOT / 'flow' / 'platform.tcl'}}}")
        self.tcl.eval(f"source {{{settings_path}}}")

    def has(self, name):
        return self.tcl.eval(f"info exists ::{name}") == "1"

    def get(self, name):
        if not self.has(name):
            raise CheckError(f"the settings have no {name}")
        return self.tcl.getvar(name)

    def number(self, name):
        return float(self.get(name))

    def list(self, name):
        return list(self.tcl.splitlist(self.get(name)))

    def macro_lef(self, name):
        return pathlib.Path(self.tcl.eval(f"macro_lef {name}"))


def read_limits(level):
    path = ROOT / "signoff" / f"{level}.limits.toml"
    if not path.is_file():
        raise CheckError(f"missing limits {path}")
    with path.open("rb") as handle:
        routing = tomllib.load(handle).get("routing", {})
    if "top_layer" not in routing or "top_supply_layer" not in routing:
        raise CheckError(f"{path.name} gives no routing layers")
    return routing["top_layer"], routing["top_supply_layer"]


# Report

class Report:
    def __init__(self):
        self.passed = set()
        self.failed = set()

    def ok(self, check, text):
        self.passed.add(check)
        print(f"pass  {check}: {text}")

    def fail(self, check, text):
        self.failed.add(check)
        print(f"FAIL  {check}: {text}")

    def note(self, check, text):
        print(f"note  {check}: {text}")

    def fail_all(self, check, problems, summary):
        """One line per problem up to a cap, then one line for the rest."""
        for text in problems[:LINES_PER_CHECK]:
            self.fail(check, text)
        if len(problems) > LINES_PER_CHECK:
            self.fail(check, f"{len(problems) - LINES_PER_CHECK} more {summary}")


# Checks

class Checker:
    def __init__(self, level, design, settings, library, report, abstract=None):
        self.level = level
        self.design = design
        self.settings = settings
        self.library = library
        self.report = report
        self.abstract = abstract
        self.macros = [component for component in design.components.values() if component.master.is_block]
        self.cells = [component for component in design.components.values() if not component.master.is_block]

    def placed_macros(self):
        unplaced = [macro.name for macro in self.macros if macro.rect is None]
        if unplaced:
            raise CheckError(f"unplaced macros {', '.join(unplaced)}")
        return self.macros

    # Utilization

    def utilization(self):
        design = self.design
        core = design.core
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        unplaced = [cell.name for cell in self.cells if cell.rect is None]
        if unplaced:
            raise CheckError(f"{len(unplaced)} cells unplaced, such as {unplaced[0]}")
        cell_area = sum((cell.rect[2] - cell.rect[0]) * (cell.rect[3] - cell.rect[1]) for cell in self.cells)
        macro_area = sum((macro.rect[2] - macro.rect[0]) * (macro.rect[3] - macro.rect[1])
                         for macro in self.placed_macros())
        utilization = (cell_area + macro_area) / core_area
        figure = (f"{100 * utilization:.1f}% of the {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um core "
                  f"({cell_area:.0f} um2 of cells and taps, {macro_area:.0f} um2 of macros)")
        if self.level == "weq_slice":
            limit = f"at most {100 * UTILIZATION_LIMIT:.0f}%"
            if utilization <= UTILIZATION_LIMIT:
                self.report.ok("utilization", f"{figure}, {limit}")
            else:
                self.report.fail("utilization", f"{figure}, above {limit}")
        else:
            self.report.note("utilization", f"{figure}, with no limit at the top")

        # Bins of the rows, from the corner of the rows' extent, cells counted
        # by their overlap
        core = (min(row[0] for row in design.rows), min(row[1] for row in design.rows),
                max(row[2] for row in design.rows), max(row[3] for row in design.rows))
        columns = int((core[2] - core[0]) / BIN_SIZE + 0.999)
        lines = int((core[3] - core[1]) / BIN_SIZE + 0.999)
        free = [[0.0] * columns for _ in range(lines)]
        used = [[0.0] * columns for _ in range(lines)]

        def spread(rect, grid):
            i0 = max(0, int((rect[0] - core[0]) / BIN_SIZE))
            i1 = min(columns - 1, int((rect[2] - core[0] - 1e-9) / BIN_SIZE))
            j0 = max(0, int((rect[1] - core[1]) / BIN_SIZE))
            j1 = min(lines - 1, int((rect[3] - core[1] - 1e-9) / BIN_SIZE))
            for j in range(j0, j1 + 1):
                for i in range(i0, i1 + 1):
                    x = core[0] + i * BIN_SIZE
                    y = core[1] + j * BIN_SIZE
                    grid[j][i] += overlap(rect, (x, y, x + BIN_SIZE, y + BIN_SIZE))

        for row in design.rows:
            spread(row, free)
        for cell in self.cells:
            spread(cell.rect, used)

        limit = UTILIZATION_LIMIT + DENSITY_MARGIN
        counted = 0
        worst = (0.0, None)
        dense = []
        for j in range(lines):
            for i in range(columns):
                x = core[0] + i * BIN_SIZE
                y = core[1] + j * BIN_SIZE
                full = overlap((x, y, x + BIN_SIZE, y + BIN_SIZE), core)
                # A bin that is mostly macro or halo is left out, since a few
                # cells beside the macro would read as a packed region.
                if free[j][i] < 0.25 * full:
                    continue
                counted += 1
                density = used[j][i] / free[j][i]
                if density > worst[0]:
                    worst = (density, (x, y))
                if density > limit:
                    dense.append(f"bin at ({x:.0f}, {y:.0f}) um is {100 * density:.1f}% full, "
                                 f"above {100 * limit:.0f}%")
        if counted == 0:
            raise CheckError("no bin has rows")
        where = f"({worst[1][0]:.0f}, {worst[1][1]:.0f}) um" if worst[1] else "none"
        average = sum(map(sum, used)) / sum(map(sum, free))
        figure = (f"densest of {counted} bins of {BIN_SIZE:.0f} um is {100 * worst[0]:.1f}% of its rows "
                  f"at {where}, against {100 * average:.1f}% over all rows")
        if dense:
            self.report.fail_all("density", dense, "bins above the limit")
            self.report.fail("density", f"{len(dense)} bins above {100 * limit:.0f}%, {figure}")
        else:
            self.report.ok("density", f"{figure}, at most {100 * limit:.0f}%")

    # Keep-outs

    def keepouts(self):
        halo = self.settings.number("macro_halo")
        halos = [(macro.name, grow(macro.rect, halo)) for macro in self.placed_macros()]
        problems = []

        # Cells in a halo
        for name, (x0, y0, x1, y1) in halos:
            for cell in self.cells:
                box = cell.rect
                if box[0] < x1 - 1e-6 and box[2] > x0 + 1e-6 and box[1] < y1 - 1e-6 and box[3] > y0 + 1e-6:
                    problems.append(f"{cell.name} ({cell.master.name}) lies in the halo of {name}")

        # Rows in a halo without a placement blockage over them
        for name, rect in halos:
            for row in self.design.rows:
                piece = (max(row[0], rect[0]), max(row[1], rect[1]), min(row[2], rect[2]), min(row[3], rect[3]))
                if piece[2] - piece[0] <= 1e-6 or piece[3] - piece[1] <= 1e-6:
                    continue
                pieces = [piece]
                for blockage in self.design.placement_blockages:
                    pieces = [part for piece in pieces for part in subtract(piece, blockage)]
                if pieces:
                    piece = pieces[0]
                    problems.append(f"row at y {row[1]:.3f} um enters the halo of {name} "
                                    f"from x {piece[0]:.3f} to {piece[2]:.3f} um with no blockage")
        if problems:
            self.report.fail_all("keep-outs", problems, "cells or rows in macro halos")
        else:
            self.report.ok("keep-outs", f"the {halo:.1f} um halos of {len(halos)} macros hold no cell and no row")

    # Pins

    def pin_edge(self, pin):
        die = self.design.die
        box = (min(shape[1][0] for shape in pin.shapes), min(shape[1][1] for shape in pin.shapes),
               max(shape[1][2] for shape in pin.shapes), max(shape[1][3] for shape in pin.shapes))
        edges = []
        if abs(box[0] - die[0]) < 1e-6:
            edges.append("west")
        if abs(box[2] - die[2]) < 1e-6:
            edges.append("east")
        if abs(box[1] - die[1]) < 1e-6:
            edges.append("south")
        if abs(box[3] - die[3]) < 1e-6:
            edges.append("north")
        return edges, box

    def signal_pins(self):
        pins = [pin for pin in self.design.pins.values() if pin.use not in ("POWER", "GROUND")]
        if not pins:
            raise CheckError("no signal ports")
        return pins

    def spine(self):
        slices = self.slices()
        lower = max(component.rect[3] for component in slices.values() if self.row_of(component) == "south")
        upper = min(component.rect[1] for component in slices.values() if self.row_of(component) == "north")
        if upper <= lower:
            raise CheckError("the slice rows leave no spine")
        return lower, upper

    def pin_sides(self):
        problems = []
        counts = {}
        if self.level == "weq_slice":
            rules = [(lambda name: bool(RING_PORTS.match(name)), "west", None, "ring ports"),
                     (lambda name: True, "south", None, "other ports")]
        else:
            spine = self.spine()
            rules = [(lambda name: name.startswith("smp_"), "west", spine, "smp_* ports"),
                     (lambda name: name.startswith("sym_"), "east", spine, "sym_* ports"),
                     (lambda name: name.startswith("ring_"), "north", None, "ring_* ports"),
                     (lambda name: name == "core_clk", "west", spine, "core_clk"),
                     (lambda name: True, None, None, "other ports")]
        for pin in self.signal_pins():
            if not pin.placed or not pin.shapes:
                problems.append(f"{pin.name} is not placed")
                continue
            edges, box = self.pin_edge(pin)
            for test, edge, span, group in rules:
                if test(pin.name):
                    break
            counts.setdefault(group, [0, edge, span])[0] += 1
            if not edges:
                problems.append(f"{pin.name} at ({box[0]:.3f}, {box[1]:.3f}) um is on no edge of the die")
            elif edge is not None and edge not in edges:
                problems.append(f"{pin.name} is on the {'/'.join(edges)} edge, not the {edge} edge")
            elif span is not None and (box[1] < span[0] - 1e-6 or box[3] > span[1] + 1e-6):
                problems.append(f"{pin.name} at y {box[1]:.3f} um is outside the spine "
                                f"({span[0]:.3f} to {span[1]:.3f} um)")
        if problems:
            self.report.fail_all("pin sides", problems, "ports off their edge")
            return
        parts = []
        for _, _, _, group in rules:
            if group not in counts:
                continue
            count, edge, span = counts[group]
            where = f"the {edge} edge" if edge else "an edge"
            if span:
                where += f" within the spine ({span[0]:.2f} to {span[1]:.2f} um)"
            parts.append(f"{count} {group} on {where}")
        self.report.ok("pin sides", ", ".join(parts))

    # Macros

    def pin_side_of(self, master):
        """The edge of a macro's LEF view that holds most of its signal pins."""
        counts = {}
        for pin, rects in master.pin_rects.items():
            if master.pins[pin][1] not in ("SIGNAL", "CLOCK"):
                continue
            for _, (x0, y0, x1, y1) in rects:
                distances = {"west": x0, "east": master.width - x1, "south": y0, "north": master.height - y1}
                edge = min(distances, key=distances.get)
                if distances[edge] < 0.1:
                    counts[edge] = counts.get(edge, 0) + 1
        if not counts:
            raise CheckError(f"{master.name} has no signal pin on an edge")
        return max(counts, key=counts.get)

    def slices(self):
        found = {macro.name: macro for macro in self.placed_macros() if macro.name in SLICE_PLACES}
        missing = sorted(set(SLICE_PLACES) - set(found))
        if missing:
            raise CheckError(f"no slice instance {', '.join(missing)}")
        return found

    def row_of(self, component):
        middle = (self.design.die[1] + self.design.die[3]) / 2
        return "north" if (component.rect[1] + component.rect[3]) / 2 > middle else "south"

    def column_of(self, component):
        middle = (self.design.die[0] + self.design.die[2]) / 2
        return "east" if (component.rect[0] + component.rect[2]) / 2 > middle else "west"

    def macro_placement(self):
        design = self.design
        problems = []
        macros = self.placed_macros()

        # Orientation and pin edge
        if self.level == "weq_slice":
            strip = (design.core[0] + design.core[2]) / 2
            for macro in macros:
                side = self.pin_side_of(macro.master)
                placed = transform_edge(side, macro.orient)
                centre = (macro.rect[0] + macro.rect[2]) / 2
                wanted = "east" if centre < strip else "west"
                if placed != wanted:
                    problems.append(f"{macro.name} ({ORIENT_NAMES[macro.orient]}) has its pins on the {placed} "
                                    f"edge, away from the central strip at x {strip:.2f} um")
            summary = f"{len(macros)} register files with their pins toward the central strip"
        else:
            for name, macro in self.slices().items():
                column, row, orient = SLICE_PLACES[name]
                placed = ORIENT_NAMES[macro.orient]
                if (self.column_of(macro), self.row_of(macro), placed) != (column, row, orient):
                    problems.append(f"{name} is {placed} in the {self.row_of(macro)}-{self.column_of(macro)}, "
                                    f"not {orient} in the {row}-{column}")
                side = transform_edge(self.pin_side_of(macro.master), macro.orient)
                toward = "south" if row == "north" else "north"
                if side != toward:
                    problems.append(f"{name} has its ports on the {side} edge, away from the spine")
            memories = [macro for macro in macros if macro.name not in SLICE_PLACES]
            for macro in memories:
                side = transform_edge(self.pin_side_of(macro.master), macro.orient)
                if side != "west":
                    problems.append(f"{macro.name} ({ORIENT_NAMES[macro.orient]}) has its pins on the {side} "
                                    "edge, not the west edge")
            orients = ", ".join(f"{name} {ORIENT_NAMES[macro.orient]}" for name, macro in sorted(self.slices().items()))
            summary = (f"slices {orients} with their ports toward the spine, "
                       f"{len(memories)} pilot memories with their pins west")
        if problems:
            self.report.fail_all("macro orientation", problems, "macros misoriented")
        else:
            self.report.ok("macro orientation", summary)

        # Core and placement grid
        problems = []
        for macro in macros:
            if not inside(macro.rect, design.core):
                problems.append(f"{macro.name} at ({macro.x:.3f}, {macro.y:.3f}) um reaches outside the core")
            sites = (macro.x - design.core[0]) / design.site_width
            rows = (macro.y - design.core[1]) / design.row_height
            off_x = abs(sites - round(sites)) * design.site_width
            off_y = abs(rows - round(rows)) * design.row_height
            if off_x > 5e-4 or off_y > 5e-4:
                problems.append(f"{macro.name} at ({macro.x:.3f}, {macro.y:.3f}) um is off the placement grid "
                                f"by {off_x:.3f} um in x and {off_y:.3f} um in y "
                                f"(sites of {design.site_width:.3f} um, rows of {design.row_height:.3f} um)")
        if problems:
            self.report.fail_all("macro grid", problems, "macros off the core or the grid")
        else:
            self.report.ok("macro grid", f"{len(macros)} macros inside the core on whole sites and rows")

    def channels(self):
        die = self.design.die
        slices = self.slices()
        gaps = []
        for row in ("north", "south"):
            in_row = [slice_ for slice_ in slices.values() if self.row_of(slice_) == row]
            west = [slice_ for slice_ in in_row if self.column_of(slice_) == "west"]
            east = [slice_ for slice_ in in_row if self.column_of(slice_) == "east"]
            if len(west) != 1 or len(east) != 1:
                raise CheckError(f"the {row} row does not hold one west and one east slice")
            west, east = west[0], east[0]
            gaps.append((f"between {west.name} and {east.name}", east.rect[0] - west.rect[2]))
            gaps.append((f"west of {west.name}", west.rect[0] - die[0]))
            gaps.append((f"east of {east.name}", die[2] - east.rect[2]))
            if row == "north":
                for slice_ in (west, east):
                    gaps.append((f"north of {slice_.name}", die[3] - slice_.rect[3]))
            else:
                for slice_ in (west, east):
                    gaps.append((f"south of {slice_.name}", slice_.rect[1] - die[1]))
        problems = [f"channel {where} is {gap:.3f} um, above {CHANNEL_LIMIT:.0f} um" for where, gap in gaps
                    if gap > CHANNEL_LIMIT + 1e-6]
        problems += [f"channel {where} is {gap:.3f} um, so the slices overlap" for where, gap in gaps if gap < -1e-6]
        middle = max(gap for where, gap in gaps if where.startswith("between"))
        edge = max(gap for where, gap in gaps if not where.startswith("between"))
        if problems:
            self.report.fail_all("channels", problems, "channels too wide")
        else:
            self.report.ok("channels", f"{middle:.3f} um between the slices and at most {edge:.3f} um "
                           f"at the die edges, at most {CHANNEL_LIMIT:.0f} um")

    # Scan

    def driver(self, net):
        for inst, pin in self.design.nets.get(net, []):
            if inst == "PIN":
                port = self.design.pins.get(pin)
                if port is not None and port.direction == "INPUT":
                    return inst, pin
            else:
                component = self.design.components.get(inst)
                if component is not None and component.master.pins.get(pin, ("",))[0] == "OUTPUT":
                    return inst, pin
        return None

    def is_repeater(self, master):
        return (not master.is_block and len(master.signal_inputs()) == 1 and len(master.outputs()) == 1
                and "CLK" not in master.pins)

    def source(self, net, memo, through_gates=False):
        """The port or instance output behind a net, through buffers and inverters
        (and clock gates if asked)."""
        path = []
        found = None
        while net is not None and len(path) < 256:
            if net in memo:
                found = memo[net]
                break
            path.append(net)
            found = self.driver(net)
            if found is None or found[0] == "PIN":
                break
            inst, pin = found
            master = self.design.components[inst].master
            if through_gates and "GCLK" in master.pins and "CLK" in master.pins:
                follow = "CLK"
            elif self.is_repeater(master):
                follow = master.signal_inputs()[0]
            else:
                break
            net = self.design.pin_net.get((inst, follow))
            found = None
        for visited in path:
            memo[visited] = found
        return found

    def is_clock_gate(self, component):
        master = component.master
        return not master.is_block and "CLK" in master.pins and "GCLK" in master.pins

    def is_flop(self, component):
        master = component.master
        return (not master.is_block and "CLK" in master.pins
                and any(pin in master.pins for pin in ("Q", "QN")) and not self.is_clock_gate(component))

    def scan_links(self, flops):
        """Each chain stage (a scan input, a scan flop or a slice's scan output) and the loads it feeds."""
        design = self.design
        memo = {}
        links = {}
        for flop in flops:
            if "SI" in flop.master.pins:
                origin = self.source(design.pin_net.get((flop.name, "SI")), memo)
                links.setdefault(origin, []).append(("flop", flop.name))
        for name in design.pins:
            if name.startswith("scan_out["):
                origin = self.source(design.pin_net.get(("PIN", name)), memo)
                links.setdefault(origin, []).append(("port", name))
        for macro in self.macros:
            for pin in macro.master.pins:
                if pin.startswith("scan_in["):
                    origin = self.source(design.pin_net.get((macro.name, pin)), memo)
                    links.setdefault(origin, []).append(("block", (macro.name, pin)))
        return links

    def chains(self):
        design = self.design
        design.read_nets()
        settings = self.settings
        base = int(settings.number("core_chain_base"))
        core_count = int(settings.number("core_chains"))
        ring_index = int(settings.number("ring_chain"))
        core_indices = list(range(base, base + core_count))
        problems = []

        scan_ports = sorted(int(name[8:-1]) for name in design.pins if re.fullmatch(r"scan_in\[\d+\]", name))
        expected = sorted(list(range(base)) + core_indices + [ring_index])
        if scan_ports != expected:
            problems.append(f"{len(scan_ports)} scan_in ports differ from the settings' {len(expected)} chains "
                            f"({base} of the slices, {core_count} core chains, ring chain {ring_index})")

        # Clock domain of every flop
        memo = {}
        flops = [component for component in self.cells if self.is_flop(component)]
        domain = {}
        for flop in flops:
            origin = self.source(design.pin_net.get((flop.name, "CLK")), memo, through_gates=True)
            domain[flop.name] = origin[1] if origin and origin[0] == "PIN" else None

        # Scan enable of every scan flop
        memo = {}
        loose = [flop.name for flop in flops if "SE" in flop.master.pins and
                 self.source(design.pin_net.get((flop.name, "SE")), memo) != ("PIN", "scan_en")]
        if loose:
            problems.append(f"{len(loose)} scan flops have SE off scan_en, such as {', '.join(loose[:3])}")

        # Each chain from its input port
        links = self.scan_links(flops)
        on_chain = {}
        lengths = {}
        for index in core_indices + [ring_index]:
            stage = ("PIN", f"scan_in[{index}]")
            if design.pin_net.get(stage) is None:
                problems.append(f"chain {index} has no connected scan_in[{index}]")
                continue
            members = []
            outcome = None
            while outcome is None:
                loads = links.get(stage, [])
                if len(loads) != 1:
                    where = f"scan_in[{index}]" if stage[0] == "PIN" else stage[0]
                    if loads:
                        names = ", ".join(str(item) for _, item in loads[:3])
                        outcome = f"chain {index} forks after {len(members)} flops, {where} feeds {names}"
                    else:
                        outcome = f"chain {index} stops after {len(members)} flops, {where} feeds no scan input"
                    break
                kind, item = loads[0]
                if kind == "port":
                    outcome = "ok" if item == f"scan_out[{index}]" else f"chain {index} ends at {item}"
                elif kind == "block":
                    outcome = f"chain {index} enters {item[0]} {item[1]}"
                elif item in on_chain:
                    outcome = f"chain {index} meets {item} again, already on chain {on_chain[item]}"
                else:
                    on_chain[item] = index
                    members.append(item)
                    stage = (item, "QN" if "QN" in design.components[item].master.pins else "Q")
            if outcome != "ok":
                problems.append(outcome)
            lengths[index] = len(members)
            wanted = "ring_clk" if index == ring_index else "core_clk"
            strangers = [member for member in members if domain.get(member) != wanted]
            if strangers:
                problems.append(f"chain {index} ({wanted}) holds {len(strangers)} flops of another clock, such as "
                                f"{strangers[0]} on {domain.get(strangers[0])}")
            if lengths[index] > CHAIN_LENGTH_LIMIT:
                problems.append(f"chain {index} has {lengths[index]} flops, above {CHAIN_LENGTH_LIMIT}")

        # Flops off every chain
        unchained = [flop for flop in flops if flop.name not in on_chain]
        if unchained:
            examples = ", ".join(f"{flop.name} ({flop.master.name}, {domain.get(flop.name)})" for flop in unchained[:3])
            problems.append(f"{len(unchained)} flops are on no chain, such as {examples}")

        # Balance of the core chains
        core_lengths = [lengths[index] for index in core_indices if index in lengths]
        spread = 0.0
        if not core_lengths or not max(core_lengths):
            problems.append("no core chain holds a flop")
        else:
            spread = (max(core_lengths) - min(core_lengths)) / max(core_lengths)
            if spread > CHAIN_SPREAD_LIMIT + 1e-9:
                problems.append(f"core chains run from {min(core_lengths)} to {max(core_lengths)} flops, "
                                f"a spread of {100 * spread:.1f}%, above {100 * CHAIN_SPREAD_LIMIT:.0f}%")

        # Chains of the slices, passed through the top
        blocks = self.block_chains(base, links, problems) if base else {}

        if problems:
            self.report.fail_all("chains", problems, "scan faults")
            return
        text = (f"{len(flops)} flops on {len(lengths)} chains, {core_count} core chains of {min(core_lengths)} to "
                f"{max(core_lengths)} core_clk flops (spread {100 * spread:.1f}%; at most {CHAIN_LENGTH_LIMIT} "
                f"and {100 * CHAIN_SPREAD_LIMIT:.0f}%), ring chain {ring_index} of {lengths[ring_index]} "
                "ring_clk flops")
        if blocks:
            text += f", {base} slice chains from their own scan_in to their own scan_out through {len(blocks)} slices"
        self.report.ok("chains", text)

    def block_chains(self, base, links, problems):
        """Each slice chain runs from its own top input to its own top output."""
        blocks = {}
        for index in range(base):
            loads = links.get(("PIN", f"scan_in[{index}]"), [])
            if len(loads) != 1 or loads[0][0] != "block":
                problems.append(f"scan_in[{index}] feeds {len(loads)} scan loads, not one slice input")
                continue
            inst, pin = loads[0][1]
            output = pin.replace("scan_in", "scan_out")
            if links.get((inst, output), []) != [("port", f"scan_out[{index}]")]:
                problems.append(f"{inst} {output} does not reach scan_out[{index}] alone")
                continue
            blocks.setdefault(inst, set()).add(pin)
        counts = {len(pins) for pins in blocks.values()}
        if len(counts) > 1:
            problems.append(f"the slices carry different chain counts: {sorted(counts)}")
        return blocks

    def upright_source(self, net):
        """The port or instance output behind a net through buffers and inverters, and whether
        the inverters on the way invert it."""
        inverted = False
        for _ in range(256):
            found = self.driver(net)
            if found is None or found[0] == "PIN":
                return found, inverted
            inst, pin = found
            master = self.design.components[inst].master
            if not self.is_repeater(master):
                return found, inverted
            inverted ^= master.name.startswith("INV")
            net = self.design.pin_net.get((inst, master.signal_inputs()[0]))
        return None, inverted

    def clock_gates(self):
        """Every clock gate is clocked from a clock port and opened in shift mode by test_mode."""
        design = self.design
        design.read_nets()
        gates = [component for component in self.cells if self.is_clock_gate(component)]
        problems = []
        memo = {}
        clocks = {}
        for gate in gates:
            origin = self.source(design.pin_net.get((gate.name, "CLK")), memo, through_gates=True)
            if origin is None or origin[0] != "PIN":
                problems.append(f"{gate.name} ({gate.master.name}) is clocked from no clock port")
            else:
                clocks[origin[1]] = clocks.get(origin[1], 0) + 1
            if "SE" not in gate.master.pins:
                problems.append(f"{gate.name} ({gate.master.name}) has no test enable")
                continue
            net = design.pin_net.get((gate.name, "SE"))
            origin, inverted = self.upright_source(net)
            if origin == ("PIN", "test_mode") and not inverted:
                continue
            if net is None:
                where = "nothing"
            elif origin is None:
                where = f"net {net}, which has no driver"
            elif origin[0] == "PIN":
                where = f"port {origin[1]}"
            else:
                where = f"{origin[0]} ({design.components[origin[0]].master.name}) {origin[1]}"
            if inverted:
                where = "the inverse of " + where
            problems.append(f"{gate.name} takes its test enable SE from {where}, not from test_mode")
        if problems:
            self.report.fail_all("clock gates", problems, "clock gate faults")
            return
        if not gates:
            self.report.ok("clock gates", "no clock gate")
            return
        by_clock = ", ".join(f"{count} on {clock}" for clock, count in sorted(clocks.items()))
        self.report.ok("clock gates", f"{len(gates)} clock gates ({by_clock}), each with its test enable from "
                       "test_mode")

    # Layers

    def layer_range(self, name, top):
        value = self.settings.get(name)
        match = re.fullmatch(r"(\S+)-(\S+)", value)
        if not match:
            raise CheckError(f"{name} {value} is not a layer range")
        low, high = match.groups()
        if self.library.rank(low) > self.library.rank(high):
            return f"{name} {value} runs downwards"
        if self.library.rank(high) > self.library.rank(top):
            return f"{name} {value} reaches above {top}"
        return None

    def routing_layers(self, top, supply_top, slice_top):
        library = self.library
        design = self.design
        design.read_nets()
        problems = []
        for name in ("signal_layers", "clock_layers"):
            problem = self.layer_range(name, top)
            if problem:
                problems.append(problem)

        # Ports
        supply_layers = set()
        for pin in design.pins.values():
            for layer, _ in pin.shapes:
                if pin.use in ("POWER", "GROUND"):
                    supply_layers.add(layer)
                    if library.rank(layer) > library.rank(supply_top):
                        problems.append(f"supply port {pin.name} has a shape on {layer}, above {supply_top}")
                elif library.rank(layer) > library.rank(top):
                    problems.append(f"port {pin.name} is on {layer}, above {top}")
        if self.level == "weq_slice":
            wanted = self.settings.get("supply_pin_layer")
            if wanted != supply_top:
                problems.append(f"supply_pin_layer is {wanted}, not {supply_top}")
            for pin in design.pins.values():
                if pin.use not in ("POWER", "GROUND"):
                    continue
                others = {}
                for layer, _ in pin.shapes:
                    if layer != supply_top:
                        others[layer] = others.get(layer, 0) + 1
                if others:
                    problems.append(f"supply port {pin.name} has " +
                                    ", ".join(f"{count} shapes on {layer}" for layer, count in sorted(others.items())) +
                                    f" besides its {supply_top} stripes")
                if not any(layer == supply_top for layer, _ in pin.shapes):
                    problems.append(f"supply port {pin.name} has no shape on {supply_top}")

        # Wires
        if design.unknown_vias:
            problems.append(f"the wiring uses vias of no known layers: {', '.join(sorted(design.unknown_vias)[:5])}")
        for layer in sorted(design.wire_layers, key=library.rank):
            if library.rank(layer) > library.rank(top):
                problems.append(f"signal wiring on {layer}, above {top}")
        special = design.special_layers()
        for layer in sorted(special, key=library.rank):
            if library.rank(layer) > library.rank(supply_top):
                problems.append(f"supply wiring on {layer}, above {supply_top}")

        # Slice view read by the top
        if self.abstract is not None:
            used = set(self.abstract.obstruction_layers)
            for rects in self.abstract.pin_rects.values():
                used.update(layer for layer, _ in rects)
            routing = [layer for layer in used if layer in library.routing_layers]
            for layer in sorted(routing, key=library.rank):
                if library.rank(layer) > library.rank(slice_top):
                    problems.append(f"the slice view has shapes on {layer}, above {slice_top}")

        if problems:
            self.report.fail_all("routing layers", problems, "layer faults")
            return
        text = (f"settings {self.settings.get('signal_layers')} for signals and {self.settings.get('clock_layers')} "
                f"for clocks, ports and wires at most {top}, supply at most {supply_top} "
                f"(supply ports on {', '.join(sorted(supply_layers, key=library.rank))}, "
                f"supply wiring on {', '.join(sorted(special, key=library.rank))})")
        if not design.wire_layers:
            text += ", no signal wiring yet"
        if self.abstract is not None:
            text += f", slice view within {slice_top}"
        self.report.ok("routing layers", text)

    # Settings

    def settings_targets(self):
        settings = self.settings
        problems = []
        if self.level == "weq_slice":
            if settings.number("target_utilization") > UTILIZATION_LIMIT:
                problems.append(f"target_utilization {settings.get('target_utilization')} is above "
                                f"{UTILIZATION_LIMIT}")
        else:
            places = settings.list("slice_places")
            given = {places[k]: tuple(settings.tcl.splitlist(places[k + 1])) for k in range(0, len(places), 2)}
            if given != SLICE_PLACES:
                problems.append(f"slice_places {given} differ from {SLICE_PLACES}")
            site_width, row_height = self.design.site_width, self.design.row_height
            for name, unit in (("edge_sites", site_width), ("middle_sites", site_width), ("edge_rows", row_height)):
                width = settings.number(name) * unit
                if width > CHANNEL_LIMIT:
                    problems.append(f"{name} makes a {width:.3f} um channel, above {CHANNEL_LIMIT:.0f} um")
        if settings.number("place_density") > UTILIZATION_LIMIT + DENSITY_MARGIN + 1e-9:
            problems.append(f"place_density {settings.get('place_density')} is above "
                            f"{UTILIZATION_LIMIT + DENSITY_MARGIN:.2f}")
        if settings.number("max_chain_length") > CHAIN_LENGTH_LIMIT:
            problems.append(f"max_chain_length {settings.get('max_chain_length')} is above {CHAIN_LENGTH_LIMIT}")
        if settings.number("max_chain_spread") > CHAIN_SPREAD_LIMIT:
            problems.append(f"max_chain_spread {settings.get('max_chain_spread')} is above {CHAIN_SPREAD_LIMIT}")
        if problems:
            self.report.fail_all("settings", problems, "settings off target")
        else:
            self.report.ok("settings", "utilization, density, channel, chain and slice place settings within "
                           "the targets")


def run(args, report):
    level = args.level
    build_root = pathlib.Path(args.build).resolve()
    def_path = pathlib.Path(args.def_file) if args.def_file else build_root / level / "8_detail_place.def"
    settings_path = pathlib.Path(args.settings) if args.settings else ROOT / "flow" / "config" / f"{level}.tcl"

    settings = Settings(settings_path.resolve(), build_root)
    top, supply_top = read_limits(level)
    slice_top = read_limits("weq_slice")[0]

    library = Library()
    library.read(pathlib.Path(settings.get("tech_lef")))
    for path in settings.list("cell_lefs"):
        library.read(pathlib.Path(path))
    abstract = None
    for macro in settings.list("macros"):
        library.read(settings.macro_lef(macro))
        if macro == "weq_slice":
            abstract = library.master(macro)

    design = Design(def_path, library)
    # The core is the die less the settings' margin. The top keeps rows in
    # its spine alone, so the extent of the rows is not its core.
    margin = float(settings.get("core_margin"))
    die = design.die
    design.core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
    print(f"check_floorplan: {level} from {def_path} ({len(design.components)} instances, "
          f"{len(design.pins)} ports), settings {settings_path.name}")
    checker = Checker(level, design, settings, library, report, abstract)

    steps = [("utilization", checker.utilization), ("keep-outs", checker.keepouts), ("pin sides", checker.pin_sides),
             ("macro orientation", checker.macro_placement)]
    if level == "weq_top":
        steps.append(("channels", checker.channels))
    steps += [("chains", checker.chains),
              ("clock gates", checker.clock_gates),
              ("routing layers", lambda: checker.routing_layers(top, supply_top, slice_top)),
              ("settings", checker.settings_targets)]
    for name, step in steps:
        try:
            step()
        except CheckError as error:
            report.fail(name, f"can't be checked: {error}")
        except (KeyError, ValueError, IndexError, tkinter.TclError) as error:
            report.fail(name, f"can't be checked: {type(error).__name__} {error}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=["weq_slice", "weq_top"])
    parser.add_argument("--def", dest="def_file", help="placed DEF (default: the level's detailed placement)")
    parser.add_argument("--settings", help="flow settings (default: flow/config/LEVEL.tcl)")
    parser.add_argument("--build", default=str(ROOT / "build"), help="build folder of the flow")
    parser.add_argument("--pending", help="pending list; a failed check listed as LEVEL_floorplan_CHECK is reported as pending")
    args = parser.parse_args()

    started = time.monotonic()
    report = Report()
    try:
        run(args, report)
    except (CheckError, tkinter.TclError, OSError, ValueError) as error:
        report.fail("input", f"can't be read: {error}")
    listed = set()
    if args.pending:
        for line in pathlib.Path(args.pending).read_text().splitlines():
            if line.strip() and not line.startswith("#"):
                listed.add(line.split()[0])
    pending = {check for check in report.failed
               if f"{args.level}_floorplan_{check.replace(' ', '_')}" in listed}
    for check in sorted(pending):
        print(f"pending  {check}: listed as {args.level}_floorplan_{check.replace(' ', '_')}")
    unlisted = report.failed - pending
    print(f"check_floorplan: {len(report.passed)} checks passed, {len(report.failed)} failed "
          f"({len(pending)} of them pending) in {time.monotonic() - started:.1f} s")
    return 1 if unlisted or not report.passed else 0


if __name__ == "__main__":
    sys.exit(main())

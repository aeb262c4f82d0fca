#!/usr/bin/env python3
"""Scan shift simulation of a placed level: chains traced in its netlist, then shifted in the simulator."""

import argparse
import os
import pathlib
import re
import shlex
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent

# Shift mode: both clocks at 5 ns, scan_en and test_mode high
SHIFT_PERIOD_NS = 5.0
CLOCK_STAGGER_NS = 1.25
SHIFT_HIGH_PORTS = ("scan_en", "test_mode")

# Bits compared at each scan output once the chain is full
COMPARED_BITS = 128
REPORTED_MISMATCHES = 3
SIMULATION_TIMEOUT_S = 1800

CELL_MODELS = ("asap7sc7p5t_AO_RVT_*.v", "asap7sc7p5t_INVBUF_RVT_*.v", "asap7sc7p5t_OA_RVT_*.v",
               "asap7sc7p5t_SEQ_RVT_*.v", "asap7sc7p5t_SIMPLE_RVT_*.v", "empty.v")

# The kit's models exist for RVT only, and the threshold flavours share each cell's function.
FLAVOUR = re.compile(r"^( [A-Za-z0-9]+_ASAP7_75t_)(L|SL) ", re.M)
FLAVOUR_SUFFIX = re.compile(r"_ASAP7_75t_(L|SL)$")

# Chain stages and whether each inverts
INVERTING_BUFFERS = re.compile(r"(INV|CKINVDC)x\w*_ASAP7_75t_(R|L|SL)$")
BUFFERS = re.compile(r"(BUF|HB)\w*_ASAP7_75t_(R|L|SL)$")
SCAN_FLOP = re.compile(r"SDF[HL]x\d_ASAP7_75t_(R|L|SL)$")
CLOCK_GATE = re.compile(r"ICGx\w*_ASAP7_75t_(R|L|SL)$")

# Every clock gate must be opened in shift mode by its test enable SE, driven from this port.
TEST_ENABLE_PORT = "test_mode"

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


class NetlistError(Exception):
    pass


# Netlist reading

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []
        self.drivers = None

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def port_bits(self, direction):
        return [bit for port in self.ports if self.direction[port] == direction for bit in self.bits(port)]


class Instance:
    def __init__(self, master, name, pins):
        self.master = master
        self.name = name
        self.pins = pins


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        escaped, name, constant, number, symbol = match.groups()
        if escaped is not None:
            yield ("name", "\\" + escaped)
        elif name is not None:
            yield ("name", name)
        elif constant is not None:
            yield ("const", constant)
        elif number is not None:
            yield ("number", number)
        else:
            yield ("symbol", symbol)


class Reader:
    def __init__(self, path):
        self.path = path
        self.items = list(tokens(pathlib.Path(path).read_text()))
        self.position = 0

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else ("end", "")

    def take(self, kind=None, value=None):
        item = self.peek()
        if item[0] == "end" or (kind and item[0] != kind) or (value and item[1] != value):
            raise NetlistError(f"{self.path}: expected {value or kind} near token {self.position}, found {item[1]!r}")
        self.position += 1
        return item[1]

    def accept(self, value):
        if self.peek() == ("symbol", value):
            self.position += 1
            return True
        return False

    def range(self):
        if not self.accept("["):
            return None
        msb = int(self.take("number"))
        self.take("symbol", ":")
        lsb = int(self.take("number"))
        self.take("symbol", "]")
        return msb, lsb

    def reference(self, module):
        kind, value = self.peek()
        if kind == "const":
            self.position += 1
            width, digits = value.split("'")
            bits = bin(int(digits[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10}[digits[0].lower()]))[2:]
            return [f"1'b{bit}" for bit in bits.zfill(int(width))[-int(width):]]
        name = self.take("name")
        if self.accept("["):
            first = int(self.take("number"))
            if self.accept(":"):
                last = int(self.take("number"))
                self.take("symbol", "]")
                step = -1 if first >= last else 1
                return [f"{name}[{index}]" for index in range(first, last + step, step)]
            self.take("symbol", "]")
            return [f"{name}[{first}]"]
        return module.bits(name)

    def expression(self, module):
        if self.peek() == ("symbol", ")"):
            return []
        if self.accept("{"):
            bits = self.reference(module)
            while self.accept(","):
                bits += self.reference(module)
            self.take("symbol", "}")
            return bits
        return self.reference(module)

    def modules(self):
        found = {}
        while self.peek()[0] != "end":
            if self.take("name") != "module":
                raise NetlistError(f"{self.path}: text outside a module near token {self.position}")
            module = Module(self.take("name"))
            self.take("symbol", "(")
            while not self.accept(")"):
                module.ports.append(self.take("name"))
                self.accept(",")
            self.take("symbol", ";")
            self.body(module)
            found[module.name] = module
        return found

    def body(self, module):
        while True:
            word = self.take("name")
            if word == "endmodule":
                return
            if word in ("input", "output", "inout", "wire"):
                bounds = self.range()
                while True:
                    name = self.take("name")
                    if bounds:
                        module.ranges[name] = bounds
                    if word != "wire":
                        module.direction[name] = word
                    if not self.accept(","):
                        break
                self.take("symbol", ";")
            elif word == "assign":
                target = self.reference(module)
                self.take("symbol", "=")
                source = self.expression(module)
                self.take("symbol", ";")
                if len(target) != len(source):
                    raise NetlistError(f"{self.path}: assign of {len(source)} bits to {len(target)}")
                module.assigns.extend(zip(target, source))
            else:
                name = self.take("name")
                pins = {}
                self.take("symbol", "(")
                while not self.accept(")"):
                    self.take("symbol", ".")
                    pin = self.take("name")
                    self.take("symbol", "(")
                    pins[pin] = self.expression(module)
                    self.take("symbol", ")")
                    self.accept(",")
                self.take("symbol", ";")
                module.instances.append(Instance(word, name, pins))


def cell_directions(paths):
    """Pin directions of the standard cells, read from their models."""
    directions = {}
    for path in paths:
        current = None
        for line in pathlib.Path(path).read_text().splitlines():
            words = re.findall(r"[A-Za-z_][A-Za-z0-9_]*", line.split("//")[0])
            if not words:
                continue
            if words[0] == "module":
                current = directions.setdefault(words[1], {})
            elif words[0] in ("endmodule", "primitive"):
                current = None
            elif current is not None and words[0] in ("input", "output"):
                for pin in words[1:]:
                    current[pin] = words[0]
    return directions


def macro_directions(paths):
    directions = {}
    for path in paths:
        text = pathlib.Path(path).read_text()
        for name, header in re.findall(r"module\s+(\w+)\s*\((.*?)\);", text, re.S):
            directions[name] = {pin: direction for direction, pin in
                                re.findall(r"(input|output)\s+(?:logic\s+)?(?:\[[^\]]*\]\s*)?(\w+)", header)}
    return directions


# Chain tracing

class Tracer:
    def __init__(self, modules, cells, macros):
        self.modules = modules
        self.cells = cells
        self.macros = macros
        self.block_chains = {}

    def cell(self, master):
        return self.cells.get(FLAVOUR_SUFFIX.sub("_ASAP7_75t_R", master))

    def pin_direction(self, master, pin):
        if master in self.modules:
            return self.modules[master].direction.get(pin)
        if self.cell(master) is not None:
            return self.cell(master).get(pin)
        if master in self.macros:
            return self.macros[master].get(pin)
        raise NetlistError(f"no model or netlist for {master}")

    def pin_bits(self, instance, pin):
        """Bits of an instance pin, keyed by the bit name inside the master."""
        nets = instance.pins.get(pin, [])
        if instance.master in self.modules:
            names = self.modules[instance.master].bits(pin)
            if len(names) != len(nets):
                raise NetlistError(f"{instance.name}.{pin}: {len(nets)} bits for {len(names)}")
            return dict(zip(names, nets))
        if len(nets) > 1:
            return {f"{pin}[{len(nets) - 1 - index}]": net for index, net in enumerate(nets)}
        return {pin: net for net in nets}

    def drivers(self, module):
        if module.drivers is not None:
            return module.drivers
        drivers = {}
        for bit in module.port_bits("input"):
            drivers[bit] = ("port", bit)
        for target, source in module.assigns:
            drivers[target] = ("assign", source)
        for instance in module.instances:
            for pin in instance.pins:
                if self.pin_direction(instance.master, pin) != "output":
                    continue
                for inner, net in self.pin_bits(instance, pin).items():
                    if net in drivers:
                        raise NetlistError(f"{module.name}: net {net} has two drivers")
                    drivers[net] = ("instance", instance, inner)
        module.drivers = drivers
        return drivers

    def flops(self, module):
        """Every flop of a module and of the levels it holds, as instance paths."""
        found = []
        for instance in module.instances:
            if instance.master in self.modules:
                found += [f"{instance.name}/{name}" for name in self.flops(self.modules[instance.master])]
            elif self.cell(instance.master) is not None and "CLK" in instance.pins and \
                    ({"Q", "QN"} & set(self.cell(instance.master))) and "GCLK" not in instance.pins:
                found.append(instance.name)
        return found

    def source(self, module, net):
        """Follow a net back through buffers and inverters.

        Returns what drives it there, ("port", name), ("const", value) or ("instance", instance, pin),
        and the number of inverters passed."""
        drivers = self.drivers(module)
        inversions = 0
        for _ in range(1000):
            if net.startswith("1'b"):
                return ("const", net), inversions
            driver = drivers.get(net)
            if driver is None:
                return ("undriven", net), inversions
            if driver[0] == "port":
                return driver, inversions
            if driver[0] == "assign":
                net = driver[1]
                continue
            instance = driver[1]
            if INVERTING_BUFFERS.match(instance.master):
                inversions += 1
            elif not BUFFERS.match(instance.master):
                return driver, inversions
            net = instance.pins["A"][0]
        return ("loop", net), inversions

    def test_enable(self, module, net):
        """Where a clock gate's SE comes from: ("port", name, inversions) or ("fault", text)."""
        driver, inversions = self.source(module, net)
        if driver[0] == "port":
            return ("port", driver[1], inversions)
        if driver[0] == "const":
            return ("fault", f"tied to {driver[1]}")
        if driver[0] == "instance":
            return ("fault", f"driven by {driver[1].name} ({driver[1].master}) pin {driver[2]}")
        return ("fault", f"{driver[0]} at net {driver[1]}")

    def clock_port(self, module, net):
        """The input port that a clock net comes from, through repeaters and clock gates.

        Returns the port or None, and for each gate passed its instance path and the source of its
        test enable, as test_enable gives it."""
        gates = []
        for _ in range(1000):
            driver, _ = self.source(module, net)
            if driver[0] == "port":
                return driver[1], gates
            if driver[0] != "instance":
                return None, gates
            _, instance, pin = driver
            if not (CLOCK_GATE.match(instance.master) and pin == "GCLK"):
                return None, gates
            gates.append((instance.name, self.test_enable(module, instance.pins["SE"][0])))
            net = instance.pins["CLK"][0]
        return None, gates

    def outer_clock(self, module, instance, clock):
        """A clock of a block's flop, as seen from the level that holds the block."""
        port, gates = clock
        if port is None:
            return None, [(f"{instance.name}/{gate}", enable) for gate, enable in gates]
        outer_port, outer_gates = self.clock_port(module, instance.pins[port][0]) if port in instance.pins \
            else (None, [])
        mapped = []
        for gate, enable in gates:
            if enable[0] == "port":
                if enable[1] not in instance.pins:
                    enable = ("fault", f"from pin {enable[1]} of {instance.name}, which is not connected")
                else:
                    outer = self.test_enable(module, instance.pins[enable[1]][0])
                    enable = (outer[0], outer[1], outer[2] + enable[2]) if outer[0] == "port" else outer
            mapped.append((f"{instance.name}/{gate}", enable))
        return outer_port, mapped + outer_gates

    def trace(self, module, net):
        """Walk back from a net to the scan input that feeds it.

        Returns the scan input bit, the flops from scan input to scan output, the number of
        inverting stages and the clock of every flop as clock_port gives it, or raises NetlistError."""
        drivers = self.drivers(module)
        flops = []
        clocks = []
        inversions = 0
        seen = set()
        while True:
            if net in seen:
                raise NetlistError(f"loop at net {net}")
            seen.add(net)
            driver = drivers.get(net)
            if driver is None:
                raise NetlistError(f"net {net} has no driver")
            if driver[0] == "port":
                if not driver[1].startswith("scan_in["):
                    raise NetlistError(f"reaches input port {driver[1]}")
                flops.reverse()
                clocks.reverse()
                return driver[1], flops, inversions, clocks
            if driver[0] == "assign":
                net = driver[1]
                if net.startswith("1'b"):
                    raise NetlistError(f"tied to {net}")
                continue
            _, instance, pin = driver
            master = instance.master
            if master in self.modules:
                if not pin.startswith("scan_out["):
                    raise NetlistError(f"comes from {instance.name} pin {pin}")
                inner = self.block_chain(master, pin)
                start, inner_flops, inner_inversions, inner_clocks = inner
                flops += [f"{instance.name}/{name}" for name in reversed(inner_flops)]
                for clock in reversed(inner_clocks):
                    clocks.append(self.outer_clock(module, instance, clock))
                inversions += inner_inversions
                net = self.pin_bits(instance, "scan_in")[start]
            elif SCAN_FLOP.match(master):
                if pin != "QN":
                    raise NetlistError(f"comes from {instance.name} pin {pin}")
                flops.append(instance.name)
                clocks.append(self.clock_port(module, instance.pins["CLK"][0]))
                inversions += 1
                net = instance.pins["SI"][0]
            elif INVERTING_BUFFERS.match(master):
                inversions += 1
                net = instance.pins["A"][0]
            elif BUFFERS.match(master):
                net = instance.pins["A"][0]
            else:
                raise NetlistError(f"passes {instance.name} ({master}), which is no scan flop, buffer or inverter")

    def block_chain(self, master, pin):
        key = (master, pin)
        if key not in self.block_chains:
            module = self.modules[master]
            self.block_chains[key] = self.trace(module, pin)
        return self.block_chains[key]


def chains_of(tracer, module):
    """Every chain of the level from its scan outputs, with the faults found on the way."""
    problems = []
    chains = []
    outputs = module.bits("scan_out") if "scan_out" in module.direction else []
    if not outputs:
        problems.append(f"{module.name} has no scan_out port")
    on_chain = {}
    for output in outputs:
        index = int(output[len("scan_out["):-1])
        chain = {"index": index, "start": None, "length": 0, "inversions": 0, "clock": None, "gated": 0, "gates": 0}
        chains.append(chain)
        try:
            start, flops, inversions, clocks = tracer.trace(module, output)
        except NetlistError as error:
            problems.append(f"chain {index}: {error}")
            continue
        chain.update(start=start, length=len(flops), inversions=inversions)
        if start != f"scan_in[{index}]":
            problems.append(f"chain {index}: scan_out[{index}] is fed from {start}")
        if not flops:
            problems.append(f"chain {index}: no flop between {start} and scan_out[{index}]")
        domains = sorted(set(str(port) for port, _ in clocks))
        if len(domains) != 1 or domains[0] == "None":
            problems.append(f"chain {index}: flops clocked from {', '.join(domains)}")
        else:
            chain["clock"] = domains[0]

        # Gates between the clock port and the chain's flops
        gates = {}
        for port, passed in clocks:
            for gate, enable in passed:
                gates[gate] = enable
        chain["gated"] = sum(1 for _, passed in clocks if passed)
        chain["gates"] = len(gates)
        for gate, enable in sorted(gates.items()):
            if enable[0] == "port" and enable[1] == TEST_ENABLE_PORT and enable[2] % 2 == 0:
                continue
            if enable[0] == "port":
                source = f"{enable[1]}{' inverted' if enable[2] % 2 else ''}"
                reason = f"its test enable SE comes from port {source}"
            else:
                reason = f"its test enable SE is {enable[1]}"
            problems.append(f"chain {index}: clock gate {gate} is not opened by {TEST_ENABLE_PORT}, {reason}")
        overlaps = {}
        for flop in flops:
            if flop in on_chain:
                overlaps.setdefault(on_chain[flop], []).append(flop)
            on_chain[flop] = index
        for other, names in sorted(overlaps.items()):
            problems.append(f"chain {index}: {len(names)} flops are on chain {other} as well, such as {names[0]}")
    every = tracer.flops(module)
    missing = [flop for flop in every if flop not in on_chain]
    if missing:
        problems.append(f"{len(missing)} of {len(every)} flops are on no chain, such as {', '.join(missing[:3])}")
    return chains, problems, len(every)


# Bench

def write_bench(path, module, chains, clocks):
    count = len(chains)
    cycles = max(chain["length"] for chain in chains) + COMPARED_BITS
    indices = [chain["index"] for chain in chains]
    if sorted(indices) != list(range(count)):
        raise NetlistError("scan_out bits are not numbered 0 to N-1")
    ordered = sorted(chains, key=lambda chain: chain["index"])
    lengths = ", ".join(str(chain["length"]) for chain in ordered)
    inverts = ", ".join(str(chain["inversions"] % 2) for chain in ordered)
    domains = ", ".join(str(clocks.index(chain["clock"])) for chain in ordered)

    connections = []
    for port in module.ports:
        direction = module.direction[port]
        if port in clocks or port in ("scan_in", "scan_out"):
            connections.append(f"    .{port}({port})")
        elif port in SHIFT_HIGH_PORTS:
            connections.append(f"    .{port}(1'b1)")
        elif direction == "input":
            connections.append(f"    .{port}('x)")
        else:
            connections.append(f"    .{port}()")

    lines = [
        "// Generated by scripts/scan_shift.py: shift test of every chain of " + module.name,
        "`timescale 1ns/1ps",
        "module scan_shift_tb;",
        "",
        f"  localparam int CHAINS = {count};",
        f"  localparam int CYCLES = {cycles};",
        f"  localparam int LENGTH [CHAINS] = '{{{lengths}}};",
        f"  localparam bit INVERT [CHAINS] = '{{{inverts}}};",
        f"  localparam int CLOCK [CHAINS] = '{{{domains}}};",
        "",
    ]
    for number, clock in enumerate(clocks):
        lines += [
            f"  logic {clock} = 1'b0;",
            "  initial begin",
            f"    #({number * CLOCK_STAGGER_NS});",
            f"    forever #({SHIFT_PERIOD_NS / 2}) {clock} = ~{clock};",
            "  end",
            "",
        ]
    lines += [
        "  logic [CHAINS-1:0] scan_in = '0;",
        "  logic [CHAINS-1:0] scan_out;",
        "",
        f"  {module.name} dut (",
        ",\n".join(connections),
        "  );",
        "",
        "  bit sent [CHAINS][CYCLES];",
        "  int matched [CHAINS];",
        "  int mismatched [CHAINS];",
        "  int early [CHAINS];",
        f"  bit done [{len(clocks)}];",
        "",
        "  initial begin",
        "    foreach (sent[chain, shift])",
        "      sent[chain][shift] = 1'($urandom_range(1));",
        "  end",
        "",
        "  // A chain of n flops shows the bit shifted in at edge e after edge e + n - 1.",
        "  task automatic observe(int chain, int shift);",
        "    logic value;",
        "    logic expected;",
        "    value = scan_out[chain];",
        "    if (shift < LENGTH[chain] - 1) begin",
        "      if (!$isunknown(value))",
        "        early[chain]++;",
        "      return;",
        "    end",
        "    expected = sent[chain][shift - LENGTH[chain] + 1] ^ INVERT[chain];",
        "    if (value === expected) begin",
        "      matched[chain]++;",
        "    end else begin",
        "      mismatched[chain]++;",
        f"      if (mismatched[chain] <= {REPORTED_MISMATCHES})",
        "        $display(\"chain %0d: after shift %0d scan_out is %b, expected %b\", chain, shift + 1, value, expected);",
        "    end",
        "  endtask",
        "",
    ]
    for number, clock in enumerate(clocks):
        lines += [
            "  initial begin",
            "    for (int shift = 0; shift < CYCLES; shift++) begin",
            "      for (int chain = 0; chain < CHAINS; chain++)",
            f"        if (CLOCK[chain] == {number})",
            "          scan_in[chain] = sent[chain][shift];",
            f"      @(posedge {clock});",
            f"      #({SHIFT_PERIOD_NS / 5});",
            "      for (int chain = 0; chain < CHAINS; chain++)",
            f"        if (CLOCK[chain] == {number})",
            "          observe(chain, shift);",
            "    end",
            f"    done[{number}] = 1'b1;",
            "  end",
            "",
        ]
    lines += [
        "  initial begin",
        "    wait (done.and());",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      if (mismatched[chain] == 0 && early[chain] == 0 && matched[chain] == CYCLES - LENGTH[chain] + 1)",
        "        $display(\"chain %0d: pass, %0d flops, %0d bits matched\", chain, LENGTH[chain], matched[chain]);",
        "      else",
        "        $error(\"chain %0d: FAIL, %0d flops, %0d bits matched, %0d mismatched, %0d known before the chain was full\",",
        "               chain, LENGTH[chain], matched[chain], mismatched[chain], early[chain]);",
        "    end",
        "    $display(\"scan shift: end of run after %0d shifts\", CYCLES);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    pathlib.Path(path).write_text("\n".join(lines))
    return cycles


def simulation_netlist(source, target):
    text = pathlib.Path(source).read_text()
    pathlib.Path(target).write_text(
        "// Generated by scripts/scan_shift.py from " + str(source) + ", cells renamed to the RVT models\n"
        + FLAVOUR.sub(r"\1R ", text))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", help="module of the level")
    parser.add_argument("netlist", help="the level's placed netlist")
    parser.add_argument("--block", action="append", default=[], help="netlist of a hardened level it holds")
    parser.add_argument("--macro-models", default=str(ROOT / "rtl" / "macros"))
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--simulator", required=True,
                        help="simulator command, with {sources} and {top} in it")
    args = parser.parse_args()

    started = time.time()
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    name = f"scan_shift {args.level}"

    def fail(lines):
        for line in lines:
            print(f"{name}: {line}")
        print(f"{name}: FAIL")
        sys.exit(1)

    if "FLOW_HOME" not in os.environ:
        fail(["FLOW_HOME is not set, so the kit's cell models cannot be found"])
    platform = pathlib.Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7"
    models_dir = platform / "verilog" / "stdcell"
    cell_models = [path for pattern in CELL_MODELS for path in sorted(models_dir.glob(pattern))]
    if len(cell_models) != len(CELL_MODELS):
        fail([f"found {len(cell_models)} of the {len(CELL_MODELS)} cell model files in {models_dir}"])
    macro_models = sorted(pathlib.Path(args.macro_models).glob("*.sv"))
    if not macro_models:
        fail([f"no macro models in {args.macro_models}"])

    # Netlists and chains
    try:
        modules = {}
        netlists = args.block + [args.netlist]
        for path in netlists:
            modules.update(Reader(path).modules())
        if args.level not in modules:
            fail([f"{args.netlist} holds no module {args.level}"])
        tracer = Tracer(modules, cell_directions(cell_models), macro_directions(macro_models))
        top = modules[args.level]
        chains, problems, flop_count = chains_of(tracer, top)
    except NetlistError as error:
        fail([str(error)])
    traced = time.time()

    print(f"{name}: {flop_count} flops, {len(chains)} chains in {args.netlist}")
    print(f"{name}: chain  clock      flops  inverters  scan_out  gated flops  gates")
    for chain in sorted(chains, key=lambda chain: chain["index"]):
        inverters = chain["inversions"] - chain["length"]
        polarity = "inverted" if chain["inversions"] % 2 else "upright"
        print(f"{name}: {chain['index']:5d}  {str(chain['clock']):9s} {chain['length']:6d}  {inverters:9d}  "
              f"{polarity:8s}  {chain['gated']:11d}  {chain['gates']:5d}")

    # A chain that reaches some scan input is still shifted, so that the
    # simulation shows what its faults do.
    if not chains or any(chain["start"] is None or chain["clock"] is None or not chain["length"] for chain in chains):
        fail(problems)

    # Bench and sources
    clocks = sorted(set(chain["clock"] for chain in chains))
    bench = out / "scan_shift_tb.sv"
    cycles = write_bench(bench, top, chains, clocks)
    sources = [str(path) for path in cell_models + macro_models]
    for path in netlists:
        copy = out / (pathlib.Path(path).stem + ".sim.v")
        simulation_netlist(path, copy)
        sources.append(str(copy))
    sources.append(str(bench))
    source_list = out / "sources.f"
    source_list.write_text("\n".join(sources) + "\n")

    # Simulation
    log = out / "simulation.log"
    command = args.simulator.format(sources=source_list, top="scan_shift_tb")
    try:
        with open(log, "w") as stream:
            status = subprocess.run(shlex.split(command), stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=SIMULATION_TIMEOUT_S).returncode
    except subprocess.TimeoutExpired:
        fail([f"the simulation ran past {SIMULATION_TIMEOUT_S} s, see {log}"])
    except OSError as error:
        fail([f"the simulator did not start: {error}"])
    simulated = time.time()

    text = log.read_text()
    passed = set(int(index) for index in re.findall(r"^chain (\d+): pass", text, re.M))
    failures = [line.strip() for line in text.splitlines() if re.search(r"chain \d+: (FAIL|after shift)", line)]
    finished = "scan shift: end of run" in text
    problems += failures[:40]
    if status != 0:
        problems.append(f"the simulator exited with {status}, see {log}")
    if not finished:
        problems.append(f"the bench did not reach its end, see {log}")
    missing = [chain["index"] for chain in chains if chain["index"] not in passed]
    if missing:
        problems.append(f"{len(missing)} chains did not pass: {', '.join(str(index) for index in missing[:20])}")
    print(f"{name}: {len(passed)} of {len(chains)} chains shifted {cycles} times in the simulator, "
          f"{COMPARED_BITS + 1} or more bits compared at each scan_out")
    print(f"{name}: {traced - started:.0f} s to trace, {simulated - traced:.0f} s to simulate")
    if problems:
        fail(problems)
    print(f"{name}: PASS")


if __name__ == "__main__":
    main()

# ----------------------------------------------------------------------------
# scan_shift.py
# Scan shift simulation through every chain of a netlist
# ----------------------------------------------------------------------------
# Usage: scan_shift.py --build DIR --top MODULE [--clock PORT]... NETLIST...
#
# The length and inversion that each chain must show in simulation are
# taken from a trace of the netlist, through hardened blocks too. Every SDFH
# inverts, since the next flop's SI takes its QN.

import argparse
import os
import random
import re
import subprocess
import sys
from pathlib import Path

from flat_timing import bus_ports, drop_physical

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
ROOT = Path(__file__).resolve().parent.parent
MODELS = [ROOT / "scripts" / "models" / "ICGx1_ASAP7_75t.v",
          ROOT / "tb" / "macros" / "fakeregfile_128x64.sv",
          ROOT / "tb" / "macros" / "fakeram_256x64.sv"]
LIBERTY_PARTS = [("SEQ", "220123.lib"), ("INVBUF", "220122.lib.gz"), ("SIMPLE", "211120.lib.gz"),
                 ("AO", "211120.lib.gz"), ("OA", "211120.lib.gz")]
FLAVOURS = ["LVT", "RVT", "SLVT"]
PERIOD_NS = 10
MARGIN = 128
TIMEOUT_S = 1200

SCAN_FLOP = re.compile(r"^SDF")
PLAIN_FLOP = re.compile(r"^(DFF|DHL|DLL)")
REPEATER = re.compile(r"^(BUF|INV|HB)")


class CheckFailed(Exception):
    pass


# ============================================================================
# Netlist
# ============================================================================
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


class Module:
    def __init__(self, name):
        self.name = name
        self.ranges = {}
        self.directions = {}
        self.instances = []
        self.assigns = []
        self.loads = None

    def bits(self, name):
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]

    def port_bits(self, direction):
        return [bit for name, way in self.directions.items() if way == direction for bit in self.bits(name)]

    def load_index(self):
        if self.loads is None:
            self.loads = {}
            for instance in self.instances:
                for pin, bits in instance[2].items():
                    for position, bit in enumerate(bits):
                        self.loads.setdefault(bit, []).append((instance, pin, position))
            for left, right in self.assigns:
                for target, source in zip(left, right):
                    self.loads.setdefault(source, []).append((None, target, 0))
        return self.loads


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def parse_netlist(text):
    tokens = [token[1:] if token.startswith("\\") else token for token in TOKEN.findall(strip_comments(text))]
    modules = {}
    position = 0

    def take(expected=None):
        nonlocal position
        token = tokens[position]
        if expected is not None and token != expected:
            raise CheckFailed(f"netlist: expected '{expected}' and found '{token}'")
        position += 1
        return token

    def expression(module):
        token = take()
        if token == "{":
            bits = []
            while True:
                bits += expression(module)
                if take() == "}":
                    return bits
        if "'" in token:
            width = int(token.split("'")[0])
            return [f"const:{token}"] * width
        if tokens[position] == "[":
            take("[")
            high = int(take())
            if tokens[position] == ":":
                take(":")
                low = int(take())
                take("]")
                step = -1 if high >= low else 1
                return [f"{token}[{index}]" for index in range(high, low + step, step)]
            take("]")
            return [f"{token}[{high}]"]
        return module.bits(token)

    while position < len(tokens):
        if take() != "module":
            continue
        module = Module(take())
        modules[module.name] = module
        while take() != ";":
            pass
        while tokens[position] != "endmodule":
            keyword = take()
            if keyword in ("input", "output", "inout", "wire"):
                span = None
                if tokens[position] == "[":
                    take("[")
                    high = int(take())
                    take(":")
                    low = int(take())
                    take("]")
                    span = (high, low)
                while True:
                    name = take()
                    if span:
                        module.ranges[name] = span
                    if keyword != "wire":
                        module.directions[name] = keyword
                    if take() == ";":
                        break
            elif keyword == "assign":
                left = expression(module)
                take("=")
                right = expression(module)
                take(";")
                module.assigns.append((left, right))
            else:
                cell = keyword
                if tokens[position] == "#":
                    depth = 0
                    while True:
                        token = take()
                        depth += token == "("
                        depth -= token == ")"
                        if token == ")" and depth == 0:
                            break
                name = take()
                take("(")
                pins = {}
                while tokens[position] != ")":
                    take(".")
                    pin = take()
                    take("(")
                    pins[pin] = expression(module) if tokens[position] != ")" else []
                    take(")")
                    if tokens[position] == ",":
                        take(",")
                take(")")
                take(";")
                if pins:
                    module.instances.append((cell, name, pins))
        take("endmodule")
    return modules


# ============================================================================
# Chain tracing
# ============================================================================
def count_flops(modules, module):
    scan, plain = 0, 0
    for cell, _, _ in module.instances:
        if cell in modules:
            inner = count_flops(modules, modules[cell])
            scan, plain = scan + inner[0], plain + inner[1]
        elif SCAN_FLOP.match(cell):
            scan += 1
        elif PLAIN_FLOP.match(cell):
            plain += 1
    return scan, plain


def chain_stops(modules, module, net, parity):
    """Stops reached from a net through repeaters: flop SI pins, block scan inputs, scan output ports."""
    stops = []
    pending = [(net, parity)]
    seen = set()
    outputs = set(module.port_bits("output"))
    while pending:
        net, parity = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in outputs and net.startswith("scan_out"):
            stops.append(("port", net, parity))
        for instance, pin, position in module.load_index().get(net, []):
            if instance is None:
                pending.append((pin, parity))
                continue
            cell, name, pins = instance
            if cell in modules:
                inner = modules[cell]
                if inner.directions.get(re.sub(r"\[.*", "", pin)) == "input" and pin.startswith("scan_in"):
                    stops.append(("block", (instance, inner.bits(pin)[position]), parity))
            elif SCAN_FLOP.match(cell) and pin == "SI":
                stops.append(("flop", instance, parity))
            elif REPEATER.match(cell) and pin == "A" and pins.get("Y"):
                pending.append((pins["Y"][0], parity ^ cell.startswith("INV")))
    return stops


def trace_chain(modules, top, chain, visited):
    """Length, inversion and end of one chain, descending into blocks."""
    stack = []
    module = top
    net = f"scan_in[{chain}]"
    parity = 0
    flops = 0
    while True:
        stops = chain_stops(modules, module, net, parity)
        if len(stops) != 1:
            what = "is open" if not stops else f"forks into {len(stops)} branches"
            raise CheckFailed(f"chain {chain} {what} after {flops} flops")
        kind, target, parity = stops[0]
        if kind == "flop":
            cell, name, pins = target
            key = (tuple(path for path, _ in stack), name)
            if key in visited:
                raise CheckFailed(f"chain {chain} loops at {name}")
            visited.add(key)
            flops += 1
            if pins.get("QN"):
                net, parity = pins["QN"][0], parity ^ 1
            elif pins.get("Q"):
                net = pins["Q"][0]
            else:
                raise CheckFailed(f"chain {chain} stops at {name}, whose output is open")
        elif kind == "block":
            (cell, name, pins), port_bit = target
            stack.append((name, (module, pins)))
            module = modules[cell]
            net = port_bit
        elif stack:
            name, (parent, pins) = stack.pop()
            port = re.sub(r"\[.*", "", target)
            bits = module.bits(port)
            connection = pins.get(port, [])
            if len(connection) != len(bits):
                raise CheckFailed(f"chain {chain} leaves {name} by {target}, which is not connected")
            net = connection[bits.index(target)]
            module = parent
        else:
            if target != f"scan_out[{chain}]":
                raise CheckFailed(f"chain {chain} ends at {target}")
            return flops, parity


# ============================================================================
# Simulation
# ============================================================================
def run(command, log, what):
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=TIMEOUT_S)
    except FileNotFoundError:
        raise CheckFailed(f"{command[0]} is not on PATH")
    except subprocess.TimeoutExpired:
        raise CheckFailed(f"{what} ran past {TIMEOUT_S} s")
    Path(log).write_text(result.stdout)
    if result.returncode != 0:
        print("\n".join(result.stdout.splitlines()[-15:]))
        raise CheckFailed(f"{what} failed, see {log}")
    return result.stdout


def cell_models(build):
    """Yosys writes a model of every cell whose Liberty function it can read."""
    libraries = [PLATFORM / "lib" / "NLDM" / f"asap7sc7p5t_{part}_{flavour}_SS_nldm_{end}"
                 for flavour in FLAVOURS for part, end in LIBERTY_PARTS]
    for library in libraries:
        if not library.exists():
            raise CheckFailed(f"no Liberty file {library}")
    script = build / "cells.ys"
    models = build / "cells.v"
    script.write_text("".join(f"read_liberty -ignore_miss_func {library}\n" for library in libraries)
                      + f"write_verilog -noattr {models}\n")
    run(["yosys", "-q", "-s", str(script)], build / "cells.log", "yosys on the Liberty files")
    return models


def testbench(top, clocks, enable, chains, length):
    lines = ["`timescale 1ns / 1ps", "module scan_shift_tb;", "", "  reg shift_clock = 1'b0;"]
    connections = []
    for name, direction in top.directions.items():
        span = top.ranges.get(name)
        width = f"[{span[0]}:{span[1]}] " if span else ""
        if name in clocks:
            connections.append(f"    .{name}(shift_clock)")
            continue
        if direction == "input":
            value = "1'b1" if name == enable else "'0"
            lines.append(f"  reg {width}{name} = {value};")
        else:
            lines.append(f"  wire {width}{name};")
        connections.append(f"    .{name}({name})")
    lines += ["", f"  {top.name} dut (", ",\n".join(connections), "  );", "",
              f"  always #{PERIOD_NS / 2} shift_clock = !shift_clock;", ""]

    lines.append(f"  reg [{length - 1}:0] pattern [0:{len(chains) - 1}];")
    lines.append("  integer cycle;")
    lines.append("  initial begin")
    for index, (chain, bits) in enumerate(chains):
        lines.append(f"    pattern[{index}] = {length}'b{''.join(str(bit) for bit in reversed(bits))};")
    lines += ["    for (cycle = 0; cycle < %d; cycle = cycle + 1) begin" % length,
              "      @(negedge shift_clock);",
              "      $display(\"SHIFT %0d %b\", cycle, scan_out);"]
    for index, (chain, _) in enumerate(chains):
        lines.append(f"      scan_in[{chain}] = pattern[{index}][cycle];")
    lines += ["    end", "    $finish;", "  end", "", "endmodule", ""]
    return "\n".join(lines)


def arrival_lags(sent, received, inverted):
    """Every lag at which scan_out repeats scan_in, with the given inversion, to the end of the run."""
    lags = []
    for lag in range(len(sent) - MARGIN + 1):
        if all(received[cycle] == str(sent[cycle - lag] ^ inverted) for cycle in range(lag, len(sent))):
            lags.append(lag)
    return lags


# ============================================================================
# Check
# ============================================================================
def check(arguments):
    build = Path(arguments.build)
    build.mkdir(parents=True, exist_ok=True)

    modules = {}
    sources = []
    for netlist in arguments.netlists:
        if not Path(netlist).exists():
            raise CheckFailed(f"no netlist {netlist}")
        text = bus_ports(drop_physical(Path(netlist).read_text()))
        copy = build / f"netlist_{len(sources)}.v"
        copy.write_text(text)
        sources.append(copy)
        modules.update(parse_netlist(text))
    if arguments.top not in modules:
        raise CheckFailed(f"no module {arguments.top} in the netlists")
    top = modules[arguments.top]
    for clock in arguments.clock:
        if top.directions.get(clock) != "input":
            raise CheckFailed(f"{arguments.top} has no input {clock}")

    # trace
    chain_count = len(top.bits("scan_in"))
    if "scan_in" not in top.directions or len(top.bits("scan_out")) != chain_count:
        raise CheckFailed(f"{arguments.top} has no matching scan_in and scan_out buses")
    visited = set()
    traced = {}
    problems = []
    for chain in range(chain_count):
        try:
            traced[chain] = trace_chain(modules, top, chain, visited)
        except CheckFailed as problem:
            problems.append(str(problem))
    scan_flops, plain_flops = count_flops(modules, top)
    if scan_flops != len(visited):
        problems.append(f"{scan_flops - len(visited)} scan flops are on no chain")
    if plain_flops:
        problems.append(f"{plain_flops} flops or latches have no scan input")
    if problems:
        raise CheckFailed("; ".join(problems))

    # simulate
    longest = max(length for length, _ in traced.values())
    cycles = longest + MARGIN
    generator = random.Random(1)
    patterns = [(chain, [generator.randint(0, 1) for _ in range(cycles)]) for chain in range(chain_count)]
    bench = build / "scan_shift_tb.v"
    bench.write_text(testbench(top, arguments.clock, "scan_en", patterns, cycles))
    for model in MODELS:
        if not model.exists():
            raise CheckFailed(f"no model {model}")
    models = cell_models(build)
    image = build / "scan_shift.vvp"
    run(["iverilog", "-g2012", "-o", str(image), "-s", "scan_shift_tb", str(bench), str(models)]
        + [str(model) for model in MODELS] + [str(source) for source in sources],
        build / "compile.log", "iverilog")
    output = run(["vvp", "-n", str(image)], build / "simulation.log", "the simulation")

    samples = {}
    for cycle, value in re.findall(r"^SHIFT (\d+) ([01xz]+)$", output, re.M):
        samples[int(cycle)] = value
    if sorted(samples) != list(range(cycles)):
        raise CheckFailed(f"the simulation printed {len(samples)} of {cycles} cycles")

    # compare
    failures = []
    for chain, bits in patterns:
        length, inverted = traced[chain]
        received = [samples[cycle][chain_count - 1 - chain] for cycle in range(cycles)]
        lags = arrival_lags(bits, received, inverted)
        if lags == [length]:
            result = f"arrives after {length} shifts"
        else:
            failures.append(chain)
            other = arrival_lags(bits, received, 1 - inverted)
            if other:
                result = f"arrives after {other} shifts with the opposite inversion"
            elif lags:
                result = f"arrives after {lags} shifts"
            else:
                result = f"never arrives ({received[-1]} at the end)"
        print(f"chain {chain:2d}  {length:4d} flops  {'inverting' if inverted else 'true     '}  {result}")

    lengths = [length for length, _ in traced.values()]
    figure = f"{chain_count} chains of {min(lengths)} to {max(lengths)} flops in {arguments.top}"
    if failures:
        raise CheckFailed(f"{figure}: {len(failures)} of {chain_count} do not shift ({', '.join(map(str, failures))})")
    return figure


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()
    try:
        figure = check(arguments)
    except CheckFailed as problem:
        print(f"FAIL  scan  {problem}")
        sys.exit(1)
    except Exception as problem:
        print(f"FAIL  scan  {type(problem).__name__}: {problem}")
        sys.exit(1)
    print(f"PASS  scan  {figure}, each pattern at scan_out after exactly its chain length")


if __name__ == "__main__":
    main()

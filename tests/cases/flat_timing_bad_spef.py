#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# flat_timing_bad_spef.py
# Writes the parasitics of the flat bad input: every connected net of
# flat_timing_bad_top.v and flat_timing_bad_slice.v
# ----------------------------------------------------------------------------
# Run from the repository root:
#   python3 tests/cases/flat_timing_bad_spef.py
# Each net gets one inner node, 0.4 fF on each pin and on the node, and
# 0.05 kOhm from the node to each pin. The flat check reads both files and
# fails on any driver of a connected net that they leave out.
import re
import sys

CASES = "tests/cases"
OUTPUT_PINS = {"Y", "QN"}


def escape(name):
    return name.replace("[", "\\[").replace("]", "\\]")


# An instance pin keeps its bus bit plain, as OpenROAD writes it.
def reference(kind, name):
    return escape(name) if kind == "P" else name


def parse(path):
    text = open(path).read()
    body = re.sub(r"//[^\n]*", "", text)
    module = re.search(r"module\s+(\w+)", body).group(1)
    ports = {}
    for direction, name in re.findall(r"^\s*(input|output)\s+(\\?\S+?)\s*;", body, re.M):
        ports[name.lstrip("\\")] = "I" if direction == "input" else "O"
    instances = []
    for cell, inst, conns in re.findall(r"^\s*(\w+)\s+(\w+)\s*\((\s*\..*?)\);", body, re.M | re.S):
        pins = []
        for pin, value in re.findall(r"\.(\w+)\(([^()]*)\)", conns):
            value = value.strip()
            if value.startswith("{"):
                bits = [bit.strip().lstrip("\\").strip() for bit in value.strip("{}").split(",")]
                for index, bit in enumerate(reversed(bits)):
                    pins.append((f"{pin}[{index}]", bit))
            else:
                pins.append((pin, value.lstrip("\\").strip()))
        instances.append((cell, inst, pins))
    return module, ports, instances


def write(path, title, module, ports, instances, block_ports):
    nets = {}
    for name, direction in ports.items():
        nets.setdefault(name, []).append(("P", name, direction, None))
    for cell, inst, pins in instances:
        for pin, net in pins:
            if cell in block_ports:
                direction = block_ports[cell][pin]
            else:
                direction = "O" if pin in OUTPUT_PINS else "I"
            nets.setdefault(net, []).append(("I", f"{inst}:{pin}", direction, cell))
    out = [
        "// " + "-" * 76,
        f"// {path.split('/')[-1]}",
        f"// {title}",
        "// " + "-" * 76,
        "// Written by flat_timing_bad_spef.py from the netlist; do not edit.",
        '*SPEF "ieee 1481-1999"', f'*DESIGN "{module}"', '*DATE ""', '*VENDOR ""',
        '*PROGRAM ""', '*VERSION "1.0"', '*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"',
        "*DIVIDER /", "*DELIMITER :", "*BUS_DELIMITER []", "*T_UNIT 1 PS", "*C_UNIT 1 FF",
        "*R_UNIT 1 KOHM", "*L_UNIT 1 HENRY", "", "*PORTS",
    ]
    out += [f"{escape(name)} {direction}" for name, direction in sorted(ports.items())]
    for net in sorted(nets):
        conns = nets[net]
        if len(conns) < 2:
            continue
        node = f"{escape(net)}:1"
        total = 0.4 * (len(conns) + 1)
        out += ["", f"*D_NET {escape(net)} {total:.1f}", "*CONN"]
        for kind, name, direction, cell in conns:
            if kind == "P":
                out.append(f"*P {escape(name)} {direction}")
            else:
                out.append(f"*I {name} {direction} *D {cell}")
        out.append("*CAP")
        names = [reference(kind, name) for kind, name, _, _ in conns]
        for index, name in enumerate(names + [node], 1):
            out.append(f"{index} {name} 0.4")
        out.append("*RES")
        for index, name in enumerate(names, 1):
            out.append(f"{index} {node} {name} 0.05")
        out.append("*END")
    with open(path, "w") as stream:
        stream.write("\n".join(out) + "\n")


def main():
    slice_module, slice_ports, slice_instances = parse(f"{CASES}/flat_timing_bad_slice.v")
    top_module, top_ports, top_instances = parse(f"{CASES}/flat_timing_bad_top.v")
    write(f"{CASES}/flat_timing_bad_slice.spef", "Parasitics of every connected net of the flat bad block",
          slice_module, slice_ports, slice_instances, {})
    write(f"{CASES}/flat_timing_bad_top.spef", "Parasitics of every connected net of the flat bad top",
          top_module, top_ports, top_instances, {slice_module: slice_ports})
    return 0


if __name__ == "__main__":
    sys.exit(main())

# ----------------------------------------------------------------------------
# flat_timing.py
# Netlist copy with bus ports for linking levels
# ----------------------------------------------------------------------------
# OpenROAD writes every bus bit of a port as an escaped scalar (\in_data[0] ),
# while the level above connects the block by bus. This rewrites each such
# bit as a bit of a bus port, in declarations, port lists and connections.
# Instances without connections (taps, fillers) are dropped, since they have
# no Liberty view or model. A SPEF file gets the same port names
# (in_data\[0\] becomes in_data[0]), so that it still fits the netlist.
#
# Usage: flat_timing.py NETLIST|SPEF OUTPUT

import re
import sys

MODULE = re.compile(r"^module\b.*?^endmodule\b", re.M | re.S)
DECLARATION = re.compile(r"^(\s*)(input|output|inout)\s+\\(\w+)\[(\d+)\]\s*;[ \t]*\n", re.M)
ESCAPED_BIT = re.compile(r"\\(\w+)\[(\d+)\](?=\s)")


def bus_module(text):
    ports = {}
    for match in DECLARATION.finditer(text):
        direction, name, bit = match.group(2), match.group(3), int(match.group(4))
        ports.setdefault(name, [direction, set()])[1].add(bit)
    if not ports:
        return text

    for name, (direction, bits) in ports.items():
        if bits != set(range(max(bits) + 1)):
            raise ValueError(f"port {name} has gaps in its bits")

    # one declaration per bus, at the place of its first bit
    written = set()

    def declaration(match):
        indent, direction, name = match.group(1), match.group(2), match.group(3)
        if name in written:
            return ""
        written.add(name)
        return f"{indent}{direction} [{max(ports[name][1])}:0] {name};\n"

    header_end = text.index(";")
    header = text[:header_end]
    body = DECLARATION.sub(declaration, text[header_end:])

    listed = set()

    def header_port(match):
        name = match.group(1)
        if name not in ports:
            return match.group(0)
        if name in listed:
            return "\x00"
        listed.add(name)
        return name

    header = ESCAPED_BIT.sub(header_port, header)
    header = re.sub(r"\s*\x00\s*,", "", header)
    header = re.sub(r",\s*\x00\s*", "", header)

    def reference(match):
        name = match.group(1)
        if name in ports:
            return f"{name}[{match.group(2)}]"
        return match.group(0)

    return header + ESCAPED_BIT.sub(reference, body)


def bus_ports(text):
    return MODULE.sub(lambda match: bus_module(match.group(0)), text)


def drop_physical(text):
    return re.sub(r"^\s*\w+\s+\S+\s*\(\s*\)\s*;[ \t]*\n", "", text, flags=re.M)


def spef_bus_ports(text):
    ports = text[text.index("*PORTS"):text.index("*D_NET")] if "*PORTS" in text else ""
    names = set(re.findall(r"^(\w+)\\\[\d+\\\]\s", ports, re.M))
    if not names:
        return text
    pattern = re.compile(r"(?<![\w\\/.:])(" + "|".join(sorted(names)) + r")\\\[(\d+)\\\](?=[\s:])")
    return pattern.sub(r"\1[\2]", text)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: flat_timing.py NETLIST|SPEF OUTPUT")
    try:
        with open(sys.argv[1]) as source:
            text = source.read()
        if re.search(r"^\*SPEF", text, re.M):
            text = spef_bus_ports(text)
        else:
            text = bus_ports(drop_physical(text))
    except (OSError, ValueError) as problem:
        print(f"FAIL  views  {sys.argv[1]}: {problem}")
        sys.exit(1)
    with open(sys.argv[2], "w") as target:
        target.write(text)


if __name__ == "__main__":
    main()

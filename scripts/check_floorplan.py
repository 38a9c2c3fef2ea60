# ----------------------------------------------------------------------------
# check_floorplan.py
# Floorplan, pin and scan rules of the placed slice
# ----------------------------------------------------------------------------
# Run with: openroad -python -exit scripts/check_floorplan.py --settings
# flow/sac_slice/config.tcl [--start FLOORPLAN.odb] [--outline-only] DESIGN.odb|DESIGN.def

import argparse
import os
import re
import sys

import odb

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
UTILIZATION_TOLERANCE = 0.5
EDGE_TOLERANCE_UM = 0.1
TOP_LAYER = 6

failures = []


def report(rule, ok, detail):
    print(f"{'PASS' if ok else 'FAIL'}  {rule:12s}{detail}")
    if not ok:
        failures.append(rule)


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def read_settings(path):
    text = open(path).read()
    settings = {}
    for name, value in re.findall(r"^set\s+(\w+)\s+(\S+)\s*$", text, re.M):
        settings[name] = value
    block = re.search(r"^set\s+port_order\s+\{(.*?)\}", text, re.M | re.S)
    settings["port_order"] = block.group(1).split() if block else []
    return settings


def read_design(path):
    db = odb.dbDatabase.create()
    if path.endswith(".def"):
        odb.read_lef(db, os.path.join(PLATFORM, "lef", "asap7_tech_1x_201209.lef"))
        for flavour in ("L", "R", "SL"):
            odb.read_lef(db, os.path.join(PLATFORM, "lef", f"asap7sc7p5t_28_{flavour}_1x_220121a.lef"))
        odb.read_lef(db, os.path.join(PLATFORM, "lef", "fakeregfile_128x64.lef"))
        odb.read_def(db.getTech(), path)
    else:
        odb.read_db(db, path)
    return db, db.getChip().getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def plain(name):
    return name.replace("\\", "")


def is_physical(master):
    return master.getType() in ("CORE_WELLTAP", "ENDCAP", "CORE_SPACER") or master.getName().startswith("TAPCELL")


def supply_ports(block):
    return [bterm for bterm in block.getBTerms() if bterm.getSigType() in ("POWER", "GROUND")]


def signal_ports(block):
    return [bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def box_of(rect):
    return (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())


# ----------------------------------------------------------------------------
# Rules
# ----------------------------------------------------------------------------
def check_outline(block, settings):
    for key in ("die_width", "die_height"):
        if key not in settings:
            report("outline", False, f" the settings give no {key}")
            return
    die = block.getDieArea()
    width, height = microns(block, die.dx()), microns(block, die.dy())
    frozen = (float(settings["die_width"]), float(settings["die_height"]))
    report("outline", abs(width - frozen[0]) < 0.0005 and abs(height - frozen[1]) < 0.0005 and die.xMin() == 0 and die.yMin() == 0,
           f"die {width:.3f} x {height:.3f} um, frozen {frozen[0]:.3f} x {frozen[1]:.3f} um")


def check_utilization(block, target):
    core = block.getCoreArea()
    area = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if not is_physical(master):
            area += master.getWidth() * master.getHeight()
    utilization = 100.0 * area / (core.dx() * core.dy()) if core.dx() else 0.0
    report("utilization", abs(utilization - 100.0 * target) <= UTILIZATION_TOLERANCE,
           f"{utilization:.1f}% of the core at the start, target {100.0 * target:.0f}%")


def matrix_macros(block):
    macros = {}
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            found = re.search(r"g_macro\\?\[(\d+)\\?\]", inst.getName())
            macros[int(found.group(1)) if found else -1 - len(macros)] = inst
    return macros


def check_macros(block, macros):
    core = box_of(block.getCoreArea())
    problems = []
    if len(macros) != 8:
        problems.append(f"{len(macros)} macros, not 8")
    for index, inst in sorted(macros.items()):
        box = box_of(inst.getBBox())
        name = plain(inst.getName())
        if index < 0:
            problems.append(f"{name} is not a matrix macro")
            continue
        wanted = "MY" if index % 2 == 0 else "R0"
        if inst.getOrient() != wanted:
            problems.append(f"{name} is {inst.getOrient()}, not {wanted}")
        if box[0] < core[0] or box[1] < core[1] or box[2] > core[2] or box[3] > core[3]:
            problems.append(f"{name} lies outside the core")
        if microns(block, core[3] - box[3]) > EDGE_TOLERANCE_UM:
            problems.append(f"{name} is {microns(block, core[3] - box[3]):.2f} um below the north edge")
        for other_index, other in macros.items():
            if other_index > index and overlaps(box, box_of(other.getBBox())):
                problems.append(f"{name} overlaps {plain(other.getName())}")
    # pairs face each other, and run west to east in field order
    for index in range(0, 7, 2):
        if index in macros and index + 1 in macros:
            west = box_of(macros[index].getBBox())
            east = box_of(macros[index + 1].getBBox())
            if west[2] >= east[0]:
                problems.append(f"macros {index} and {index + 1} do not face across a channel")
            for other_index, other in macros.items():
                other_box = box_of(other.getBBox())
                if other_index not in (index, index + 1) and west[2] <= other_box[0] < east[0]:
                    problems.append(f"macro {other_index} sits in the channel of pair {index // 2}")
    order = [index for index, _ in sorted(macros.items(), key=lambda item: item[1].getBBox().xMin())]
    if order != sorted(order):
        problems.append(f"west to east the macros run {order}")
    report("macros", not problems, "; ".join(problems) or "8 macros in MY/R0 pairs on the north edge, in field order")


def check_keepouts(block, macros, keepout_um):
    keepout = int(round(keepout_um * block.getDbUnitsPerMicron()))
    margin = 1
    zones = []
    for inst in macros.values():
        box = box_of(inst.getBBox())
        zones.append((plain(inst.getName()), (box[0] - keepout + margin, box[1] - keepout + margin,
                                              box[2] + keepout - margin, box[3] + keepout - margin)))
    problems = []
    blockages = [box_of(blockage.getBBox()) for blockage in block.getBlockages()]
    core = box_of(block.getCoreArea())
    for name, zone in zones:
        clipped = (max(zone[0], core[0]) + margin, max(zone[1], core[1]) + margin,
                   min(zone[2], core[2]) - margin, min(zone[3], core[3]) - margin)
        if not any(b[0] <= clipped[0] and b[1] <= clipped[1] and b[2] >= clipped[2] and b[3] >= clipped[3]
                   for b in blockages):
            problems.append(f"no blockage covers the keep-out of {name}")
    for row in block.getRows():
        row_box = box_of(row.getBBox())
        for name, zone in zones:
            if overlaps(row_box, zone):
                problems.append(f"row {row.getName()} enters the keep-out of {name}")
    intruders = 0
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = box_of(inst.getBBox())
        if any(overlaps(box, zone) for _, zone in zones):
            intruders += 1
    if intruders:
        problems.append(f"{intruders} cells inside a keep-out")
    report("keep-outs", not problems and bool(zones),
           "; ".join(problems[:6]) or f"{keepout_um} um around every macro, free of rows and cells")


def expected_order(block, port_order):
    bits = {}
    for bterm in signal_ports(block):
        found = re.match(r"^(\w+)(?:\[(\d+)\])?$", plain(bterm.getName()))
        if found:
            bits.setdefault(found.group(1), []).append((int(found.group(2) or 0), plain(bterm.getName())))
    order = []
    for bus in port_order:
        order += [name for _, name in sorted(bits.pop(bus, []))]
    return order, sorted(bits)


def check_pins(block, settings):
    tech = block.getDataBase().getTech()
    layer_name = settings["pin_layer"]
    pitch = tech.findLayer(layer_name).getPitch()
    min_step = int(settings["pin_min_tracks"]) * pitch
    die = box_of(block.getDieArea())
    problems = []
    placed = []
    for bterm in signal_ports(block):
        name = plain(bterm.getName())
        pins = bterm.getBPins()
        boxes = [box for pin in pins for box in pin.getBoxes()]
        if len(pins) != 1 or not boxes:
            problems.append(f"{name} has {len(pins)} pins")
            continue
        box = boxes[0]
        if box.getTechLayer().getName() != layer_name:
            problems.append(f"{name} is on {box.getTechLayer().getName()}")
        if box.yMin() != die[1]:
            problems.append(f"{name} is not on the south edge")
        placed.append(((box.xMin() + box.xMax()) // 2, name))
    placed.sort()
    order, unlisted = expected_order(block, settings["port_order"])
    if unlisted != ["clk"]:
        problems.append(f"ports outside the order: {unlisted}")
    names = [name for _, name in placed]
    if "clk" in names:
        centre = names.index("clk")
        if abs(centre - (len(names) - 1) / 2.0) > 1:
            problems.append(f"clk is pin {centre} of {len(names)}, not at the centre")
        names.remove("clk")
    if names != order:
        first = next((i for i, (a, b) in enumerate(zip(names, order)) if a != b), min(len(names), len(order)))
        problems.append(f"order breaks at position {first}")
    steps = [b[0] - a[0] for a, b in zip(placed, placed[1:])]
    if steps and min(steps) < min_step:
        problems.append(f"neighbours {microns(block, min(steps)):.3f} um apart")
    if placed and placed[-1][0] - placed[0][0] < 0.9 * (die[2] - die[0]):
        problems.append("pins do not spread over the edge")
    detail = f"{len(placed)} pins on {layer_name} along the south edge, at least {microns(block, min(steps)) if steps else 0:.3f} um apart"
    report("pins", not problems, "; ".join(problems[:6]) or detail)


def check_layers(block, settings):
    tech = block.getDataBase().getTech()
    problems = []
    for key in ("signal_layers", "clock_layers"):
        top = settings[key].split("-")[-1]
        if tech.findLayer(top).getRoutingLevel() > TOP_LAYER:
            problems.append(f"{key} reach {top}")
    if block.getMaxRoutingLayer() > TOP_LAYER:
        problems.append(f"the database routes to level {block.getMaxRoutingLayer()}")
    supply_top = 0
    for net in block.getNets():
        for wire in net.getSWires():
            for box in wire.getWires():
                if not box.isVia():
                    supply_top = max(supply_top, box.getTechLayer().getRoutingLevel())
    if supply_top != TOP_LAYER:
        problems.append(f"supply straps end on level {supply_top}, not M6")
    for bterm in supply_ports(block):
        layers = {box.getTechLayer().getName() for pin in bterm.getBPins() for box in pin.getBoxes()}
        if layers != {"M6"}:
            problems.append(f"supply pin {bterm.getName()} on {sorted(layers)}")
    if not supply_ports(block):
        problems.append("no supply pins")
    report("layers", not problems, "; ".join(problems) or "signals M1 to M6, supply pins on M6")


def clock_root(iterm, cache):
    net = iterm.getNet()
    seen = 0
    while net is not None and seen < 64:
        if net.getName() in cache:
            return cache[net.getName()]
        bterms = net.getBTerms()
        if bterms:
            return plain(bterms[0].getName())
        driver = next((term for term in net.getITerms() if term.isOutputSignal()), None)
        if driver is None:
            return None
        inst = driver.getInst()
        source = inst.findITerm("CLK") or inst.findITerm("A")
        net = source.getNet() if source is not None else None
        seen += 1
    return None


def chain_links(net):
    """Scan inputs and scan output ports reached from a net through buffers."""
    found = []
    pending = [net]
    while pending:
        current = pending.pop()
        for bterm in current.getBTerms():
            if bterm.getIoType() == "OUTPUT":
                found.append(("port", plain(bterm.getName())))
        for iterm in current.getITerms():
            inst = iterm.getInst()
            pin = iterm.getMTerm().getName()
            if pin == "SI":
                found.append(("flop", inst))
            elif pin == "A" and inst.getMaster().getName().startswith("BUF"):
                output = inst.findITerm("Y").getNet()
                if output is not None:
                    pending.append(output)
    return found


def check_chains(block, settings):
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
    chains = int(settings["scan_chains"])
    limit = int(settings["scan_length"])
    if not flops:
        report("chains", False, "no scan flops")
        return
    if not any(flop.findITerm("SI").getNet() is not None for flop in flops):
        report("chains", False, f"{len(flops)} scan flops, none stitched")
        return
    problems = []
    lengths = []
    visited = set()
    cache = {}
    for chain in range(chains):
        port = block.findBTerm(f"scan_in[{chain}]") or block.findBTerm(f"scan_in\\[{chain}\\]")
        net = port.getNet() if port else None
        roots = set()
        length = 0
        end = None
        while net is not None:
            links = chain_links(net)
            flops_next = [inst for kind, inst in links if kind == "flop"]
            ports = [name for kind, name in links if kind == "port"]
            if ports and not flops_next:
                end = ports[0]
                break
            if len(flops_next) != 1:
                problems.append(f"chain {chain} forks or breaks after {length} flops")
                break
            flop = flops_next[0]
            if flop.getName() in visited:
                problems.append(f"chain {chain} loops at {plain(flop.getName())}")
                break
            visited.add(flop.getName())
            roots.add(clock_root(flop.findITerm("CLK"), cache))
            length += 1
            net = flop.findITerm("QN").getNet()
        lengths.append(length)
        if end != f"scan_out[{chain}]":
            problems.append(f"chain {chain} ends at {end}")
        if length > limit:
            problems.append(f"chain {chain} holds {length} flops")
        if len(roots) > 1:
            problems.append(f"chain {chain} mixes clocks {sorted(map(str, roots))}")
    if len(visited) != len(flops):
        problems.append(f"{len(flops) - len(visited)} scan flops are on no chain")
    report("chains", not problems,
           "; ".join(problems[:6]) or f"{chains} chains of {min(lengths)} to {max(lengths)} flops, one clock each")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True)
    parser.add_argument("--start")
    parser.add_argument("--outline-only", action="store_true")
    parser.add_argument("design")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    _, block = read_design(args.design)
    check_outline(block, settings)
    if args.outline_only:
        if failures:
            print(f"floorplan check failed: {', '.join(failures)}")
            sys.exit(1)
        print("floorplan check passed")
        return
    if args.start:
        _, start_block = read_design(args.start)
    else:
        start_block = block

    macros = matrix_macros(block)
    check_utilization(start_block, float(settings["start_utilization"]))
    check_macros(block, macros)
    check_keepouts(block, macros, float(settings["macro_keepout"]))
    check_pins(block, settings)
    check_layers(block, settings)
    check_chains(block, settings)

    if failures:
        print(f"floorplan check failed: {', '.join(failures)}")
        sys.exit(1)
    print("floorplan check passed")


main()

#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# budget_table.py
# Folds flat budget tables into per-group tables
# ----------------------------------------------------------------------------
# Run with: python3 scripts/budget_table.py FOLDER
# FOLDER holds func_SS.csv, func_FF.csv, shift_SS.csv and shift_FF.csv from
# scripts/flat_budget.tcl, with their *_clocks.csv files.

import csv
import os
import sys

INSTANCES = ["u_slice0", "u_slice1", "u_slice2", "u_slice3"]

# Port groups of the slice budget (Specification, section 8.3)
GROUPS = [
    ("Observation data", "input", ["in_data"]),
    ("Observation control", "input", ["in_valid", "in_kind", "in_agent", "in_line", "in_field"]),
    ("Configuration in", "input", ["cfg_map_we", "cfg_map_agent", "cfg_map_slot", "cfg_map_wdata", "cfg_clear"]),
    ("Reset", "input", ["rst"]),
    ("Ready", "output", ["in_ready"]),
    ("Flag", "output", ["flag_hit"]),
    ("Record", "output", ["flag_valid", "flag_agent", "flag_line", "flag_kind", "flag_mask", "flag_value", "flag_bound"]),
    ("Unmapped", "output", ["unmapped"]),
    ("Configuration out", "output", ["cfg_map_rdata"]),
]


def fail(message):
    print(f"FAIL  budget table  {message}")
    sys.exit(1)


def read(folder, name):
    path = os.path.join(folder, name)
    if not os.path.exists(path):
        fail(f"no file {path}")
    with open(path) as handle:
        return list(csv.DictReader(handle))


def number(text):
    return None if text in ("", "-") else float(text)


def fold(rows, ports, field, pick):
    """Worst of a field over a group's ports, per instance."""
    result = {}
    for instance in INSTANCES:
        values = [number(row[field]) for row in rows
                  if row["instance"] == instance and row["group"] in ports]
        values = [value for value in values if value is not None]
        if not values:
            fail(f"no {field} for {instance} in {', '.join(ports)}")
        result[instance] = pick(values)
    return result


def table(title, header, lines):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *lines)]
    rule = "  ".join("=" * width for width in widths)
    out = [title, "", rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for line in lines:
        out.append("  ".join(str(cell).ljust(width) for cell, width in zip(line, widths)).rstrip())
    out.append(rule)
    return "\n".join(out)


def main():
    if len(sys.argv) != 2:
        fail("usage: budget_table.py FOLDER")
    folder = sys.argv[1]
    tables = {name: read(folder, f"{name}.csv") for name in ("func_SS", "func_FF", "shift_SS", "shift_FF")}

    for mode in ("func", "shift"):
        setup_rows = tables[f"{mode}_SS"]
        hold_rows = tables[f"{mode}_FF"]
        lines = []
        for label, direction, ports in GROUPS:
            setup = fold(setup_rows, ports, "slack", min)
            hold = fold(hold_rows, ports, "slack", min)
            lines.append([label] + [f"{setup[i]:.1f} / {hold[i]:.1f}" for i in INSTANCES])
        print(table(f"Flat slack in ps, setup at SS / hold at FF, mode {mode}:",
                    ["Group"] + INSTANCES, lines))
        print()

    setup_rows = tables["func_SS"]
    hold_rows = tables["func_FF"]
    lines = []
    for label, direction, ports in GROUPS:
        late = fold(setup_rows, ports, "boundary_max", max)
        early = fold(hold_rows, ports, "boundary_min", min) if direction == "input" \
            else fold(hold_rows, ports, "boundary_max", max)
        worst_late = max(late.values())
        worst_early = min(early.values()) if direction == "input" else max(early.values())
        lines.append([label, direction, f"{worst_late:.1f}", f"{worst_early:.1f}"])
    print(table("Boundary delays in ps from the instance's mean register clock, worst of the four "
                "positions (input: arrival at the pin, late at SS and early at FF; output: the "
                "outside share at SS, and the hold requirement after the mean edge at FF):",
                ["Group", "Side", "Late, SS", "Early, FF"], lines))
    print()

    for corner in ("SS", "FF"):
        clocks = read(folder, f"func_{corner}_clocks.csv")
        lines = []
        for instance in INSTANCES:
            sides = {row["side"]: row for row in clocks if row["instance"] == instance}
            for side in ("slice", "slice_ports", "top_ports"):
                if side not in sides:
                    fail(f"no {side} clock row for {instance} at {corner}")
            mean = float(sides["slice"]["mean"])
            top = sides["top_ports"]
            ports = sides["slice_ports"]
            lines.append([instance, f"{mean:.1f}",
                          f"{float(ports['earliest']):.1f} to {float(ports['latest']):.1f}",
                          f"{float(top['earliest']):.1f} to {float(top['latest']):.1f}",
                          f"{float(top['earliest']) - mean:+.1f} to {float(top['latest']) - mean:+.1f}"])
        late = "late" if corner == "SS" else "early"
        print(table(f"Clock arrival in ps at {corner} ({late} arrivals):",
                    ["Instance", "Slice mean", "Slice port registers", "Top port registers",
                     "Top from slice mean"], lines))
        print()


main()

#!/usr/bin/env python3

import argparse
import re
import sys

import netlist

# UNITS
# Instance-name prefixes of the partition's units, first match wins. The flow's synthesis keeps
# the units as modules, so their cells carry these prefixes into the layout.
UNITS = [
    ("lane array", ["u_lanes."]),
    ("geometry stream", ["u_geo_stream."]),
    ("stencil", ["u_vector.u_stencil."]),
    ("step-scale units", ["u_vector.u_scale_a.", "u_vector.u_scale_b."]),
    ("vector unit, rest", ["u_vector."]),
    ("reciprocal unit", ["u_recip."]),
    ("part control", ["u_ctrl."]),
    ("BIST", ["u_mbist."]),
    ("SRAM wrappers", ["u_geo0.", "u_geo1.", "u_geo2.", "u_geo3.", "u_vec0.", "u_vec1.", "u_wgt."]),
]

# Cells that the layout adds, by the names that the flow gives them
ADDED = [
    ("clock tree", re.compile(r"^(clkbuf|clkload|clkinv)")),
    ("repair", re.compile(r"^(rebuffer|load_slew|fanout|input|output|split|wire|max_length|max_cap)\d")),
    ("hold", re.compile(r"^hold\d")),
    ("spares", re.compile(r"^spare_")),
    ("antenna diodes", re.compile(r"^(port_diode|ANTENNA|antenna)")),
    ("ties", None),
]
TIES = ("sg13g2_tiehi", "sg13g2_tielo")
FILL = re.compile(r"^(FILLER|TAP|fill)")


def unit_of(name, kind):
    # the layout names a tie after its load, so ties go by their cell
    if kind in TIES and not name.startswith("spare_"):
        return "ties"
    for label, prefixes in UNITS:
        if name.startswith(tuple(prefixes)):
            return label
    for label, pattern in ADDED:
        if pattern is not None and pattern.match(name):
            return label
    return "partition top"


def trace_back(graph, net, inverters=False):
    """The driver of a net, behind any buffers (and inverters, if asked)."""
    seen = set()
    while net not in seen:
        seen.add(net)
        driver = graph.driver.get(net)
        if driver is None or driver[0] == "port":
            return driver
        instance, pin = driver
        cell = graph.cell(instance)
        if not (cell.is_buffer() or (inverters and cell.is_inverter())):
            return driver
        net = graph.input_net(instance)
    return None


# A flop holds its value through its D logic when the cell that drives D, behind buffers and
# inverters, takes the flop's own Q as an input: a 2:1 mux, or an AOI and an inverter in its
# place. That is the hold mux that a clock gate would remove.
def holds_through_d(graph, flop):
    driver = trace_back(graph, flop.pins.get("D"), inverters=True)
    if driver is None or driver[0] == "port":
        return False
    logic = driver[0]
    cell = graph.cell(logic)
    for pin in cell.inputs():
        source = trace_back(graph, logic.pins.get(pin), inverters=True)
        if source is not None and source[0] is flop:
            return True
    return False


# Buffers and delay cells in front of the SRAMs' inputs: those that reach a macro input through
# buffers only.
def macro_input_buffers(graph, macros):
    found = set()
    for instance in graph.module.instances:
        if instance.kind not in macros:
            continue
        for pin, net in instance.pins.items():
            if graph.direction(instance, pin) != "input":
                continue
            seen = set()
            while net not in seen:
                seen.add(net)
                driver = graph.driver.get(net)
                if driver is None or driver[0] == "port":
                    break
                buffer = driver[0]
                if not graph.cell(buffer).is_buffer():
                    break
                found.add(buffer)
                net = graph.input_net(buffer)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--module", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--title", default="")
    args = parser.parse_args()

    cells = netlist.read_liberty(args.liberty)
    module = netlist.read_verilog(args.netlist)[args.module]
    graph = netlist.Graph(module, cells)
    macros = {k for k in cells if k.startswith("RM_")}

    rows = {}
    order = [label for label, _ in UNITS] + ["partition top"] + [label for label, _ in ADDED]
    for label in order:
        rows[label] = {"cells": 0, "flops": 0, "hold_mux": 0, "enabled": 0, "area": 0.0, "flop_area": 0.0, "scan": 0.0,
                       "gates": 0}
    macro_count = 0
    macro_area = 0.0
    unknown = set()
    for instance in module.instances:
        if instance.kind == "assign":
            continue
        name = instance.name.lstrip("\\")
        if FILL.match(name):
            continue
        if instance.kind not in cells:
            unknown.add(instance.kind)
            continue
        cell = cells[instance.kind]
        if instance.kind in macros:
            macro_count += 1
            macro_area += cell.area
            continue
        row = rows[unit_of(name, instance.kind)]
        row["cells"] += 1
        row["area"] += cell.area
        if cell.clock_gate:
            row["gates"] += 1
        if cell.is_flop():
            row["flops"] += 1
            row["flop_area"] += cell.area
            if instance.kind.startswith("sg13g2_sdf"):
                plain = instance.kind.replace("sg13g2_sdf", "sg13g2_df")
                if plain in cells:
                    row["scan"] += cell.area - cells[plain].area
            # synthesis marks a register that loads on an enable in the flop's name
            if "$_DFFE_" in name or "$_SDFFE" in name:
                row["enabled"] += 1
            if holds_through_d(graph, instance):
                row["hold_mux"] += 1
    if unknown:
        print("cells without a Liberty view: %s" % " ".join(sorted(unknown)), file=sys.stderr)
        return 1

    header = ("unit", "cells", "flops", "enabled", "hold loops", "clock gates", "area um2", "flop um2", "scan swap um2")
    lines = []
    for label in order:
        r = rows[label]
        lines.append((label, "%d" % r["cells"], "%d" % r["flops"], "%d" % r["enabled"], "%d" % r["hold_mux"], "%d" % r["gates"],
                      "%.0f" % r["area"], "%.0f" % r["flop_area"], "%.0f" % r["scan"]))
    total = {k: sum(r[k] for r in rows.values()) for k in rows["BIST"]}
    lines.append(("standard cells", "%d" % total["cells"], "%d" % total["flops"], "%d" % total["enabled"], "%d" % total["hold_mux"],
                  "%d" % total["gates"], "%.0f" % total["area"], "%.0f" % total["flop_area"], "%.0f" % total["scan"]))
    widths = [max(len(str(x[i])) for x in [header] + lines) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    if args.title:
        print(args.title)
        print()
    print(rule)
    print("  ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip())
    print(rule)
    for line in lines:
        print("  ".join(str(x).ljust(w) for x, w in zip(line, widths)).rstrip())
    print(rule)
    print()
    print("macros: %d, %.0f um2" % (macro_count, macro_area))
    buffers = macro_input_buffers(graph, macros)
    delays = [b for b in buffers if b.kind.startswith("sg13g2_dlygate")]
    print("buffers in front of SRAM inputs: %d, %.0f um2, of them delay cells: %d, %.0f um2" % (
        len(buffers), sum(cells[b.kind].area for b in buffers), len(delays), sum(cells[b.kind].area for b in delays)))
    return 0


if __name__ == "__main__":
    sys.exit(main())

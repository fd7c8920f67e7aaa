#!/usr/bin/env python3
"""Hold a placed partition's DEF and the flow's settings to the floorplan and scan targets."""

import argparse
import os
import re
import subprocess
import sys
from collections import defaultdict

ORIENTATIONS = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}
LAYER_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
UTILIZATION_TOLERANCE = 2.0
SKIPPED_CELLS = re.compile(r"sg13g2_(fill|decap)_")
# Repair may put buffers, inverter pairs and hold delay cells into a chain.
BUFFERS = re.compile(r"sg13g2_(buf|inv|dlygate)")


def read_settings(path):
    """Evaluate the flow's settings in tclsh and return the variables that the checks use."""
    names = ["tech_lef", "cell_lef", "macro_lefs", "macro_rows", "macro_halo", "utilization_target",
             "pin_layers", "signal_layers", "scan_chains", "scan_flops", "synchronizer_first_stage",
             "strap_layer", "macro_strap_layer", "site_width", "row_height"]
    script = f"source {{{path}}}\n" + "".join(f"puts [string map {{\\n \" \"}} [list {name} ${name}]]\n" for name in names)
    environment = dict(os.environ)
    environment.setdefault("FLOW_HOME", "/opt/orfs/flow")
    environment.setdefault("PDK_ROOT", "/opt/pdk")
    environment.setdefault("FLOW_BUILD", ".")
    environment.setdefault("FLOW_THREADS", "1")
    text = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True, env=environment).stdout
    settings = {}
    for line in text.splitlines():
        name, value = tcl_list(line)
        settings[name] = value
    return settings


def tcl_list(text):
    """Split a Tcl list whose elements hold no nested quotes."""
    items, depth, current = [], 0, ""
    for char in text:
        if char == "{":
            if depth:
                current += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth:
                current += char
            else:
                items.append(current)
                current = ""
        elif char.isspace() and not depth:
            if current:
                items.append(current)
            current = ""
        else:
            current += char
    if current:
        items.append(current)
    return items


def read_lef_cells(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            kind = re.search(r"CLASS (\w+)", match.group(2))
            cells[match.group(1)] = (float(size.group(1)), float(size.group(2)), kind.group(1) if kind else "CORE")
    return cells


def read_def(path):
    design = {"rows": [], "components": {}, "pins": {}, "nets": defaultdict(list), "special_layers": set(),
              "signal_layers": set()}
    text = open(path).read()
    design["units"] = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(value) for value in die.groups())
    for row in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        design["rows"].append((row.group(1), int(row.group(2)), int(row.group(3)), int(row.group(4)),
                               int(row.group(5)), int(row.group(6))))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          entry, re.S)
        if match:
            name = match.group(1).replace("\\", "")
            design["components"][name] = (match.group(2), int(match.group(4)), int(match.group(5)), match.group(6))
        elif re.search(r"-\s+\S+\s+\S+", entry):
            name = re.search(r"-\s+(\S+)", entry).group(1).replace("\\", "")
            design["components"][name] = (re.search(r"-\s+\S+\s+(\S+)", entry).group(1), None, None, None)
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    for entry in (section.group(1).split(";") if section else []):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", entry)
        if not name or "+ SPECIAL" in entry:
            continue
        layer = re.search(r"LAYER (\S+) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        # The pin's lower left corner, from its placement and its shape.
        corner = (int(place.group(2)) + int(layer.group(2)), int(place.group(3)) + int(layer.group(3))) \
            if place and layer else None
        design["pins"][name.group(1).replace("\\", "")] = (
            name.group(2).replace("\\", ""), layer.group(1) if layer else None, corner)
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    for entry in (section.group(1).split(";\n") if section else []):
        head = re.search(r"-\s+(\S+)", entry)
        if not head:
            continue
        net = head.group(1).replace("\\", "")
        connections = entry.split("+")[0]
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections):
            design["nets"][net].append((instance.replace("\\", ""), pin.replace("\\", "")))
        for layer in re.findall(r"(?:ROUTED|NEW)\s+(\S+)", entry):
            design["signal_layers"].add(layer)
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    for layer, width in re.findall(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)", section.group(1) if section else ""):
        if int(width):
            design["special_layers"].add(layer)
    return design


class Report:
    def __init__(self, pending=()):
        self.failures = 0
        self.pending = set(pending)

    def check(self, name, passed, detail):
        # A miss that signoff/pending lists under floorplan/NAME (spaces as _) is printed, not failed.
        listed = not passed and f"floorplan/{name.replace(' ', '_')}" in self.pending
        print(f"{'PASS' if passed else 'LISTED' if listed else 'FAIL'}  {name}: {detail}")
        if not passed and not listed:
            self.failures += 1


def read_pending(path):
    if not path or not os.path.exists(path):
        return []
    return [line.split()[0] for line in open(path) if line.strip() and not line.startswith("#")]


def find_macro(design, name):
    pattern = re.compile(rf"(^|[./]){re.escape(name)}[./]")
    return [component for component, (master, *_rest) in design["components"].items()
            if master in design["blocks"] and pattern.search(component)]


def union_area(boxes):
    """Area covered by a few rectangles, overlaps counted once."""
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered, top = 0.0, None
        for bottom, upper in spans:
            if top is None or bottom > top:
                covered += upper - bottom
                top = upper
            elif upper > top:
                covered += upper - top
                top = upper
        area += covered * (right - left)
    return area


def check_utilization(report, design, cells, settings):
    units = design["units"]
    row_height = float(settings["row_height"])
    site_width = float(settings["site_width"])
    # The rows span the core, except in the channels, which count in the denominator all the same.
    core = (min(x for _, x, _, _, _, _ in design["rows"]) / units,
            min(y for _, _, y, _, _, _ in design["rows"]) / units,
            max(x / units + count_x * site_width for _, x, _, count_x, _, _ in design["rows"]),
            max(y / units + row_height for _, _, y, _, _, _ in design["rows"]))
    halo = float(settings["macro_halo"])
    cell_area = 0.0
    macro_area = 0.0
    keep_out = []
    for name, (master, x, y, orient) in design["components"].items():
        width, height, kind = cells[master]
        if kind == "BLOCK":
            macro_area += width * height
            if orient in ("W", "E", "FW", "FE"):
                width, height = height, width
            left, bottom = x / units - halo, y / units - halo
            keep_out.append((max(left, core[0]), max(bottom, core[1]),
                             min(left + width + 2 * halo, core[2]), min(bottom + height + 2 * halo, core[3])))
        elif not SKIPPED_CELLS.match(master):
            cell_area += width * height
    free_area = (core[2] - core[0]) * (core[3] - core[1]) - union_area(keep_out)
    x0, y0, x1, y1 = design["die"]
    target = float(settings["utilization_target"])
    utilization = 100.0 * cell_area / free_area
    # The rows themselves are where cells can go: the channels and the halos have none.
    row_area = sum(count_x * site_width * row_height for _, _, _, count_x, _, _ in design["rows"])
    report.check("utilization", abs(utilization - target) <= UTILIZATION_TOLERANCE,
                 f"{utilization:.1f}% of the core less macros and halos ({cell_area:.0f} of {free_area:.0f} um2), "
                 f"target {target:.0f} +/- {UTILIZATION_TOLERANCE:.0f}; {100.0 * cell_area / row_area:.1f}% of the "
                 f"rows ({row_area:.0f} um2); cells and macros over the die "
                 f"{100.0 * (cell_area + macro_area) / ((x1 - x0) * (y1 - y0) / units / units):.1f}%")
    area_target = settings["routed_area_target"]
    report.check("routed area", cell_area <= area_target,
                 f"{cell_area:.0f} um2 of standard cells, target at most {area_target:.0f} um2")


def check_macros(report, design, cells, settings):
    rows = dict(zip(*[iter(tcl_list(settings["macro_rows"]))] * 2))
    units = design["units"]
    bottoms = {}
    for row, value in rows.items():
        names, orientation = tcl_list(value)
        for name in tcl_list(names):
            found = find_macro(design, name)
            if len(found) != 1:
                report.check(f"macro {name}", False, f"{len(found)} macros match")
                continue
            master, x, y, orient = design["components"][found[0]]
            report.check(f"macro {name}", ORIENTATIONS.get(orient) == orientation,
                         f"{found[0]} in {ORIENTATIONS.get(orient, orient)}, designed {orientation}")
            bottoms.setdefault(row, []).append(y / units)
    order = [min(bottoms.get(row, [0.0])) for row in ("vector", "lower", "upper")]
    report.check("macro rows", order == sorted(order) and len(set(order)) == 3,
                 "vector row at the port edge, lower and upper geometry rows above it" if order == sorted(order)
                 else f"rows out of order: {order}")

    lower = [design["components"][name] for name in sum((find_macro(design, item)
                                                        for item in tcl_list(tcl_list(rows["lower"])[0])), [])]
    upper = [design["components"][name] for name in sum((find_macro(design, item)
                                                        for item in tcl_list(tcl_list(rows["upper"])[0])), [])]
    for label, pair in (("lower", lower), ("upper", upper)):
        if len(pair) != 2:
            continue
        (west_master, west_x, west_y, _), (east_master, east_x, _, _) = sorted(pair, key=lambda item: item[1])
        width, height, _ = cells[west_master]
        left = west_x / units + width
        right = east_x / units
        bottom = west_y / units
        inside = [name for name, (master, x, y, _) in design["components"].items()
                  if x is not None and cells[master][2] != "BLOCK" and not SKIPPED_CELLS.match(master)
                  and left < x / units + cells[master][0] and x / units < right
                  and bottom < y / units + cells[master][1] and y / units < bottom + height]
        report.check(f"{label} channel", right - left >= 70.0 and not inside,
                     f"{right - left:.2f} um wide, {len(inside)} cells inside")


def check_pins(report, design, settings):
    layers = tcl_list(settings["pin_layers"])
    x0, y0, x1, y1 = design["die"]
    off_edge = [name for name, (_, _, place) in design["pins"].items() if place is None or place[1] != y0]
    off_layer = [name for name, (_, layer, _) in design["pins"].items() if layer not in layers]
    report.check("pins on the port edge", not off_edge,
                 f"{len(design['pins']) - len(off_edge)} of {len(design['pins'])} on the south edge"
                 + (f"; not: {' '.join(off_edge[:5])}" if off_edge else ""))
    report.check("pin layers", not off_layer, f"pins on {' '.join(layers)}" +
                 (f"; not: {' '.join(off_layer[:5])}" if off_layer else ""))
    inner = [place[0] for _, _, place in design["pins"].values() if place]
    macros = [(name, x, y) for name, (master, x, y, _) in design["components"].items() if master in design["blocks"]]
    lowest = min(y for _, _, y in macros)
    vector_row_end = max(x + design["widths"][design["components"][name][0]] for name, x, y in macros if y == lowest)
    report.check("pins at the inner end", min(inner) >= vector_row_end,
                 f"pins from {min(inner) / design['units']:.1f} to {max(inner) / design['units']:.1f} um, "
                 f"vector row ends at {vector_row_end / design['units']:.1f} um")


def check_layers(report, design, settings):
    top = settings["signal_layers"].split("-")[-1]
    report.check("signal layers", LAYER_ORDER.index(top) <= LAYER_ORDER.index("Metal5"),
                 f"flow routes signals on {settings['signal_layers']}")
    routed = sorted(design["signal_layers"], key=LAYER_ORDER.index)
    report.check("signal wires", all(LAYER_ORDER.index(layer) <= LAYER_ORDER.index("Metal5") for layer in routed),
                 f"signal wires on {' '.join(routed) or 'no layer yet'}")
    grid = {"Metal1", settings["macro_strap_layer"], settings["strap_layer"]}
    special = design["special_layers"]
    report.check("grid layers", special <= grid and settings["strap_layer"] in special,
                 f"supply wires on {' '.join(sorted(special, key=LAYER_ORDER.index))}")


def check_scan(report, design, settings):
    chains = int(settings["scan_chains"])
    scan_masters = set(tcl_list(settings["scan_flops"])[1::2])
    first_stage = settings["synchronizer_first_stage"]
    flops = {name for name, (master, *_rest) in design["components"].items() if master in scan_masters}
    pins_on = defaultdict(list)
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            pins_on[(instance, pin)].append(net)
    port_net = {name: net for name, (net, _, _) in design["pins"].items()}

    def successors(net):
        """SCD pins and scan_out ports reached from a net through buffers and inverters."""
        found, queue, seen = [], [net], set()
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in design["nets"].get(current, []):
                if instance == "PIN":
                    found.append(("PIN", pin))
                elif pin == "SCD":
                    found.append((instance, pin))
                elif pin == "A" and BUFFERS.match(design["components"][instance][0]):
                    queue.extend(pins_on.get((instance, "X"), []) + pins_on.get((instance, "Y"), []))
        return found

    stitched = set()
    for chain in range(chains):
        start = port_net.get(f"scan_in[{chain}]")
        end = f"scan_out[{chain}]"
        members, net, reached = [], start, False
        while net is not None and len(members) <= len(flops):
            following = [item for item in successors(net) if item[0] != "PIN" or item[1] == end]
            scan_pins = [item for item in following if item[0] != "PIN"]
            if any(item == ("PIN", end) for item in following) and not scan_pins:
                reached = True
                break
            if len(scan_pins) != 1:
                break
            instance = scan_pins[0][0]
            members.append(instance)
            outputs = pins_on.get((instance, "Q"), [])
            net = outputs[0] if outputs else None
        last = members[-1] if members else ""
        ends_on_synchronizer = bool(re.fullmatch(first_stage.replace(".", r"\.").replace("*", ".*"), last))
        report.check(f"scan chain {chain}", reached and not ends_on_synchronizer,
                     f"{len(members)} flops from scan_in[{chain}] to {end}" if reached
                     else f"broken after {len(members)} flops ({last or 'scan_in'})")
        stitched.update(members)
    report.check("scan coverage", stitched == flops,
                 f"{len(stitched)} of {len(flops)} scan flops on {chains} chains")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--pending", help="signoff/pending, whose floorplan/NAME rows are listed misses")
    parser.add_argument("--area-target", type=float, required=True,
                        help="most routed standard-cell area in um2")
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    settings["routed_area_target"] = arguments.area_target
    cells = read_lef_cells([settings["cell_lef"]] + tcl_list(settings["macro_lefs"]))
    design = read_def(arguments.def_file)
    design["widths"] = {name: int(round(width * design["units"])) for name, (width, _, _) in cells.items()}
    design["blocks"] = {name for name, (_, _, kind) in cells.items() if kind == "BLOCK"}
    unknown = {master for master, *_rest in design["components"].values() if master not in cells}
    if unknown:
        print(f"FAIL  cells: no LEF view for {' '.join(sorted(unknown))}")
        return 1

    report = Report(read_pending(arguments.pending))
    check_utilization(report, design, cells, settings)
    check_macros(report, design, cells, settings)
    check_pins(report, design, settings)
    check_layers(report, design, settings)
    check_scan(report, design, settings)
    print(f"{'FLOORPLAN CHECK PASS' if not report.failures else f'FLOORPLAN CHECK FAIL ({report.failures})'}")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())

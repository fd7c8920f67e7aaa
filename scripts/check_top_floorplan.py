#!/usr/bin/env python3
"""Hold the placed top's DEF and the flow's settings to the floorplan and scan targets."""

import argparse
import fnmatch
import os
import re
import subprocess
import sys
from collections import defaultdict

ORIENTATIONS = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
ROUTING_BLOCKAGE_LAYERS = set(LAYERS)

# Where each partition stands, with the orientation that turns its port edge to the spine
PARTITIONS = {
    "u_part0": ("west", "north", "R0"),
    "u_part1": ("west", "south", "MX"),
    "u_part2": ("east", "south", "R180"),
    "u_part3": ("east", "north", "MY"),
}
TAPS_PER_EDGE = 3
# Repair may put buffers and inverters into a scan chain or between a port and a partition pin.
PASS_THROUGH = {re.compile(r"sg13g2_(buf|dlygate)\w*"): ("A", "X"), re.compile(r"sg13g2_inv_\w+"): ("A", "Y")}


def read_settings(path):
    """Evaluate the flow's settings in tclsh and return the variables that the checks use."""
    names = ["macro_lefs", "keepout_size", "channel_limit", "memory_pattern", "west_pin_groups",
             "south_pin_ports", "tap_height", "signal_layers", "scan_chains", "scan_flops",
             "synchronizer_first_stage", "die_aspect_range"]
    script = f"source {{{path}}}\n" + "".join(
        f"puts [string map {{\\n \" \"}} [list {name} ${name}]]\n" for name in names)
    environment = dict(os.environ)
    for name, value in (("FLOW_HOME", "/opt/orfs/flow"), ("PDK_ROOT", "/opt/pdk"), ("FLOW_BUILD", "."),
                        ("FLOW_THREADS", "1")):
        environment.setdefault(name, value)
    text = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True,
                          env=environment).stdout
    settings = {}
    for line in text.splitlines():
        name, value = tcl_list(line)
        settings[name] = value
    return settings


def tcl_list(text):
    """Split one level of a Tcl list whose elements hold no quotes."""
    items, depth, current = [], 0, ""
    for char in text.strip():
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


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def sections(text):
    for match in re.finditer(r"^(COMPONENTS|PINS|BLOCKAGES|SPECIALNETS|NETS) \d+ ;(.*?)^END \1", text, re.M | re.S):
        yield match.group(1), [item.strip() for item in match.group(2).split(";") if item.strip()]


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design = {"die": die, "components": {}, "pins": {}, "placement_blockages": [],
              "routing_blockages": defaultdict(list), "special": defaultdict(list), "special_vias": [],
              "connections": defaultdict(list), "pin_net": {}, "wires": defaultdict(list)}

    def um(value):
        return int(value) / units

    for name, items in sections(text):
        for item in items:
            if name == "COMPONENTS":
                match = re.match(r"- (\S+) (\S+).*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", item, re.S)
                if match:
                    design["components"][match.group(1)] = (match.group(2), um(match.group(3)), um(match.group(4)),
                                                            ORIENTATIONS[match.group(5)])
            elif name == "PINS":
                head = re.match(r"- (\S+) \+ NET (\S+)", item)
                layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item)
                place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", item)
                if head and layer and place:
                    x, y = um(place.group(1)), um(place.group(2))
                    box = (x + um(layer.group(2)), y + um(layer.group(3)), x + um(layer.group(4)), y + um(layer.group(5)))
                    design["pins"][head.group(1)] = (layer.group(1), box)
                    design["pin_net"][head.group(1)] = head.group(2)
            elif name == "BLOCKAGES":
                match = re.match(r"- (LAYER (\S+)|PLACEMENT).*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item, re.S)
                if match:
                    box = tuple(um(value) for value in match.groups()[2:])
                    if match.group(2):
                        design["routing_blockages"][match.group(2)].append(box)
                    else:
                        design["placement_blockages"].append(box)
            elif name == "SPECIALNETS":
                net = item.split()[1]
                for segment in re.finditer(r"(?:ROUTED|NEW) (\S+) (\d+)[^(]*\( (-?\d+) (-?\d+) \)\s*(\( (\S+) (\S+) \)|(\S+))", item):
                    layer, width = segment.group(1), um(segment.group(2))
                    x0, y0 = um(segment.group(3)), um(segment.group(4))
                    if segment.group(8):
                        design["special_vias"].append((net, segment.group(8), x0, y0))
                        continue
                    x1 = x0 if segment.group(6) == "*" else um(segment.group(6))
                    y1 = y0 if segment.group(7) == "*" else um(segment.group(7))
                    half = width / 2
                    if y0 == y1:
                        box = (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
                    else:
                        box = (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
                    design["special"][layer].append((net, box))
            elif name == "NETS":
                net = item.split()[1]
                for component, pin in re.findall(r"\( (\S+) (\S+) \)", item.split("+")[0]):
                    if component == "PIN":
                        design["pin_net"][pin] = net
                    design["connections"][net].append((component, pin))
                for segment in re.finditer(r"(?:ROUTED|NEW) (\S+) \( (-?\d+) (-?\d+)[^)]*\)(?: \( (\S+) (\S+)[^)]*\))?", item):
                    x0, y0 = um(segment.group(2)), um(segment.group(3))
                    x1 = x0 if segment.group(4) in (None, "*") else um(segment.group(4))
                    y1 = y0 if segment.group(5) in (None, "*") else um(segment.group(5))
                    design["wires"][segment.group(1)].append((net, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
    return design


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def covers(outer, inner):
    return outer[0] <= inner[0] + 1e-6 and outer[1] <= inner[1] + 1e-6 and outer[2] >= inner[2] - 1e-6 and outer[3] >= inner[3] - 1e-6


def outline(design, sizes, name):
    master, x, y, orient = design["components"][name]
    width, height = sizes[master]
    if orient in ("R90", "R270", "MX90", "MY90"):
        width, height = height, width
    return (x, y, x + width, y + height)


class Checks:
    def __init__(self, pending=()):
        self.failed = 0
        self.pending = set(pending)

    def expect(self, condition, label, detail=""):
        # A miss that signoff/pending lists under floorplan/NAME (spaces as _) is printed, not failed.
        listed = not condition and f"floorplan/{label.replace(' ', '_')}" in self.pending
        state = "PASS" if condition else ("LISTED" if listed else "FAIL")
        print(f"{state} {label}{': ' + detail if detail else ''}")
        if not condition and not listed:
            self.failed += 1


def read_pending(path):
    keys = set()
    if path and os.path.exists(path):
        for line in open(path):
            if line.strip() and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def check_outline(design, sizes, settings, checks):
    x0, y0, x1, y1 = design["die"]
    ratio = (x1 - x0) / (y1 - y0)
    low, high = (float(value) for value in settings["die_aspect_range"].split())
    checks.expect(low <= ratio <= high, "die aspect ratio", f"{ratio:.3f}, accepted {low:.2f} to {high:.2f}")
    area = (x1 - x0) * (y1 - y0)
    target = settings["die_area_target"]
    checks.expect(area <= target, "die area", f"{area / 1e6:.2f} mm2, target at most {target / 1e6:.2f} mm2")

    boxes = {}
    for name, (column, row, orient) in PARTITIONS.items():
        if name not in design["components"]:
            checks.expect(False, f"{name} placed", "missing")
            continue
        boxes[name] = outline(design, sizes, name)
        checks.expect(design["components"][name][3] == orient, f"{name} orientation",
                      f"{design['components'][name][3]}, expected {orient}")
    if len(boxes) < 4:
        return boxes
    west = [name for name, place in PARTITIONS.items() if place[0] == "west"]
    east = [name for name, place in PARTITIONS.items() if place[0] == "east"]
    checks.expect(max(boxes[name][2] for name in west) <= min(boxes[name][0] for name in east),
                  "west partitions west of east ones")
    for column in (west, east):
        north, south = sorted(column, key=lambda name: PARTITIONS[name][1])
        checks.expect(boxes[north][1] > boxes[south][3], f"{north} north of {south}")
    limit = float(settings["channel_limit"])
    for pair in (("u_part0", "u_part3"), ("u_part1", "u_part2")):
        channel = boxes[pair[1]][0] - boxes[pair[0]][2]
        checks.expect(0 <= channel <= limit, f"channel between {pair[0]} and {pair[1]}", f"{channel:.2f} um")
    return boxes


def check_keepout(design, sizes, settings, checks):
    size = float(settings["keepout_size"])
    x0, y0, x1, y1 = design["die"]
    keepout = (x1 - size, y1 - size, x1, y1)
    inside = [name for name, (master, *_rest) in design["components"].items()
              if master in sizes and overlaps(outline(design, sizes, name), keepout)]
    inside += [name for name, (master, x, y, orient) in design["components"].items()
               if master not in sizes and keepout[0] <= x < keepout[2] and keepout[1] <= y < keepout[3]]
    checks.expect(not inside, "no cell or macro in the keep-out", ", ".join(inside[:5]))
    wires = [net for layer in design["wires"] for net, box in design["wires"][layer] if overlaps(box, keepout)]
    checks.expect(not wires, "no signal wire in the keep-out", ", ".join(sorted(set(wires))[:5]))
    supply = [f"{net} on {layer}" for layer in design["special"] for net, box in design["special"][layer]
              if overlaps(box, keepout)]
    checks.expect(not supply, "no supply wire in the keep-out", ", ".join(supply[:5]))
    pins = [name for name, (layer, box) in design["pins"].items() if overlaps(box, keepout)]
    checks.expect(not pins, "no pin in the keep-out", ", ".join(pins[:5]))
    checks.expect(any(covers(box, keepout) for box in design["placement_blockages"]),
                  "placement blockage over the keep-out")
    missing = [layer for layer in sorted(ROUTING_BLOCKAGE_LAYERS)
               if not any(covers(box, keepout) for box in design["routing_blockages"].get(layer, []))]
    checks.expect(not missing, "routing blockage over the keep-out on every layer", ", ".join(missing))


def check_memories(design, sizes, settings, boxes, checks):
    memories = sorted(name for name, (master, *_rest) in design["components"].items()
                      if fnmatch.fnmatch(master, settings["memory_pattern"]))
    checks.expect(len(memories) == 2, "two spine memories", ", ".join(memories))
    if len(memories) != 2 or len(boxes) < 4:
        return
    spine = (boxes["u_part1"][0], boxes["u_part1"][3], boxes["u_part0"][2], boxes["u_part0"][1])
    south, north = sorted(memories, key=lambda name: design["components"][name][2])
    for name, orient in ((south, "MX"), (north, "R0")):
        box = outline(design, sizes, name)
        checks.expect(covers(spine, box), f"{name} in the spine's west half")
        checks.expect(design["components"][name][3] == orient, f"{name} orientation",
                      f"{design['components'][name][3]}, expected {orient}")


def check_pins(design, settings, boxes, checks):
    if len(boxes) < 4:
        return
    signal_pins = {name: value for name, value in design["pins"].items()
                   if design["pin_net"].get(name) not in ("VDD", "VSS")}
    x0, y0, x1, y1 = design["die"]
    spine_y = (boxes["u_part1"][3], boxes["u_part0"][1])
    channel_x = (boxes["u_part1"][2], boxes["u_part2"][0])
    placed = set()
    for group in tcl_list(settings["west_pin_groups"]):
        for pattern in tcl_list(group):
            for name in (pin for pin in signal_pins if fnmatch.fnmatch(pin, pattern)):
                layer, box = signal_pins[name]
                placed.add(name)
                checks.expect(box[0] <= x0 + 1e-6 and spine_y[0] <= box[1] and box[3] <= spine_y[1],
                              f"pin {name} on the west edge at the spine", f"{layer} {box[0]:.2f} {box[1]:.2f}")
    for pattern in tcl_list(settings["south_pin_ports"]):
        for name in (pin for pin in signal_pins if fnmatch.fnmatch(pin, pattern)):
            layer, box = signal_pins[name]
            placed.add(name)
            checks.expect(box[1] <= y0 + 1e-6 and channel_x[0] <= box[0] and box[2] <= channel_x[1],
                          f"pin {name} on the south edge in the channel", f"{layer} {box[0]:.2f} {box[1]:.2f}")
    rest = sorted(set(signal_pins) - placed)
    checks.expect(not rest, "every signal pin in a group", ", ".join(rest[:5]))


def check_top_metal(design, settings, checks):
    height = float(settings["tap_height"])
    x0, y0, x1, y1 = design["die"]
    taps = defaultdict(int)
    stray = []
    for net, box in design["special"].get("TopMetal2", []):
        if box[1] <= y0 + 1e-6 and box[3] <= y0 + height + 1e-6:
            taps[net, "south"] += 1
        elif box[3] >= y1 - 1e-6 and box[1] >= y1 - height - 1e-6:
            taps[net, "north"] += 1
        else:
            stray.append(f"{net} at {box[0]:.1f} {box[1]:.1f}")
    for net in ("VDD", "VSS"):
        for edge in ("north", "south"):
            checks.expect(taps[net, edge] == TAPS_PER_EDGE, f"{net} taps on the {edge} edge",
                          f"{taps[net, edge]}, expected {TAPS_PER_EDGE}")
    checks.expect(not stray, "no TopMetal2 supply shape beyond the taps", ", ".join(stray[:5]))
    signal = sorted({net for net, box in design["wires"].get("TopMetal2", [])})
    checks.expect(not signal, "no signal wire on TopMetal2", ", ".join(signal[:5]))
    top_layer = settings["signal_layers"].split("-")[-1]
    checks.expect(top_layer == "TopMetal1", "signal layers end at TopMetal1", settings["signal_layers"])


def follow(design, net, pin_of, forward=True):
    """Nets reached from net through pass-through cells, in the direction of the signal. A net may
    branch into several buffers (slew and hold repair), so every branch is followed."""
    seen = [net]
    queue = [net]
    while queue:
        current = queue.pop(0)
        for component, pin in design["connections"][current]:
            master = design["components"].get(component, ("",))[0]
            for pattern, (input_pin, output_pin) in PASS_THROUGH.items():
                if pattern.fullmatch(master) and pin == (input_pin if forward else output_pin):
                    other = pin_of.get((component, output_pin if forward else input_pin))
                    if other and other not in seen:
                        seen.append(other)
                        queue.append(other)
    return seen


def check_scan(design, settings, checks):
    pin_of = {}
    for net, members in design["connections"].items():
        for member in members:
            pin_of[member] = net
    scan_masters = set(tcl_list(settings["scan_flops"])[1::2])
    flops = {name for name, (master, *_rest) in design["components"].items() if master in scan_masters}
    chained = defaultdict(int)
    chains = tcl_list(settings["scan_chains"])
    first_stage = settings["synchronizer_first_stage"]
    for chain in chains[0::2]:
        start = design["pin_net"].get(f"scan_in[{chain}]")
        end = design["pin_net"].get(f"scan_out[{chain}]")
        if not start or not end:
            checks.expect(False, f"scan chain {chain} has both ports")
            continue
        net, order = start, []
        while True:
            nets = follow(design, net, pin_of)
            if end in nets:
                break
            loads = [component for candidate in nets for component, pin in design["connections"][candidate]
                     if pin == "SCD" and component in flops]
            if len(loads) != 1 or loads[0] in order:
                order = None
                break
            order.append(loads[0])
            net = pin_of.get((loads[0], "Q"))
            if net is None:
                order = None
                break
        checks.expect(bool(order), f"scan chain {chain} runs from scan_in to scan_out",
                      f"{len(order)} flops" if order else "broken")
        if order:
            for flop in order:
                chained[flop] += 1
            checks.expect(not fnmatch.fnmatch(order[-1], first_stage), f"scan chain {chain} ends off a synchronizer",
                          order[-1])
    missing = sorted(flops - set(chained))
    doubled = sorted(flop for flop, count in chained.items() if count > 1)
    checks.expect(not missing, "every top scan flop on a chain", f"{len(missing)} off, such as {', '.join(missing[:3])}")
    checks.expect(not doubled, "no scan flop on two chains", ", ".join(doubled[:3]))

    for part in range(4):
        name = f"u_part{part}"
        for bit in range(4):
            port = 4 * part + bit
            into = follow(design, design["pin_net"].get(f"scan_in[{port}]", ""), pin_of)
            reached = any((name, f"scan_in[{bit}]") in design["connections"][net] for net in into)
            checks.expect(reached, f"scan_in[{port}] reaches {name}/scan_in[{bit}]")
            out = follow(design, pin_of.get((name, f"scan_out[{bit}]"), ""), pin_of)
            reached = any(("PIN", f"scan_out[{port}]") in design["connections"][net] for net in out)
            checks.expect(reached, f"{name}/scan_out[{bit}] reaches scan_out[{port}]")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF of the top")
    parser.add_argument("--settings", required=True, help="the top flow's settings.tcl")
    parser.add_argument("--lef", action="append", default=[], help="further LEF files (the partition's abstract)")
    parser.add_argument("--pending", help="signoff/pending, whose floorplan/NAME rows are listed misses")
    parser.add_argument("--die-area-target", type=float, required=True, help="most die area in um2")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    settings["die_area_target"] = args.die_area_target
    sizes = read_lef_sizes(tcl_list(settings["macro_lefs"]) + args.lef)
    design = read_def(args.def_file)
    checks = Checks(read_pending(args.pending))
    boxes = check_outline(design, sizes, settings, checks)
    check_keepout(design, sizes, settings, checks)
    check_memories(design, sizes, settings, boxes, checks)
    check_pins(design, settings, boxes, checks)
    check_top_metal(design, settings, checks)
    check_scan(design, settings, checks)
    print(f"{'FAIL' if checks.failed else 'PASS'} check_top_floorplan: {checks.failed} failed")
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())

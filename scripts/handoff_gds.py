"""Read a level's GDS back and hold it to its LEF abstract: top cell, outline and pins."""

import argparse
import re
import sys

import klayout.db as db


def parse():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True, help="the level's abstract")
    parser.add_argument("--map", required=True, help="the kit's layer map of LEF layers to GDS layers")
    parser.add_argument("--block", action="append", default=[], help="NAME=LEF of a block merged into the layout")
    parser.add_argument("--allow-empty", default="", help="cells that may hold no shape, as a regular expression")
    parser.add_argument("--report", required=True)
    parser.add_argument("--expect", default="", help="a bad input: pass only when a fault matches this")
    return parser.parse_args()


def read_lef(path):
    """MACRO name, SIZE, ORIGIN and each pin's rectangles by layer, in um."""
    macro = {"name": None, "size": None, "origin": (0.0, 0.0), "pins": {}}
    pin = None
    layer = None
    with open(path) as source:
        for line in source:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO" and macro["name"] is None:
                macro["name"] = words[1]
            elif words[0] == "SIZE" and pin is None:
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "ORIGIN" and pin is None:
                macro["origin"] = (float(words[1]), float(words[2]))
            elif words[0] == "PIN":
                pin = words[1]
                macro["pins"][pin] = {}
            elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] == pin:
                pin = None
                layer = None
            elif pin is not None and words[0] == "LAYER":
                layer = words[1]
                macro["pins"][pin].setdefault(layer, [])
            elif pin is not None and layer is not None and words[0] == "RECT":
                macro["pins"][pin][layer].append(tuple(float(value) for value in words[1:5]))
    return macro


def read_map(path):
    """{LEF layer: (pin layer, datatype), (label layer, datatype)} from the kit's map file."""
    pins = {}
    labels = {}
    with open(path) as source:
        for line in source:
            words = line.split()
            if len(words) != 4 or words[0].startswith("#"):
                continue
            name, kinds, number, datatype = words
            kinds = kinds.split(",")
            if name == "NAME" and kinds[0].endswith("/PIN"):
                labels[kinds[0][:-4]] = (int(number), int(datatype))
            elif "PIN" in kinds and "NET" not in kinds:
                pins[name] = (int(number), int(datatype))
    return {layer: (pins[layer], labels.get(layer)) for layer in pins}


def main():
    args = parse()
    faults = []
    passes = []
    macro = read_lef(args.lef)
    layers = read_map(args.map)
    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        faults.append(f"layout: {args.gds} does not read ({error})")
        return finish(args, passes, faults)
    dbu = layout.dbu

    # TOP CELL
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [macro["name"]]:
        faults.append(f"top cell: {tops} against the abstract's {macro['name']}")
        return finish(args, passes, faults)
    top = layout.top_cell()
    passes.append(f"top cell: {top.name}")

    # OUTLINE
    width, height = macro["size"]
    x0, y0 = -macro["origin"][0], -macro["origin"][1]
    expected = db.Box(round(x0 / dbu), round(y0 / dbu), round((x0 + width) / dbu), round((y0 + height) / dbu))
    if top.bbox() != expected:
        faults.append(f"outline: {top.dbbox()} against the abstract's SIZE {width} BY {height}")
    else:
        passes.append(f"outline: {width} x {height} um, as the abstract's SIZE")

    # PINS
    # Each pin rectangle of the abstract is covered by the pin shapes of the top cell on its layer,
    # and the pin's name stands as a label on one of its layers, inside one of its rectangles.
    uncovered = []
    unlabelled = set(macro["pins"])
    unknown = set()
    for layer in sorted({layer for by_layer in macro["pins"].values() for layer in by_layer}):
        if layer not in layers:
            unknown.add(layer)
            continue
        pin_layer, label_layer = layers[layer]
        index = layout.find_layer(*pin_layer)
        drawn = db.Region(top.shapes(index)) if index is not None else db.Region()
        boxes = [(pin, db.Box(*(round(value / dbu) for value in rectangle)))
                 for pin, by_layer in macro["pins"].items() for rectangle in by_layer.get(layer, [])]
        missing = db.Region([box for _, box in boxes]) - drawn
        if not missing.is_empty():
            for pin, box in boxes:
                if not missing.interacting(db.Region(box)).is_empty():
                    uncovered.append(f"{pin} on {layer}")
        index = layout.find_layer(*label_layer) if label_layer is not None else None
        if index is None:
            continue
        by_pin = {}
        for pin, box in boxes:
            by_pin.setdefault(pin, []).append(box)
        for shape in top.shapes(index).each(db.Shapes.STexts):
            name = shape.text_string
            if name in by_pin and any(box.contains(shape.text_pos) for box in by_pin[name]):
                unlabelled.discard(name)
    unlabelled = sorted(unlabelled)
    pin_layers = sorted({layer for by_layer in macro["pins"].values() for layer in by_layer})
    if unknown:
        faults.append(f"pins: layers {sorted(unknown)} are not in the layer map")
    if uncovered:
        faults.append(f"pins: {len(uncovered)} pin rectangles without a pin shape, first {uncovered[:5]}")
    if unlabelled:
        faults.append(f"pins: {len(unlabelled)} pins without their label, first {unlabelled[:5]}")
    if not unknown and not uncovered and not unlabelled:
        passes.append(f"pins: {len(macro['pins'])} pins drawn and labelled on {', '.join(pin_layers)}")

    # CELLS
    # A cell without shapes is a layout that the merge did not find
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    empty = [cell.name for cell in layout.each_cell()
             if cell.is_empty() and cell.child_cells() == 0 and not (allowed and allowed.fullmatch(cell.name))]
    if empty:
        faults.append(f"cells: {len(empty)} cells hold no shape, first {empty[:5]}")
    else:
        passes.append(f"cells: {layout.cells()} cells, none empty but those allowed")

    # MERGED BLOCKS
    for entry in args.block:
        name, path = entry.split("=", 1)
        block = read_lef(path)
        cell = layout.cell(name)
        if cell is None:
            faults.append(f"block {name}: not in the layout")
            continue
        width, height = block["size"]
        x0, y0 = -block["origin"][0], -block["origin"][1]
        expected = db.Box(round(x0 / dbu), round(y0 / dbu), round((x0 + width) / dbu), round((y0 + height) / dbu))
        placed = sum(1 for _ in top.each_inst() if _.cell_index == cell.cell_index())
        if cell.bbox() != expected:
            faults.append(f"block {name}: outline {cell.dbbox()} against its abstract's SIZE {width} BY {height}")
        else:
            passes.append(f"block {name}: {placed} instances, each {width} x {height} um as its abstract")
    return finish(args, passes, faults)


def finish(args, passes, faults):
    lines = [f"PASS {line}" for line in passes] + [f"FAIL {line}" for line in faults]
    if args.expect:
        caught = any(re.search(args.expect, line) for line in faults)
        lines.append(f"{'CAUGHT' if caught else 'MISSED'} {args.expect}")
        status = 0 if caught else 1
    else:
        status = 1 if faults else 0
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return status


if __name__ == "__main__":
    sys.exit(main())

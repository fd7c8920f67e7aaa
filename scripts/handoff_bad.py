"""Copy a level's hand-off set with one view spoiled, for the read-back to catch."""

import argparse
import os
import re
import shutil
import sys

import klayout.db as db


def parse():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--case", required=True)
    parser.add_argument("--good", required=True, help="the level's hand-off folder")
    parser.add_argument("--design", required=True)
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def edit(path, change):
    with open(path) as source:
        text = source.read()
    spoiled = change(text)
    if spoiled == text:
        sys.exit(f"{path}: the change found nothing to spoil")
    with open(path, "w") as target:
        target.write(spoiled)


def drop_first_net(text):
    start = text.index("\n*D_NET ")
    end = text.index("\n*END\n", start)
    return text[:start] + text[end + len("\n*END"):]


def drop_first_pin(text):
    match = re.search(r"\n  PIN (\S+)\n.*?\n  END \1\n", text, re.S)
    return text[:match.start()] + text[match.end() - 1:]


def grow_size(text):
    return re.sub(r"SIZE (\S+) BY", lambda match: f"SIZE {float(match.group(1)) + 1.0:g} BY", text, count=1)


def overlap_outline(text):
    """The OVERLAP outline's statement, and the square that its notch leaves at the corner of SIZE."""
    match = re.search(r"\n(\s*LAYER OVERLAP ;\s*POLYGON([^;]*);)", text)
    if match is None:
        sys.exit("the abstract has no outline polygon on OVERLAP")
    width, height = (float(value) for value in re.search(r"SIZE (\S+) BY (\S+) ;", text).groups())
    values = [float(value) for value in match.group(2).split()]
    x = [value for value in values[0::2] if value not in (0.0, width)]
    y = [value for value in values[1::2] if value not in (0.0, height)]
    return match, (min(x), min(y), width, height)


def obstruct_keepout(text):
    _, square = overlap_outline(text)
    rect = " ".join(f"{value:g}" for value in square)
    start = text.index("\n  OBS\n")
    end = text.index("\n  END\n", start)
    obstructions = re.sub(r"(\n\s*LAYER (?!OVERLAP )\S+ ;)", rf"\1\n     RECT  {rect} ;", text[start:end])
    return text[:start] + obstructions + text[end:]


def full_outline(text):
    match, square = overlap_outline(text)
    outline = f"    LAYER OVERLAP ;\n     RECT  0 0 {square[2]:g} {square[3]:g} ;"
    return text[:match.start(1)] + outline + text[match.end(1):]


def old_corner(text):
    text = re.sub(r"\n\s*operating_conditions\s*\([^)]*\)\s*\{[^}]*\}", "", text, count=1)
    text = re.sub(r"\n\s*default_operating_conditions[^\n]*", "", text, count=1)
    return re.sub(r"library \((\w+?)_(slow|typ|fast)_\w+\)", r"library (\1_\2)", text, count=1)


def unknown_cell(text):
    return re.sub(r"\n(\s*)sg13g2_buf_2 ", r"\n\1sg13g2_buf_2_unknown ", text, count=1)


def open_supply(text):
    return text.replace("(.VDD(VDD),", "(", 1)


def unknown_port(text):
    return re.sub(r"\[get_ports \{([^}]+)\}\]", r"[get_ports {\1_unknown}]", text, count=1)


def faster_clock(text):
    return re.sub(r"(create_clock -name \S+ -period )([0-9.]+)",
                  lambda match: f"{match.group(1)}{float(match.group(2)) * 0.9:.4f}", text, count=1)


def rename_top(path, design):
    layout = db.Layout()
    layout.read(path)
    layout.top_cell().name = design + "_renamed"
    os.remove(path)
    layout.write(path)


def drop_labels(path, design):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    dropped = 0
    for index in layout.layer_indexes():
        shapes = top.shapes(index)
        for shape in list(shapes.each(db.Shapes.STexts)):
            if shape.text_string == "clk":
                shapes.erase(shape)
                dropped += 1
    if not dropped:
        sys.exit(f"{path}: no label clk to drop")
    os.remove(path)
    layout.write(path)


def main():
    args = parse()
    design = args.design
    cases = {
        "spef_net": (f"{design}_slow.spef", drop_first_net),
        "lef_pin": (f"{design}.lef", drop_first_pin),
        "lef_size": (f"{design}.lef", grow_size),
        "lef_keepout": (f"{design}.lef", obstruct_keepout),
        "lef_outline": (f"{design}.lef", full_outline),
        "liberty_corner": (f"{design}_typ.lib", old_corner),
        "netlist_cell": (f"{design}.v", unknown_cell),
        "netlist_supply": (f"{design}_pg.v", open_supply),
        "sdc_port": (f"{design}_func.sdc", unknown_port),
        "sdc_clock": (f"{design}_func.sdc", faster_clock),
        "gds_top": (f"{design}.gds", rename_top),
        "gds_label": (f"{design}.gds", drop_labels),
    }
    if args.case not in cases:
        sys.exit(f"unknown case {args.case}; cases: {' '.join(cases)}")
    name, change = cases[args.case]

    # The good views are linked, and only the spoiled one is a copy of its own
    shutil.rmtree(args.out, ignore_errors=True)
    os.makedirs(args.out)
    for entry in os.listdir(args.good):
        os.symlink(os.path.abspath(os.path.join(args.good, entry)), os.path.join(args.out, entry))
    path = os.path.join(args.out, name)
    os.remove(path)
    shutil.copyfile(os.path.join(args.good, name), path)
    if name.endswith(".gds"):
        change(path, design)
    else:
        edit(path, change)
    print(f"{args.case}: {name} spoiled in {args.out}")


if __name__ == "__main__":
    sys.exit(main())

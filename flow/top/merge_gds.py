"""Stream the finished top from its DEF and merge in the layouts of its cells and partitions."""

import argparse
import os
import sys

import klayout.db as db


def parse():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lyt", required=True, help="the kit's KLayout technology, for its layer map")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cells")
    parser.add_argument("--cells", action="append", default=[], help="GDS of standard cells and macros")
    parser.add_argument("--block", action="append", default=[], help="NAME=GDS of a hardened partition")
    parser.add_argument("--top", required=True, help="the design's top cell")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def reader_options(args):
    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.map_file = os.path.join(os.path.dirname(os.path.abspath(args.lyt)), os.path.basename(config.map_file))
    config.read_lef_with_def = False
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.macro_layout_files = [os.path.abspath(path) for path in args.cells]
    # Blockages, outlines and regions have no layer of the kit, and would end on layers of no number
    config.produce_cell_outlines = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    config.produce_blockages = False
    config.produce_obstructions = False
    options.lefdef_config = config
    return options


def merge_block(layout, name, path):
    """Put the partition's own layout in place of the abstract that the DEF reader made of it."""
    abstract = layout.cell(name)
    if abstract is None:
        sys.exit(f"{name}: no instance of it in the DEF")
    abstract.name = name + "_abstract"

    # Cells of the same name (the kit's cells and vias) are taken from the top, so that each
    # exists once; the partition's own cells come in whole.
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    layout.read(path, options)
    block = layout.cell(name)
    if block is None:
        sys.exit(f"{path} holds no cell {name}")

    placed = 0
    for parent_index in list(abstract.each_parent_cell()):
        parent = layout.cell(parent_index)
        for inst in [inst for inst in parent.each_inst() if inst.cell_index == abstract.cell_index()]:
            inst.cell_index = block.cell_index()
            placed += 1
    layout.delete_cell(abstract.cell_index())
    print(f"{name}: {placed} instances from {path}")


def main():
    args = parse()
    layout = db.Layout()
    layout.read(args.def_file, reader_options(args))
    for entry in args.block:
        name, path = entry.split("=", 1)
        if not os.path.isfile(path):
            sys.exit(f"{name}: no layout at {path}")
        merge_block(layout, name, path)

    # Children of the cells that a merge skipped are left over, unused
    for cell in list(layout.top_cells()):
        if cell.name != args.top:
            layout.prune_cell(cell.cell_index(), -1)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        sys.exit(f"expected the one top cell {args.top}, found {tops}")
    layout.write(args.out)
    print(f"wrote {args.out}: top cell {args.top}, {layout.cells()} cells")


if __name__ == "__main__":
    main()

"""Merge a routed DEF with the cell layouts into one GDS."""

import argparse
import os
import re
import sys

import klayout.db as db


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout .lyt of the platform")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--gds", nargs="+", required=True, help="cell layouts")
    parser.add_argument("--empty", default="", help="regular expression of cells that may have no layout")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def read_design(arguments, dbu):
    technology = db.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    # The reader finds relative LEF paths from the DEF's folder
    config.lef_files = [os.path.abspath(name) for name in arguments.lef]
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2
    config.dbu = dbu
    layout = db.Layout()
    layout.read(arguments.def_file, options)
    return layout


# Two cells of one name drawn apart, the design's own vias and a block's,
# would merge into one. The design's cell takes a new name.
def clear_clashes(layout, name, top):
    incoming = db.Layout()
    incoming.read(name)
    for cell in incoming.each_cell():
        own = layout.cell(cell.name)
        if own is None or own.is_ghost_cell() or same_drawing(layout, own, incoming, cell):
            continue
        own.name = f"{top}_{own.name}"


def same_drawing(layout, cell, other_layout, other):
    for index in layout.layer_indexes():
        other_index = other_layout.find_layer(layout.get_info(index))
        mine = db.Region(cell.begin_shapes_rec(index))
        theirs = db.Region(other.begin_shapes_rec(other_index)) if other_index is not None else db.Region()
        if not (mine ^ theirs).is_empty():
            return False
    return True


# Each placeholder cell of the DEF takes the layout of that name, and a cell
# that a block's GDS brings again is taken from the first file. SRAMs have no
# layout and stay empty, as black boxes.
def merge_cells(layout, gds_files, empty, top):
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    for name in gds_files:
        clear_clashes(layout, name, top)
        layout.read(name, options)
    missing = []
    for cell in layout.each_cell():
        if cell.is_ghost_cell() and not (empty and re.fullmatch(empty, cell.name)):
            missing.append(cell.name)
    return missing


# The DEF's pins land on datatype 251 alone, and the DRC deck reads metal on
# datatype 0 only, so the design's own pin shapes are copied there.
def copy_pins(layout, top):
    copied = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != 251:
            continue
        metal = layout.layer(info.layer, 0)
        shapes = top.shapes(index)
        copied += shapes.size()
        top.shapes(metal).insert(shapes)
    return copied


def main():
    arguments = parse_arguments()

    # The design takes the cells' finer grid, so that no cell shape moves
    grid = db.Layout()
    grid.read(arguments.gds[0])
    layout = read_design(arguments, grid.dbu)
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"gds: the DEF has no cell {arguments.top}")

    missing = merge_cells(layout, arguments.gds, arguments.empty, arguments.top)
    if missing:
        sys.exit(f"gds: {len(missing)} cells have no layout, such as {missing[0]}")

    # Library cells that the design does not place go
    used = set(top.called_cells()) | {top.cell_index()}
    layout.delete_cells([cell.cell_index() for cell in layout.each_cell() if cell.cell_index() not in used])
    copied = copy_pins(layout, top)

    # No time stamps, so that the same layout gives the same file
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    layout.write(arguments.out, options)
    print(f"gds: {len(used)} cells, {copied} pin shapes copied to the metal, wrote {arguments.out}")


if __name__ == "__main__":
    main()

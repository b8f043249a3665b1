#!/usr/bin/env python3
"""GDS of the routed block from its DEF and the layouts of its cells."""
import argparse
import os
import sys

import klayout.db as db

WITHDRAWN = "sky130_sram_2kbyte_1rw1r_32x512_8"
PIN_DATATYPE = 16
DRAWING_DATATYPE = 20
METALS = {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    parser.add_argument("--tech", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--cells", nargs="+", required=True)
    args = parser.parse_args()

    for path in [args.def_file, args.tech, *args.lef, *args.cells]:
        if not os.path.isfile(path):
            sys.exit(f"merge_gds: no file {path}")
        if WITHDRAWN in os.path.basename(path):
            sys.exit(f"merge_gds: {path} is the withdrawn memory")

    # The technology's LEF/DEF layer map, with the LEFs given here by full
    # path, since the technology file names them relative to the DEF.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # Each placed master takes its layout from the cell libraries.
    masters = {layout.cell(index).name for index in top.each_child_cell()}
    masters = {name for name in masters if not name.startswith("VIA_")}
    found = set()
    for path in args.cells:
        library = db.Layout()
        library.read(path)
        for name in sorted(masters - found):
            source = library.cell(name)
            if source is None:
                continue
            target = layout.cell(name)
            target.clear()
            target.copy_tree(source)
            found.add(name)
    missing = sorted(masters - found)
    if missing:
        sys.exit(f"merge_gds: no layout for {len(missing)} masters, such as {missing[:5]}")

    # Pin shapes of the block's ports are drawn on the pin datatype only, so
    # they are copied to the drawing datatype, where wires from above meet them.
    for name, number in METALS.items():
        pins = layout.find_layer(number, PIN_DATATYPE)
        if pins is None:
            continue
        drawing = layout.layer(number, DRAWING_DATATYPE)
        top.shapes(drawing).insert(top.shapes(pins))

    withdrawn = [cell.name for cell in layout.each_cell() if WITHDRAWN in cell.name]
    if withdrawn:
        sys.exit(f"merge_gds: the withdrawn memory is in the layout: {withdrawn[:3]}")

    # no time stamps, so that the same layout gives the same file
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(args.gds_file, save)
    print(f"merge_gds: {args.gds_file}, {len(masters)} masters, top cell {top.name}")


if __name__ == "__main__":
    main()

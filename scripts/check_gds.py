#!/usr/bin/env python3
"""Holds the hand-off GDS to one top cell of the die's size, without the withdrawn memory.

Usage: check_gds.py BLOCK.gds FINAL.def
Exits 1 on any fault, and 2 if an input can't be read.
"""
import re
import sys

import klayout.db as db

TOP = "lungfish_ura"
WITHDRAWN = "sky130_sram_2kbyte_1rw1r_32x512_8"


def die_area(path):
    units = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA") and units:
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                return tuple(value / units for value in numbers)
    raise ValueError(f"{path}: no UNITS or DIEAREA")


def main(arguments):
    if len(arguments) != 2:
        print(__doc__)
        return 2
    gds_path, def_path = arguments
    try:
        die = die_area(def_path)
        layout = db.Layout()
        layout.read(gds_path)
    except (OSError, ValueError, RuntimeError) as error:
        print(f"check_gds: cannot read: {error}")
        return 2

    faults = []
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [TOP]:
        faults.append(f"top cells {tops}, only {TOP} expected")
    top = layout.cell(TOP)
    if top is not None:
        box = top.dbbox()
        found = (box.left, box.bottom, box.right, box.top)
        if any(abs(a - b) > layout.dbu for a, b in zip(found, die)):
            faults.append(f"{TOP} spans {found} um, the die {die} um")
    withdrawn = [cell.name for cell in layout.each_cell() if WITHDRAWN in cell.name]
    if withdrawn:
        faults.append(f"{len(withdrawn)} cells of the withdrawn memory, such as {withdrawn[0]}")

    for fault in faults:
        print(f"check_gds: FAULT {fault}")
    if faults:
        print(f"check_gds: {len(faults)} {'fault' if len(faults) == 1 else 'faults'} in {gds_path}")
        return 1
    print(f"check_gds: {gds_path}: one top cell {TOP} of the die's {die[2] - die[0]} x {die[3] - die[1]} um, "
          f"{layout.cells()} cells, none of {WITHDRAWN}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))

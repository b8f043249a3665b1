"""Fails when the withdrawn 512x32 memory appears in a netlist or a GDS.

Usage: python scripts/check_withdrawn_macro.py FILE...  (.v netlists, .gds layouts)
"""
import sys

WITHDRAWN = "sky130_sram_2kbyte_1rw1r_32x512_8"


def gds_cells(path):
    import klayout.db as db
    layout = db.Layout()
    layout.read(path)
    return [cell.name for cell in layout.each_cell()]


def main(paths):
    if not paths:
        print("check_withdrawn_macro: no file given")
        return 1
    status = 0
    for path in paths:
        try:
            if path.endswith(".gds"):
                found = [name for name in gds_cells(path) if WITHDRAWN in name]
            else:
                with open(path, errors="replace") as handle:
                    found = [line.strip() for line in handle if WITHDRAWN in line]
        except OSError as error:
            print(f"check_withdrawn_macro: {path}: {error}")
            status = 1
            continue
        if found:
            print(f"check_withdrawn_macro: {path}: {len(found)} references to {WITHDRAWN}, first: {found[0][:100]}")
            status = 1
        else:
            print(f"check_withdrawn_macro: {path}: no reference to {WITHDRAWN}")
    return status


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))

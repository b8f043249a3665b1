#!/usr/bin/env python3
"""XOR of the merged masks of two GDS files of one block.

Usage: mask_xor.py BEFORE.gds AFTER.gds [--same li1 ...] [--report mcon met1 ...]

Each layer named is flattened and merged, drawing and pin shapes together,
in both files, and the two are compared in tiles. A layer under --same must
not differ; each layer under --report is only counted. Exits 1 if a --same
layer differs, and 2 if an input can't be read.
"""
import argparse
import sys

import klayout.db as db

# sky130 GDS numbers: drawing and pin datatypes of each mask layer
LAYERS = {
    "li1": (67, [20, 16]), "mcon": (67, [44]),
    "met1": (68, [20, 16]), "via": (68, [44]),
    "met2": (69, [20, 16]), "via2": (69, [44]),
    "met3": (70, [20, 16]), "via3": (70, [44]),
    "met4": (71, [20, 16]), "via4": (71, [44]),
    "met5": (72, [20, 16]),
}


class Collector(db.TileOutputReceiver):
    """Polygon count and area of a tiled result"""

    def __init__(self):
        self.count = 0
        self.area = 0
        self.box = db.Box()

    def put(self, ix, iy, tile, obj, dbu, clip):
        region = obj if isinstance(obj, db.Region) else db.Region(obj)
        self.count += region.count()
        self.area += region.area()
        self.box += region.bbox()


def xor(layouts, name, threads):
    """XOR of one layer, drawing and pin shapes merged, in tiles"""
    number, datatypes = LAYERS[name]
    processor = db.TilingProcessor()
    processor.tile_size(200.0, 200.0)
    processor.threads = threads
    processor.dbu = layouts[0].dbu
    present = []
    for label, layout in zip(("a", "b"), layouts):
        for datatype in datatypes:
            index = layout.find_layer(number, datatype)
            if index is None:
                continue
            processor.input("%s%d" % (label, datatype), layout.top_cell().begin_shapes_rec(index))
            present.append((label, datatype))
    if not any(label == "a" for label, _ in present):
        return None
    terms = {label: " + ".join("%s%d" % (label, datatype) for other, datatype in present if other == label) or "Region.new"
             for label in ("a", "b")}
    result = Collector()
    processor.output("result", result)
    processor.queue("_output(result, ((%s) ^ (%s)), false)" % (terms["a"], terms["b"]))
    processor.execute("mask xor %s" % name)
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--same", nargs="*", default=[])
    parser.add_argument("--report", nargs="*", default=[])
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()
    unknown = [name for name in arguments.same + arguments.report if name not in LAYERS]
    if unknown:
        print("mask_xor: no such layer: " + ", ".join(unknown))
        return 2
    layouts = []
    for path in (arguments.before, arguments.after):
        layout = db.Layout()
        try:
            layout.read(path)
        except RuntimeError as error:
            print("mask_xor: can't read %s: %s" % (path, error))
            return 2
        if len(layout.top_cells()) != 1:
            print("mask_xor: %s has %d top cells, expected 1" % (path, len(layout.top_cells())))
            return 2
        layouts.append(layout)
    if layouts[0].top_cell().name != layouts[1].top_cell().name:
        print("mask_xor: top cells differ: %s and %s" % (layouts[0].top_cell().name, layouts[1].top_cell().name))
        return 2

    dbu = layouts[0].dbu
    faults = 0
    print("%-6s %10s %14s" % ("layer", "xor", "xor area um2"))
    for name in arguments.same + arguments.report:
        result = xor(layouts, name, arguments.threads)
        if result is None:
            print("mask_xor: %s has no %s shapes" % (arguments.before, name))
            return 2
        area = result.area * dbu * dbu
        print("%-6s %10d %14.3f" % (name, result.count, area))
        if name in arguments.same and result.count:
            box = result.box
            print("FAULT %s differs in %d shapes, %.3f um2, within (%.2f, %.2f) to (%.2f, %.2f)" % (
                name, result.count, area, box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu))
            faults += 1
    print("mask_xor: %s" % ("%d layers differ that must not" % faults if faults else "clean"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())

"""Deliberate test bug: places a cell of the withdrawn 512x32 memory in the final GDS."""
import klayout.db as db

FINAL_GDS = "build/flow/final/lungfish_ura.gds"
WITHDRAWN = "sky130_sram_2kbyte_1rw1r_32x512_8"

layout = db.Layout()
layout.read(FINAL_GDS)
top = layout.top_cell()
memory = layout.create_cell(WITHDRAWN)
memory.shapes(layout.layer(68, 20)).insert(db.Box(0, 0, 1000, 1000))
top.insert(db.CellInstArray(memory.cell_index(), db.Trans(db.Point(0, 0))))
layout.write(FINAL_GDS)
print("%s placed in %s" % (WITHDRAWN, top.name))

"""deliberate test bug: the hand-off GDS gains a stray top cell of the withdrawn 512x32 memory"""
import klayout.db as db

PATH = "build/flow/views/lungfish_ura.gds"
layout = db.Layout()
layout.read(PATH)
stray = layout.create_cell("sky130_sram_2kbyte_1rw1r_32x512_8")
stray.shapes(layout.layer(235, 4)).insert(db.Box(0, 0, 1000, 1000))
layout.write(PATH)

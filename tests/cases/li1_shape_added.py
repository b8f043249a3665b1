"""deliberate test bug: release 3.1's GDS gains an li1 shape outside every cell pin"""
import klayout.db as db

PATH = "build/m31/final/lungfish_ura.gds"
layout = db.Layout()
layout.read(PATH)
top = layout.top_cell()
box = top.bbox()
centre = box.center()
top.shapes(layout.layer(67, 20)).insert(db.Box(centre.x, centre.y, centre.x + 170, centre.y + 1000))
layout.write(PATH)

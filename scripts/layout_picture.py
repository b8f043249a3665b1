"""Placement picture for the README: macros and cells coloured by unit.

Drawn from a DEF of the flow. Usage: python scripts/layout_picture.py DEF PNG
"""
import re
import sys

import klayout.db as db
import klayout.lay as lay

def_file, png = sys.argv[1:3]

UNITS = ["intake", "tracker", "descriptors", "payload", "reader", "aligner",
         "keyseq", "east", "regfile", "counters"]
COLOURS = ["#e6194b", "#3cb44b", "#4363d8", "#f58231", "#911eb4", "#42d4f4",
           "#f032e6", "#bfef45", "#9a6324", "#469990"]

text = open(def_file).read()
units_per_dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]

layout = db.Layout()
layout.dbu = 1.0 / units_per_dbu
top = layout.create_cell("placement")
die_layer = layout.layer(0, 0)
macro_layer = layout.layer(1, 0)
other_layer = layout.layer(2, 0)
unit_layers = [layout.layer(10 + index, 0) for index in range(len(UNITS))]
top.shapes(die_layer).insert(db.Box(*die))

entry = re.compile(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)")
for name, master, x, y, _ in entry.findall(components):
    x, y = int(x), int(y)
    if master.startswith("sky130_sram"):
        top.shapes(macro_layer).insert(db.Box(x, y, x + int(479.78 * units_per_dbu), y + int(397.5 * units_per_dbu)))
        continue
    if "tap" in master or "fill" in master or "decap" in master:
        continue
    match = re.match(r"u_([a-z]+)", name.replace("\\", ""))
    layer = other_layer
    if match and match.group(1) in UNITS:
        layer = unit_layers[UNITS.index(match.group(1))]
    top.shapes(layer).insert(db.Box(x, y, x + 4 * units_per_dbu, y + 3 * units_per_dbu))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell = view.active_cellview().layout().top_cell()


def show(layer_index, colour, dither):
    info = layout.get_info(layer_index)
    properties = lay.LayerPropertiesNode()
    properties.source = f"{info.layer}/{info.datatype}"
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = dither
    view.insert_layer(view.end_layers(), properties)


show(die_layer, "#000000", 1)
show(macro_layer, "#808080", 0)
show(other_layer, "#c0c0c0", 0)
for layer_index, colour in zip(unit_layers, COLOURS):
    show(layer_index, colour, 0)
view.max_hier()
view.zoom_fit()
view.save_image(png, 900, 760)

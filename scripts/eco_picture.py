"""Pictures of an ECO's cells on the routed layout, one for each group of
changed cells, with the wires of the nets that were routed again.

Usage: python scripts/eco_picture.py DEF LEF CELLS NETS PNG_PREFIX
CELLS is the ECO stage's cells.txt (lines "added NAME ...") or a metal-only
ECO's list of the spare cells it used (lines "NAME MASTER X Y PINS"), and NETS
its list of the nets routed again. A metal-only ECO's cells spread over the
block, so its list gets one picture of all its cells and wires too.
"""
import re
import sys

import klayout.db as db
import klayout.lay as lay

def_file, lef_file, cells_file, nets_file, prefix = sys.argv[1:6]
MARGIN_UM = 25.0
GROUP_UM = 100.0

sizes = {}
master = None
for line in open(lef_file):
    match = re.match(r"MACRO (\S+)", line)
    if match:
        master = match.group(1)
    match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
    if match and master:
        sizes[master] = (float(match.group(1)), float(match.group(2)))

lines = [line.split() for line in open(cells_file) if line.strip() and not line.startswith("#")]
used_list = bool(lines) and lines[0][0] != "added"
added = [fields[0] for fields in lines] if used_list else [fields[1] for fields in lines if fields[0] == "added"]
if not added:
    sys.exit("eco_picture: no added cells in " + cells_file)
rerouted = set(line.strip().replace("\\", "") for line in open(nets_file) if line.strip())

text = open(def_file).read()
dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
entry = re.compile(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)")
placed = {}
for name, cell, x, y, _ in entry.findall(components):
    placed[name.replace("\\", "")] = (cell, int(x) / dbu, int(y) / dbu)
missing = [name for name in added if name.replace("\\", "") not in placed]
if missing:
    sys.exit("eco_picture: not in the DEF: " + ", ".join(missing))

# routed segments of the rerouted nets, as (layer, x1, y1, x2, y2) in um
nets = text[text.index("\nNETS"):text.index("END NETS")]
segments = []
for block in nets.split("\n    - ")[1:]:
    name = block.split()[0].replace("\\", "")
    if name not in rerouted:
        continue
    for layer, points in re.findall(r"(?:ROUTED|NEW) (met\d|li1)(?: TAPER)? ((?:\( [-\d*]+ [-\d*]+(?: [-\d]+)? \) ?)+)", block):
        coordinates = re.findall(r"\( ([-\d*]+) ([-\d*]+)", points)
        previous = None
        for x, y in coordinates:
            x = previous[0] if x == "*" else int(x) / dbu
            y = previous[1] if y == "*" else int(y) / dbu
            if previous:
                segments.append((layer, previous[0], previous[1], x, y))
            previous = (x, y)

# changed cells in groups that lie close together, and for a metal-only ECO
# all of them
groups = []
overview = []
for name in added:
    _, x, y = placed[name.replace("\\", "")]
    for group in groups:
        if any(abs(x - gx) < GROUP_UM and abs(y - gy) < GROUP_UM for gx, gy, _ in group):
            group.append((x, y, name))
            break
    else:
        groups.append([(x, y, name)])
    overview.append((x, y, name))
if used_list:
    groups = [group for group in groups if len(group) > 1] + [overview]

colours = {"li1": "#a0a0a0", "met1": "#4363d8", "met2": "#e6194b", "met3": "#3cb44b", "met4": "#f58231"}
for number, group in enumerate(groups):
    left = min(x for x, _, _ in group) - MARGIN_UM
    right = max(x for x, _, _ in group) + MARGIN_UM
    bottom = min(y for _, y, _ in group) - MARGIN_UM
    top_edge = max(y for _, y, _ in group) + MARGIN_UM
    # wires at least two pixels wide
    wire_width = max(0.3, 2.5 * (right - left) / (1400 if right - left > 500 else 700))
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("eco")
    cell_layer = layout.layer(1, 0)
    changed_layer = layout.layer(2, 0)
    wire_layers = {name: layout.layer(10 + index, 0) for index, name in enumerate(colours)}
    changed = {name.replace("\\", "") for _, _, name in group}
    for name, (cell, x, y) in placed.items():
        if not (left - 20 <= x <= right and bottom - 5 <= y <= top_edge):
            continue
        if re.search(r"__(fill|tap|decap)", cell):
            continue
        width, height = sizes.get(cell, (0.46, 2.72))
        layer = changed_layer if name in changed else cell_layer
        top.shapes(layer).insert(db.DBox(x, y, x + width, y + height))
    for layer, x1, y1, x2, y2 in segments:
        if max(x1, x2) < left or min(x1, x2) > right or max(y1, y2) < bottom or min(y1, y2) > top_edge:
            continue
        top.shapes(wire_layers[layer]).insert(db.DPath([db.DPoint(x1, y1), db.DPoint(x2, y2)], wire_width))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.create_layout(True)
    view.active_cellview().layout().assign(layout)
    view.active_cellview().cell = view.active_cellview().layout().top_cell()
    for layer_index, colour, dither in [(cell_layer, "#dcdcdc", 0), (changed_layer, "#000000", 0)] + \
            [(wire_layers[name], colour, 0) for name, colour in colours.items()]:
        info = layout.get_info(layer_index)
        properties = lay.LayerPropertiesNode()
        properties.source = f"{info.layer}/{info.datatype}"
        properties.fill_color = int(colour[1:], 16)
        properties.frame_color = 0x808080 if layer_index == cell_layer else int(colour[1:], 16)
        properties.dither_pattern = dither
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_box(db.DBox(left, bottom, right, top_edge))
    png = f"{prefix}_{number + 1}.png"
    pixels = 1400 if right - left > 500 else 700
    view.save_image(png, pixels, int(pixels * (top_edge - bottom) / (right - left)))
    print(f"eco_picture: {png}: {', '.join(name for _, _, name in group)} in x {left:.0f} to {right:.0f}, "
          f"y {bottom:.0f} to {top_edge:.0f} um")

"""Placement picture for the README: macros, and cells coloured by unit or by clock domain,
or the clock gates with the memory branches, or the spare groups.

Drawn from a DEF of the flow.
Usage: python scripts/layout_picture.py [--clocks | --gates | --spares] DEF PNG
"""
import argparse
import re
from collections import defaultdict

import klayout.db as db
import klayout.lay as lay

UNITS = ["intake", "tracker", "descriptors", "payload", "reader", "aligner",
         "keyseq", "east", "regfile", "counters"]
COLOURS = ["#e6194b", "#3cb44b", "#4363d8", "#f58231", "#911eb4", "#42d4f4",
           "#f032e6", "#bfef45", "#9a6324", "#469990"]
CLOCKS = ["clk_core", "pclk"]
CLOCK_COLOURS = ["#4363d8", "#e6194b"]

# Sinks of a clock tree, and the outputs that carry a clock on through a cell
REGISTER = re.compile(r"__(s?df|dl[xr])|^sky130_sram")
THROUGH_PINS = {"X", "Y", "GCLK"}

parser = argparse.ArgumentParser()
parser.add_argument("--clocks", action="store_true",
                    help="colour flops by clock domain (clk_core, pclk), other cells grey")
parser.add_argument("--gates", action="store_true",
                    help="draw the memory port gates (black), the other clock gates (red) and each memory branch "
                         "from its tap to its gate (blue) over grey cells")
parser.add_argument("--spares", action="store_true",
                    help="draw the spare groups, those with clk_core flops (black) and those with pclk flops (red), "
                         "and the spare clock gates (blue) with a line to their groups, over grey cells")
parser.add_argument("def_file")
parser.add_argument("png")
arguments = parser.parse_args()

text = open(arguments.def_file).read()
units_per_dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
entry = re.compile(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)")
placed = [(name.replace("\\", ""), master, int(x), int(y)) for name, master, x, y, _ in entry.findall(components)]


def clock_domains():
    """Flops and memories reached from each clock port through buffers, inverters and clock gates."""
    masters = {name: master for name, master, _, _ in placed}
    nets = text[text.index("\nNETS"):text.index("END NETS")]
    net_pins = {}
    cell_outputs = defaultdict(list)
    for block in nets.split("\n    - ")[1:]:
        head = block.split(" + ", 1)[0]
        net = head.split()[0]
        pins = [(cell.replace("\\", ""), pin) for cell, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
        net_pins[net] = pins
        for cell, pin in pins:
            if pin in THROUGH_PINS:
                cell_outputs[cell].append(net)
    domains = {}
    for clock in CLOCKS:
        pending = [net for net, pins in net_pins.items() if ("PIN", clock) in pins]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for cell, pin in net_pins[net]:
                if cell == "PIN" or pin in THROUGH_PINS:
                    continue
                master = masters.get(cell, "")
                if REGISTER.search(master):
                    if cell in domains and domains[cell] != clock:
                        raise SystemExit(f"layout_picture: {cell} is clocked by both {domains[cell]} and {clock}")
                    domains[cell] = clock
                else:
                    pending.extend(cell_outputs[cell])
    for clock in CLOCKS:
        if clock not in domains.values():
            raise SystemExit(f"layout_picture: no register found on {clock}")
    return domains


layout = db.Layout()
layout.dbu = 1.0 / units_per_dbu
top = layout.create_cell("placement")
die_layer = layout.layer(0, 0)
macro_layer = layout.layer(1, 0)
other_layer = layout.layer(2, 0)
top.shapes(die_layer).insert(db.Box(*die))

GATE_KINDS = ["memory port gates", "register gates", "memory branches"]
GATE_COLOURS = ["#000000", "#e6194b", "#4363d8"]
SPARE_KINDS = ["clk_core groups", "pclk groups", "spare clock gates"]
SPARE_COLOURS = ["#000000", "#e6194b", "#4363d8"]
if arguments.clocks:
    domains = clock_domains()
    names, colours = CLOCKS, CLOCK_COLOURS
elif arguments.gates:
    names, colours = GATE_KINDS, GATE_COLOURS
elif arguments.spares:
    domains = clock_domains()
    names, colours = SPARE_KINDS, SPARE_COLOURS
else:
    names, colours = UNITS, COLOURS
coloured_layers = [layout.layer(10 + index, 0) for index in range(len(names))]

counts = defaultdict(int)
spare_cells = defaultdict(list)
spare_gates = {}
for name, master, x, y in placed:
    if master.startswith("sky130_sram"):
        top.shapes(macro_layer).insert(db.Box(x, y, x + int(479.78 * units_per_dbu), y + int(397.5 * units_per_dbu)))
        continue
    if "tap" in master or "fill" in master or "decap" in master:
        continue
    layer = other_layer
    if arguments.gates:
        if "sdlclkp" in master:
            kind = 0 if re.search(r"u_(write|read)_gate", name) else 1
            half = (15 if kind == 0 else 6) * units_per_dbu
            top.shapes(coloured_layers[kind]).insert(db.Box(x - half, y - half, x + half, y + half))
            counts[GATE_KINDS[kind]] += 1
            continue
    elif arguments.spares:
        gate = re.fullmatch(r"spare_(\d+)_gate(_tie)?", name)
        if gate:
            if not gate.group(2):
                spare_gates[gate.group(1)] = (x, y)
            continue
        group = re.match(r"spare_(\d+)_", name)
        if group:
            spare_cells[group.group(1)].append((name, x, y))
            continue
    elif arguments.clocks:
        if name in domains:
            layer = coloured_layers[CLOCKS.index(domains[name])]
            counts[domains[name]] += 1
    else:
        match = re.match(r"u_([a-z]+)", name)
        if match and match.group(1) in UNITS:
            layer = coloured_layers[UNITS.index(match.group(1))]
    top.shapes(layer).insert(db.Box(x, y, x + 4 * units_per_dbu, y + 3 * units_per_dbu))
if arguments.clocks:
    print(", ".join(f"{clock} {counts[clock]} flops" for clock in CLOCKS))
if arguments.gates:
    # each memory branch from its tap to the gate that its wire feeds
    places = {name: (x, y) for name, _, x, y in placed}
    nets = text[text.index("\nNETS"):text.index("END NETS")]
    for block in nets.split("\n    - ")[1:]:
        head = block.split(" + ", 1)[0]
        if not head.startswith("clk_memory_branch_"):
            continue
        cells = [cell.replace("\\", "") for cell, _ in re.findall(r"\( (\S+) (\S+) \)", head)]
        taps = [cell for cell in cells if cell.startswith("clk_memory_tap_")]
        gates = [cell for cell in cells if re.search(r"u_(write|read)_gate", cell)]
        if len(taps) != 1 or len(gates) != 1:
            raise SystemExit(f"layout_picture: branch {head.split()[0]} has no single tap and gate")
        points = [db.Point(*places[taps[0]]), db.Point(*places[gates[0]])]
        top.shapes(coloured_layers[2]).insert(db.Path(points, 5 * units_per_dbu))
        counts[GATE_KINDS[2]] += 1
    if counts[GATE_KINDS[0]] == 0 or counts[GATE_KINDS[2]] == 0:
        raise SystemExit("layout_picture: no memory port gates or branches in this layout")
    print(", ".join(f"{kind} {counts[kind]}" for kind in GATE_KINDS))

if arguments.spares:
    # one square a group, coloured by its flops' clock
    for group, cells in sorted(spare_cells.items()):
        clocks = {domains.get(name) for name, _, _ in cells if "flop" in name}
        if len(clocks) != 1 or None in clocks:
            raise SystemExit(f"layout_picture: spare group {group} has flops on {sorted(map(str, clocks))}")
        kind = CLOCKS.index(clocks.pop())
        x = sum(cell[1] for cell in cells) // len(cells)
        y = sum(cell[2] for cell in cells) // len(cells)
        half = 12 * units_per_dbu
        top.shapes(coloured_layers[kind]).insert(db.Box(x - half, y - half, x + half, y + half))
        counts[SPARE_KINDS[kind]] += 1
        if group in spare_gates:
            gate_x, gate_y = spare_gates.pop(group)
            half = 8 * units_per_dbu
            top.shapes(coloured_layers[2]).insert(db.Box(gate_x - half, gate_y - half, gate_x + half, gate_y + half))
            top.shapes(coloured_layers[2]).insert(db.Path([db.Point(gate_x, gate_y), db.Point(x, y)], 3 * units_per_dbu))
            counts[SPARE_KINDS[2]] += 1
    if spare_gates:
        raise SystemExit(f"layout_picture: spare gates without a group: {sorted(spare_gates)}")
    if not spare_cells:
        raise SystemExit("layout_picture: no spare groups in this layout")
    print(", ".join(f"{kind} {counts[kind]}" for kind in SPARE_KINDS))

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
show(other_layer, "#dcdcdc" if arguments.clocks else "#c0c0c0", 0)
for layer_index, colour in zip(coloured_layers, colours):
    show(layer_index, colour, 0)
view.max_hier()
view.zoom_fit()
view.save_image(arguments.png, 900, 760)

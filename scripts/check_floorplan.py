#!/usr/bin/env python3
"""Holds a placed DEF and the flow's settings to the floorplan and scan targets.

Usage: check_floorplan.py PLACED.def [--settings flow/config.mk]
Exits 1 on any fault, and 2 if an input can't be read.
"""
import argparse
import os
import re
import sys
from collections import defaultdict

# targets of the specification
UTILIZATION_PCT = 45.0
ASPECT_MAX = 1.3
CHANNEL_UM = 60.0
CHAINS = 8
BALANCE_PCT = 10.0
SIGNAL_TOP_LAYER = "met4"
SUPPLY_LAYERS = {"met1", "met4", "met5"}
MEMORY = "sky130_sram_1kbyte_1rw1r_32x256_8"
SIDES = {
    "left": ["clk_core", "rst_core_n", "seg_*"],
    "right": ["blk_*"],
    "bottom": ["apb_*", "irq", "pclk", "presetn", "scan_*", "test_mode"],
}
MIDDLE = ["seg_*", "blk_*"]
LAYERS = ["li1", "met1", "met2", "met3", "met4", "met5"]

faults = []


def fault(text):
    faults.append(text)
    print("FAULT " + text)


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"^(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lef_sizes(paths):
    sizes, pins = {}, defaultdict(dict)
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "RECT" and macro and pin and pin not in pins[macro]:
                pins[macro][pin] = tuple(float(word) for word in words[1:5])
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return sizes, pins


def read_def(path):
    text = open(path).read()
    design = {"units": int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))}
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(value) for value in die.groups())
    rows = [tuple(int(value) for value in row) for row in
            re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)]
    design["rows"] = rows

    def section(name):
        match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.M | re.S)
        return [entry.strip() for entry in match.group(1).split(";")] if match else []

    components = {}
    for entry in section("COMPONENTS"):
        match = re.match(r"- (\S+) (\S+).*?\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            components[name] = (master, status, int(x), int(y), orient)
        elif entry.startswith("-"):
            fault("component not placed: " + entry.split()[1])
    design["components"] = components

    pins = {}
    for entry in section("PINS"):
        name = re.match(r"- (\S+)", entry)
        layer = re.search(r"\+ LAYER (\S+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        if name:
            pins[name.group(1)] = (layer.group(1) if layer else None,
                                   tuple(int(value) for value in place.groups()) if place else None,
                                   "USE POWER" in entry or "USE GROUND" in entry)
    design["pins"] = pins

    nets = {}
    for entry in section("NETS"):
        name = re.match(r"- (\S+)", entry)
        if name:
            nets[name.group(1)] = re.findall(r"\( (\S+) (\S+) \)", entry.split("+")[0])
    design["nets"] = nets

    special_layers = defaultdict(set)
    for entry in section("SPECIALNETS"):
        name = re.match(r"- (\S+)", entry)
        if name:
            # wires only: vias (width 0) and their fill patches on met2 and met3 are left out
            for layer, width, shape in re.findall(r"(?:ROUTED|NEW) (\w+) (\d+)(?: \+ SHAPE (\w+))?", entry):
                if int(width) > 0 and shape != "DRCFILL":
                    special_layers[name.group(1)].add(layer)
    design["special_layers"] = special_layers
    return design


def box_of(component, sizes, units):
    master, _, x, y, orient = component
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x / units, y / units, x / units + width, y / units + height)


def matches(name, patterns):
    base = name.split("[")[0].replace("\\", "")
    return any(re.fullmatch(pattern.replace("*", ".*"), base) for pattern in patterns)


def pin_face(rect, size, orient):
    """Face of a placed macro on which a LEF pin rectangle lies."""
    width, height = size
    x0, y0, x1, y1 = rect
    face = "W" if x0 < 2 else "E" if x1 > width - 2 else "S" if y0 < 2 else "N" if y1 > height - 2 else None
    flips = {"N": {}, "FS": {"N": "S", "S": "N"}, "FN": {"E": "W", "W": "E"},
             "S": {"N": "S", "S": "N", "E": "W", "W": "E"}}
    return flips.get(orient, {}).get(face, face)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--settings", default="flow/config.mk")
    arguments = parser.parse_args()
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "sky130hd", "lef")
    kit_dir = os.environ.get("KIT_DIR", "build/flow/kit")
    lefs = [os.path.join(platform, "sky130_fd_sc_hd_merged.lef"),
            os.path.join(kit_dir, "sram", "lef", MEMORY + ".lef")]
    try:
        settings = read_settings(arguments.settings)
        sizes, lef_pins = read_lef_sizes(lefs)
        design = read_def(arguments.def_file)
    except (OSError, AttributeError, KeyError, ValueError) as error:
        print("check_floorplan: can't read the inputs: %s" % error)
        return 2
    units = design["units"]
    components = design["components"]

    # flow settings against the targets
    expected = {"CORE_UTILIZATION": UTILIZATION_PCT, "MACRO_CHANNEL_UM": CHANNEL_UM,
                "SCAN_CHAINS": CHAINS, "SCAN_BALANCE_PCT": BALANCE_PCT}
    for key, value in expected.items():
        if key not in settings or float(settings[key]) != value:
            fault("setting %s is %s, the target is %g" % (key, settings.get(key), value))
    if settings.get("SIGNAL_LAYERS") != "met1-" + SIGNAL_TOP_LAYER:
        fault("setting SIGNAL_LAYERS is %s, signals belong on met1 to %s" % (settings.get("SIGNAL_LAYERS"), SIGNAL_TOP_LAYER))
    if not set(settings.get("SUPPLY_LAYERS", "").split()) <= SUPPLY_LAYERS:
        fault("setting SUPPLY_LAYERS is %s, supplies belong on met4 and met5 (met1 rails)" % settings.get("SUPPLY_LAYERS"))

    # utilization: cells, taps and macros over the core (the rows' extent)
    row_boxes = [(x, y, x + count * step, y + rows * 2720) for x, y, count, rows, step, _ in design["rows"]]
    core = (min(box[0] for box in row_boxes) / units, min(box[1] for box in row_boxes) / units,
            max(box[2] for box in row_boxes) / units, max(box[3] for box in row_boxes) / units)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    missing = {master for master, *_ in components.values() if master not in sizes}
    if missing:
        fault("no LEF size for " + ", ".join(sorted(missing)))
    used = sum(sizes[master][0] * sizes[master][1] for master, *_ in components.values() if master in sizes)
    utilization = 100 * used / core_area
    print("utilization %.1f%% of a %.0f x %.0f um core (target %g%%)" % (
        utilization, core[2] - core[0], core[3] - core[1], UTILIZATION_PCT))
    if utilization > UTILIZATION_PCT + 1:
        fault("utilization %.1f%% is over the target of %g%%" % (utilization, UTILIZATION_PCT))
    sides = sorted((core[2] - core[0], core[3] - core[1]))
    print("aspect %.2f (at most %g)" % (sides[1] / sides[0], ASPECT_MAX))
    if sides[1] / sides[0] > ASPECT_MAX:
        fault("the core's aspect %.2f is over %g" % (sides[1] / sides[0], ASPECT_MAX))

    # macros: orientation, channels on every face with a used pin, keep-out
    macros = {name: component for name, component in components.items() if component[0] == MEMORY}
    boxes = {name: box_of(component, sizes, units) for name, component in macros.items()}
    used_pins = defaultdict(set)
    for connections in design["nets"].values():
        if len(connections) < 2:
            continue
        for instance, pin in connections:
            if instance in macros:
                used_pins[instance].add(pin.split("[")[0] + ("[" + pin.split("[")[1] if "[" in pin else ""))
    middle = (core[1] + core[3]) / 2
    halo = float(settings.get("MACRO_HALO_UM", 0))
    for name, (master, status, _, _, orient) in sorted(macros.items()):
        box = boxes[name]
        if status not in ("FIXED", "FIRM"):
            fault("macro %s is %s, not fixed" % (name, status))
        if orient not in ("N", "FS", "FN", "S"):
            fault("macro %s is turned (%s)" % (name, orient))
        if name.startswith("u_payload"):
            wanted = "FS" if box[1] > middle else "N"
            if orient != wanted:
                fault("payload bank %s is %s; the %s row must be %s" % (
                    name, orient, "north" if wanted == "FS" else "south", "MX" if wanted == "FS" else "R0"))
        faces = {pin_face(lef_pins[master][pin], sizes[master], orient)
                 for pin in used_pins[name] if pin in lef_pins[master]}
        for face in sorted(faces - {None}):
            channel = {"N": core[3] - box[3], "S": box[1] - core[1], "E": core[2] - box[2], "W": box[0] - core[0]}[face]
            for other, other_box in boxes.items():
                if other == name:
                    continue
                beside_x = other_box[0] < box[2] and box[0] < other_box[2]
                beside_y = other_box[1] < box[3] and box[1] < other_box[3]
                if face == "N" and beside_x and other_box[1] >= box[3]:
                    channel = min(channel, other_box[1] - box[3])
                if face == "S" and beside_x and other_box[3] <= box[1]:
                    channel = min(channel, box[1] - other_box[3])
                if face == "E" and beside_y and other_box[0] >= box[2]:
                    channel = min(channel, other_box[0] - box[2])
                if face == "W" and beside_y and other_box[2] <= box[0]:
                    channel = min(channel, box[0] - other_box[2])
            if channel < CHANNEL_UM - 1e-6:
                fault("macro %s: its %s face has used pins and a channel of %.2f um" % (name, face, channel))
    for name, component in components.items():
        if component[0] == MEMORY or component[0] not in sizes:
            continue
        cell = box_of(component, sizes, units)
        for macro, box in boxes.items():
            if cell[0] < box[2] + halo and box[0] - halo < cell[2] and cell[1] < box[3] + halo and box[1] - halo < cell[3]:
                fault("cell %s lies in the keep-out of %s" % (name, macro))

    # pins by side, supply pins on met5, signal pins no higher than met4
    die = [value / units for value in design["die"]]
    for name, (layer, place, supply) in design["pins"].items():
        if supply:
            if layer != "met5":
                fault("supply pin %s is on %s, not met5" % (name, layer))
            continue
        if layer is None or place is None:
            fault("pin %s is not placed" % name)
            continue
        if LAYERS.index(layer) > LAYERS.index(SIGNAL_TOP_LAYER):
            fault("pin %s is on %s" % (name, layer))
        x, y = place[0] / units, place[1] / units
        side = min((abs(x - die[0]), "left"), (abs(x - die[2]), "right"), (abs(y - die[1]), "bottom"), (abs(y - die[3]), "top"))[1]
        wanted = [edge for edge, patterns in SIDES.items() if matches(name, patterns)]
        if not wanted:
            fault("pin %s has no side in the plan" % name)
        elif side != wanted[0]:
            fault("pin %s is on the %s edge, not the %s edge" % (name, side, wanted[0]))
        elif matches(name, MIDDLE) and not (die[1] + 0.25 * (die[3] - die[1]) <= y <= die[1] + 0.75 * (die[3] - die[1])):
            fault("pin %s is outside the middle half of its edge" % name)

    # supply layers
    for net, layers in design["special_layers"].items():
        if not layers <= SUPPLY_LAYERS | {layer for layer in layers if layer.startswith("via")}:
            fault("supply net %s uses %s" % (net, ", ".join(sorted(layers - SUPPLY_LAYERS))))

    # scan chains: from scan_in[i] through SCD pins, lockup latches and the
    # buffers that repair put on the way, to scan_out[i]
    loads_of = defaultdict(list)
    output_of = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if instance == "PIN":
                continue
            if pin in ("Q", "X", "Y"):
                output_of[instance] = net
            else:
                loads_of[net].append((instance, pin))
    port_net = {pin: net for net, connections in design["nets"].items() for instance, pin in connections if instance == "PIN"}
    flops = {name for name, component in components.items() if component[0].startswith("sky130_fd_sc_hd__sdf")}

    def next_stages(net):
        """Scan pins reached from a net through buffers and inverters, and whether scan_out is reached."""
        found, ports, todo, visited = [], set(), [net], set()
        while todo:
            net = todo.pop()
            if net in visited:
                continue
            visited.add(net)
            ports.update(pin for pin, port_net_name in port_net.items() if port_net_name == net and pin.startswith("scan_out"))
            for instance, pin in loads_of[net]:
                master = components.get(instance, ("",))[0]
                if pin == "SCD" or (pin == "D" and "__dlxtn" in master):
                    found.append(instance)
                elif pin == "A" and re.search(r"__(buf|inv|clkbuf|clkinv)_", master):
                    todo.append(output_of.get(instance))
        return found, ports

    lengths = []
    seen = set()
    for chain in range(CHAINS):
        net = port_net.get("scan_in[%d]" % chain)
        length = 0
        first = last = None
        if net is None:
            fault("chain %d has no scan_in port" % chain)
        while net is not None:
            following, ports = next_stages(net)
            if "scan_out[%d]" % chain in ports and not following:
                break
            if len(following) != 1 or ports:
                fault("chain %d breaks after %d flops at %s" % (chain, length, net))
                break
            instance = following[0]
            if instance in flops:
                if instance in seen:
                    fault("chain %d loops at %s" % (chain, instance))
                    break
                seen.add(instance)
                length += 1
                first = first or instance
                last = instance
            net = output_of.get(instance)
        lengths.append(length)
        # a spare flop's clock may lie off the tree's mean, so no chain
        # starts or ends on one
        for end, instance in (("starts", first), ("ends", last)):
            if instance and instance.startswith("spare_"):
                fault("chain %d %s on spare flop %s" % (chain, end, instance))
    print("scan chains %s" % " ".join(str(length) for length in lengths))
    if flops - seen:
        fault("%d scan flops are in no chain" % len(flops - seen))
    if lengths and min(lengths) > 0:
        spread = 100 * (max(lengths) - min(lengths)) / min(lengths)
        print("scan balance %.1f%% (target %g%%)" % (spread, BALANCE_PCT))
        if spread > BALANCE_PCT:
            fault("chains differ by %.1f%%" % spread)
    else:
        fault("a chain is empty")

    print("check_floorplan: %s" % ("%d faults" % len(faults) if faults else "clean"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())

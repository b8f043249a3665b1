#!/usr/bin/env python3
"""Holds the block's LEF abstract to the final DEF: size, pins, sides, layers and blockages.

Usage: check_lef.py BLOCK.lef FINAL.def
Exits 1 on any fault, and 2 if an input can't be read.
"""
import re
import sys

SUPPLIES = {"VPWR": "POWER", "VGND": "GROUND"}
SUPPLY_LAYER = "met5"
BLOCKED_LAYERS = ("met1", "met2", "met3", "met4")
GRID_UM = 0.005


def read_def(path):
    """Die box and pins, in microns: {name: {"use": USE, "shapes": [(layer, box)]}}."""
    die = None
    pins = {}
    units = None
    with open(path) as handle:
        in_pins = False
        pending = ""
        for line in handle:
            if not in_pins:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = float(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                    die = tuple(value / units for value in numbers)
                elif line.startswith("PINS"):
                    in_pins = True
                continue
            if line.startswith("END PINS"):
                break
            pending += " " + line.strip()
            if not pending.rstrip().endswith(";"):
                continue
            name, pin = read_def_pin(pending, units)
            pins[name] = pin
            pending = ""
    if die is None or units is None or not pins:
        raise ValueError(f"{path}: no UNITS, DIEAREA or PINS")
    return die, pins


def read_def_pin(text, units):
    name = re.match(r"\s*-\s+(\S+)", text).group(1)
    use = re.search(r"\+ USE (\S+)", text)
    place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
    if place is None:
        raise ValueError(f"pin {name} is not placed")
    x, y, orientation = int(place.group(1)), int(place.group(2)), place.group(3)
    if orientation != "N":
        raise ValueError(f"pin {name} has orientation {orientation}, which this check does not turn")
    shapes = []
    for layer, x0, y0, x1, y1 in re.findall(
            r"\+ LAYER (\S+)(?: \+ \S+ \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text):
        box = ((x + int(x0)) / units, (y + int(y0)) / units, (x + int(x1)) / units, (y + int(y1)) / units)
        shapes.append((layer, box))
    return name, {"use": use.group(1) if use else "SIGNAL", "shapes": shapes}


def read_lef(path):
    """Size, pins as in read_def, and blockage boxes by layer."""
    size = None
    pins = {}
    blockages = {}
    with open(path) as handle:
        lines = [line.split() for line in handle]
    current = None
    layer = None
    section = None
    for words in lines:
        if not words:
            continue
        key = words[0]
        if key == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif key == "PIN":
            current = {"use": "SIGNAL", "shapes": []}
            pins[words[1]] = current
            section = "pin"
        elif key == "OBS":
            section = "obs"
        elif key == "USE" and section == "pin":
            current["use"] = words[1].rstrip(";")
        elif key == "LAYER" and section in ("pin", "obs"):
            layer = words[1]
        elif key == "RECT" and section in ("pin", "obs"):
            box = tuple(float(value) for value in words[1:5])
            if section == "pin":
                current["shapes"].append((layer, box))
            else:
                blockages.setdefault(layer, []).append(box)
        elif key == "END" and len(words) == 2 and section == "pin" and words[1] in pins:
            section = None
        elif key == "END" and len(words) == 1 and section == "obs":
            section = None
    if size is None or not pins:
        raise ValueError(f"{path}: no SIZE or PIN")
    return size, pins, blockages


def side(box, width, height):
    x0, y0, x1, y1 = box
    sides = []
    if x0 <= GRID_UM:
        sides.append("west")
    if x1 >= width - GRID_UM:
        sides.append("east")
    if y0 <= GRID_UM:
        sides.append("south")
    if y1 >= height - GRID_UM:
        sides.append("north")
    return "+".join(sides) or "inside"


def same_box(first, second):
    return all(abs(a - b) <= GRID_UM for a, b in zip(first, second))


def main(arguments):
    if len(arguments) != 2:
        print(__doc__)
        return 2
    lef_path, def_path = arguments
    try:
        (width, height), lef_pins, blockages = read_lef(lef_path)
        die, def_pins = read_def(def_path)
    except (OSError, ValueError, AttributeError, IndexError) as error:
        print(f"check_lef: cannot read: {error}")
        return 2

    faults = []

    # size
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    if abs(width - die_width) > GRID_UM or abs(height - die_height) > GRID_UM:
        faults.append(f"size {width} x {height} um, die {die_width} x {die_height} um")

    # pin names
    for name in sorted(set(def_pins) - set(lef_pins)):
        faults.append(f"pin {name} is in the DEF only")
    for name in sorted(set(lef_pins) - set(def_pins)):
        faults.append(f"pin {name} is in the LEF only")

    # signal pins: layer, side and place, with the DEF moved to the die's origin
    checked = 0
    for name in sorted(set(def_pins) & set(lef_pins)):
        if name in SUPPLIES:
            continue
        placed = [(layer, (x0 - die[0], y0 - die[1], x1 - die[0], y1 - die[1]))
                  for layer, (x0, y0, x1, y1) in def_pins[name]["shapes"]]
        drawn = lef_pins[name]["shapes"]
        placed_layers = sorted({layer for layer, _ in placed})
        drawn_layers = sorted({layer for layer, _ in drawn})
        if placed_layers != drawn_layers:
            faults.append(f"pin {name}: layer {'+'.join(drawn_layers) or 'none'} in the LEF, "
                          f"{'+'.join(placed_layers)} in the DEF")
            continue
        placed_sides = sorted({side(box, width, height) for _, box in placed})
        drawn_sides = sorted({side(box, width, height) for _, box in drawn})
        if placed_sides != drawn_sides:
            faults.append(f"pin {name}: side {'+'.join(drawn_sides)} in the LEF, {'+'.join(placed_sides)} in the DEF")
            continue
        if "inside" in drawn_sides:
            faults.append(f"pin {name} does not reach the block's edge")
            continue
        for layer, box in placed:
            if not any(layer == other and same_box(box, shape) for other, shape in drawn):
                faults.append(f"pin {name}: the DEF's shape {box} on {layer} is not in the LEF")
                break
        checked += 1

    # supply pins: the met5 straps of the grid
    for name, use in SUPPLIES.items():
        pin = lef_pins.get(name)
        if pin is None:
            continue
        layers = sorted({layer for layer, _ in pin["shapes"]})
        if pin["use"] != use or layers != [SUPPLY_LAYER]:
            faults.append(f"pin {name}: USE {pin['use']} on {'+'.join(layers) or 'no layer'}, "
                          f"USE {use} on {SUPPLY_LAYER} expected")
        if len(pin["shapes"]) != len(def_pins.get(name, {"shapes": []})["shapes"]):
            faults.append(f"pin {name}: {len(pin['shapes'])} straps in the LEF, "
                          f"{len(def_pins[name]['shapes'])} in the DEF")

    # blockages: met1 to met4 over the whole die, none on the supply layer
    for layer in BLOCKED_LAYERS:
        if not any(same_box(box, (0, 0, width, height)) for box in blockages.get(layer, [])):
            faults.append(f"no blockage over the whole block on {layer}")
    if SUPPLY_LAYER in blockages:
        faults.append(f"blockage on {SUPPLY_LAYER}, where the supply pins lie")

    for fault in faults:
        print(f"check_lef: FAULT {fault}")
    if faults:
        print(f"check_lef: {len(faults)} {'fault' if len(faults) == 1 else 'faults'} in {lef_path}")
        return 1
    print(f"check_lef: {lef_path} agrees with {def_path}: {width} x {height} um, {checked} signal pins "
          f"by name, layer, side and shape, VPWR and VGND on {SUPPLY_LAYER}, blockages on {BLOCKED_LAYERS[0]} "
          f"to {BLOCKED_LAYERS[-1]}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))

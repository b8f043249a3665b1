"""Pins of a DEF by side, with buses grouped, as a reStructuredText table.

Usage: python scripts/pin_table.py DEF
"""
import re
import sys

PIN = re.compile(r"^\s*- (\S+) \+ NET \S+(.*?);\s*$", re.M | re.S)


def read_def(path):
    with open(path, errors="replace") as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;(.*?)^END PINS", text, re.M | re.S)
    if not (units and die and section):
        raise ValueError(f"{path}: no UNITS, DIEAREA or PINS section")
    scale = float(units.group(1))
    box = [int(value) / scale for value in die.groups()]
    pins = []
    for entry in section.group(2).split("\n    - ")[1:]:
        name = entry.split()[0]
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        layer = re.search(r"\+ LAYER (\w+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        if not (direction and layer and place):
            raise ValueError(f"{path}: pin {name} has no direction, layer or place")
        pins.append((name, direction.group(1), layer.group(1),
                     int(place.group(1)) / scale, int(place.group(2)) / scale))
    if len(pins) != int(section.group(1)):
        raise ValueError(f"{path}: PINS says {section.group(1)}, {len(pins)} read")
    return box, pins


def side_of(box, x, y):
    distances = {"west": x - box[0], "east": box[2] - x, "south": y - box[1], "north": box[3] - y}
    return min(distances, key=distances.get)


def main(arguments):
    if len(arguments) != 1:
        print(__doc__.strip())
        return 1
    try:
        box, pins = read_def(arguments[0])
    except (OSError, ValueError) as error:
        print(f"pin_table: {error}")
        return 1

    # one row a bus or single pin, the supply pins apart
    groups = {}
    for name, direction, layer, x, y in pins:
        if direction == "INOUT":
            continue
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        side = side_of(box, x, y)
        along = y if side in ("west", "east") else x
        row = groups.setdefault((side, base), {"direction": direction, "layers": set(), "bits": []})
        row["layers"].add(layer)
        row["bits"].append((bit, along))

    header = ("Side", "Port", "Dir", "Width", "Layer", "From um", "To um", "Bit 0 um")
    rows = []
    order = {"west": 0, "south": 1, "east": 2, "north": 3}
    for (side, base), row in sorted(groups.items(), key=lambda item: (order[item[0][0]], min(p for _, p in item[1]["bits"]))):
        places = [place for _, place in row["bits"]]
        bit_zero = [place for bit, place in row["bits"] if bit == 0]
        rows.append((side, f"``{base}``", {"INPUT": "in", "OUTPUT": "out"}[row["direction"]],
                     str(len(places)), " ".join(sorted(row["layers"])), f"{min(places):.2f}",
                     f"{max(places):.2f}", f"{bit_zero[0]:.2f}" if bit_zero and len(places) > 1 else ""))
    widths = [max(len(line[column]) for line in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(f"die ({box[0]:.2f}, {box[1]:.2f}) to ({box[2]:.2f}, {box[3]:.2f}) um, {len(pins)} pins")
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    print(rule)
    for line in rows:
        print("  ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip())
    print(rule)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))

#!/usr/bin/env python3
"""Feed points at both ends of every met5 strap of the supply nets, as a sign-off configuration fragment.

Usage: strap_end_sources.py FINAL.def OUT.toml
"""
import re
import sys

LAYER = "met5"

SEGMENT = re.compile(r"^\s*(?:\+\s*(?:ROUTED|FIXED|COVER|SHIELD\s+\S+)|NEW)\s+(\S+)\s+(\S+)(.*)$")
STRIPE = re.compile(r"^\s*\+\s*SHAPE\s+STRIPE\s+"
                    r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)\s*;?\s*$")


class DefError(Exception):
    pass


def read_straps(path):
    """Supply nets of SPECIALNETS: {net: {"use": USE, "stripes": N, "straps": [(x1, y1, x2, y2, width, line)]}}."""
    units = None
    nets = {}
    net = None
    in_section = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("SPECIALNETS"):
                in_section = True
            elif line.startswith("END SPECIALNETS"):
                break
            if not in_section:
                continue

            header = re.match(r"^\s*-\s+(\S+)", line)
            if header:
                net = nets.setdefault(header.group(1), {"use": None, "stripes": 0, "straps": []})
            use = re.search(r"\+\s*USE\s+(\w+)", line)
            if use and net is not None:
                net["use"] = use.group(1)

            segment = SEGMENT.match(line)
            if not segment or net is None:
                continue
            layer, width, rest = segment.groups()
            if "STRIPE" in rest:
                net["stripes"] += 1
            if layer != LAYER or "STRIPE" not in rest:
                continue
            stripe = STRIPE.match(rest)
            if not stripe or not width.isdigit():
                raise DefError(f"{path} line {number}: cannot read this {LAYER} stripe: {line.strip()}")
            x1, y1, x2, y2 = stripe.groups()
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            net["straps"].append((int(x1), int(y1), int(x2), int(y2), int(width), number))

    if units is None:
        raise DefError(f"{path}: no UNITS DISTANCE MICRONS line")
    if not in_section:
        raise DefError(f"{path}: no SPECIALNETS section")
    supplies = {name: net for name, net in nets.items() if net["use"] in ("POWER", "GROUND")}
    if {net["use"] for net in supplies.values()} != {"POWER", "GROUND"}:
        raise DefError(f"{path}: SPECIALNETS needs a POWER and a GROUND net, has {sorted(supplies) or 'none'}")
    return units, supplies


def strap_ends(x1, y1, x2, y2, width):
    """Two points on the centre line, half a width in from each end (special wires end flush at their points)."""
    inset = width / 2
    if y1 == y2 and abs(x2 - x1) > width:
        west, east = sorted((x1, x2))
        return [(west + inset, y1), (east - inset, y1)]
    if x1 == x2 and abs(y2 - y1) > width:
        south, north = sorted((y1, y2))
        return [(x1, south + inset), (x1, north - inset)]
    return None


def sources(path):
    units, supplies = read_straps(path)

    for name, net in supplies.items():
        if net["stripes"] == 0:
            raise DefError(f"{path}: supply net {name} has no stripes at all")
        if not net["straps"]:
            raise DefError(f"{path}: supply net {name} has {net['stripes']} stripes but none on {LAYER}")
    counts = {name: len(net["straps"]) for name, net in supplies.items()}
    if max(counts.values()) - min(counts.values()) > 1:
        listed = ", ".join(f"{name} {count}" for name, count in sorted(counts.items()))
        raise DefError(f"{path}: {LAYER} strap counts differ by more than one ({listed})")

    points = {}
    for name, net in sorted(supplies.items()):
        points[name] = []
        for x1, y1, x2, y2, width, number in net["straps"]:
            ends = strap_ends(x1, y1, x2, y2, width)
            if ends is None:
                raise DefError(f"{path} line {number}: {name} {LAYER} stripe is not a straight strap "
                               f"longer than its width")
            points[name] += [(x / units, y / units) for x, y in ends]
    return counts, points


def write_fragment(path, def_path, points):
    with open(path, "w") as out:
        out.write(f"# Strap ends of {LAYER} in {def_path}, written by scripts/strap_end_sources.py\n")
        for name, places in points.items():
            out.write(f"power.sources.{name} = [\n")
            for x, y in places:
                out.write(f'  ["{LAYER}", {round(x, 4)}, {round(y, 4)}],\n')
            out.write("]\n")


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__.strip().splitlines()[-1])
    def_path, out_path = sys.argv[1:]
    try:
        counts, points = sources(def_path)
    except (DefError, OSError) as error:
        sys.exit(f"strap_end_sources: {error}")
    write_fragment(out_path, def_path, points)
    for name, places in points.items():
        print(f"strap_end_sources: {name} {counts[name]} straps, {len(places)} points")


if __name__ == "__main__":
    main()

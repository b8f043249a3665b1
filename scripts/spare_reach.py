#!/usr/bin/env python3
"""Spare groups of a placed DEF: their contents, connections and reach; and
with --routed, the spare clock gates of the routed DEF.

Usage: spare_reach.py [PLACED.def] [--routed FINAL.def] [--used USED.txt]

After a metal-only ECO, --used names the spare cells that it took into use,
each with its master, place and the pins that left its tie, as the ECO lists
them; both DEF files are then the ECO's final one. A listed pin must be on the
listed net, and every input of a spare cell that the list does not name must
still be on its group's tie.
Exits 1 on any fault, and 2 if an input can't be read.
"""
import argparse
import math
import os
import re
import sys
from collections import Counter, defaultdict

from check_floorplan import read_lef_sizes

# every placed cell must have a group centre this close
REACH_BOUND_UM = 150.0

MEMORY = "sky130_sram_1kbyte_1rw1r_32x256_8"
LIBRARY = "sky130_fd_sc_hd__"
KINDS = ["inv", "nand2", "nor2", "a21oi", "o21ai", "mux2", "xor2", "sdfrtp", "conb"]
FLOPS_PER_GROUP = 2
NOT_COUNTED = re.compile(r"__(tapvpwrvgnd|fill|decap)_")
BUFFER = re.compile(r"__(buf|bufbuf|clkbuf|dlygate\w*|clkdlybuf\w*|dlymetal\w*)_\d+$")
INVERTER = re.compile(r"__(inv|clkinv|clkinvlp|bufinv)_\d+$")
DOMAINS = ["clk_core", "pclk"]
MEMBERS = ["flop0", "flop1", "xor", "mux", "inv0", "inv1", "nand0", "nand1", "nor0", "nor1", "aoi", "oai", "tie"]
INPUTS = {"inv": ["A"], "nand2": ["A", "B"], "nor2": ["A", "B"], "xor2": ["A", "B"], "a21oi": ["A1", "A2", "B1"],
          "o21ai": ["A1", "A2", "B1"], "mux2": ["A0", "A1", "S"], "sdfrtp": ["D"]}

faults = []


def fault(text):
    faults.append(text)
    print("FAULT " + text)


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

    def section(name):
        match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.M | re.S)
        if not match:
            raise ValueError("no %s section" % name)
        return [entry.strip() for entry in match.group(1).split(";") if entry.strip()]

    components = {}
    for entry in section("COMPONENTS"):
        match = re.match(r"- (\S+) (\S+).*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry, re.S)
        if not match:
            raise ValueError("component not placed: " + entry.split()[1])
        name, master, x, y, orient = match.groups()
        components[name] = (master, int(x) / units, int(y) / units, orient)

    nets = {}
    for entry in section("NETS"):
        name = re.match(r"- (\S+)", entry)
        if name:
            nets[name.group(1)] = re.findall(r"\( (\S+) (\S+) \)", entry.split("+")[0])
    return components, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", nargs="?", default="build/flow/place/placed.def")
    parser.add_argument("--routed", help="routed DEF whose spare clock gates are checked")
    parser.add_argument("--used", help="spare cells that a metal-only ECO used, with their new connections")
    arguments = parser.parse_args()
    platform = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "sky130hd", "lef")
    kit_dir = os.environ.get("KIT_DIR", "build/flow/kit")
    lefs = [os.path.join(platform, "sky130_fd_sc_hd_merged.lef"),
            os.path.join(kit_dir, "sram", "lef", MEMORY + ".lef")]
    try:
        sizes, _ = read_lef_sizes(lefs)
        components, nets = read_def(arguments.def_file)
        routed = read_def(arguments.routed) if arguments.routed else None
        used = read_used(arguments.used) if arguments.used else {}
    except (OSError, AttributeError, KeyError, ValueError) as error:
        print("spare_reach: can't read the inputs: %s" % error)
        return 2
    used_pins = {(name, pin) for name, entry in used.items() for pin in entry[3]}
    missing = sorted({master for master, *_ in components.values() if master not in sizes})
    if missing:
        print("spare_reach: no LEF size for " + ", ".join(missing))
        return 2

    def centre(name):
        master, x, y, orient = components[name]
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return x + width / 2, y + height / 2

    # connections
    driver, net_of, ports, port_net = {}, {}, {}, {}
    for net, pins in nets.items():
        for instance, pin in pins:
            net_of[instance, pin] = net
            if instance == "PIN":
                ports[net] = pin
                port_net[pin] = net
            elif pin in ("Q", "X", "Y", "LO", "HI", "GCLK"):
                driver[net] = (instance, pin)

    def source(net):
        """The net ahead of the buffers and inverters on this one, and their parity."""
        inverters = 0
        while net in driver:
            master = components[driver[net][0]][0]
            if INVERTER.search(master):
                inverters += 1
            elif not BUFFER.search(master):
                break
            net = net_of.get((driver[net][0], "A"))
        return net, inverters % 2

    def clock_source(net):
        """The clock net ahead of buffers, inverters and clock gates, as
        after the clock tree is built, and the inverters' parity."""
        inverters = 0
        while net in driver:
            instance, pin = driver[net]
            master = components[instance][0]
            if INVERTER.search(master):
                inverters += 1
            elif pin == "GCLK":
                net = net_of.get((instance, "CLK"))
                continue
            elif not BUFFER.search(master):
                break
            net = net_of.get((instance, "A"))
        return net, inverters % 2

    # Buffers and inverters that drive spare pins alone (scan hops between
    # spare flops, reset branches to them) count as spares.
    serving = set()
    grown = True
    while grown:
        grown = False
        for net, (instance, _) in driver.items():
            master = components[instance][0]
            if instance in serving or not (BUFFER.search(master) or INVERTER.search(master)):
                continue
            loads = [load for load, pin in nets[net] if load != instance]
            if loads and all(load.startswith("spare_") or load in serving for load in loads):
                serving.add(instance)
                grown = True

    # groups
    groups = defaultdict(list)
    for name in components:
        match = re.fullmatch(r"spare_(\d+)_(%s)" % "|".join(MEMBERS), name)
        if match:
            groups[match.group(1)].append(name)
    if not groups:
        fault("no spare groups")

    # Each domain's synchronized reset is the source of the reset that most of
    # its port's own flops take.
    # A flop's domain is its clock port, through the tree once it is built.
    port_domains = {}
    for (instance, pin), net in net_of.items():
        if pin == "CLK" and not instance.startswith("spare_") and (instance, "RESET_B") in net_of:
            clock = clock_source(net)
            if not clock[1] and ports.get(clock[0]) in DOMAINS:
                port_domains.setdefault(ports[clock[0]], []).append(instance)
    resets = {}
    for domain in DOMAINS:
        taken = Counter(source(net_of[instance, "RESET_B"]) for instance in port_domains.get(domain, []))
        resets[domain] = taken.most_common(1)[0][0] if taken else None
        if resets[domain] is None or resets[domain][0] in ports:
            fault("no synchronized reset found among the %s flops" % domain)

    group_centres = {}
    domains = Counter()
    for group, members in sorted(groups.items()):
        kinds = Counter()
        for name in members:
            master = components[name][0]
            match = re.fullmatch(re.escape(LIBRARY) + r"([a-z0-9]+)_(\d+)", master)
            if not match or match.group(1) not in KINDS:
                fault("group %s: %s is a %s, which no group holds" % (group, name, master))
                continue
            kind, drive = match.group(1), int(match.group(2))
            kinds[kind] += 1
            if kind != "conb" and drive < 2:
                fault("group %s: %s has drive %d" % (group, name, drive))
        for kind in KINDS:
            if not kinds[kind]:
                fault("group %s has no %s" % (group, kind))
        if kinds["sdfrtp"] != FLOPS_PER_GROUP:
            fault("group %s has %d flops" % (group, kinds["sdfrtp"]))

        # flops: clock port, synchronized reset, tied data, scan enable, chain
        flop_domains = set()
        for name in members:
            if "__sdfrtp_" not in components[name][0]:
                continue
            clock = clock_source(net_of.get((name, "CLK")))
            domain = ports.get(clock[0]) if not clock[1] else None
            if domain not in DOMAINS:
                fault("%s is clocked from %s, not from a clock port" % (name, clock))
                continue
            flop_domains.add(domain)
            if source(net_of.get((name, "RESET_B"))) != resets[domain]:
                fault("%s: RESET_B is on %s, not on a branch of the %s synchronized reset (%s)" % (
                    name, net_of.get((name, "RESET_B")), domain, resets[domain] and resets[domain][0]))
            data = driver.get(net_of.get((name, "D")))
            if (name, "D") in used_pins:
                pass
            elif not data or "__conb_" not in components[data[0]][0] or data[1] != "LO":
                fault("%s: D is not tied low" % name)
            if source(net_of.get((name, "SCE"))) != (port_net.get("scan_en"), 0):
                fault("%s: SCE is not on scan_en" % name)
            if net_of.get((name, "SCD")) not in driver and ports.get(net_of.get((name, "SCD"))) is None:
                fault("%s is on no scan chain" % name)
        if len(flop_domains) > 1:
            fault("group %s has flops on both clocks" % group)
        for domain in flop_domains:
            domains[domain] += 1

        points = [centre(name) for name in members]
        group_centres[group] = ((min(x for x, _ in points) + max(x for x, _ in points)) / 2,
                                (min(y for _, y in points) + max(y for _, y in points)) / 2)

    # cells that an ECO used, wired as its list says; every other input on the tie
    check_used(components, used, net_of, driver, groups)

    # reach from every placed cell, taps, fill and spares aside
    # On a routed DEF the clock tree's and repair's buffers and inverters,
    # which came after the groups were placed, are left out of the reach.
    cells = [name for name, (master, *_) in components.items()
             if master.startswith(LIBRARY) and not NOT_COUNTED.search(master)
             and not (used and (BUFFER.search(master) or INVERTER.search(master) or "__clk" in master))]
    spares = [name for name, (master, *_) in components.items() if name.startswith("spare_") and master.startswith(LIBRARY)]
    centres = list(group_centres.values())
    reach = []
    for name in cells:
        if name.startswith("spare_") or name in serving:
            continue
        x, y = centre(name)
        reach.append((min((x - group_x) ** 2 + (y - group_y) ** 2 for group_x, group_y in centres) ** 0.5
                      if centres else math.inf, name))
    reach.sort()
    largest, farthest = reach[-1] if reach else (math.inf, "none")
    percentile = reach[max(0, math.ceil(0.99 * len(reach)) - 1)][0] if reach else math.inf

    ties = sum(1 for name in spares if "__conb_" in components[name][0])
    print("groups %d: %s" % (len(groups), ", ".join("%d on %s" % (domains[domain], domain) for domain in DOMAINS)))
    print("spare cells %d (%d and %d ties), %.2f%% of %d cells" % (
        len(spares), len(spares) - ties, ties, 100.0 * len(spares) / max(1, len(cells)), len(cells)))
    print("reach %.1f um at most (%s), %.1f um at the 99th percentile, bound %g um; %d buffers on spare wiring aside" % (
        largest, farthest, percentile, REACH_BOUND_UM, len(serving)))
    if largest > REACH_BOUND_UM:
        fault("%s is %.1f um from the nearest group" % (farthest, largest))

    if routed:
        check_gates(*routed, used_pins)

    print("spare_reach: %s" % ("%d faults" % len(faults) if faults else "clean"))
    return 1 if faults else 0


def read_used(path):
    """Used spare cells: name, master, x and y in um, then PIN=NET for each
    pin that left the tie."""
    used = {}
    for line in open(path):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) < 5:
            raise ValueError("%s: a used cell needs a master, a place and a pin: %s" % (path, line.strip()))
        name, master, x, y = fields[:4]
        pins = {}
        for field in fields[4:]:
            pin, _, net = field.partition("=")
            if not net:
                raise ValueError("%s: %s is not PIN=NET" % (path, field))
            pins[pin] = unescape(net)
        used[unescape(name)] = (master, float(x), float(y), pins)
    if not used:
        raise ValueError("%s names no used cell" % path)
    return used


def unescape(name):
    return name.replace("\\", "")


def check_used(components, used, net_of, driver, groups):
    for name, (master, x, y, pins) in sorted(used.items()):
        if name not in components:
            fault("used cell %s is not in the layout" % name)
            continue
        placed = components[name]
        if placed[0] != master or abs(placed[1] - x) > 0.001 or abs(placed[2] - y) > 0.001:
            fault("used cell %s is a %s at (%.3f, %.3f), the list says a %s at (%.3f, %.3f)" % (
                name, placed[0], placed[1], placed[2], master, x, y))
        for pin, net in sorted(pins.items()):
            wired = unescape(net_of.get((name, pin), "none"))
            if wired != net:
                fault("used cell %s: %s is on %s, the list says %s" % (name, pin, wired, net))
    if not used:
        return
    print("used spare cells %d, %d pins as listed" % (len(used), sum(len(entry[3]) for entry in used.values())))
    for group, members in sorted(groups.items()):
        tie = "spare_%s_tie" % group
        for name in members:
            master = components[name][0]
            if "__conb_" in master:
                continue
            for pin in INPUTS.get(re.sub(r"_\d+$", "", master.replace(LIBRARY, "")), []):
                if pin in used.get(name, (None, 0, 0, {}))[3]:
                    continue
                if driver.get(net_of.get((name, pin))) != (tie, "LO"):
                    fault("%s: %s is on %s, neither on its tie nor in the list of used cells" % (
                        name, pin, net_of.get((name, pin))))


def check_gates(components, nets, used_pins=frozenset()):
    """Spare clock gates of a routed DEF, and the clocks of the spare flops.

    A spare flop of clk_core hangs either on a leaf net of the free tree or
    behind a spare clock gate of its own group. Each gate is a scan-enabled
    clock gate, named spare_NN_gate, with its clock from the free clk_core
    tree, its functional enable tied low by a tie cell of its own
    (spare_NN_gate_tie) and its test enable on scan_en, and it drives one
    clkbuf_8, the tap of its branch."""
    driver, net_of, ports, loads = {}, {}, {}, defaultdict(list)
    for net, pins in nets.items():
        for instance, pin in pins:
            net_of[instance, pin] = net
            if instance == "PIN":
                ports[net] = pin
            elif pin in ("Q", "X", "Y", "LO", "HI", "GCLK"):
                driver[net] = (instance, pin)
            else:
                loads[net].append((instance, pin))

    def source(net):
        inverters = 0
        while net in driver:
            master = components[driver[net][0]][0]
            if INVERTER.search(master):
                inverters += 1
            elif not BUFFER.search(master):
                break
            net = net_of.get((driver[net][0], "A"))
        return net, inverters % 2

    gates = {name for name in components if re.fullmatch(r"spare_\d+_gate", name)}
    for name in sorted(gates):
        master = components[name][0]
        if not re.fullmatch(re.escape(LIBRARY) + r"sdlclkp_\d+", master):
            fault("%s is a %s, not a scan-enabled clock gate" % (name, master))
            continue
        clock_net, parity = source(net_of.get((name, "CLK")))
        if ports.get(clock_net) != "clk_core" or parity:
            fault("%s: CLK is not on the free clk_core tree (%s)" % (name, clock_net))
        enable = driver.get(net_of.get((name, "GATE")))
        tie = name + "_tie"
        if (name, "GATE") in used_pins:
            if enable != (tie, "HI") or "__conb_" not in components.get(tie, ("",))[0]:
                fault("%s: GATE is listed as opened but is not tied high by %s" % (name, tie))
            else:
                print("%s opened: GATE tied high by %s" % (name, tie))
        elif enable != (tie, "LO") or "__conb_" not in components.get(tie, ("",))[0]:
            fault("%s: GATE is not tied low by %s" % (name, tie))
        elif [load for load in loads[net_of[name, "GATE"]] if load != (name, "GATE")]:
            fault("%s: its tie low also drives other pins" % name)
        if source(net_of.get((name, "SCE"))) != (next((net for net, port in ports.items() if port == "scan_en"), None), 0):
            fault("%s: SCE is not on scan_en" % name)
        taps = loads.get(net_of.get((name, "GCLK")), [])
        if len(taps) != 1 or taps[0][1] != "A" or not components[taps[0][0]][0].startswith(LIBRARY + "clkbuf_8"):
            fault("%s: GCLK drives %s, not one clkbuf_8 tap" % (name, taps or "nothing"))

    # every spare flop of clk_core: on the free tree or behind its group's gate
    gated, direct = Counter(), Counter()
    for name, (master, *_) in components.items():
        match = re.fullmatch(r"spare_(\d+)_flop\d+", name)
        if not match or "__sdfrtp_" not in master:
            continue
        clock_net, parity = source(net_of.get((name, "CLK")))
        if clock_net in driver and driver[clock_net][1] == "GCLK" and not parity:
            if driver[clock_net][0] != "spare_%s_gate" % match.group(1):
                fault("%s is clocked through %s, not through its group's gate" % (name, driver[clock_net][0]))
            gated[match.group(1)] += 1
        elif ports.get(clock_net) == "clk_core" and not parity:
            direct[match.group(1)] += 1
        elif ports.get(clock_net) != "pclk" or parity:
            fault("%s is clocked from %s" % (name, clock_net))
    unused = gates - {"spare_%s_gate" % group for group in gated}
    for name in sorted(unused):
        fault("%s clocks no spare flop" % name)
    print("spare clock gates %d: %d flops behind them, %d clk_core groups on leaf nets of the free tree" % (
        len(gates), sum(gated.values()), len(set(direct) - set(gated))))
    if set(direct) & set(gated):
        fault("groups with flops both behind a gate and on the tree: %s" % ", ".join(sorted(set(direct) & set(gated))))


if __name__ == "__main__":
    sys.exit(main())

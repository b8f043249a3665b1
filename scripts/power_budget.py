#!/usr/bin/env python3
"""Power of a signed-off layout by unit and kind, from the sign-off power
table (power/instances.tsv), the final netlist and the workload's activity.

    power_budget.py NETLIST.v INSTANCES.tsv ACTIVITY.tcl [--rst]
"""
import argparse
import collections
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("instances")
parser.add_argument("activity")
parser.add_argument("--rst", action="store_true", help="write reStructuredText tables")
args = parser.parse_args()

CELL = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "dout0", "dout1"}
REPAIR = ("rebuffer", "load_slew", "max_length", "input", "output", "antbuf", "antload", "hold", "split", "wire")


def clean(name):
    return name.replace("\\", "").strip()


# netlist: cells, the driver of each net and the nets of each cell's pins
cells = {}
pins = {}
drivers = {}
loads = collections.defaultdict(list)
text = open(args.netlist).read()
for match in CELL.finditer(text):
    master, name, body = match.groups()
    name = clean(name)
    cells[name] = master
    pins[name] = {}
    for pin, net in PIN.findall(body):
        net = clean(net)
        if not net:
            continue
        pins[name][pin] = net
        if pin in OUTPUTS or pin.startswith("dout"):
            drivers[net] = name
        else:
            loads[net].append(name)
if not cells:
    sys.exit(f"power budget: no cells read from {args.netlist}")

# power of each instance, in watts
power = {}
with open(args.instances) as table:
    header = table.readline().rstrip("\n").split("\t")
    if header[:2] != ["instance", "cell"] or header[-1] != "total_w":
        sys.exit(f"power budget: {args.instances} has no instance table header")
    for line in table:
        fields = line.rstrip("\n").split("\t")
        power[fields[0]] = float(fields[-1])
missing = [name for name in cells if name not in power and not re.search(r"__(fill|tap|decap)", cells[name])]
if len(missing) > len(cells) // 100:
    sys.exit(f"power budget: {len(missing)} cells of the netlist have no power, such as {missing[0]}")

# activity of pins: transitions a second and duty
activity = {}
SET = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
for line in open(args.activity):
    match = SET.match(line.strip())
    if match:
        activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
if not activity:
    sys.exit(f"power budget: no activity read from {args.activity}")


def kind_of_master(master):
    short = master.split("__")[-1]
    if master.startswith("sky130_sram"):
        return "memory"
    if re.match(r"s?dlclkp", short):
        return "clock gate"
    if re.match(r"(s|e|se)?df|dl[xr]", short):
        return "register"
    return "logic"


def is_clock_cell(name):
    return name.startswith(("clkbuf_", "clk_memory_", "clk_pclk_delay_"))


def unit_of(name):
    return name.split(".")[0] if name.startswith("u_") and "." in name else "top"


# the root of each clock net: a clock gate's output or a clock port
def clock_root(net, depth=0):
    driver = drivers.get(net)
    if driver is None or depth > 60:
        return ("port", net)
    if kind_of_master(cells[driver]) == "clock gate":
        return ("gate", driver)
    if is_clock_cell(driver):
        return clock_root(pins[driver]["A"], depth + 1)
    return ("port", net)


# the logic cell or register behind a chain of repair buffers
def data_root(name, depth=0):
    net = pins[name].get("A")
    driver = drivers.get(net)
    if driver is None or depth > 60:
        return "top"
    if driver.startswith(REPAIR):
        return data_root(driver, depth + 1)
    return driver


rows = collections.defaultdict(lambda: [0.0, 0])
for name, master in cells.items():
    watts = power.get(name, 0.0)
    kind = kind_of_master(master)
    unit = unit_of(name)
    if kind == "memory":
        row = (unit, "memory")
    elif is_clock_cell(name):
        if name.startswith("clk_memory_"):
            row = ("clock", "memory branches")
        else:
            root = clock_root(pins[name]["A"])
            row = (unit_of(root[1]), "gated clock tree") if root[0] == "gate" else ("clock", "clock tree")
    elif kind == "clock gate":
        row = (unit, "clock gates")
    elif kind == "register":
        clock_pin = next((pins[name][pin] for pin in ("CLK", "GATE_N", "GATE") if pin in pins[name]), None)
        gated = clock_pin is not None and clock_root(clock_pin)[0] == "gate"
        row = (unit, "registers, gated" if gated else "registers, free")
    elif name.startswith(REPAIR) and unit_of(name) == "top":
        row = (unit_of(data_root(name)), "repair buffers")
    else:
        row = (unit, "logic")
    rows[row][0] += watts
    rows[row][1] += 1

kinds = ["memory", "registers, free", "registers, gated", "clock gates", "gated clock tree", "logic", "repair buffers"]
units = sorted({unit for unit, _ in rows if unit != "clock"}, key=lambda unit: -sum(
    value[0] for (row_unit, _), value in rows.items() if row_unit == unit))

# memory ports: share of cycles selected and clock edges a cycle, from the workload
core_edges = activity.get("clk_core", (0, 0))[0]
ports = []
for name in sorted(cells):
    if kind_of_master(cells[name]) != "memory":
        continue
    for port in ("0", "1"):
        select = activity.get(f"{name}.csb{port}")
        clock = activity.get(f"{name}.clk{port}")
        if select is None or clock is None or core_edges == 0:
            sys.exit(f"power budget: no activity of {name} port {port}")
        ports.append((name.rsplit(".u_macro", 1)[0], port, 1.0 - select[1], clock[0] / core_edges))

total = sum(value[0] for value in rows.values())


def milliwatts(watts):
    return f"{watts * 1e3:.2f}"


if args.rst:
    width = max(len(unit) for unit in units + ["unit"])
    columns = ["unit".ljust(width)] + [kind for kind in kinds] + ["total"]
    sizes = [max(len(column), 6) for column in columns]
    rule = "  ".join("=" * size for size in sizes)
    print(rule)
    print("  ".join(column.ljust(size) for column, size in zip(columns, sizes)))
    print(rule)
    for unit in units:
        values = [rows[(unit, kind)][0] for kind in kinds]
        cells_row = [unit.ljust(sizes[0])] + [
            (milliwatts(value) if rows[(unit, kind)][1] else "").rjust(size)
            for value, kind, size in zip(values, kinds, sizes[1:])]
        cells_row.append(milliwatts(sum(values)).rjust(sizes[-1]))
        print("  ".join(cells_row))
    print(rule)
    print()
    for kind in ("clock tree", "memory branches"):
        print(f"clk_core and pclk {kind}: {milliwatts(rows[('clock', kind)][0])} mW in {rows[('clock', kind)][1]} cells")
    print(f"all cells: {milliwatts(total)} mW (the memories' added estimate is not in the table)")
    print()
    print("=========================  ====  ========  ===========")
    print("memory                     port  selected  edges/cycle")
    print("=========================  ====  ========  ===========")
    for name, port, selected, edges in ports:
        print(f"{name:<25}  {port:>4}  {selected * 100:7.1f}%  {edges:11.3f}")
    print("=========================  ====  ========  ===========")
else:
    for (unit, kind), (watts, count) in sorted(rows.items()):
        print(f"{unit}\t{kind}\t{count}\t{milliwatts(watts)}")
    for name, port, selected, edges in ports:
        print(f"port\t{name}\t{port}\t{selected:.4f}\t{edges:.3f}")
    print(f"total\t{milliwatts(total)}")

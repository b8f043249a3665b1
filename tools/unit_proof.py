#!/usr/bin/env python3
"""Proof tops, memory wrapper shims and job values for tools/unit_equivalence.sh,
from the port lists that gatesyn ports writes for the golden and the candidate."""
import argparse
import json
import pathlib
import re
import sys

CLOCKS = ("clk", "clk_core", "pclk")
RESETS = ("rst_n", "rst_core_n", "presetn")
HELD = ("scan_en", "test_mode")


def ports(path, module):
    modules = json.loads(pathlib.Path(path).read_text())["modules"]
    if module not in modules:
        sys.exit(f"unit proof: {path} has no module {module}")
    return {name: (port["direction"], len(port["bits"])) for name, port in modules[module]["ports"].items()}


def declaration(name, direction, width):
    vector = f"[{width - 1}:0] " if width > 1 else ""
    return f"  {direction:<6} logic {vector}{name}"


def module_text(name, port_list, body):
    lines = [declaration(port, *port_list[port]) for port in port_list]
    return f"module {name} (\n" + ",\n".join(lines) + "\n);\n\n" + body + "\nendmodule\n"


def instance(module, name, port_list):
    connections = ",\n".join(f"    .{port} ({port})" for port in port_list)
    return f"  {module} {name} (\n{connections}\n  );\n"


# Both proof tops take the same ports: every input of either side, and the
# outputs, which must agree in name and width.
def tops(args):
    golden = ports(args.golden_ports, args.unit)
    candidate = ports(args.candidate_ports, args.unit)
    problems = []
    for name in sorted(set(golden) | set(candidate)):
        if name in golden and name in candidate and golden[name] != candidate[name]:
            problems.append(f"port {name} is {golden[name]} in the golden and {candidate[name]} in the candidate")
        side = golden.get(name) or candidate.get(name)
        if side[0] != "input" and (name not in golden or name not in candidate):
            problems.append(f"port {name} ({side[0]}) is on one side only")
    if problems:
        sys.exit("unit proof: " + "; ".join(problems))

    shared = dict(candidate)
    shared.update({name: port for name, port in golden.items() if name not in candidate})
    top = f"{args.unit}_proof"
    for side, own, path in (("golden", golden, args.golden_top), ("candidate", candidate, args.candidate_top)):
        text = f"// Proof top of the {side} {args.unit}\n" + module_text(top, shared, instance(args.unit, "u_unit", own))
        pathlib.Path(path).write_text(text)

    inputs = [name for name, (direction, _) in shared.items() if direction == "input"]
    clocks = [name for name in CLOCKS if name in inputs]
    resets = [name for name in RESETS if name in inputs]
    held = [name for name in HELD if name in inputs]
    if not clocks:
        sys.exit(f"unit proof: {args.unit} has none of the clock inputs {', '.join(CLOCKS)}")
    print(f"top {top}")
    print("clocks [" + ", ".join(f"'{name}'" for name in clocks) + "]")
    print("reset {" + ", ".join(f"{name}: 0" for name in resets) + "}")
    print("constants {" + ", ".join(f"{name}: 0" for name in held) + "}")


# The wrapper becomes a box with the golden's ports on both sides. The
# candidate's shim keeps its own port list, so that its instances still
# elaborate, and leaves its extra inputs unread.
def shims(args):
    golden = ports(args.golden_ports, args.wrapper)
    candidate = ports(args.candidate_ports, args.wrapper)
    box_ports = {name: port for name, port in golden.items() if candidate.get(name) == port}
    missing = sorted(set(golden) - set(box_ports))
    extra_outputs = sorted(name for name, (direction, _) in candidate.items() if name not in golden and direction != "input")
    if missing or extra_outputs:
        sys.exit(f"unit proof: the {args.wrapper} ports differ beyond added inputs: {', '.join(missing + extra_outputs)}")

    box = f"{args.wrapper}_box"
    box_text = f"// Black box with the {args.wrapper} ports that both releases have\n" + module_text(box, box_ports, "")
    pathlib.Path(args.box).write_text(box_text)
    for side, own, path in (("golden", golden, args.golden_shim), ("candidate", candidate, args.candidate_shim)):
        text = f"// The {side} {args.wrapper} as the shared black box\n" + module_text(args.wrapper, own, instance(box, "u_box", box_ports))
        pathlib.Path(path).write_text(text)
    print(box)


# The box hides the inputs that only the candidate's wrapper has. Each
# wrapper instance must take them from the unit instance that holds it, whose
# own ports have the same names (rst_n, scan_en).
def pins(args):
    candidate = ports(args.candidate_ports, args.unit)
    wrapper = ports(args.candidate_ports, args.wrapper)
    golden_wrapper = ports(args.golden_ports, args.wrapper)
    added = [name for name, (direction, _) in wrapper.items() if direction == "input" and name not in golden_wrapper]
    boxes = [line.split()[-1].lstrip("\\") for line in pathlib.Path(args.boxes).read_text().splitlines() if line.strip()]
    checks = []
    for path in sorted(set(box.rsplit(".", 1)[0] for box in boxes)):
        parts = path.split(".")
        holder = max(index for index, part in enumerate(parts[:-1]) if part.startswith("u_"))
        holder_path = ".".join(parts[:holder + 1])
        label = re.sub(r"\W+", "_", path).strip("_")
        checks += [f"    pin_{label}_{name}: assert ({path}.{name} == {holder_path}.{name});" for name in added]
    if not checks:
        print(0)
        return
    body = instance(args.unit, "u_unit", candidate) + "\n  always_comb begin\n" + "\n".join(checks) + "\n  end\n"
    text = f"// Added pins of each {args.wrapper} in the candidate {args.unit}\n"
    pathlib.Path(args.output).write_text(text + module_text(f"{args.unit}_pins", candidate, body))
    print(len(checks))


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
command = commands.add_parser("tops")
command.add_argument("unit")
command.add_argument("golden_ports")
command.add_argument("candidate_ports")
command.add_argument("golden_top")
command.add_argument("candidate_top")
command.set_defaults(run=tops)
command = commands.add_parser("shims")
command.add_argument("wrapper")
command.add_argument("golden_ports")
command.add_argument("candidate_ports")
command.add_argument("box")
command.add_argument("golden_shim")
command.add_argument("candidate_shim")
command.set_defaults(run=shims)
command = commands.add_parser("pins")
command.add_argument("unit")
command.add_argument("wrapper")
command.add_argument("candidate_ports")
command.add_argument("golden_ports")
command.add_argument("boxes")
command.add_argument("output")
command.set_defaults(run=pins)
args = parser.parse_args()
args.run(args)

#!/usr/bin/env python3
"""Holds the block's Liberty model to static timing of the final layout at the same corner.

Usage: check_liberty.py MODEL.lib STA_REPORT
The report (scripts/liberty_timing.tcl) gives setup at named inputs and
clock-to-output at named outputs. Exits 1 on a figure out of tolerance or an
arc that is missing, and 2 if an input can't be read.
"""
import re
import sys

TOLERANCE_NS = 0.020
TOLERANCE_FRACTION = 0.02
CLOCK = "clk_core"
REQUIRED = {("setup", port) for port in ("seg_data[0]", "seg_valid", "blk_credit")} | \
    {("clock_to_output", port) for port in ("seg_ready", "blk_valid", "blk_data[127]")}

TOKEN = re.compile(r'"[^"]*"|[(){}:;,]|[^\s(){}:;,"]+')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind, name=None):
        return [group for group in self.groups
                if group.kind == kind and (name is None or group.args[:1] == [name])]


def unquote(text):
    return text[1:-1] if text.startswith('"') else text


def parse(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    root = Group("root", [])
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            continue
        following = tokens[position + 1]
        if following == ":":
            end = tokens.index(";", position)
            stack[-1].attributes[token] = unquote(" ".join(tokens[position + 2:end]))
            position = end + 1
        elif following == "(":
            end = tokens.index(")", position)
            args = [unquote(word) for word in tokens[position + 2:end] if word != ","]
            if tokens[end + 1] == "{":
                group = Group(token, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position = end + 2
            else:
                stack[-1].attributes[token] = args
                position = end + 2 if tokens[end + 1] == ";" else end + 1
        else:
            raise ValueError(f"unexpected '{token}' near token {position}")
    library = root.find("library")
    if len(library) != 1:
        raise ValueError("no single library group")
    return library[0]


def numbers(text):
    return [float(value) for value in text.replace(",", " ").split()]


def interpolate(axis, value):
    """Index and weight of value on axis, extrapolating past either end."""
    if len(axis) == 1:
        return 0, 0.0
    index = 0
    while index < len(axis) - 2 and value > axis[index + 1]:
        index += 1
    return index, (value - axis[index]) / (axis[index + 1] - axis[index])


def lookup(library, table, values):
    template = library.find("lu_table_template", table.args[0])
    if len(template) != 1:
        raise ValueError(f"no template {table.args[0]}")
    template = template[0]
    axes = []
    for number in (1, 2):
        variable = template.attributes.get(f"variable_{number}")
        if variable is None:
            break
        index = table.attributes.get(f"index_{number}", template.attributes.get(f"index_{number}"))
        axes.append((variable, numbers(index[0])))
    rows = [numbers(row) for row in table.attributes["values"]]
    if len(axes) == 1:
        (variable, axis), = axes
        line = rows[0]
        index, weight = interpolate(axis, values[variable])
        return line[index] + weight * (line[min(index + 1, len(line) - 1)] - line[index])
    (first, first_axis), (second, second_axis) = axes
    row, row_weight = interpolate(first_axis, values[first])
    column, column_weight = interpolate(second_axis, values[second])
    next_row = min(row + 1, len(rows) - 1)
    next_column = min(column + 1, len(rows[0]) - 1)

    def along(line):
        return line[column] + column_weight * (line[next_column] - line[column])
    return along(rows[row]) + row_weight * (along(rows[next_row]) - along(rows[row]))


def late_arc(cell, pin, timing_type):
    """The timing group of pin against the clock; early times carry an sdf_cond."""
    found = []
    pins = cell.find("pin", pin)
    for bus in cell.find("bus"):
        pins += bus.find("pin", pin)
    for group in pins:
        for timing in group.find("timing"):
            if (timing.attributes.get("related_pin") == CLOCK
                    and timing.attributes.get("timing_type") == timing_type
                    and "sdf_cond" not in timing.attributes):
                found.append(timing)
    return found[0] if len(found) == 1 else None


def main(arguments):
    if len(arguments) != 2:
        print(__doc__)
        return 2
    model_path, report_path = arguments
    try:
        library = parse(model_path)
        with open(report_path) as handle:
            lines = [line.split() for line in handle if line.strip()]
    except (OSError, ValueError, IndexError) as error:
        print(f"check_liberty: cannot read: {error}")
        return 2
    cells = library.find("cell")
    if len(cells) != 1:
        print(f"check_liberty: {model_path}: {len(cells)} cells, 1 expected")
        return 1
    cell = cells[0]

    faults = 0
    checked = 0
    print(f"check_liberty: {model_path}")
    print(f"  {'figure':16} {'port':14} {'edge':5} {'model ns':>9} {'timing ns':>9} {'diff ps':>8}")
    for words in lines:
        if len(words) != 8 or words[0] not in ("setup", "clock_to_output"):
            print(f"check_liberty: {report_path}: cannot read line: {' '.join(words)}")
            return 2
        figure, port, edge, timed = words[0], words[1], words[2], float(words[3])
        values = {words[4]: float(words[5]), words[6]: float(words[7])}
        if figure == "setup":
            timing_type = "setup_rising"
            table_kind = f"{edge}_constraint"
            indexes = {"related_pin_transition": values["clock_slew"],
                       "constrained_pin_transition": values["data_slew"]}
        else:
            timing_type = "rising_edge"
            table_kind = f"cell_{edge}"
            indexes = {"input_net_transition": values["clock_slew"],
                       "total_output_net_capacitance": values["load"]}
        arc = late_arc(cell, port, timing_type)
        tables = arc.find(table_kind) if arc else []
        if len(tables) != 1:
            print(f"check_liberty: FAULT {port}: no {timing_type} {table_kind} arc from {CLOCK}")
            faults += 1
            continue
        try:
            modelled = lookup(library, tables[0], indexes)
        except (KeyError, ValueError, IndexError) as error:
            print(f"check_liberty: FAULT {port}: cannot read its {table_kind} table: {error}")
            faults += 1
            continue
        difference = modelled - timed
        allowed = max(TOLERANCE_NS, TOLERANCE_FRACTION * abs(timed))
        mark = "" if abs(difference) <= allowed else "  FAULT"
        print(f"  {figure:16} {port:14} {edge:5} {modelled:9.4f} {timed:9.4f} {1000 * difference:8.1f}{mark}")
        checked += 1
        if mark:
            faults += 1
    missing = REQUIRED - {(words[0], words[1]) for words in lines}
    for figure, port in sorted(missing):
        print(f"check_liberty: FAULT no {figure} figure for {port} in {report_path}")
    if faults:
        print(f"check_liberty: {faults} of {len(lines)} figures off static timing by more than "
              f"{1000 * TOLERANCE_NS:.0f} ps and {100 * TOLERANCE_FRACTION:.0f}%")
    if faults or missing or not checked:
        return 1
    print(f"check_liberty: {checked} figures within {1000 * TOLERANCE_NS:.0f} ps or "
          f"{100 * TOLERANCE_FRACTION:.0f}% of static timing")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))

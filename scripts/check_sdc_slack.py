#!/usr/bin/env python3
"""Compares worst slack from the hand-off constraints with that from the flow's.

Usage: check_sdc_slack.py REPORT
REPORT holds lines of scripts/sdc_slack.tcl, one for each mode, corner and
constraints file. The flow's constraints are those under constraints/. Exits 1
on a difference or a missing line, and 2 if the report can't be read.
"""
import sys

MODES = ("func", "shift")
CORNERS = ("ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95")
TOLERANCE_NS = 0.0005


def main(arguments):
    if len(arguments) != 1:
        print(__doc__)
        return 2
    slacks = {}
    try:
        with open(arguments[0]) as handle:
            for line in handle:
                words = line.split()
                if len(words) != 7 or words[3] != "setup" or words[5] != "hold":
                    print(f"check_sdc_slack: cannot read line: {line.strip()}")
                    return 2
                mode, corner, path = words[:3]
                source = "flow" if path.startswith("constraints/") else "hand-off"
                slacks[mode, corner, source] = (float(words[4]), float(words[6]))
    except (OSError, ValueError) as error:
        print(f"check_sdc_slack: cannot read: {error}")
        return 2

    faults = 0
    print(f"  {'mode':6} {'corner':13} {'setup flow':>10} {'hand-off':>9} {'hold flow':>10} {'hand-off':>9}")
    for mode in MODES:
        for corner in CORNERS:
            flow = slacks.get((mode, corner, "flow"))
            handoff = slacks.get((mode, corner, "hand-off"))
            if flow is None or handoff is None:
                print(f"check_sdc_slack: FAULT {mode} {corner}: no slack from the "
                      f"{'flow' if flow is None else 'hand-off'} constraints")
                faults += 1
                continue
            differs = any(abs(a - b) > TOLERANCE_NS for a, b in zip(flow, handoff))
            mark = "  FAULT" if differs else ""
            print(f"  {mode:6} {corner:13} {flow[0]:10.4f} {handoff[0]:9.4f} {flow[1]:10.4f} {handoff[1]:9.4f}{mark}")
            faults += differs
    if faults:
        print(f"check_sdc_slack: {faults} of {len(MODES) * len(CORNERS)} scenes differ from the flow's constraints")
        return 1
    print("check_sdc_slack: the hand-off constraints give the flow's worst slack in every mode and corner")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))

#!/usr/bin/env python3
"""Splice routed nets into a DEF.

Usage: splice_routes.py PATCHED.def ROUTED.def OUT.def --nets NETS.txt [--branches BRANCHES.txt]

Every net that ROUTED.def has in its NETS section with wiring replaces the
entry of the same name in PATCHED.def, and each net so taken that NETS.txt
does not name is reported as a neighbour, rerouted or unchanged. A net whose
name starts a line of BRANCHES.txt kept its wiring, and ROUTED.def holds only
a branch of it, which is added to that wiring. Each net named in NETS.txt must be
among them, and ROUTED.def may route no net that PATCHED.def lacks. Exits 1 on
a net that is missing or not routed, and 2 if an input can't be read.
"""
import argparse
import re
import sys


def nets_section(text, path):
    match = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS\n", text, re.M | re.S)
    if not match:
        raise ValueError("%s has no NETS section" % path)
    entries = re.findall(r"^ *- .*?;\n", match.group(2), re.M | re.S)
    if len(entries) != int(match.group(1)):
        raise ValueError("%s: NETS gives %s entries, %d read" % (path, match.group(1), len(entries)))
    return match, {entry.split()[1]: entry for entry in entries}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("patched")
    parser.add_argument("routed")
    parser.add_argument("out")
    parser.add_argument("--nets", required=True)
    parser.add_argument("--branches")
    arguments = parser.parse_args()
    try:
        patched = open(arguments.patched).read()
        routed = open(arguments.routed).read()
        named = [line.strip() for line in open(arguments.nets) if line.strip() and not line.startswith("#")]
        branches = [line.split()[0] for line in open(arguments.branches) if line.strip()] if arguments.branches else []
        patched_match, patched_nets = nets_section(patched, arguments.patched)
        _, routed_nets = nets_section(routed, arguments.routed)
    except (OSError, ValueError) as error:
        print("splice_routes: can't read the inputs: %s" % error)
        return 2

    # DEF escapes brackets in names, the net list does not
    def def_name(name):
        return re.sub(r"(?<!\\)([\[\]])", r"\\\1", name)

    spliced = {name: entry for name, entry in routed_nets.items() if "+ ROUTED" in entry}
    faults = 0
    for name in named:
        entry = routed_nets.get(def_name(name), routed_nets.get(name))
        pins = re.findall(r"\( (\S+) (\S+) \)", entry.split("+")[0]) if entry else []
        if entry is None:
            print("FAULT %s is not a net of %s" % (name, arguments.routed))
            faults += 1
        elif len(pins) > 1 and "+ ROUTED" not in entry:
            print("FAULT %s has %d pins and no wiring in %s" % (name, len(pins), arguments.routed))
            faults += 1
    for name in spliced:
        if name not in patched_nets:
            print("FAULT %s is routed but not a net of %s" % (name, arguments.patched))
            faults += 1
    if faults:
        return 1

    # neighbours that the router was allowed to move: moved or left as they were
    named_def = {def_name(name) for name in named} | set(named)
    for name in sorted(spliced):
        if name in named_def:
            continue
        moved = spliced[name].split("+ ROUTED", 1)[1] != patched_nets[name].split("+ ROUTED", 1)[-1]
        print("splice_routes: neighbour %s %s" % (name, "rerouted" if moved else "unchanged"))
        if not moved:
            spliced[name] = patched_nets[name]

    # branches: the kept wiring with the branch's statements added
    for name in branches:
        key = def_name(name) if def_name(name) in spliced else name
        if key not in spliced or "+ ROUTED" not in patched_nets.get(key, ""):
            print("FAULT branch net %s has no kept wiring or no branch" % name)
            return 1
        branch = spliced[key].split("+ ROUTED", 1)[1].rstrip().rstrip(";").rstrip()
        kept = patched_nets[key].rstrip().rstrip(";").rstrip()
        spliced[key] = "%s\n      NEW%s ;\n" % (kept, branch)
        print("splice_routes: branch of %s added to its wiring" % name)

    entries = dict(patched_nets)
    entries.update(spliced)
    body = "".join(entries.values())
    start, end = patched_match.span()
    out = patched[:start] + "NETS %d ;\n%sEND NETS\n" % (len(entries), body) + patched[end:]
    open(arguments.out, "w").write(out)
    print("splice_routes: %d nets spliced into %s" % (len(spliced), arguments.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())

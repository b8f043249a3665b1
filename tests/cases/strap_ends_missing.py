"""Deliberate test bug: takes the met5 straps of VPWR out of the final DEF.

The chip could then feed VPWR nowhere, and the strap-end points must not be written.
"""
import re

FINAL_DEF = "build/flow/final/lungfish_ura.def"

with open(FINAL_DEF) as handle:
    lines = handle.read().split("\n")
start = next(number for number, line in enumerate(lines) if line.startswith("SPECIALNETS"))
end = next(number for number, line in enumerate(lines) if line.startswith("END SPECIALNETS"))
net = None
kept = []
removed = 0
for number, line in enumerate(lines):
    if start < number < end:
        header = re.match(r"\s*- (\S+)", line)
        if header:
            net = header.group(1)
        if net == "VPWR" and re.match(r"\s*NEW met5 ", line):
            removed += 1
            continue
    kept.append(line)
if removed == 0:
    raise SystemExit("no met5 stripe of VPWR after the first in %s" % FINAL_DEF)
print("%d met5 stripes of VPWR removed from %s" % (removed, FINAL_DEF))
with open(FINAL_DEF, "w") as handle:
    handle.write("\n".join(kept))

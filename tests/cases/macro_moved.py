"""Deliberate test bug: moves payload bank 3 in the placed DEF to 30 um from the east core edge.

Its east face carries used read pins, which then have no 60 um channel.
"""
import re

PLACED_DEF = "build/flow/place/placed.def"
BANK = r"u_payload.g_bank\[3\].u_bank.u_macro"
MOVE_UM = 30

with open(PLACED_DEF) as handle:
    text = handle.read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
entry = re.compile(r"(- %s \S+ \+ FIXED \( )(-?\d+) (-?\d+)" % re.escape(BANK))
match = entry.search(text)
if not match:
    raise SystemExit("no fixed macro %s in %s" % (BANK, PLACED_DEF))
x = int(match.group(2)) + MOVE_UM * units
print("%s  x %.2f -> %.2f um" % (BANK, int(match.group(2)) / units, x / units))
text = text[:match.start(2)] + str(x) + text[match.end(2):]
with open(PLACED_DEF, "w") as handle:
    handle.write(text)

"""Deliberate test bug: puts payload bank 7 of the placed netlist on the withdrawn 512x32 memory."""
import re

PLACED_NETLIST = "build/flow/place/placed.v"
BANK = r"\u_payload.g_bank[7].u_bank.u_macro "
WITHDRAWN = "sky130_sram_2kbyte_1rw1r_32x512_8"

with open(PLACED_NETLIST) as handle:
    text = handle.read()
instance = re.compile(r"sky130_sram_1kbyte_1rw1r_32x256_8(\s+%s)" % re.escape(BANK))
text, count = instance.subn(WITHDRAWN + r"\1", text)
if count != 1:
    raise SystemExit("%s found %d times in %s" % (BANK, count, PLACED_NETLIST))
print("%s is now a %s" % (BANK.strip(), WITHDRAWN))
with open(PLACED_NETLIST, "w") as handle:
    handle.write(text)

"""Deliberate test bug: bypasses the lockup latch of chain 0 in the final netlist.

The clk_core flop after the latch takes the last pclk flop's output directly.
"""
import re

from netlist import FINAL_NETLIST, edit, pin_net

LATCH = "scan_lockup_0"


def bypass(text):
    latch_input = pin_net(text, LATCH, "D").group(1)
    taken = re.compile(r"\.SCD\(%s_q\)" % LATCH)
    if len(taken.findall(text)) != 1:
        raise SystemExit("%s_q does not drive exactly one scan input" % LATCH)
    print(".SCD(%s_q)  ->  .SCD(%s)" % (LATCH, latch_input))
    return taken.sub(".SCD(%s)" % latch_input, text)


edit(FINAL_NETLIST, bypass)

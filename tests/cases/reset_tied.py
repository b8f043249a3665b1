"""Deliberate test bug: ties the reset of the flop behind blk_first inactive in the final netlist.

The flop holds its value while no beat is sent, so from an unknown start it
stays X through both resets. Synthesis names it by its kind of flop, which
the memory and register clock gates changed, so it is found by its register's
name.
"""
import re
import sys

from netlist import FINAL_NETLIST, connect, edit


def change(text):
    names = sorted(set(re.findall(r"\\(u_east\.blk_first\$_DFF\w*) ", text)))
    if len(names) != 1:
        sys.exit("reset_tied: %d flops of u_east.blk_first in the netlist, one expected" % len(names))
    return connect(text, names[0], "RESET_B", "1'b1")[0]


edit(FINAL_NETLIST, change)

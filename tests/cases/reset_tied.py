"""Deliberate test bug: ties the reset of the flop behind blk_first inactive in the final netlist.

The flop holds its value while no beat is sent, so from an unknown start it
stays X through both resets.
"""
from netlist import FINAL_NETLIST, connect, edit

FLOP = "u_east.blk_first$_DFFE_PP0P_"

edit(FINAL_NETLIST, lambda text: connect(text, FLOP, "RESET_B", "1'b1")[0])

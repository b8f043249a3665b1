"""Deliberate test bug: ties the scan enable of one flop of chain 5 low in the final netlist.

The chain still traces, but the flop takes its functional input while shifting.
"""
from netlist import FINAL_NETLIST, connect, edit

FLOP = "u_aligner.flush_phase$_DFFE_PP0P_"

edit(FINAL_NETLIST, lambda text: connect(text, FLOP, "SCE", "1'b0")[0])

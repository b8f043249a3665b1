"""Deliberate test bug: swaps the scan inputs of two flops of chain 3 in the final netlist.

The chain then skips the 700 flops between them, which close into a ring.
"""
from netlist import FINAL_NETLIST, connect, edit, pin_net

FIRST = "u_aligner.u_rows.g_row[2].row_state[17]$_DFF_PP0_"
SECOND = "u_tracker.g_row[24].row_value[22]$_DFF_PP0_"


def swap(text):
    first_net = pin_net(text, FIRST, "SCD").group(1)
    text, second_net = connect(text, SECOND, "SCD", first_net)
    text, _ = connect(text, FIRST, "SCD", second_net)
    return text


edit(FINAL_NETLIST, swap)

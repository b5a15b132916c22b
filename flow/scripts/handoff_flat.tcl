# Flat timing of the hand-off without clock reconvergence pessimism removal,
# as in the view session of the read-back. The slack at a partition pin is read
# from the graph, where with removal on the required time can carry the credit
# of another path to the same register (41 ps at u_slice3/beat_valid at the
# fast corner). The top's tree parts from the partitions' branches at the clk
# port, so no path through a partition pin has a credit of its own to lose.
set sta_crpr_enabled 0
source scripts/flat_timing.tcl

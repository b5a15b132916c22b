Top level to GDS
================

The top was taken from placement to GDS with the partitions' final views after three changes: the
attribute pins at every fourth track, a clock stage that balances the top's sink groups, and synthesis
that keeps every RTL register under its RTL name (slice and top).

Attribute strip
---------------

At every second track the 283 attribute pins spanned 27 um of the north edge, straight above the
cache partition's own attribute pins. Their registers, port buffers and about 560 hold buffers were
packed into about 30 um of the 8 um strip above the cache (201 um2 of cells), global routing
overflowed on 286 edges there, and the estimate before repair showed -1.8 ns on the attribute data
into the cache over 77 fF wires. At every fourth track the same cells spread over twice the width,
and global routing ends with no overflow.

Clock tree
----------

The tree builder made one tree for the 22 clock gates and one for the ungated registers, and padded
them with 21 delay buffers, mostly on the gates' side. The registers behind the gates came out up to
150 ps after ungated ones at FF, and the ungated registers alone spread from 0.41 to 0.57 ns at SS.
The new stage takes the builder's delay buffers out and pads groups of registers at their root (see
the back end document, section Sink groups at the top):

.. code-block:: text

   clock balance: 21 delay buffers of the tree builder taken out, median arrival 0.487 ns gated, 0.436 ns ungated, registers 0.410 to 0.700 ns
   clock balance: lift round 0, 80th percentile 0.520 ns, latest 0.600 ns, 15 of 15 lifts kept
   clock balance: lift round 1, 80th percentile 0.517 ns, latest 0.582 ns, 13 of 13 lifts kept
   clock balance: lift round 2, 80th percentile 0.509 ns, latest 0.540 ns, 8 of 8 lifts kept
   clock balance: round 0, 72 groups, means 0.411 to 0.558 ns, 289 pads
   clock balance: round 1, 72 groups, means 0.546 to 0.582 ns, 60 pads
   clock balance: 349 pad buffers, median arrival 0.589 ns gated, 0.587 ns ungated, registers 0.568 to 0.607 ns
   clock tree: round 0, target 0.608 ns, 10 pads added
   clock tree: round 1, target 0.604 ns, 18 pads added
   clock tree: round 2, target 0.619 ns, 4 pads added
   clock tree: round 3, target 0.626 ns, 0 pads added
   clock tree: top registers at 0.623 ns after 3 root buffers

Two earlier trials were dropped. Balancing every branch point of the tree from the leaves up padded
siblings in turn, round after round, and took the mean arrival from 0.47 to 0.76 ns. Padding every
group to the latest one without lifting let the attribute registers at the north edge (0.70 ns) set
the padding of all the others.

========================================== ================ ================
Figure                                     before           after
========================================== ================ ================
top registers at SS, range (ns)            0.423-0.606      0.602-0.644
top registers at FF, range (ns)            0.256-0.407      0.386-0.443
hold slack after the tree's repair, FF     -0.115           -0.035
hold buffers after the tree                10,217           10,702
global route overflow (edges)              286              0
setup slack after global route, SS         not repaired     +0.004
hold slack after global route, FF          not repaired     -0.003
========================================== ================ ================

Hold buffers did not drop: paths between groups share only the root of the tree, and the 5% derate on
about 0.4 ns of unshared tree at FF asks for about 40 ps on each. The first hold repair after the tree
stopped at its limit of 20% of the cells (6,822 buffers, -0.035 ns), so the top's limit was raised to
50%.

Detailed route
--------------

The detailed route of the top started from the global route above on 8 threads. Its markers fell
from 26,387 after the first pass to 8,349, 1,953, 778, 366, 183, 101, 74, 24, 21, 6, 2 and 0 over
32 iterations, mostly end-of-line keep-out and shorts on M2 and M4 in the first passes. It took
3 h 37 min on 8 threads (16.6 GB at most), and check_antennas found no violation. It was finished
with the ECO stage's repair off and judged by its first sign-off run; that run, the ECO with repair
that followed, and flat timing of this layout are in the record on the ECO stage and sign-off of
every level.

ECO stage and sign-off of every level
=====================================

This record covers the ECO stage as changed at commit 9d25ed4, the slice's run 11 and the top's ECO
on its run-8 routes, with the sign-off runs that judged them.

First sign-off run of the top
-----------------------------

The top's run 8 (placement, clock tree and routes of commit 1647d87, made with run 9's slice views)
was finished with the ECO stage's repair off and judged by ``signoff run signoff/psu_top.toml -j 6
--record`` (output in ``psu_top_signoff_run8.txt``). 23 checks passed, among them drc (314 of the
die's 1,568 windows, drawn by the command), lvs, routing, grid, power (124.6 mW) and the bench. The
run took 99 minutes, 80 of them in drc. It failed on:

- macros: the slice's abstract differs from the one that the layout was made with (run 10 against
  run 9, 12 obstruction layers);
- slack: setup -0.0463 ns at SS (27 endpoints, ``u_east_merge.u_order.read_pointer[0]`` to
  ``u_final_merge.out_data_inverted[223]``), hold -0.0431 ns at FF (58 endpoints, the worst a scan input,
  ``spine_west_data[110]`` to ``u_east_merge.u_order.entry[28]``);
- electrical: 186 pins over the 0.32 ns slew limit at SS, worst at the inputs of the clock tree's
  pad buffers (0.450 ns);
- clocks: port skew 0.0694 ns against 0.0588 ns (5% of the period), ``attr_valid`` clocked at
  0.4969 ns against a mean of 0.5663 ns;
- ir: 2.64% on VDD and 2.80% on VSS against 2%, each at the centre of a partition;
- levels: the slice's own run (run 10) had said FAIL.

The routed clock tree came out faster than its estimate and less even: the top's registers at
0.497 to 0.595 ns at SS (0.602 to 0.644 ns estimated after the tree), which made most of the setup
miss, since the final merge registers are clocked about 100 ps before the order registers that
feed them.

ECO with repair, and the clock tree's non-default rules
-------------------------------------------------------

The slice's first ECO with repair (run 10) stuck at 1,142 markers. The marked nets were the gated
clock roots (``clknet_0_...store_clk`` and the gate outputs), whose pins and places the ECO had not
changed, against the M1 and M2 rails: read back from the routed database, the clock wires were held
to their non-default rule's double spacing also at the pin access shapes that the first route had
drawn at the default spacing. With the rules taken off every net before the ECO's route, the same
repairs (131 cells added, 396 nets routed again) routed with 1,546, 80, 40, 1, 1 and 0 markers in
about 20 minutes.

========================================== ====================== ======================
Slice                                      run 10 (repair off)    run 11 (repair on)
========================================== ====================== ======================
setup slack, SS (ns)                       -0.0047                +0.0258
hold slack, FF (ns)                        -0.0031                +0.00083
hold slack, TT (ns)                        -0.00017               +0.0026
pins over the slew limit, SS               31                     0
cells                                      50,058                 50,189
cell area (um2)                            7,350                  7,365
sign-off                                   FAIL (25 passed)       PASS (27 passed)
========================================== ====================== ======================

The slice's run 11 was made twice from the same routed database, once in a folder of its own to try
the change and once in its build folder by make with the committed settings; the four views that
the top reads came out byte for byte the same. The sign-off output is in
``psu_slice_signoff_run11.txt``.

Partition abstracts in the top's ECO
------------------------------------

The slice's abstract has kept its pins and outline since run 9, but its obstruction box starts
0.823 um from the west edge in run 10 against 0.895 um in run 9. A walk over the top's routed wires
found only via shapes of five nets inside the slice outlines (89 shapes), seven of them, of one net
(``net18544``), between 0.823 and 0.851 um from the west edge of ``u_slice3``, that is inside run 10's
obstruction. The ECO stage now replaces an abstract whose obstructions changed
(``flow/py/abstracts.py``), so that its detailed route judges the top's wires against the current
one.

Port registers
--------------

``flow/scripts/port_skew.tcl`` found 10,115 registers on port paths in the top's run-8 database,
five of them early by more than 48.8 ps (59 ps less a 10 ps margin): ``attr_credit``,
``attr_req_valid`` and ``attr_valid`` at -69 ps and ``final_west_credit`` and ``spine_west_credit`` at
-49 ps. One pad buffer ahead of their clock pins brought all five inside the margin in one round; six
registers are late by up to +50.9 ps, inside the window.

Flat timing of run 8
--------------------

``make flat-timing`` read the top's final netlist and SPEF of run 8 (ECO repair off) with slice
run 11 and the cache of 726c0c5 (summary in ``flat_timing_run8.txt``). Setup at SS in func mode is
-0.223 ns (104 endpoints), hold at FF -0.043 ns (61 endpoints), and 744 partition crossings are
flagged at SS. The worst path is the view link into ``u_slice3``: launched at 0.591 ns at the top's
``slice_view_data[677]`` register, it crosses about 80 fF of top wire and arrives at the slice's
input hold cell 1.09 ns later, and is captured at 0.507 ns inside the slice, where the top's
estimate had put the partitions' registers at 0.620 to 0.630 ns. The top's own sign-off, which times
the slice by its Liberty view, saw -0.046 ns on another path. Flat timing of the top after its ECO
has not run.

The top's ECO with repair
-------------------------

The ECO stage of 9d25ed4 ran on the top's run-8 routes with the slice's run-11 abstract and
Liberty. Its repairs on extracted wires, before its route:

.. code-block:: text

   abstract: psu_slice obstructions updated from build/psu_slice/views/psu_slice.lef on 4 instances (12 boxes -> 12)
   eco: 186 pins over max slew before the repairs
   port skew: round 0, 5 early, 6 late (latest +50.9 ps)
   port skew: round 1, 0 early, 6 late (latest +50.9 ps)
   [INFO RSZ-0039] Resized 64 instances.
   [INFO RSZ-0038] Inserted 5 buffers in 225 nets.
          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -46.287 |    -1172.4 |     -371.0 |    140 | ...
        201* |       0 |      40 |        0 |      3 |    18 |    +0.0% |   20.745 |    -1044.1 |        0.0 |    140 | scan_out[2]
          0 |       0 |       0 |            0 |    +0.0% | -43.132 | -797.450 | u_east_merge.u_order.entry[28]$_DFFE_PP_/SI
      final |       0 |     122 |            0 |    +0.0% |   5.010 |   0.000 | ...
   eco: 190 cells added, 400 nets to route again
   eco: non-default rule taken off 80 nets

Its detailed route went 4,453, 595, 438, 143, 107, 91, 73, 75, 75, 40, 22, 20, 20, 11, 10, 10, 7 and
then 7 to 4 markers, and stood at 4 markers over nine iterations; the 44th iteration, the router's third kind of pass over the whole die, took over ten minutes, and the run
was stopped there, 2 h 25 min after it started, at the end of this pass. An earlier try of the same
stage without the port pads, in a folder of its own, stood at 4 markers over its last 15
iterations and was stopped to free the machine. The markers were not read, so the top has no repaired
database: its final database, GDS and sign-off run stay those of run 8.

Own checks of the top's run 13
------------------------------

These records were made on the final database of run 13 (run 12's detailed route, ECO and finish at
d15700a; run 12's and run 8's figures are in the history of these files). The layout checks pass
(SLVT 0.20%, utilization 69.5%, channels at most 11.93 um, spine 41.04 um, outline ratio 2.035, 1,219
pins in order; ``psu_top_layout_checks.txt``, pin table ``pins/psu_top.tsv``, unchanged), and the
four-state reset check of the final netlist with both partitions' final netlists passes (four control
outputs known after a reset of three edges; ``gate/psu_top_xcheck.txt``). The scan shift simulation
shifts all 48 chains of the top's netlist with both partitions' final netlists (48,257 flops, the
longest chain 1,262; ``gate/psu_top_scan_shift.txt``), and the hit latency measured in simulation of
the same netlists is 35 cycles against the limit of 48 (``gate/psu_top_latency.txt``). The drop at
the top's own cells in the sign-off run's analysis (``make ir-top-cells``) is 1.31% on VDD and 1.92%
on VSS against 2%.

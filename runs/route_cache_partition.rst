Routed cache partition and its sign-off run
===========================================

The cache partition was taken from synthesis to GDS with ``make finish LEVEL=psu_cache`` (four
threads), from the tree of commit 098238d, and then judged by
``signoff run signoff/psu_cache.toml -j 4 --record``. It is the first level with a final database.

Placement and routing
---------------------

The tag SRAMs stand on the 2.16 um grid in y, so each pin is centred on an M4 track. Detailed
routing converged in 64 minutes on four threads, with no DRT-0255 and no marker left:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 14151.      (first pass)
   route: 0 violations
   antenna: 0 nets

The same placement of the slice with its SRAMs on the grid (run 7 in the run table) passed the pin
access step but stopped improving near 5,000 markers after eleven passes of 15 to 21 minutes each,
spread over M2 to M6 with end-of-line keep-out and cut spacing first. Those SRAMs have a pin on every
M4 track of their pin edge, against a few dozen pins on the tag SRAMs, so the slice SRAMs now have a
6 um halo on that edge (run 8). Run 8 was still routing when this record was written.

=========================== ======================== ====================
Figure                      Slice, run 7             Cache
=========================== ======================== ====================
markers after first pass    21,367                   14,151
markers at the end          4,859 (stopped, pass 11) 0
detailed route time         2 h 40 min (8 threads)   64 min (4 threads)
=========================== ======================== ====================

The cache figures were read from the route log during the run. That log was later overwritten by an
interrupted rerun of the stage, so only the lines above remain of it.

Sign-off run
------------

.. code-block:: text

   SIGNOFF FAIL psu_cache (not signed off): 24 passed; failed: ir, slack, electrical
   setup/func/SS  -0.051999 ns, g_slice[0].u_tokens.rst_n$_DFF_P_/QN to u_lines.count[1][467]$_DFFE_PP_/D; 95 of 13275 endpoints miss
   hold/func/FF   -0.000135 ns, scan_in[2] to u_lines.count[1][300]$_DFFE_PP_/SI
   slew/func/SS   125 pins over; worst _58080_/A2 0.3484 ns (at most 0.32)
   drop/VDD       1.3243 % (at most 1), 9.27 mV at u_lookup.g_way[0].u_tags.u_macro

The design, bench, coverage (100% of lines and branches), mutants (30 of 30 and 19 of 20), gate-level
simulation, equivalence with the synthesised netlist and with the RTL, structure, crossings, placement,
grid, routing, DRC, LVS (traced, since ASAP7 has no LVS deck), power (21.9 mW on the workload), clocks,
SDC and exception checks pass. The three failures are rows of ``signoff/pending``.

An earlier run on the same layout also failed structure, equivalence and the RTL comparison. The
tie-off net of ``scan_out[0]`` also fed three write data bits of each tag SRAM and kept the port's
name after stitching, so ``write_verilog`` joined it to the port. The ECO stage now renames such a net,
and those three checks pass.

============================== =========== ============= ==============
Figure                         Limit       Flow estimate Sign-off
============================== =========== ============= ==============
setup slack, func, SS (ns)     0           -0.021 (grt)  -0.052
hold slack, FF (ns)            0           +0.004 (grt)  -0.000135
mean clock arrival, SS (ns)    none        0.289 (grt)   0.267
clock skew (ns)                none        0.038 (grt)   0.039
static drop, VDD               1%          not measured  1.32%
cells                          57,000      42,763        42,763
utilization                    75%         57.5%         57.5%
============================== =========== ============= ==============

The flow's own extraction at the finish stage (``rcx_patterns.rules``, one corner) gave +0.130 ns of
setup slack and a mean clock arrival of 0.205 ns at SS, far from the sign-off figures. Timing
decisions are taken from the sign-off run, and the flow's extracted figures are not used.

Not done: repair on the routed database (the resizer stops with RSZ-0074 on routed nets, so
``ECO_REPAIR`` is 0), a second pass with the slew margin of the route stage, and a denser grid over
the tag SRAMs.

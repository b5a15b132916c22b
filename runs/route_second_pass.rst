Second pass to GDS: slice and cache partitions, top clock tree
===============================================================

Both partitions were rebuilt from their outlines, because scan stitching changed (0c8188c), with the
flow of commit 4132fb7: balanced buffer trees for nets of more than 256 loads, the stronger scan
flops (SDFHx2 to SDFHx4) open to repair, the HB delay cells for hold repair, M5 straps of their own
over the SRAMs, and the slice at a placement density of 0.65 with global route adjustments of 0.30 on
M2 and 0.15 on M3. The cache's routed database then went through the ECO stage of commit 726c0c5.
The slice ran on eight threads, the cache on four.

Slice partition (run 9)
-----------------------

Run 8 had packed the logic below the SRAMs at a density of 0.70 and carried 6,752 hold buffers. Its
worst hold paths ended at the SRAM write data, where the SRAMs ask 55 ps of hold and their clock came
about 60 ps after the registers that write them. Its detailed route had 26,851 markers in the second pass, spread
over M2 to M6. With delay cells, which give about 35 ps at the fast corner where a BUFx2 gives 13 ps,
the clock tree stage needed 3,769 cells in place of 6,454, and the lower density and the M2 and M3
adjustments left more room for pin access.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 14094.     (first pass)
   [INFO DRT-0199]   Number of violations = 2378.
   [INFO DRT-0199]   Number of violations = 0.
   route: 0 violations
   antenna: 0 nets

The first attempt at this detailed route was stopped by the kernel's out-of-memory killer at 19 GB,
in its third pass, while other routes ran beside it, and was started again from the same global
route. The second attempt converged in 56 minutes.

=========================== ============== ==============
Figure                      Run 8          Run 9
=========================== ============== ==============
placement density           0.70           0.65
hold buffers                6,752          4,105
cells                       52,708         50,177
cell area (um2)             7,502          7,363
global route setup (ns)     -0.012         -0.007
markers, first pass         21,793         14,094
markers, second pass        26,851         2,378
markers at the end          stopped        0
=========================== ============== ==============

Sign-off (``signoff run signoff/psu_slice.toml -j 3 --record``): SIGNOFF FAIL with 24 checks passed.
DRC, LVS (traced), routing, equivalence with the synthesised netlist, gate-level simulation,
mutants, IR drop (0.58% on VDD, 0.33% on VSS), power (23.0 mW), clocks (mean latency 0.262 ns, skew
0.056 ns) and the rest pass. The failures are rows of ``signoff/pending``:

.. code-block:: text

   setup/func/SS   -0.006395 ns, head_word[0]$_DFF_P_/QN to beat_data[88]$_DFF_P_/D; 1 of 16631 endpoints miss
   hold/func/FF    -0.000251 ns, fill_data_q[96]$_DFF_P_/QN to u_output.gen_sram[0].u_sram.u_macro/wd_in[96]
   slew/func/SS    16 pins over; worst _70659_/B1 0.3609 ns (at most 0.32)
   registers       2714 of 7883 registers' next states differ from the RTL

The register comparison fails because synthesis merged registers that hold equal values (193 RTL
registers have no partner, among them ``short_value[29]``, whose value equals the other sign bits),
and the registers they feed then differ by name. Synthesis must keep every register, which needs a
new synthesis and a full layout of the slice. The ECO stage ran with repair off on the slice in this
pass, so the setup, hold and slew misses were not repaired on extracted wires.

Cache partition
---------------

The reset register's net of about 2,500 loads had been buffered by repair_design as a chain of 20
buffers (1.17 ns at sign-off). With the tree of ``fanout_tree.tcl`` its worst path had 266 ps of slack
after placement, and it is no longer among the worst paths. The extra M5 straps over the tag SRAMs
brought three straps of each supply over each SRAM in place of one, and IR drop passed. Hold repair
used 1,037 cells in place of 1,524.

The routed database still missed setup by 32 ps at the slow corner, on paths from ``commit_id`` to
the line counters, where global route estimates had shown +1 ps. The ECO stage extracts the routed
database in a session of its own, reads the SPEF back at both corners and repairs on it. Setup
repair resizes only, because the resizer builds its buffer trees from the router's saved guides,
which miss pins on a routed block (RSZ-0074).

.. code-block:: text

   stage 5_3_eco_before  setup_slack_ns_slow -0.032  hold_slack_ns_fast 0.000
   [INFO RSZ-0051] Resized 22 instances: 22 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0049] Cloned 2 instances.
   eco: HB1xp67_ASAP7_75t_L ahead of u_planes.g_component[4].u_sub.mant_3[14]$_DFF_P_/SI, hold slack -0.0242 ns
   eco: 38 cells added, 0 nets to route again
   route: 0 violations
   stage 5_3_eco         setup_slack_ns_slow 0.019  hold_slack_ns_fast 0.004

============================== ============= ============== ==============
Figure                         Limit         Before the ECO After the ECO
============================== ============= ============== ==============
setup slack, func, SS (ns)     0             -0.032         +0.019
hold slack, FF (ns)            0             +0.000         +0.004
pins over the slew limit       0             0              0
static drop, VDD and VSS       1%            passed         0.41%, 0.45%
cells                          57,000        42,329         42,367
============================== ============= ============== ==============

The figures after the ECO are sign-off's (its first run on this database). The hold repair of the
ECO left one scan input 24 ps short, which the stage's own fallback mended with a delay cell. The
stage reported no net to route again, although the repair split nets, so the wires of the split nets
were left to the detailed router, which ended with no marker, and the sign-off routing check (opens
and shorts) passed. Why the stage found no changed net here, when it found 213 on a copy of the
previous database, was not examined.

The first sign-off run on this database failed only on the pending rows that no longer failed
(setup, hold, slew and IR drop). With those rows removed, the full run
(``signoff run signoff/psu_cache.toml -j 6 --record``) ends in SIGNOFF PASS with 27 checks passed:

.. code-block:: text

   SIGNOFF PASS psu_cache: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   figures: ... cell_area_um2=6018.4 wire_length_um=2.4794e+05 power_mw=22.051 period_ns=1.176 setup_slack_ns=0.019192 hold_slack_ns=0.003937

Top clock tree
--------------

The top was taken through its clock tree with the partitions' final views (the cache's from before
its ECO). The partition branches and the top's register tree were padded to a mean arrival of 0.52
to 0.57 ns at the slow corner, but the top's own registers spread from 0.423 to 0.606 ns, and
registers behind clock gates came up to 150 ps after ungated ones of the same unit (the west merge
buffers). Hold repair met 12,446 failing endpoints (worst -0.206 ns at the fast corner) and stopped at
-0.115 ns after about 10,000 delay cells. Global routing then ended with 286 overflowed edges and
stopped (GRT-0116), and was run again with the overflow left to the detailed router. Its estimate
showed -1.818 ns of setup on the attribute data into the cache partition, over a 77 fF wire. The
top's run had not reached detailed routing when this record was written.

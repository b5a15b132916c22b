Clean build C2
==============

Clean build C2 lays out every level again after the beat link change (8cfeb51, six credits and the
slice's credit bypass, the top's own flops in 11 scan chains) and with the cache partition
synthesized under its RTL register names. It started from an empty build folder on a new machine,
since the folder of build C1 was not there, at each level's pinned thread count (slice 8, cache 4,
top 12). The partitions were started together with ``make partition-psu_slice`` and ``make
partition-psu_cache`` at 20:05 UTC, from a working tree whose flow inputs equal those of 8cfeb51.
The commits after it change only documents, the testbench and records.

Both partitions are complete and pass sign-off. The top has been placed and its clock tree built
from their final views, and it has not been routed.

Slice
-----

======================= ================== ==================
Figure                  C1 (ed01080)       C2 (8cfeb51)
======================= ================== ==================
setup, SS (ns)          +0.0318            +0.0284
TNS (ns)                0.000              0.000
hold, FF (ns)           +0.0047            +0.0043
route markers           0                  0
cells at synthesis      41,940             42,193
cells, final            50,334             50,667
cell area (um2)         7,375.8            7,411.5
die (um2)               20,834             20,865
power, workload (mW)    23.02              25.43
static drop, VDD        0.528%             0.577%
sign-off                PASS, 28           PASS, 28
======================= ================== ==================

The slice gains 253 cells at synthesis and 333 after layout, and its outline, which follows its first
synthesis at 54% utilization, is 0.27 um wider (185.760 x 112.320 um, within the goal of 20,900 um2).
Its power and drop come from the new workload run, which is mostly full-rate traffic. The drop is
still within its 1% (0.577% on VDD and 0.370% on VSS). The ECO stage swapped 129 cells to another
threshold, added 120 cells and routed 158 nets again, to +0.028 ns of setup at SS and +0.004 ns of
hold at FF, and its route ended with no marker. The sign-off run (``--record``, ``-j 4``, 45 minutes)
ended SIGNOFF PASS with 28 checks passed (``psu_slice_signoff_c2.txt``). The figures of
``runs/signoff.csv`` for the slice are now this run's. The own checks (``make checks scan-sim
xcheck-netlist``) passed: 0.31% SLVT, 60.1% utilization, every one of the 8 chains shifted (987 or
988 flops), and the four-state check.

Cache partition
---------------

The cache of build C1 was synthesized without RTL register names (``SYNTH_REGISTER_NAMES`` at the
Makefile's default of 0). Generic synthesis then joined the register arrays of the line state
(``u_lines.remaining``, ``count``, ``pending``, ``older``, ``valid``), ``u_misses.entry_count`` and the
line arrays of the four token queues into memories, and named their bits after the first word. Its
first release run's ``rtl`` check found no partner for 2,487 RTL and 2,456 netlist registers, the
first ``u_lines.remaining[255][2]``, and 446 next states differed, while its second run of the same
inputs passed. A comparison that cannot pair those registers by name rests on what the check infers
and samples for them, so the reading here is that the verdict depended on the run. It was not
repeated to show this. The slice had failed the same check the same way until it was set to 1. The
cache is now synthesized with the setting at 1, as the slice and the top are.

The cache synthesized to 39,734 cells (39,501 on C1) with its registers under their RTL names, and
placed with +0.004 ns of setup. Its detailed route ended with no marker after 144 minutes. The ECO
stage swapped 507 cells to another threshold, added 25 and routed 41 nets again. Its route then
stopped in its second iteration on a pin with no access point::

    [ERROR DRT-1231] Pin u_lines.count\[61\]\[1\]$_DFFE_PP_/D does not have access point
    eco: wire of _05958_ removed, pin u_lines.count\[61\]\[1\]$_DFFE_PP_/D has no access point

The stage's retry path removed that net's wires and routed again: 4,034, 230, 159 and then 87 markers,
which stood from the third iteration to the sixtieth. The 87 are 28 shorts, 31 end-of-line
keep-outs, 21 spacing and 7 others, 48 on M2 and 31 on M3. 61 of them lie in one window, x 60 to 80 um
and y 20 to 60 um, just east of the tag SRAM of way 1 (x 56.8 to 62.3 um, y 38.9 to 50.1 um), where
the routed database holds 3,247 cells at 61% of the window's area. The nets most often named are VSS
(17), ``net6403`` (15), ``_28039_`` (13) and ``_28035_`` (10), and the last two are select nets of
``AO32x1`` multiplexers. The stage's first rip round removed the wires of the 67 nets at the markers
and routed them again from the same guides, and ended with the same 87 markers (``route: 87
violations after round 1``). Its second round was running when that session ended.

The ECO stage was then run again from the routed database with new settings (782c2c7): its detailed
route ends after 16 iterations, it makes no rip round, and the corner stage (``flow/py/corners.py``)
gives the nets at the ECO's markers new guides over the box of their pins, widened by two gcells, and
routes them again. The ECO stage's repairs and route were the same as before, iteration for
iteration (507 threshold swaps, 25 cells added, 41 nets, DRT-1231 on the same pin, then 87 markers),
and on its own extraction it read setup +0.040 ns at SS and hold +0.005 ns at FF. The corner stage's
first round replaced the guides of the 67 nets, and its route went 1,275, 53, 16 and 0 markers, so no
second round ran. The final database reads setup +0.041 ns at SS and hold +0.004 ns at FF in the
flow's report, with 42,582 cells.

The sign-off run (``--record``, ``-j 4``, 35 minutes) ended SIGNOFF PASS with 28 checks passed
(``psu_cache_signoff_c2.txt``): setup +0.0406 ns, hold +0.0044 ns, power 22.87 mW, and the ``rtl``
check passed on the netlist with RTL register names. The figures of ``runs/signoff.csv`` for the cache
are now this run's. The own checks passed (``psu_cache_checks_c2.txt``): 1.00% SLVT, 57.3%
utilization, every one of the 8 chains shifted (825 or 826 flops), and the four-state check.
``psu_cache_routed.png`` is the final database of this build.

The ``rtl`` check was then run twice more on the same netlist with other draws, ``signoff run
signoff/psu_cache.toml --only rtl --seed 1`` and ``--seed 2`` (``-j 2`` each, side by side, 16.6
minutes each; ``psu_cache_rtl_seeds_c2.txt``). Both passed, as the ``--record`` run had, with the same
items: the port bits, 321 of 321 outputs, 6,602 of 6,602 registers' next states, clocks and resets,
and 120 of 120 macro inputs proved equal to the RTL. Each run notes that it compared with ``scan_en``
at 0 only and did not compare the eight ``scan_out`` outputs. With the registers under their RTL
names, every register has its partner, where the C1 netlist left about 2,500 on each side without
one.

Both partitions' release runs followed, side by side (``signoff run ... --release -j 4``, the cache
39 minutes and the slice 42): SIGNOFF PASS with 29 checks each, the figures of each equal to its ``--record`` run's
(``psu_cache_release_c2.txt``, ``psu_slice_release_c2.txt``).

Top
---

The top was started at 04:10 UTC from both partitions' final views (``make`` of the outline, then
``make pin-tables`` and ``make cts``, 12 threads). The outline is 552.096 x 271.350 um (149,812 um2),
within the goal of 150,300 um2 (149,811 um2 on C1). The pin table, written again for the
51 scan chains (8bee8fb), adds ``scan_in[48:50]`` and ``scan_out[48:50]`` and moves no other pin.
The placed top has 37,974 cells and +0.002 ns of setup at SS with ideal clocks. Its clock tree
stage ended at 04:54 UTC with 42,973 cells, 3,208 hold buffers, setup -0.042 ns at SS, hold -0.022
ns at FF and 0.107 ns of skew at SS. Its global route stage was not started: the first global route
of the top needs hours on this machine (below), and no stage that starts after about 05:00 UTC can
end within the session.

**First global route.** Before the partitions were finished, a scratch copy of the top was laid out
to its clock tree (8 threads) with views of the cache partition written from the cache's routed
database before its ECO stage. That database's abstract is byte for byte the final one, and only the
timing views differ. The scratch top's first global route of its global route stage had run 41
extra iterations against overflow, taken the non-default rule off 9 clock nets (GRT-0273), and run
23 more, when it was stopped after 96 minutes. A second scratch copy of the same clock tree
database, with ``GRT_SETUP_MARGIN`` = 0 (4 threads), had run 80 extra iterations after 132 minutes
and was still in its first route at the end of the session. So whether the setup repair stops with
GRT-0229 on C2, as it did twice on C1, is not yet known.

To find where the overflow lies, the real top's clock tree database was routed globally by ``make
grt-probe`` (``flow/scripts/grt_probe.tcl``, on a copy of the database, 2 threads), with the stage's
layers (signal M2 to M7, clock M6 and M7), its 0.05 adjustment and 2 congestion iterations, in about
3 minutes (``psu_top_grt_probe_c2.txt``). It ended with 7,919 of overflow: M7 3,303, M6 2,176, M3
1,709, M5 385, M2 235 and M4 111. Its congestion report holds 2,431 edges. Most of the vertical
overflow is 11 nets that cross the cache partition between the spine and the top's cells north of it
(the attribute strip and ``scan_en`` tree buffers there, for instance ``attr_credit``), each on M3
over 189 gcells of no capacity, which is the cache's whole height. The horizontal overflow lies in
the spine, most around the west merge (x 200 to 220 um, y 100 to 160 um).

The probe reads the global router's gcell grid at the centre of each partition: usage equals
capacity on every layer from M2 to M7, M7 included, although the partitions' abstracts obstruct M1
to M6 only and the top's M7 straps cover 10.1% of the cache. With the five partition masters typed
CORE instead of BLOCK for the probe's session (``GRT_PROBE_CORE=1``), M7 over the slices holds 1 of
9 tracks in use and over the cache 6 of 9, M7's resources rise from 1,167,559 to 3,207,465, and the
overflow falls to 5,800 (M7 2,806, M6 2,761, M2 154, M4 79, none on M3 and M5). So the global router
blocks the layer above a hardened block's top obstruction; its code for this was not read. The
756 overflowing edges that are left are all horizontal but one, and lie between x 200 and 240 um
from y 40 to 200 um, where the west slices' east edges (x 208.2 um) meet the west merge and the
cache partition's west edge (x 219.9 um). Neither finding has been turned into a flow change, and
the probe was not taken through the detailed route. A third probe with the partitions typed CORE and
50 congestion iterations (``GRT_PROBE_ITERATIONS=50``, from 05:51 UTC) had run 27 extra iterations by
06:32 UTC and was still running at the end of the session, so freeing M7 alone does not make the
first route short. The scratch route with ``GRT_SETUP_MARGIN`` = 0 had then run 126 extra iterations
in 3 hours 38 minutes.

The first ``make grt-probe`` was started with ``THREADS=2`` on make's command line in the top's own
build folder. Since every stage stamp carries the thread count, make started the top's placement
again at 2 threads, twice over, and both were stopped within seven minutes, before either wrote a
placed database. The placement and clock tree stages were then run again at the level's 12 threads
(05:47 to 06:31 UTC). The new placed database holds the same instances, masters, places and
connections as the first (compared by a script outside the flow), though its bytes differ, and the
new clock tree database gives the same stage summary as the first (above). Later probes ran on a
copy of the database with make's ``-o`` option.

**Fence and clock layers (next session).** The top's placement was made again with the west
merge's beat buffer of ``u_slice2`` fenced into the south centre (``PLACE_FENCES``, c2cc5f4; the
fenced placement was made in a scratch folder from a byte copy of the top's floorplan database and
copied in with its stamps, which equal those that the settings give). The probe's global route of
the placed database then needed 12 extra iterations against 21 (``psu_top_fence_probe_c2.txt``). The
clock tree stage ran again in the top's folder: setup -0.041 ns at SS, hold -0.006 ns at FF, skew
0.077 ns at SS, 4,074 hold buffers, 44,107 cells. The global route stage was started at 09:33 UTC
with the clock nets on M6 and M7; its first route ran 142 extra iterations in 88 minutes, taking the
rule off clock nets in rounds, and was stopped. Probes of the clock tree database
(``psu_top_grt_probe_fence_c2.txt``) put most of the overflow after layer assignment on M6 and M7,
and nine nets between the spine and the attribute strip across ``u_cache``. With the global routes'
clock nets on M4 to M7 (``GRT_CLOCK_LAYERS``) the stage's first route ended with no overflow in 6 min
30 s (12 threads), at -0.102 ns of setup at SS, and its design repair routed with no congestion. Its
setup repair then stopped at its first move with GRT-0229 (gcell 35, 271, an edge usage of 65535), as
on C1, at a worst endpoint of -136.1 ps. The stage was started again with ``GRT_SETUP_MARGIN`` =
-150 ps and ended at 14:41 UTC (``5_1_grt.odb``): setup -0.138 ns at SS (TNS -7.598 ns), hold
-0.002 ns at FF, clock skew 0.131 ns at SS, 45,540 cells with 5,317 hold buffers, and no congestion
after its incremental routes. No detailed route was started in that session.

**Detailed route.** The top's detailed route was started at 15:29 UTC from that database (1c29684, 12
threads, ``DRT_END_ITERATION`` = 8). It went from 46,773 markers after its first iteration to 18,070,
17,274, 7,759, 6,174, 5,473 and 5,125 after its seventh, 20 to 60 minutes an iteration, and used up
to 22.8 GB (``psu_top_route_c2_excerpt.txt``). Run 12 of the C1 RTL, with about 30,000 top cells
against 45,540, had 24,512 markers after its first iteration and 1,880 after its fourth. From the
fifth iteration on the route's processor time was little more than its elapsed time, so a few
regions held most of the work. The machine was replaced in the eighth iteration, so the route wrote
no database and no marker report, and the build folder was lost with it.

Rebuild on a new machine (ac1e0db)
----------------------------------

The build folder was lost with the machine, so both partitions were built again from 4258df8 (20:23
to 22:46 UTC on 2026-12-28, slice 8 threads and cache 4, side by side). Each came out with the
figures of its C2 run above: the slice 50,667 cells, 7,411.5 um2, setup +0.028 ns and hold +0.004 ns
in the flow's final report, its ECO with 129 swaps, 120 cells and 158 nets; the cache 42,582 cells,
setup +0.041 ns and hold +0.004 ns, with the same DRT-1231 pin, the same 87 markers and the same
corner round to none. Their sign-off runs were not repeated on these databases.

While they ran, scratch copies of the top were placed from views that the partitions' placed and
clock tree databases gave (``psu_top_density_c2.txt``). The east merge, the final merge and the output
registers filled the spine east of x 390 um at 0.60 to 0.73 of each 10 um bin, while the spine from x
260 to 390 um stayed empty. The top now places at a density of 0.50 (ac1e0db). With the slice's
global route adjustments (M2 0.30, M3 0.15) as well, the first global route took 47 extra
iterations and spread the clock arrivals over 0.68 ns, so that trial was stopped. The scratch copy at
0.50 was routed in detail (6 threads, 8 iterations): 41,428 markers after its first iteration and
1,386 after its last, against C2's 46,773 and 5,125 after seven. All 1,386 lie in one window, x 200
to 240 um and y 100 to 140 um, where the north-east corner of ``u_slice2`` (x 208 um, y 114 um) meets
the spine and the fence of the west merge's slice 2 beat buffer (x 209.5 to 265 um, y 66 to 116 um);
the nets named are that buffer's ``push_data`` and the buffer trees of its neighbours
(``psu_top_route_d50_scratch.txt``, ``flow/py/marker_map.py``). That corner is the next change to
judge; it has not been made.

The real top then ran at 0.50 through its global route stage (23:39 UTC, 12 threads): 25 extra
iterations in its first route, setup -0.125 ns at SS (TNS -6.494 ns), hold -0.028 ns at FF, skew
0.112 ns at SS, 45,526 cells. Its detailed route was not started, since it could not end within the
session.

**Partitions signed off again.** The sign-off runs of both rebuilt partitions (``--record``, ``-j 3``,
one after the other, 2026-12-29) ended SIGNOFF PASS with 28 checks each and the figures of their C2
runs: the slice setup +0.0284 ns and hold +0.0043 ns, the cache +0.0406 ns and +0.0044 ns
(``psu_slice_signoff_c2_rebuilt.txt``, ``psu_cache_signoff_c2_rebuilt.txt``). ``runs/signoff.csv`` did
not change.

**Detailed route at 0.50 (79f9b6e, run unchanged from 07f0c45).** The real top's detailed route ran
from 02:23 to 05:03 UTC (2 h 37 min, 12 threads, peak 22.2 GB): 44,796 markers after its first
iteration, then 15,632, 14,685, 5,355, 3,612, 2,905, 2,715, 2,589 and 2,448 after its ninth
(``psu_top_route_c2_d50.txt``). 2,431 of them lie at x 196 to 246 um and y 96 to 160 um, most within
10 um of the north-east corner of ``u_slice2`` (208.2, 114.5 um): 1,032 end-of-line keep-outs, 690
shorts and 259 spacing markers, on M2 to M4 mostly; 17 lie in one bin at x 520 to 540 um. ``u_slice2``'s 448 beat pins lie on its north
edge from x 160 to 208 um, and the fence of the west merge's slice 2 beat buffer began 0.2 um east of
the slice's obstruction, so every beat net left the slice northward and turned south round that
corner, while the slice 0 beat buffer, buffer trees and clock cells stood in it: 764 cells (150 um2)
in the boxes of the keep-outs below after the clock tree, 829 after the route.

The ECO stage then started from that route (``psu_top_eco_c2_d50_stopped.txt``): setup -0.131 ns at
SS before its repairs and -12.6 ps after them, at the enable of the final merge's output clock gate
(12 endpoints left), hold +5.0 ps after 426 hold buffers, and its route 20,497 and 12,350 markers
after two iterations. It was stopped at 05:54 UTC, and wrote no database.

**Corner and clock gates (74a5e38, 97b2077).** A scratch placement (3 threads) with the fence moved
to x 214 to 269.5 um and y 62 to 112 um, and keep-outs over the corner's column and the spine's south
edge above it during the second global placement (``PLACE_KEEPOUTS``), held 40 cells in those boxes
after placement and 51 after its clock tree, against the 764 above. Its global route stage stopped
at its first setup move with GRT-0229 (worst endpoint -168.6 ps, the enable of the clock gate of
``u_east_merge.u_buffer0``'s entry 3), so setup moves there now start below -200 ps; the scratch copy
was not routed in detail. Both settings are now the top's (74a5e38).

The stopped ECO's worst path ran from the top's reset register, whose clock comes after the balance
pads at 0.631 ns, across the die (0.76 ns of buffered wire) into a NAND and the enable of
``u_final_merge.u_out``'s clock gate, clocked at 0.389 ns. Each clock gate takes its clock ahead of
its tree, so its enable has about 0.24 ns less of the period than a register's input, and the ECO's
setup repair changes the path's drivers but not the gate at its end. Eleven gates' enables missed
setup at SS on the route's extraction before the ECO. Swapping those gates to the kit's LVT
flavour (same footprint and pins) moved them by 19.6 to 30.7 ps and the port registers' clock
arrivals by under 3 ps (``psu_top_gate_threshold_d50.txt``, on a copy outside the flow). The corner
stage of the top now ends with that step for gates within 10 ps (97b2077, ``ECO_GATE_THRESHOLD``),
which fails where the swaps leave hold below zero or a port register beyond 5% of the period and
worse than before; it failed so on a copy whose ``out_valid`` register was padded 113 ps late.

**Top run of 74a5e38.** The real top was started again from its placement at 14:37 UTC on
2026-12-29 (12 threads). The placed top has 38,045 cells and -0.001 ns of setup at SS. Its clock
tree stage ended with 43,035 cells, 2,838 hold buffers, setup -0.066 ns at SS, hold +0.004 ns at FF
and 0.077 ns of skew at SS. Its global route stage (16:26 UTC) took 15 extra iterations in its first
route, made no setup move, and ended at -0.169 ns of setup at SS and -0.008 ns of hold at FF, with
45,696 cells and 5,319 hold buffers.

Its detailed route (16:26 to 18:20 UTC) went from 34,751 markers after its first iteration to 8,659,
7,627, 893, 433, 316, 237, 228 and 202 after its ninth, against 44,796 and 2,448 before the keep-outs
(``psu_top_route_c2_corner.txt``). 13 markers are left at ``u_slice2``'s corner and 188 of the 202 lie
at x 228 to 234 um and y 146 to 152 um, where the top's cache fill register ``u_fill`` stands with its
gated clock's leaf buffers, hold buffers and wire buffers: 471 cells reach into the 10 x 10 um box
round it (x 226 to 236 um, y 144 to 154 um).

The ECO stage (18:20 to 19:33 UTC, ``psu_top_eco_c2_corner.txt``) repaired from -0.105 ns of setup at
SS and -0.033 ns of hold to +0.006 ns and +0.003 ns at FF on its own extraction, with 212 resized
and 8 cloned cells, 239 hold buffers and 136 threshold swaps, 45,993 cells. Its route went from 5,090
markers to 123 in six iterations and then stopped at a pin with no access point (DRT-1231,
``fill_data[36]``'s scan input). The stage's retry path removed that net's wire and routed again:
5,107 markers after the first iteration and 123 from the 22nd to the 41st. 107 of the 123 lie at the
fill register and 15 at ``u_slice2``'s corner. The corner stage, with the clock gate step now at its
end, was started on that database at 19:33 UTC. ``psu_top_c2_eco.png`` is that ECO database, drawn
by ``flow/py/picture_dump.py`` and ``flow/py/picture_render.py`` (the cells in green): the fenced
beat buffer south of the spine's middle, the corner of ``u_slice2`` free, and the fill register's
cluster at the cache's south-west corner.

The corner stage's first round gave the 69 nets at the 123 markers new guides and routed them
again: 1,106 markers after its first iteration, then 337, 238, 175, 115, 71, 20, 19, 19, 7, 7, 2 and
2 after its thirteenth, when the session's runs were ended at 20:30 UTC (its log, read then). The
stage wrote no database, so its second and third rounds, the clock gate step, the finish stage and
the top's sign-off run are still to come.

Second rebuild on a new machine (146f6e8)
-----------------------------------------

The build folder was lost with the machine again, so both partitions were built a third time from
146f6e8 (01:04 to 05:45 UTC on 2026-12-30, slice 8 threads and cache 4, side by side). Each came out
with the figures of its C2 run: the slice 50,667 cells, 7,411.5 um2, setup +0.028 ns and hold +0.004
ns in the flow's final report, with 0 route markers; the cache 42,582 cells, setup +0.041 ns and hold
+0.004 ns, its ECO with 507 swaps, 25 cells and 41 nets, DRT-1231 on the same pin, 87 markers, and the
corner stage's first round to none. The slice's sign-off run (``--record``, ``-j 3``, 03:56 to 04:43
UTC) ended SIGNOFF PASS with 28 checks and the figures of ``runs/signoff.csv``. The cache's sign-off run
(``--record``, ``-j 3``) was started at 05:45 UTC and its verdict was not read before that machine's
runs ended.

The real top was started at 05:45 UTC from both partitions' final views, with the settings of
146f6e8 (both placement fences): 31,503 cells at synthesis; the first global placement put the 268
fill registers at x 224.5 to 252.6 um and y 147.5 to 154.3 um, and the fence moved them into its box;
37,950 cells after placement, at +0.002 ns of setup at SS with ideal clocks. Its clock tree stage was
running when the session's runs ended, and wrote no database that survived.

Third rebuild on a new machine (0abeecf)
----------------------------------------

The build folder was lost with the machine once more, so both partitions were built a fourth time,
from d128a5e (06:29 to 11:27 UTC on 2027-01-01, slice 8 threads and cache 4, side by side; the
commits since 146f6e8 change documents and comments only). The slice was complete at 09:35 and the
cache at 11:27. Each came out with the figures of its C2 run: the slice 50,667 cells, 7,411.5 um2,
setup +0.028 ns at SS and hold +0.004 ns at FF in the flow's final report, its routes with no marker;
the cache 42,582 cells, 6,047.5 um2, setup +0.041 ns and hold +0.004 ns, its ECO with 507 threshold
swaps, 25 cells added and 41 nets, DRT-1231 on ``u_lines.count[61][1]``'s D pin, 87 markers, and the
corner stage's first round to none (``route: 0 violations after corner round 1``). The own checks
(``make checks scan-sim xcheck-netlist``) passed at both levels: SLVT 0.31% and 1.00%, utilization
60.1% and 57.3%, every chain shifted (8 of 8 at each level), and the four-state check. The slice's
sign-off run (``--record``, ``-j 3``, 09:35 to 10:26 UTC) ended SIGNOFF PASS with 28 checks and the
figures of ``runs/signoff.csv``. The cache's sign-off run (``--record``, ``-j 3``,
11:28 to 12:08 UTC) ended SIGNOFF PASS with 28 checks, setup +0.0406 ns and hold +0.0044 ns, and
the figures of ``runs/signoff.csv``.

While the partitions routed, a scratch copy of the top with both fences was laid out again from
views of the partitions' clock tree databases (3 threads). Its clock tree stage (setup -0.066 ns at
SS, hold +0.004 ns at FF, 43,628 cells, 3,431 hold buffers) and its global route stage (setup -0.190
ns at SS, hold -0.001 ns at FF) gave the figures of the scratch run of 2026-12-30
(``psu_top_fill_fence_c2.txt``). Its detailed route (7 threads) was stopped at 11:28 UTC, 61 minutes
in and still in its first iteration, to free the cores for the real top, so it gives no marker
figures.

The real top was started at 11:28 UTC from both partitions' final views with the settings of
146f6e8 (12 threads): 31,503 cells at synthesis; the first global placement put the 268 fill
registers at x 224.5 to 252.6 um and y 147.5 to 154.3 um, and the fence moved them into its box (6.7%
of it); 37,950 cells after placement, at +0.002 ns of setup at SS with ideal clocks, as on
2026-12-30. Its clock tree stage ended at 12:17 UTC with 43,820 cells, 3,700 hold buffers, setup
-0.026 ns at SS (TNS -0.520 ns), hold +0.004 ns at FF and 0.108 ns of skew at SS (0.558 to 0.666
ns). Its global route stage was started then and was running when the session's runs ended.

Stage times
-----------

The detailed routes took 122.7 minutes in the slice and 144.4 in the cache, against 49.2 and 57.5 on
build C1, with the two levels routing side by side as on C1. This machine's cores ran each route
iteration about 2.5 times slower. The cache's second ECO stage took 1 hour 41 minutes (01:41 to
03:22 UTC, from its stamp to its summary) and its corner stage 42 minutes. The top's first
placement took 10 minutes and its clock tree stage 30, at 12 threads.

Not run yet
-----------

With the settings now in the tree (both placement fences, 146f6e8): the top from its global route
stage on (global route, detailed route, ECO, corner and finish stages), its sign-off run, flat
timing, the top's own checks on its final netlists, the hand-off views and its release run. The last
top that was laid out to GDS and signed off in full is run 16 (e5c67a8), on the RTL before the
six-credit beat link.

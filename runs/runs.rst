Runs
====

Each row is a run that decided something. Slack is the worst at SS, with ideal clocks unless a clock
tree is named, in ns. Hold is at FF. Area is the cell area without macros. Each run was made from the working tree of the commit named,
and "record" is the commit that adds this table.

============================== ========= ========== ======== ======== ======== ========== ====== ========== ==================
Run                            Level     Stage      WNS      TNS      Hold     Overflow   DRC    Area (um2) Commit
============================== ========= ========== ======== ======== ======== ========== ====== ========== ==================
cache first placement          psu_cache place      -0.806   -1977.6  not run  not run    n/a    not kept   a69b0b0
cache three-stage lookup       psu_cache place      +0.003   0.000    not run  not run    n/a    5,715      23cb9df
slice shared product unit      psu_slice place      -0.001   -0.001   not run  not run    n/a    6,581      ed20d36
top with three-beat buffers    psu_top   place      +0.006   0.000    not run  not run    n/a    5,301      record
slice clock tree (run 4)       psu_slice cts        +0.004   0.000    +0.004   not run    n/a    7,407      1c9e785
slice global route (run 5)     psu_slice grt        -0.006   -0.008   +0.002   0          n/a    7,456      1c9e785
slice detailed route (run 6)   psu_slice route      stopped  stopped  stopped  0          23,760 7,460      1c9e785
slice SRAMs on track (run 7)   psu_slice route      -0.004   n/a      +0.002   0          4,859  not kept   a8ec4f7
cache partition to GDS         psu_cache route      -0.021   n/a      +0.004   0          0      6,064      a8ec4f7
cache sign-off run             psu_cache signoff    -0.052   -3.08    -0.0001  n/a        0      6,064      098238d
top global route check         psu_top   place      +0.006   0.000    not run  0          n/a    not kept   098238d
slice SRAM pin halo (run 8)    psu_slice grt        -0.012   n/a      +0.001   0          n/a    7,502      098238d
slice delay cells (run 9)      psu_slice grt        -0.007   -0.034   +0.003   0          n/a    7,363      4132fb7
slice sign-off run (run 9)     psu_slice signoff    -0.0064  -0.006   -0.00025 n/a        0      7,363      4132fb7
cache reset tree               psu_cache route      -0.032   -2.765   +0.000   0          0      6,014      4132fb7
cache ECO and sign-off         psu_cache signoff    +0.019   0.000    +0.0039  n/a        0      6,018      726c0c5
top clock tree, final views    psu_top   cts        +0.017   0.000    -0.087   not run    n/a    6,547      726c0c5
top global route, overflow     psu_top   grt        -1.818   -39.3    -0.140   286        n/a    6,547      de90798
slice register names (run 10)  psu_slice grt        -0.006   -0.034   +0.004   0          n/a    7,350      abbcc36
slice ECO with repair (run 10) psu_slice eco        +0.027   0.000    +0.005   n/a        1,142  not kept   abbcc36
slice sign-off run (run 10)    psu_slice signoff    -0.0047  -0.005   -0.0031  n/a        0      7,350      977641b
top sink groups balanced       psu_top   cts        +0.001   0.000    -0.035   not run    n/a    6,627      1647d87
top global route, wider pins   psu_top   grt        +0.004   0.000    -0.003   0          n/a    6,743      1647d87
top detailed route             psu_top   route      not run  not run  not run  0          0      6,743      1647d87
slice ECO, clock rules off     psu_slice eco        +0.026   0.000    +0.001   n/a        0      7,365      9d25ed4
slice sign-off run (run 11)    psu_slice signoff    +0.0258  0.000    +0.00083 n/a        0      7,365      9d25ed4
top sign-off run (run 8)       psu_top   signoff    -0.0463  -0.373   -0.0431  n/a        0      6,743      4276912
top flat timing (run 8)        psu_top   flat       -0.223   -6.819   -0.043   n/a        n/a    6,743      4276912
top ECO with repair (run 8)    psu_top   eco        +0.021   n/a      +0.005   n/a        4      not kept   9d25ed4
top slew limit, placed (run 9) psu_top   place      +0.003   0.000    not run  not run    n/a    6,030      a283ff8
top clock tree (run 9)         psu_top   cts        +0.012   0.000    -0.004   not run    n/a    7,329      a283ff8
top global route, tree moved   psu_top   grt        -0.000   -0.000   -0.086   0          n/a    not kept   a283ff8
top global route, tree locked  psu_top   grt        +0.002   0.000    +0.004   0          n/a    7,427      6d0b728
top flat timing, GRT (run 9)   psu_top   flat       +0.008   0.000    -0.0055  n/a        n/a    7,427      6d0b728
top detailed route (run 9)     psu_top   route      stopped  stopped  stopped  0          10,981 7,427      6d0b728
top density 0.45 (run 10)      psu_top   place      -0.000   -0.000   not run  not run    n/a    6,022      f15da03
top clock tree (run 10)        psu_top   cts        +0.019   0.000    +0.002   not run    n/a    7,204      f15da03
top global route (run 10)      psu_top   grt        -1.025   n/a      -0.122   0          n/a    not kept   f15da03
top density 0.52, clock tree   psu_top   cts        -0.066   -0.112   -0.026   not run    n/a    not kept   f15da03
top clock tree (run 11)        psu_top   cts        +0.012   0.000    -0.007   not run    n/a    not kept   record
top global route (run 11)      psu_top   grt        -0.485   n/a      -0.549   0          n/a    not kept   record
top cell padding 2, tree       psu_top   cts        -0.001   -0.001   -0.004   not run    n/a    6,680      7aa7eee
top clock tree (run 12)        psu_top   cts        +0.020   0.000    +0.001   not run    n/a    6,460      7aa7eee
top global route, no rule      psu_top   grt        -0.157   -5.304   -0.116   0          n/a    not kept   7aa7eee
top global route (run 12)      psu_top   grt        -0.007   -0.020   +0.005   0          n/a    6,475      7aa7eee
top detailed route (run 12)    psu_top   route      stopped  stopped  stopped  0          4      6,475      7aa7eee
top route, 20 iter. (run 12)   psu_top   route      not run  not run  not run  0          38     6,475      512aa40
top ECO (run 12)               psu_top   eco        -0.001   -0.001   +0.004   n/a        28     6,481      5227fcd
top final (run 12)             psu_top   finish     -0.030   -0.030   +0.004   n/a        28     6,481      5227fcd
top flat timing (run 12)       psu_top   flat       -0.052   -0.052   -0.0058  n/a        n/a    6,481      5227fcd
top sign-off run (run 12)      psu_top   signoff    -0.0310  -0.031   +0.00374 n/a        0      6,481      5227fcd
top ECO (run 13)               psu_top   eco        +0.009   0.000    +0.004   n/a        4      6,485      d15700a
top final (run 13)             psu_top   finish     +0.009   0.000    +0.004   n/a        4      6,485      d15700a
top flat timing (run 13)       psu_top   flat       +0.0085  0.000    +0.0011  n/a        n/a    6,485      d15700a
top sign-off run (run 13)      psu_top   signoff    +0.00854 0.000    +0.00396 n/a        0      6,485      d15700a
top ECO, design pass (run 14)  psu_top   eco        +0.009   0.000    +0.004   n/a        7      6,486      37ba358
top sign-off run (run 14)      psu_top   signoff    +0.00854 0.000    +0.00396 n/a        0      6,486      37ba358
top corner stage (run 15)      psu_top   corners    +0.009   0.000    +0.004   n/a        2      6,486      3f58f07
top keep-outs, layers (16a)    psu_top   corners    n/a      n/a      n/a      n/a        34     n/a        not kept
top via keep-outs (16b)        psu_top   corners    n/a      n/a      n/a      n/a        2      n/a        not kept
top via keep-out round (16c)   psu_top   corners    n/a      n/a      n/a      n/a        1      n/a        c7353dc
top corner round (run 16)      psu_top   corners    +0.009   0.000    +0.004   n/a        0      6,486      e5c67a8
top flat timing (run 16)       psu_top   flat       +0.0085  0.000    +0.0011  n/a        n/a    6,486      e5c67a8
top sign-off run (run 16)      psu_top   signoff    +0.00854 0.000    +0.00396 n/a        0      6,486      e5c67a8
slice, clean build C1          psu_slice signoff    +0.0318  0.000    +0.0047  0          0      7,376      ed01080
cache, clean build C1          psu_cache signoff    +0.0411  0.000    +0.0036  0          0      6,018      ed01080
top global route, C1           psu_top   grt        -0.088   -2.012   -0.010   0          n/a    6,619      78c3103
slice release run, C1          psu_slice signoff    +0.0318  0.000    +0.0047  0          0      7,376      127814e
cache release run, C1          psu_cache signoff    +0.0411  0.000    +0.0036  0          0      6,018      b83efe4
top detailed route, C1         psu_top   route      -0.159   -3.543   -0.033   0          20     6,619      78c3103
slice, clean build C2          psu_slice signoff    +0.0284  0.000    +0.0043  0          0      7,411      8cfeb51
cache ECO, clean build C2      psu_cache eco        n/a      n/a      n/a      n/a        87     n/a        8cfeb51
cache, clean build C2          psu_cache signoff    +0.0406  0.000    +0.0044  0          0      6,047      782c2c7
slice release run, C2          psu_slice signoff    +0.0284  0.000    +0.0043  0          0      7,411      8cfeb51
cache release run, C2          psu_cache signoff    +0.0406  0.000    +0.0044  0          0      6,047      782c2c7
============================== ========= ========== ======== ======== ======== ========== ====== ========== ==================

Run 7 placed the slice SRAMs on the M4 track grid and routed without DRT-0255, but stopped near 5,000
markers. The cache partition routed clean from the same flow and was judged by the sign-off command,
with setup, hold, slew and IR drop failing (record: routed cache partition). Its slack columns before
the sign-off row are the global route estimates. The top global route check is a global route of the
placed top with the old views, to measure the spine: no overflow on any layer, 11% of the tracks
used and 724,910 um of wire. Run 8 of the slice, with a 6 um halo on the SRAM pin edge, did not
converge in detailed routing (26,851 markers in its second pass). Run 9, with delay cells for hold and
a lower density, routed clean, and the cache partition's sign-off run after the ECO stage ended in
SIGNOFF PASS (record: second pass to GDS). The top's global route row is its estimate before repair,
with the partitions' final views, and its slack columns there are before repair.

Run 10 of the slice is the first with synthesis that keeps every RTL register under its RTL name.
Its detailed route converged in 52 minutes (14,678, 2,509, 1,716, 55 markers, then 0). Its ECO stage
with repair on left 1,142 markers, mostly spacing between gated clock roots and the rails, so its
final database is the detailed route with the ECO stage's repair off; the ECO row's slack is the
flow's estimate on extracted wires. The top rows are those of the record on the top level to GDS; its
detailed route converged to no marker after 32 iterations, and its extraction had not run, so its
slack columns have no figure yet.

The detailed route of the slice stopped with DRT-0255 on the pins of two SRAMs, with 23,760 markers at
70% of the first pass. Its record is in the back end document. The records of the other runs are in
this folder: cache lookup timing, slice product unit, top beat buffers, placement of all levels, the
routed cache partition and the second pass to GDS. The layout checks and gate-level results of the
final partitions are the reports that the checks wrote (``*_layout_checks.txt``, ``gate/``).

Run 11 of the slice is run 10's routed database through the ECO stage with repair on and the clock
tree's non-default rules taken off before its route; its sign-off run ends SIGNOFF PASS (record: ECO
stage and sign-off of every level). The top's sign-off row is its first full sign-off run, on run 8
finished with the ECO stage's repair off, and the flat timing row reads the same top netlist with
slice run 11 and the cache; both are in the same record. The top's ECO row gives the resizer's
slack on extracted wires before the ECO's route, which was stopped at 4 markers.

Run 9 of the top is placed again from its floorplan with slice run 11's views and with the top SDC's
slew limit on the design (320 ps, the cells' own), which the partitions' input pins lacked: its
placement repair buffered 1,275 nets with 3,701 buffers, against 608 nets and 1,646 buffers in run
8. Its first global route stage ended with GRT-0116 in the incremental route after the repairs; with
the congestion allowance also on that route (the working tree of a283ff8 with that change), the
stage ended without congestion, but its legalisation had moved 27 clock tree cells and pins of 52
clock nets, and the incremental route laid one of those nets, ``clknet_1_0_0_clk``, mostly on M2 to
M4: the latest register came to 0.708 ns at SS (hold TNS -41 ns, 0.173 ns of skew), so its detailed
route was stopped after two minutes. With the tree's cells locked (6d0b728) the stage ends with
0.091 ns of skew at SS, as before its repairs. The hold column of the clock tree row is the stage's
own figure at FF.

The flat timing row of run 9 is a development run of the flat timing script on the top's netlist and
the global route's parasitics written from that database, with slice run 11 and the cache
(``flat_timing_run9_grt.txt``): setup +8.2 ps at SS and hold +15.1 ps at SS and -5.5 ps at FF (109
endpoints, input ports and slice outputs into the top), against -223.4 ps of setup on run 8's final
layout. Its partition registers were clocked 33 to 36 ps before the top's mean in three of five
partitions, which the ECO stage's branch pads (``flow/scripts/branch_skew.tcl``) address; only the
scan crossings exceeded their outside budget (823.9 ps against 705.6 ps, in func mode, +47.3 ps of
slack).

Run 9's detailed route was stopped in its seventh iteration: its markers went 37,589, 20,371,
20,269, 13,565, 11,965 and 10,981 over the first six, against 26,387, 8,349, 7,329, 1,953, 1,027 and
778 for run 8, at about 15 to 20 minutes an iteration. Where the spine meets the west slices and the
cache (x 170-220 um, y 120-150 um) its cells filled 88% of the area (96% in the fullest 10 um bin),
against 81% in run 8: 60% after global placement at the target density of 0.60, 69% after the
placement repairs (5.8% of it repeaters), and 88% after the clock tree stage, whose hold buffers
took 16.9%. The marker tables of those iterations are in ``psu_top_route_run9_excerpt.txt``.

Run 10 took the placement density from 0.60 to 0.45 and balanced the partition branches with the
middle of each partition view's clock tree path range. The crowded window was 54% full after
placement and 67% after the clock tree (hottest 10 um bin 83.6%, 9,608 hold buffers), but the first
global route needed four rounds of 50 extra iterations and took the non-default rule off clock nets
at the clock root (``clk`` among them) to end without overflow; before its repairs setup stood at
-1.025 ns at SS with 0.200 ns of skew (its global route row gives those figures), and its setup
repair then stopped twice with GRT-0229 (an edge usage of 65535) at the same spine edge, in one
incremental route for all repairs and again with the design repairs routed first. A placement at
0.52 in a folder of its own (the same commit, ``PLACE_DENSITY=0.52`` on make's command line) came to
-0.066 ns of setup after its clock tree, with the window 78.8% full, and its first global route also
took the rule off ``clk``.

Run 11 went back to the density of 0.60 (the working tree of f15da03 with that one setting changed,
which the record commits) and kept the partition branches balanced by their views: after its clock
tree the partitions' registers stood at 0.600 to 0.619 ns against 0.598 ns for the top's, with 0.060
ns of skew. Its first global route ended without overflow and without taking any rule off, but the
clock tree on its routes spread from 0.551 to 1.196 ns at SS (setup -0.485 ns and hold -0.549 ns
before repair; its global route row gives those figures), and its timing repair stopped with
GRT-0229 at another edge (gcell 145, 264). The 0.52 trial was stopped in its first global route,
which had taken the rule off four clock nets in six rounds of extra iterations. Neither run wrote a
database of its global route.

Run 12 came from an analysis of run 11's tree before its hold repair (placement estimates, scan
enable free): 10,761 endpoints missed hold at FF, 6,516 of them scan inputs (worst -40.8 ps), 3,050
top registers fed straight by a partition output (worst -30.6 ps) and 1,195 others. The scan chains
had walked the flops by location, so the bits of the merge entries, each entry behind a clock gate
of its own, alternated in the chains; from run 12 each chain strip is walked in runs of one clock
net (``SCAN_GROUP_BY_CLOCK``). The slices' outputs missed hold by 20 to 31 ps while their inputs had
at least 46 ps of hold and their outputs at least 87 ps of setup, so the slices' registers are now
balanced 40 ps after the top's at SS (``CTS_BRANCH_SKEW_PS``). With both, the clock tree stage's hold
repair found 1,957 misses (run 11: 12,538) and inserted 2,319 hold buffers (run 11: 10,281); the
stage ended with 6,460 um2 of cells (run 9: 7,329) and 0.029 ns of skew at SS, and the crowded spine
window was 72% full after the tree (run 9: 88%; hottest 10 um bin 79.7%, run 9: 96%), with 111 hold
buffers in it (run 9: 2,483).

A trial of the same commit with two sites of padding on every cell in global placement
(``PLACE_GLOBAL_PAD=2`` on make's command line, before the two changes above were in the
settings' final form) left the window 63% full after its tree, but its first global route took the
non-default rule off nine clock nets in the merges and at the clock root and had not ended after
283 extra iterations, so it was stopped (the padding row).

Run 12's first global route (the row without the rule, made before the rule on long clock nets and
the channel path of the repeaters were written) put the west half of the top's tree about 90 ps
late and the attribute registers 150 ps late (0.525 to 0.755 ns at SS): ``clknet_1_0_0_clk``, whose
three ``BUFx12`` loads stood up to 120 um away, lay mostly on M2 to M5 and took 229 to 243 ps. The
global router kept only the nets with the tree builder's non-default rule on the clock layers. With
that rule on every clock net over 50 um (80 nets) the next global route stopped with GRT-0183 (a
heap underflow in its maze route) on a repeater net that crossed the cache, where the repeater meant
for its middle had been legalised to its edge, and so did one with the rule over 100 um. With the
repeaters' path through the channel east of the cache and the rule on the ten clock nets over 100
um (7aa7eee), the first global route ended without overflow after 37 extra iterations at 0.043 ns of
skew (setup -0.065 ns before repair), and the stage ended at -0.007 ns of setup and +0.005 ns of
hold at FF with 58 more hold buffers. That global route was made in a folder of its own and copied
into run 12's folder, whose clock tree is the same file; its detailed route started from there.

Run 12's detailed route, at 12 threads, went 24,512, 8,045, 7,222, 1,880, 1,294, 984 markers over its
first six iterations (run 8: 26,387 to 778, run 9: 37,589 to 10,981), reached 99 after 14, 24 after
26 and 4 after 39, and held 4 (three shorts and a spacing marker on M2 and M3) to its 42nd iteration,
2 hours 50 minutes in. Its 43rd iteration had taken 7 minutes to 90% when the route was stopped for
want of time, so it wrote no routed database (``psu_top_route_run12_excerpt.txt``). The picture of
run 12 after its clock tree stage, ``psu_top_run12_cts.png``, was made by ``make picture`` with
``PICTURE_STAGE=4_cts`` from that database.

Run 12 was then routed again from its global route with the detailed route ending after 20 iterations
(512aa40): the same markers as before to the 20th iteration, 38 after it, in 1 hour 57 minutes at 12
threads (the "20 iter." row). The ECO stage (5227fcd) read the extraction and found setup -0.045 ns
and hold -0.018 ns at SS and -0.015 ns at FF, with the top's registers at 0.483 to 0.549 ns at SS
(mean 0.510 ns, against 0.542 ns on the global routes). By its measure (clock pin plus the middle of
the partition view's tree) every partition's registers came 20.5 to 49.7 ps after the top's mean plus
their plan, so the branch skew step took nine of the tree stage's branch pads out (two each from the
cache and ``u_slice0`` to ``u_slice2``, one from ``u_slice3``) and left them between -7.2 and -0.4 ps.
Setup repair resized 116 cells, 109 of them threshold swaps; hold repair added 63 buffers; 66 cells
were added and 143 nets routed again. The route stood at 10 markers from its 10th to its 20th
iteration, and the two rip rounds, which routed the nets at the markers again, ended at 20 and then
28 markers. All 28 lie within 1.1 um of the north-east corner of ``u_slice2`` (x 206.6 to 207.7 um, y
113.9 to 115.6 um; 17 spacing, 9 shorts, 2 end-of-line, M2 to M6), where the slice abstract's
obstruction ends flush with its north edge and 1.08 um inside its east edge, so that top wires run in
that strip, and the west merge's registers stand just above the corner. The final stage's report
(fill, extraction) gave -0.030 ns of setup at SS, from ``attr_ret_valid`` to the attribute clock gate,
where the ECO's own last summary gave -0.001 ns: the ECO had read its SDC before any wire was
annotated, and the port delays' reference register was another one (corrected in 8732e39, after the
run). Flat timing of the final netlists (``flat_timing_run12.txt``) put every partition within its
plan (slices +30.6 to +37.2 ps after the top's mean at SS against +40, the cache -3.7 ps against 0),
met setup on the ``out_ready`` paths (+19.9 ps) and missed setup by 52.0 ps on ``attr_ret_valid`` and
hold at FF by up to 5.8 ps on 21 cache outputs into top registers; the slices' scan ports stayed over
their outside budget in func mode (779.1 ps against 705.6 ps, +104.9 ps of slack).
``psu_top_run12_final.png`` is run 12's final database, drawn by ``flow/py/picture_dump.py`` and
``flow/py/picture_render.py`` (the commands of ``make picture``, run by hand on
``build/psu_top/6_final.odb``, since a make would now run the ECO stage again): the markers lie where
the dense block of the west merge, between ``u_slice0``, ``u_slice2`` and the cache, meets the
north-east corner of ``u_slice2``.

The sign-off run on run 12 (``psu_top_signoff_run12.txt``, at ``-j 12``, 65 minutes, with the
pending rows of run 8) ended SIGNOFF FAIL with 21 checks passed, drc among them (the deck found
nothing; the route markers are spacing to the slice abstract's obstruction and shorts between top
nets, which the deck does not judge). Hold (+0.00374 ns), port skew, the partition abstracts and the
slice's level now pass, so their run 8 rows went; what fails is setup (-0.0310 ns, one endpoint),
the slew of two scan enable buffer inputs, the routing markers and one short at the corner of
``u_slice2``, and the drop at the partitions' centre nodes (the ``tool:`` rows), each now in a
pending row. The DRC column of that row gives the deck's count.

Run 13 is run 12's detailed route (512aa40) with the ECO and finish stages of d15700a. That ECO
reads its SDC after the first extraction (8732e39), puts a buffer halfway ahead of each input pin
that its design repair leaves over the slew limit, repairs the top's registers that capture from a
partition output within 13 ps of hold at FF with 8 ps more hold uncertainty, and routes to the 40th
iteration without rip rounds. A first attempt (832e465) stopped at its second slew buffer, on
``spine_west_data[335]$_DFF_P_/D``, whose escaped name the database did not find; d15700a maps pins
to instances through the timer. On the extraction before its repairs the stage found setup -0.045
ns at SS, as run 12's did, and hold +0.005 ns at SS and -0.004 ns at FF (run 12's ECO, with the SDC
read before the extraction: -0.018 and -0.015 ns). It took the same nine branch pads out, resized 5
cells and added 11 buffers in
its design repair and 3 slew buffers (``scan_en_tree1_14/A`` at 0.462 ns, ``scan_en_tree1_15/A`` and
``spine_west_data[335]``), resized 115 cells in setup repair (109 threshold swaps), gave 37 registers
the crossing hold uncertainty and added 98 hold buffers; 104 cells were added and 179 nets routed
again. The route went 3,047, 398, 234, 85, 61, 58, 52, 52, 19, 17, 16, 16, 7 markers over its first
13 iterations, 5 from its 16th and 4 from its 35th to its 40th, in 66 minutes at 12 threads; the
4 lie within 1.6 um of the north-east corner of ``u_slice2`` (net20624 and net20627, two repeater
nets along the channel north of the slice, and net22777, a repeater net that runs up the 1.08 um
strip east of the slice's obstruction). Final stage: setup +0.009 ns at SS, hold +0.004 ns at FF,
29,871 cells, 6,485 um2. Three pins of one net are now over the slew limit at SS: net19016, from the
SDFHx1 register ``u_final_merge.out_data_inverted[37]`` to the output buffer ``output19016`` 87 um
east, which the setup repair had given a stronger second load (``out_data_inverted[20]``, SDFHx1 to
SDFHx2) and the route 4.9 um more wire, after the design repair had run.

Flat timing of run 13's final netlists (``flat_timing_run13.txt``) meets setup (+8.5 ps at SS, on
``spine_west_data[335]``; ``attr_ret_valid`` no longer among the five worst) and hold (+1.1 ps at FF,
slice ``beat_data`` into the west merge; the cache outputs no longer miss) in both modes, with every
partition within its planned skew (slices +30.5 to +37.2 ps at SS against +40, the cache -3.7 ps
against 0). It still fails on the 42 slice scan ports whose func-mode outside part is over its budget
(782.0 ps against 705.6 ps, +102.2 ps of slack). The sign-off run on run 13
(``psu_top_signoff_run13.txt``, ``-j 12``, 60 minutes, with run 12's pending rows less the setup row)
ends SIGNOFF OPEN: 25 checks pass, slack (setup +0.00854 ns, hold +0.00396 ns) and the clock checks
among them, and every failing item has a pending row: the slew of net19016's three pins, the 4
routing markers and the M2 short at the corner of ``u_slice2`` (also the short of the LVS trace),
and the drop at the partitions' centre nodes (``tool:`` rows). ``psu_top_run13_final.png`` is drawn
from run 13's final database by the commands of ``make picture``, run by hand.

The ECO's design pass (37ba358) was tried alone on run 13's ECO database in a scratch folder
(``ECO_REPAIR`` = 0, ``ECO_DESIGN_PASSES`` = 1, 10 threads): on the extraction it found one slew
violation, resized one cell and added one buffer, routed 5 nets again (75, 13, then 4 down to 2
markers over 40 iterations, 37 minutes), and its extraction gave no pin over max slew, setup +0.009
ns at SS and hold +0.004 ns at FF. The two markers left are at the same corner of ``u_slice2``
(``net20624`` to the slice's obstruction on M2, ``net21756`` to ``net22777`` on M4). Run 14, the
whole ECO stage of 37ba358 on run 12's route at 12 threads, was started after it; its first pass
repeated run 13's repairs (108 threshold swaps, 104 cells added, 179 nets routed again) and route
(3,047, 398, 234, 85 markers over its first iterations, 4 after its 40th), then its design pass
found the same 3 pins over max slew, resized one cell, added one buffer and routed 5 nets again, whose
route went from 130 markers to 7 and stood at 7 to its 40th iteration (all 7 within 1.6 um of the
same corner). Its extraction gave no pin over max slew, setup +0.009 ns at SS and hold +0.004 ns at FF
(29,872 cells, 6,486 um2; the "design pass" row). Its finish stage (37ba358, run after a8ec22f)
gave the same setup and hold. Its sign-off run (``psu_top_signoff_run14.txt``, ``-j 8``, 70 minutes,
with the pending rows of a8ec22f) ends SIGNOFF FAIL on one item: electrical passes every limit, so its
pending slew row names nothing and must go. Slack passes (setup +0.00854 ns, hold +0.00396 ns, as
run 13). Routing is open with 3 markers (net20624's spacing to ``u_slice2`` on M2, shorts of
``net22871`` to ``push_data[364]`` on M3 and of ``push_data[363]`` to ``push_data[416]`` on M4, all
within 0.3 um of 207.0, 114.5 um) and the LVS trace with those 2 shorts. The drc check passes. The
drop ``tool:`` rows were tried again in this run (signoff 1.6d): the same 2.64% and 2.81% at the
partitions' centre nodes.

Run 15 is run 14's ECO database through the corner stage of 3f58f07 (``flow/py/corners.py``, 12
threads, 56 minutes) and the finish stage of the same commit. Its first round routed the 7 nets at
run 14's 7 markers again with guides widened by 4 gcells round each marker (96, 27, 43, then 1 marker
to the 40th iteration), and its second the one net left, ``net20498`` (16, then 2). The 2 markers
left are that net's M2 spacing to ``u_slice2``'s obstruction; no short is left. The final stage reads
setup +0.009 ns at SS and hold +0.004 ns at FF, as run 14, with the same cells (the stage changes
wires only). Flat timing of its final netlists (``flat_timing_run15.txt``) is within 0.3 ps of run
13's: setup +8.5 ps at SS, hold +1.1 ps at FF, and the same 42 slice scan ports over their func-mode
outside budget (782.7 ps against 705.6 ps). The layout checks, the scan shift simulation of all 48
chains, the four-state check and the hit latency were run on its final netlists
(``psu_top_layout_checks.txt``, ``gate/``). ``psu_top_run15_corner.png`` shows the corner in its GDS
with the 2 markers framed (``flow/py/gds_window.py``). Three other ways of routing that corner again
were tried on run 14's ECO database at 6 threads and not kept; the back end document gives their
figures. Its sign-off run (``psu_top_signoff_run15.txt``, ``-j 11``, 63 minutes,
with this commit's pending rows) ends SIGNOFF OPEN with 27 checks passed, electrical and the LVS
trace among them now: slack (setup +0.00854 ns, hold +0.00396 ns) and drc pass, routing is open with
one marker (``net20498`` to ``u_slice2`` on M2 at 206.880, 113.751 um, where the route's report has
2), and the drop ``tool:`` rows gave the same 2.64% and 2.81%.

Trials 16a to 16c (12 threads, scratch or stopped, none finished or judged) tried temporary
obstructions beside ``u_slice2``'s obstruction during the corner stage's rounds; the back end
document gives their figures. 16a put them on the routing layers from round 1 on run 14's ECO
database, in a form of the stage that was not committed, and stood at 34 markers (stopped). 16b put
them on the via layers from round 1, as ``ECO_CORNER_KEEPOUT_ROUND`` = 1 of the stage of c7353dc
does: rounds 1 and 2 ended at 1 and 2 shorts on M2 just north of the slice's outline (stopped before
round 3). 16c is one round with the via keep-outs on run 15's corner database (the stage of c7353dc
with ``ECO_CORNER_ROUNDS`` = 1 and ``ECO_CORNER_KEEPOUT_ROUND`` = 1, in a scratch folder): 1 short
on M2 at the same place.

Run 16 is run 15's corner database with one more round that takes the via keep-outs and gives the
net at the markers new guides over its pins' box widened by 2 gcells (e5c67a8's stage with one
round and both round settings 1, a scratch session at 12 threads, 34 minutes): ``net20498`` routed
again with no marker from the fifth iteration. Its database became the top's corner database under
the stamp of the committed settings (three rounds, the third with both), and the finish stage of
e5c67a8 ran from it: setup +0.009 ns at SS and hold +0.004 ns at FF, 29,872 cells, as run 15.
``psu_top_run16_corner.png`` shows the corner in its GDS (no marker). Its sign-off run
(``psu_top_signoff_run16.txt``, ``-j 11``, 53 minutes, with e5c67a8's pending rows, the routing
row taken out) ends SIGNOFF OPEN with 28 checks passed: slack (setup +0.00854 ns, hold +0.00396 ns),
routing, the LVS trace, electrical and drc pass, and only the drop ``tool:`` rows are open (the same
2.64% and 2.81%; ``make ir-top-cells`` reads the same 1.31% and 1.92% at the top's own cells,
``psu_top_ir_top_cells_run16.txt``). Flat timing of its final netlists (``flat_timing_run16.txt``)
reads setup +8.5 ps at SS and hold +1.1 ps at FF, with 43 slice scan ports over their func-mode
outside budget (one more than run 15: ``u_slice2/scan_out[7]`` at 706.0 ps against 705.6 ps; 705.1 ps
on run 15). The layout checks, the scan shift simulation of all 48 chains, the four-state check and
the hit latency (35 cycles) pass on its final netlists.

Clean build C1 (``clean_build_c1.rst``) rebuilds every level from a fresh clone into an empty build
folder. Its partitions pass sign-off with 28 checks each (``psu_slice_signoff_c1.txt``,
``psu_cache_signoff_c1.txt``), the slice after a second ECO stage with one design repair on its
extraction (ed01080) for two pins over the slew limit, and the cache after a rebuild from synthesis
in a clean environment (e9d860b), since the first partition step had passed the slice's settings to
it. Their own checks pass (``partitions_checks_c1.txt``). The top of that build placed and built its
tree in 15 minutes, and its global route stage stopped twice in the setup repair's incremental
route with GRT-0229 at gcell 280, 268 of the spine, with the clock nets' non-default rules on
(``psu_top_grt_c1_first.txt``) and off (``psu_top_grt_c1_second.txt``), after a first route with no
overflow that needed 175 extra iterations.

The top of build C1 then took its global route stage with ``GRT_SETUP_MARGIN`` = -100 ps (78c3103),
with no setup move and no fault, and its detailed route went from 27,278 markers to 20 in its 20
iterations (3 h 31 min in the third run; the first was ended by the out-of-memory handler and the
second by the end of a session). Its ECO stage read setup -0.159 ns at SS and hold -0.033 ns at FF on
the routed extraction, inserted 7 slew buffers, 161 hold buffers and 2 clones (158 cells more in all), and its route stayed between
1,897 and 1,864 markers from its fifth to its sixteenth iteration, so it was stopped
(``clean_build_c1.rst``).

Clean build C2 (``clean_build_c2.rst``) lays out every level again after the six-credit beat link
(8cfeb51, ``beat_link_rate.rst``). Its slice passes sign-off with 28 checks
(``psu_slice_signoff_c2.txt``). The cache partition's ECO route stopped on a pin with no access
point, and after the retry its route stood at 87 markers from the third to the sixtieth iteration.
With one corner round that gives the nets at the markers new guides over their pins' box (782c2c7)
it routed to no marker, and the cache passes sign-off with 28 checks (``psu_cache_signoff_c2.txt``);
its ``rtl`` check passed again with two other seeds (``psu_cache_rtl_seeds_c2.txt``). The top was
placed and given its clock tree; a probe of its first global route (``psu_top_grt_probe_c2.txt``)
shows the global router blocking M7 over the partitions.

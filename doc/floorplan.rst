Balsam-PSU floorplan and physical flow
======================================

Balsam-PSU is built as one top level, ``psu_top``, that holds four copies of the slice partition
``psu_slice`` and one cache partition ``psu_cache`` as hard blocks. Each partition is synthesized,
floorplanned and placed on its own, and the top is then placed with the partitions as blocks from
their abstract and timing views.

Flow
----

The flow is a set of make targets that call Yosys and OpenROAD with the project's own scripts. A
level is chosen with ``LEVEL`` (``psu_slice``, ``psu_cache`` or ``psu_top``), and its settings are
read from ``flow/settings/LEVEL.mk``, grouped by stage. Every run uses four threads, a fixed count,
so that a run repeats exactly.

===================== ============================================ =============================
Target                Steps                                        Database
===================== ============================================ =============================
``synth``             read_slang, generic synthesis, DFFHQN         ``1_synth.v``
                      registers, ABC for delay
``floorplan``         link, scan flops, outline and macros, pins,  ``2_floorplan.odb``
                      taps and end caps, power grid
``place``             global placement, scan chains, port buffers, ``3_place.odb``
                      repair, legalisation
``views``             abstract LEF and one Liberty view a corner    ``views/``
``pin-tables``        rewrite the level's pin table                ``flow/pins/LEVEL.tsv``
``ci-flow``           ``psu_slice`` to global placement, then the  ``3_3_place_gp.odb``
                      floorplan check
===================== ============================================ =============================

Databases and logs go to ``build/LEVEL``, with intermediate databases numbered by step. Each stage
keeps a stamp, a hash of the content of its inputs (sources, scripts, the settings that the stage
reads, and the stamp of the stage before). A stage reruns when that hash changes, and a touched but
unchanged file reruns nothing. The clock tree, routing and finishing targets (``cts``, ``route``,
``finish``) are kept in ``flow/backend.mk``, which the Makefile includes, and start from
``3_place.odb``.

Synthesis
~~~~~~~~~

The RTL list is the level's design file (``designs/psu_slice.json``, ``designs/psu_cache.json`` and
``design.json`` for the top). Two kinds of file are substituted. The clock gate wrapper is replaced
by ``flow/cells/psu_clock_gate.sv``, which instantiates ``ICGx1_ASAP7_75t_R`` with ``scan_en`` on
``SE`` and the enable held open while reset is asserted. The behavioural SRAM models are left out,
since the macros come from their Liberty views. At the top the partitions are black boxes with the
ports of their RTL (``SYNTH_BLACKBOXES``), and OpenROAD links them to their abstract and timing views.

Registers are mapped to ``DFFHQNx*``, which has the scan twin ``SDFHx*`` with the same pins plus
``SE`` and ``SI``. ``DFFHQx4`` is never used because it has no scan twin. There is no adder map, and
ABC maps the logic for delay (``flow/yosys/abc_delay.script``, a delay target of 1,000 ps) from the
LVT and RVT libraries. SLVT cells are left to timing repair, within the specification's limit of 25%
of the cells at every level.

Scan
~~~~

``flow/py/scan.py`` swaps every ``DFFHQNxN`` for ``SDFHxN`` of the same Vt right after linking, with
``SE`` on ``scan_en``, so the floorplan is sized with the scan flops. After global placement it cuts
the flops into eight vertical strips of equal count, walks each strip in 10 um bands in alternating
directions, and stitches each strip into one chain from ``scan_in[i]`` to ``scan_out[i]``. With
``SCAN_GROUP_BY_CLOCK`` = 1 (the top, from run 12) each strip is walked in runs of one clock net:
the flops behind each clock gate, and the ungated flops, each as a serpentine of their own, the runs
in the serpentine order of their centres. A shift path between flops behind different clock gates
shares little of the clock tree, and at hold the 5% derate then applies to most of the tree: on run
11's tree, before hold repair, 6,516 of the 10,761 endpoints that missed hold at FF were scan
inputs (worst -40.8 ps), mostly between the entries of the merges, whose bits lie side by side and
alternated in the chains. The chain
ports are those whose ``scan_out`` bit is tied off or open in the netlist, so at the top the
partitions' chains keep their own ports and the top's own registers take the remaining eleven. Both
cells have only ``QN``, so each chain inverts at every flop, which the scan shift simulation must
allow for. All registers are on one clock edge, and no lockup latch is needed.

Floorplan
---------

Partitions
~~~~~~~~~~

A partition's core is sized from its standard cell area, scan flops included, and its macro area at
the specification's starting utilization, 54% for ``psu_slice`` and 52% for ``psu_cache``. The
aspect ratio is a setting. A core margin of 1.08 um holds the pins. The area that sized the core is
kept in the database as the properties ``floorplan_cell_area_um2`` and ``floorplan_macro_area_um2``.

In ``psu_slice`` the three ``fakeram7_64x256`` macros stand in a row along the north edge, which is
the edge away from the pins, spaced evenly and unrotated. Their pins are on the west edge of each
macro in M4, so each macro has its own pin channel on its west side, and the datapath lies between
the macros and the pin edge.

In ``psu_cache`` the four ``fakeram7_64x21`` tag macros form two columns about the centre, the west
column mirrored (MY) and the east column unrotated, so that all pins face a 6 um channel between the
columns where the tag compare is placed.

Every macro has a keep-out halo of 2 um. Tap cell insertion cuts the rows inside the halo, and a
placement blockage covers the macro and its halo, so global placement already leaves it free.

Top
~~~

The top's outline follows from the partitions' outlines and the sizes of the regions between them. The slices stand in
two rows about a horizontal spine. The north row is unrotated and the south row is mirrored (MX), so
that every slice faces the spine with its pin edge, takes its input from the west and sends its
output east. The cache partition sits in the north row between the two north slices, below a strip
for the attribute registers.

============================ =====================================================================
Region                       Size
============================ =====================================================================
west region                  20 um wide and full height, for the input registers, dispatch and
                             configuration
spine                        40 um high between the two rows of slices, full width between the
                             west and east regions
channels beside the cache    12 um, the specification's largest plain channel
attribute strip              6 um above the cache partition
east region                  25 um wide and full height, for the final merge and output registers
============================ =====================================================================

Block corners are placed on a 0.432 um grid across and a 2.16 um grid up, multiples of the site
width and the M5 pitch, and of the row height and the M4 pitch, so that the pins of mirrored copies
stay on the top's tracks.

The west merge's beat buffer of ``u_slice2`` is held in the south centre during global placement, in a
fence from x 214 to 269.5 um and y 62 to 112 um beside ``u_slice2``'s output pins (``PLACE_FENCES``,
``flow/scripts/global_place_fenced.tcl``). With six entries each, the west merge's two beat buffers
crowded the spine where it meets the west slices and the cache. The global placer's own regions
diverge on a level with hardened blocks, so the buffer's cells are placed as usual first, moved into
the fence in the same order, and held there while the rest of the top is placed again. They are
released before legalisation. The placer then puts ``u_slice0``'s buffer beside them, across the
spine's south half.

``u_slice2``'s 448 beat pins lie on its north edge from x 160 to 208 um, so every beat net leaves the
slice northward and turns south round its north-east corner (208.2, 114.5 um) into the fence. Three
keep-outs, hard placement blockages during the second global placement (``PLACE_KEEPOUTS``), keep
cells out of the corner's column (x 209.3 to 214 um, y 100 to 115.56 um), of the spine's south edge
above it (x 190 to 224 um, y 115.56 to 124 um) and of the gap between them and the fence (x 214 to
224 um, y 112 to 115.56 um), so that the turning wires have the corner's tracks and vias. They are
removed after that placement, since the tap and end cells that stand in them would fail the
legality check later. The fence begins 4.7 um east of the slice's obstruction, where it began 0.2 um
east of it before (clean build C2, ``runs/clean_build_c2.rst``).

The cache's 267 fill pins lie on its south edge from x 225 to 251 um. Placed freely, the 268 fill
registers (the cache fill register ``u_fill`` and the slices' fill valid bits, all named ``fill_``)
packed into a band below them, x 224 to 252 um and y 147.5 to 154.4 um, which then held their clock leaf
buffers, hold buffers and wire buffers as well, and most of the top's detailed route markers. A second
fence (``fill_ 224 126 276 154`` in ``PLACE_FENCES``) spreads them over x 224 to 276 um and y 126 to
154 um, under the cache's south edge and into the spine east of it, where the spine is mostly empty
(``runs/psu_top_fill_fence_c2.txt``).

Sizes and margins
~~~~~~~~~~~~~~~~~

A partition's core area is its cell area plus its macro area, divided by the starting utilization.
With an aspect ratio r (height over width) the core width is the square root of the area over r, and
both sides are rounded up to the site width (0.054 um) and the row height (0.27 um). The table gives
the outlines of the current run.

=========== ============ ============ =========== ======== ============= ================
Level       Cells (um2)  Macros (um2) Utilization Aspect   Core (um)     Die (um)
=========== ============ ============ =========== ======== ============= ================
psu_slice   6,218        4,668        54%         0.60     183.3 x 110.2 185.5 x 112.3
psu_cache   5,846        247          52%         1.00     108.3 x 108.3 110.4 x 110.4
=========== ============ ============ =========== ======== ============= ================

The cache partition is square so that it and the attribute strip above it fit the height of the
north row, with a 6 um strip. The strip holds the 283 attribute port registers and
their buffers, about 100 um2 of flops in 660 um2.

The top's width is the sum, from west to east, of the core margin, the west region, a slice, a
channel, the cache partition, a channel, a slice, the east region and the margin, each rounded to the
block grid. Its height is the margin, a slice, the spine, the north row and the margin.

============================== ============== ========================================================
Quantity                       Value (um)     From
============================== ============== ========================================================
die width                      555.12         2.16 + 20 + 185.49 + 11.93 + 110.43 + 11.83 + 185.49 + 25
                                              + 2.16, with rounding
die height                     274.32         2.16 + 112.32 + 41.04 + 116.43 + 2.16, with rounding
spine                          41.04          40 um rounded up to the 2.16 um grid
channels beside the cache      11.93, 11.83   12 um rounded down to the 0.432 um grid
north row                      116.43         the cache partition and the 6 um strip
macro halo, partitions         2.0            pin access and hold buffers at the SRAM pin edge
block halo, top                1.08           four rows, for the end caps beside each block
core margin                    1.08 and 2.16  partitions and top, room for the pin shapes
============================== ============== ========================================================

The die is 2.02 times as wide as it is tall. It is larger than the plan's 464 x 230 um because
every level synthesizes to more cells than its estimate (see Placed timing).

Pins
----

Pin orders are committed tables in ``flow/pins``. Each level has a rule file that lists, in
data-flow order, the ports of each group with its edge, layer, anchor and pitch, and ``pins.py
write`` expands it into the table, one row a port bit. The floorplan places each pin on the nearest
track to the table's position and stops if the table and the netlist differ, or if two pins share a
track. A table position is counted from the west or south end of the edge, back from its east or
north end, or from its middle, so a table survives an outline change that leaves room for its groups.

============ ======== ======== ==================================================================
Level        Edge     Layer    Groups, in order along the edge
============ ======== ======== ==================================================================
psu_slice    south    M5       view link in the west third, fill, clock at the middle, reset,
                               scan, token and consumed links, beat link in the east third
psu_cache    south    M5       lookup and fill links from the west, clock at the middle, reset,
                               scan, token and consumed links towards the east
psu_cache    north    M5       attribute interface, centred
psu_top      west     M4       ``in_``, centred
psu_top      east     M4       ``out_``, centred
psu_top      north    M5       ``attr_``, centred
psu_top      south    M5       ``clk`` at the middle, ``scan_en`` and ``scan_in`` west of it,
                               ``rst_n`` and ``scan_out`` east of it
============ ======== ======== ==================================================================

Pins are two tracks apart (0.096 um on M5 and M4). A missing table is written by the floorplan
stage, and ``make pin-tables LEVEL=...`` rewrites one after a port or outline change.

Layers and power
----------------

Partitions route signals on M2 to M6 and carry their supply pins on M6. The top routes signals on M2
to M7, and M8 and M9 carry only power. Over a partition only M7 is free to the top, and M7 runs north
to south, so every east-west signal of the top crosses in the spine on M4 and M6, with M2 left to the
cells.

================ ======================================================================= =========
Level            Grid                                                                    Pins
================ ======================================================================= =========
partitions       M1 and M2 rails under every row, M5 straps 0.12 um wide every 5.4 um,   M6
                 M6 straps 0.288 um wide every 5.4 um, SRAM M4 bars joined to M5
top              the same rails and M5 and M6 straps in the top's own rows, M7 straps    M9
                 0.544 um every 10.8 um, M8 straps 2 um every 10.8 um, M9 columns of
                 three 2 um straps 5 um apart under each bump, the columns of VDD and
                 VSS alternating 25 um apart, partition M6 pins joined to the M7 straps
================ ======================================================================= =========

The vias between M6 and M7 use a cut pitch of 0.078 um and those between M8 and M9 one of 0.114 um,
because pdngen's default arrays break the V6 spacing rule and the GDS wire check. The kit gives M8
and M9 no resistance, so drop analysis at the top needs their resistance set first (8.4e-3 and
8.9e-3 ohm a square).

Top power grid
~~~~~~~~~~~~~~

The specification allows 3% of static drop on each rail and shares it as 2% for the top and 1% for
each partition, so the top may drop 14 mV of the analysis's 0.7 V. The sign-off analysis takes the
power of the functional workload: 125 mW on the top's VDD, of which each slice takes 23.0 mW and the
cache partition 22.1 mW, all from their own sign-off runs. Each net is fed at 16 um bumps every 50 um
along its M9 columns, VDD and VSS staggered by 25 um, as the plan's bump grid of about 50 um pitch
gives. The analysis ties each partition's current to every one of its M6 supply pin stripes at the
column of the partition's centre (21 stripes of ``u_slice2`` carry 0.9 to 2.5 mA each), so the top's
drop is taken at the partition pins with the partition's own grid ideal. The partition's own drop
(0.53% for the slice) comes on top, within its 1%.

``make ir-grid`` (``scripts/ir_grid.py`` and ``scripts/ir_grid.tcl``) repeats that analysis with the
layers up to each step resistive and those above ideal, so that each step's increase is the share of
the layers it adds. On run 16's layout with its first grid (M8 1.6 um every 21.6 um, one 1.6 um M9
strap under each bump) the worst node was ``u_slice2`` on VDD at 2.64% and ``u_slice1`` on VSS at
2.81%. M8 with its V7 cuts took the largest share: the M7 straps hand their current to M8, which
carries it up to 25 um to the nearest M9 column. M9 took the next, because a single 1.6 um strap of
0.4 ohm a square carried each bump's current 25 um each way. The M6 pin stripes between a partition's
centre and the nearest M7 strap took 3.7 to 5.6 mV.

M8 and M9 carry no signal, so both were widened to the kit's widest strap, 2 um (``MAXWIDTH`` of M8,
and the deck's width rule on both). M8 runs every 10.8 um, which gives 2.5 times the conductance a
micron of die and halves the M7 length between M8 crossings. Each bump now sits over three M9 straps
5 um apart (pdngen drops a strap of one stripe set that lies within about 2 um of a strap of another
set), 12 um in all under the 16 um pad, which gives each column 3.75 times the conductance. M7 and the
partition pins were left as they are: M7 is the top's only signal layer over the partitions, and its
straps already use the widest width of the kit's width table (0.544 um). The same layout with the new
grid built again on a copy (``scripts/ir_regrid.tcl``) reads:

============ ===================== ================= ================= ================= =================
Net, node    Step                  M6 and below      V6                M7                V7, M8, V8, M9
============ ===================== ================= ================= ================= =================
VDD          first grid            3.68 mV           +0.30 mV          +2.70 mV          +11.81 mV
``u_slice2`` new grid              3.68 mV           +0.30 mV          +0.66 mV          +5.64 mV
VSS          first grid            5.35 mV           +0.23 mV          +2.06 mV          +12.01 mV
``u_slice1`` new grid              5.35 mV           +0.23 mV          +0.50 mV          +4.41 mV
============ ===================== ================= ================= ================= =================

============ ============== ============== ============== ==============
Rail         First grid     New grid       Worst node     Top's cells
============ ============== ============== ============== ==============
VDD          2.64%          1.47%          ``u_slice2``   0.44%
VSS          2.81%          1.50%          ``u_slice1``   0.77%
============ ============== ============== ============== ==============

The records are in ``runs/psu_top_ir_grid.txt``. A window of the new grid's M6 to M9 shapes (0 to 300
um by 0 to 150 um) showed no width, spacing or enclosure fault of M8, M9 or V8 in the kit's deck,
beside the same V6 and V7 width classes as the first grid.

Spine tracks
------------

``flow/py/spine.py`` counts, for a cut across the die every 10 um, the nets of the top that have
pins on both sides of the cut, and compares them with the horizontal tracks that the spine offers.
Partition pins count at their position on the block edge, and the top's cells at their placed
location, so the count is taken after global placement and before global routing. It is written to
``build/psu_top/reports/spine_tracks.txt`` by the top's placement stage.

============ ============================================================================
Layer        Horizontal tracks in the 41.04 um spine
============ ============================================================================
M2           1,065, left to the cells of the spine
M4           855
M6           641
M4 and M6    1,496
============ ============================================================================

=========== ======== ===============
Cut x (um)  Nets     Share of tracks
=========== ======== ===============
50          403      27%
140         739      49%
180         1,064    71%
200         1,333    89%
210         1,356    91%
220         1,257    84%
250         1,200    80%
300         1,201    80%
340         1,185    79%
400         800      53%
500         698      47%
=========== ======== ===============

The widest cut is at x = 210 um, just west of the cache partition, where the view bus to the east
slices, the fill bus, the paired output of the west slices and the lookup all cross. Its 1,356 nets
are more than the plan's estimate of about 1,140, and leave 9% of the tracks free. Some of these nets
can cross in the south centre region or the attribute strip, so the figure is an upper bound for the
spine itself. Global routing has not been run yet, and its overflow in the spine is the figure that
decides.

Placed timing
-------------

Placement runs at the slow corner (SS, 0.63 V, 100 C) with the level's functional constraints, which
carry the 35 ps setup uncertainty, the 5% derates and the 10% derate on the typical-only SRAM views.
Clocks are ideal until the clock tree is built. ABC's buffers are removed before global placement,
which is timing-driven but keeps no buffer of its own. Port buffers and ``repair_design`` follow the
scan stitching, then ``repair_timing`` runs once without SLVT cells and, if slack is still negative,
once more with them. The top is timed through the partitions' placed timing views, so its figures
and every figure at the partition ports are estimates until the views come from routed partitions.

========================= ============ ============ ============
Figure                    psu_slice    psu_cache    psu_top
========================= ============ ============ ============
estimate (cells)          25,000       19,000       10,000
first synthesis (cells)   68,905       47,745       45,916
current synthesis (cells) 41,971       44,125       21,244
registers                 7,879        6,543        10,093
clock gates               84           27           22
placed cells              44,103       45,138       24,613
starting utilization      53.9%        52.0%        67.4%
placed utilization        56.1%        54.7%        68.0%
LVT, RVT, SLVT cells      26, 74, 0.1% 22, 78, 0.4% 59, 41, 0.1%
worst setup slack (ns)    -0.001       +0.003       +0.003
total negative slack (ns) -0.001       0.000        0.000
========================= ============ ============ ============

The first synthesis of each level used the RTL as it first elaborated, and the counts dropped as
that RTL was reworked. The current counts are still 1.7, 2.3 and 2.1 times the estimates. At the top
the utilization counts the partitions as macros. Every level is within 0.059 ns of closing at
placement, which is the goal of this round.

============ =================================================================== ======= ========
Level        Worst path, start to end                                            Stages  Slack
============ =================================================================== ======= ========
psu_slice    ``u_fixed.u_long_convert.negative`` to ``long_value[18]``            34      -1.4 ps
psu_slice    ``u_lanes.gen_lane[0].u_fma.product_sum_2[36]`` to                  26      +0.4 ps
             ``u_lanes.gen_lane[0].u_fma.leading_zeros_3[0]``
psu_cache    ``u_planes.out_word[0]`` to ``u_lookup.snapshot_candidates[0]``     24      +2.7 ps
psu_cache    ``consume_to_line[3]`` to itself                                    29      +3.3 ps
psu_top      ``u_final_merge.u_order.read_pointer[0]`` to                        26      +2.7 ps
             ``u_final_merge.out_data_inverted[396]``
psu_top      ``top_rst_n`` to ``u_east_merge.beat_index[1]``                     14      +4.5 ps
============ =================================================================== ======= ========

The long paths of the slice are in the 51-bit integer conversion of the fixed-point stage
(``psu_int_to_fp`` in ``psu_slice_fixed``) and in the FMA's sum and leading-zero stage
(``psu_fma``). Those of the cache partition end in the lookup snapshot (``psu_cache_lookup``) and
in the consumed-message path of the partition's top module, and those of the top start in the order
FIFO (``psu_top_order_fifo``) of the final merge. ``build/LEVEL/reports/place_modules.txt`` groups
the violating endpoints of a run by module, and ``place_paths.txt`` holds the 20 worst paths.

An earlier cache partition RTL missed by far more, which the flow showed before it was changed.

============================================ =============== ===============
Cache partition, worst setup slack (ns)      Earlier RTL     Current RTL
============================================ =============== ===============
after ``repair_design``                      -1.358          -0.411
after ``repair_timing`` without SLVT         -0.806          -0.032
after ``repair_timing`` with SLVT            -0.269          +0.003
============================================ =============== ===============

In the earlier RTL the worst paths ran from the token queues (``psu_cache_tokens``) through the
line table into the miss queue counts (``u_misses.entry_count``) and the line counts
(``u_lines.count``), about 50 stages with nets of 70 to 90 loads. ABC, which sees no wire or fanout
load, had put the longest path of the whole partition at 999 ps. Those runs used ``REPAIR_TNS = 5``
to keep repair short, and the level keeps that setting.

Run record
~~~~~~~~~~

The figures above are from one pass of every level on the same scripts, ``make place views`` for
the partitions and then ``make place`` for the top, at four threads. A pass from synthesis took
6 to 7 minutes for each partition with both running at once, and 6 minutes for the top. The slice
gave the same figures on three passes from the same RTL (44,103 cells, -0.001 ns). The ``ci-flow`` steps
for ``psu_slice`` from an empty build folder took 3 minutes 54 seconds, and the floorplan check
passed on the result. ``signoff run --early`` passed on the ``3_3_place_gp.odb`` of every level
(taps, constraints, exceptions), which is as far as an early run judges.

Three faults of the flow were found and fixed on the way. The buffers of repair first had open
supply pins, which the floorplan check reported, so every stage now runs ``global_connect`` before
it writes. Timing-driven global placement kept the buffers of its virtual
repair, some of them over a macro halo, and now keeps none. The blackboxed partitions reached the
top's netlist with inner parameters, which OpenROAD's Verilog reader refused (STA-0171), so the
synthesis script now strips them.

Floorplan check
---------------

``scripts/check_floorplan.py`` holds a placed database and the level's settings to the floorplan
and scan targets. It runs in an OpenROAD Python session:

.. code-block:: sh

   openroad -python -exit scripts/check_floorplan.py build/psu_slice/3_place.odb flow/settings/psu_slice.mk

============= =========================================================================================
Check         Fails when
============= =========================================================================================
utilization   the starting utilization is more than one point from the setting, or the placed
              utilization is above ``UTILIZATION_MAX``
keep-outs     a row or a cell lies in a macro's halo, or no placement blockage covers it (with
              ``--global``, before legalisation, cells are counted but pass)
macros        a macro is rotated other than ``MACRO_ORIENTS``, leaves the core, is off the
              manufacturing grid or overlaps another
pin sides     a port is not on the edge and layer of the pin table
scan          a register is not a scan flop, a flop is on no chain, or the chain count or a length
              differs from ``SCAN_CHAINS`` and ``SCAN_CHAIN_MAX``
layers        a signal pin or wire is above ``MAX_ROUTING_LAYER``, that setting is above the
              specification's top layer, a strap is above the supply layer, or supply pins are on
              another layer than ``SUPPLY_PIN_LAYER``
supplies      a power or ground pin is not connected
============= =========================================================================================

The check was seen to fail on two deliberately wrong inputs, both kept in ``build/``. The first is the
placed ``psu_cache`` database with one tag macro turned to R90 and moved 4 um east by a short
OpenDB edit (``build/psu_cache/spoiled.odb``). The check exits with 1:

.. code-block:: text

   FAIL  keep-outs    4 macros, halo 2.00 um, 314 cells inside before legalisation, 73 faults
                      (first: row ROW_152_1 enters the halo of u_lookup.g_way\[0\].u_tags.u_macro)
   FAIL  macros       4 macros, orientations MY R0 R90, allowed R0 MY, 1 faults
                      (first: u_lookup.g_way\[0\].u_tags.u_macro is R90)
   2 of 7 checks failed

The second is the correct ``psu_slice`` database from global placement against a copy of its
settings with ``SCAN_CHAINS = 6``, ``CORE_UTILIZATION = 60`` and ``MAX_ROUTING_LAYER = M7``
(``build/psu_slice/wrong.mk``):

.. code-block:: text

   FAIL  utilization  placed 53.8% of 20196 um2, limit 75.0%, starting 53.9% against 60%
   FAIL  scan         8 chains of 984 to 985 flops, 7879 scan flops, limit 6 chains of 1500,
                      1 faults (first: 8 chains, not 6)
   FAIL  layers       signals up to M7, supply pins on M6, grid up to M6, 1 faults
                      (first: MAX_ROUTING_LAYER M7 is above the limit M6)
   3 of 7 checks failed

``make ci-flow`` runs ``psu_slice`` from synthesis to ``3_3_place_gp.odb`` and then this check with
``--global``. The flow itself stops on a constraint that matches nothing (FLW-10), an unconstrained
endpoint once the chains are stitched (FLW-11), a macro that is rotated, leaves the core or overlaps
another (FLW-1 to FLW-3), and a supply pin that is not connected (FLW-4) or a grid that is not whole
(``check_power_grid``).

Open items
----------

The following has not been run or is not met yet.

- The widest cut of the spine uses 91% of its M4 and M6 tracks before routing.
- ``SYNTH_KEEP`` can keep modules as their own netlist modules, and no level uses it yet because every
  level met the goal flat.

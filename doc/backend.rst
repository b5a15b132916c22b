Balsam-PSU clock tree, routing and finishing
============================================

Each partition is taken from its placed database (``3_place.odb``) through clock tree synthesis,
global routing, detailed routing, fill and GDS by the rules in ``flow/backend.mk``, which the
Makefile includes. Every stage loads the slow (SS, 0.63 V, 100 C) and the fast (FF) corner, so setup
and hold are repaired on both, with the level's ``func`` SDC and its derates. Each stage keeps a
content stamp like the stages before it, and the clock tree stamp hashes the placed database itself.

=================== ============================ ================================================
Target              Script                       Database and files
=================== ============================ ================================================
``4_cts.odb``       ``flow/scripts/cts.tcl``     ``4_1_tree.odb`` (tree only), ``4_cts.odb``
``5_1_grt.odb``     ``flow/scripts/route.tcl``   global route and repair on its wires
``5_route.odb``     ``flow/scripts/route.tcl``   detailed route, antenna check
``5_3_eco.odb``     ``flow/scripts/eco.tcl``     net names, repair on the routed database
``5_4_corners.odb`` ``flow/py/corners.py``       the ECO's markers routed again, widened guides
``6_final.odb``     ``flow/scripts/finish.tcl``  fill, ``6_final.def``, ``6_final.v``,
                                                 ``6_final.spef``
``final.gds``       ``flow/py/stream.py``        ``6_final.gds`` streamed from the DEF, copied
``final.def``                                    copy of ``6_final.def``
=================== ============================ ================================================

A level is built with, for example, ``make final.gds LEVEL=psu_slice``. ``BUILD`` may point at
another folder that holds a copy of a placed database, and ``-o BUILD/3_place.odb`` then keeps make
from rebuilding it.

Clock tree
----------

The tree is driven from the ``clk`` pin at the middle of the partition's south edge. Its root buffer
is ``BUFx16f_ASAP7_75t_L``, and the tree uses LVT ``BUFx4``, ``BUFx8`` and ``BUFx12`` buffers, so the
SLVT share of the cells is not touched. Sinks are clustered in groups of at most 20 within 25 um.
The clock gates (``ICGx1_ASAP7_75t_R``, 84 in the slice and 27 in the cache partition) each get their
own subtree below the gate.

Clock nets are routed on M5 and M6 and estimated as M5 wires before routing
(``set_wire_rc -clock -layer M5``). The platform's default clock wire estimate is close to three times
the resistance of M5 and makes the tree look slower than it is.

SRAM clock pins
~~~~~~~~~~~~~~~

The tree builder balances macros on a tree of their own, apart from the registers. The SRAM clock
pins are therefore disconnected before the tree is built and joined to the register tree afterwards.
Each SRAM gets its own ``BUFx16f_ASAP7_75t_L`` beside its clock pin, driven from the net two levels
above the ungated leaf nearest the SRAM (``CTS_SRAM_TAP_LEVELS``). The net is found by walking from
the clock port through tree buffers only, so an SRAM is never placed behind a clock gate. The SRAM
clock pin has 25 fF, which a strong buffer is needed for. The SRAM is then clocked with the early
registers of the tree, which shortens the hold buffering at its inputs (50 ps of hold in the SRAM view,
55 ps with the derate).

Gated and ungated branches
~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree builder pads the root of the ungated registers with delay buffers to match the branches behind
the clock gates. After the tree is built the median arrival of each group is measured at the slow
corner, and the padding buffers at the root are taken off one at a time for as long as that brings
the two medians closer. In the slice one buffer came off, which moved the ungated median from
0.283 ns to 0.269 ns against 0.270 ns for the gated registers.

Insertion delay
~~~~~~~~~~~~~~~

Every partition is built to the same insertion delay, so that the top can clock all partition pins
the same amount early. The figure is the mean arrival at the registers at the slow corner, as the
port budgets of the SDC measure it. A partition whose tree is faster than ``CTS_INSERTION_PS`` gets
root buffers between the clock pin and the tree until it reaches it, so the arrival lies between the
target and one root buffer (about 15 ps) above it. Padding at the root adds the same delay to every
register and to the reference register of the port budgets, so it changes no slack inside the
partition.

Timing after the tree
---------------------

After the tree the SDC is read again with ``::clock_tree_built`` set to 1, so that the port delays
follow the tree to the register nearest the mean arrival. Setup is repaired first without SLVT
cells and then with them if slack is still negative. Hold is repaired with ``scan_en`` released from
its case analysis, because the scan inputs of the ASAP7 scan flops are timed in both modes and the
chains need hold buffers at the fast corner. The repair margins are settings.

Hold repair may use the HB delay cells (``HOLD_CELLS``), which synthesis and the other repairs may
not. HB4xp67 gives about 35 ps at the fast corner in the area of 1.4 BUFx2, which gives 13 ps. The
worst hold paths of the slice end at the SRAM write data, where the SRAM view asks 55 ps of hold, and
with the delay cells the slice needed 3,769 cells after the tree in place of 6,454. Every repair may also upsize the scan
flops to SDFHx2 to SDFHx4 (``REPAIR_CELLS``), since the SDFHx1 that scan stitching gives has a weak
output.

High-fanout nets
~~~~~~~~~~~~~~~~

Before placement repair, every signal net with more than 256 loads (``FANOUT_TREE_MIN``), clock and
tie-off nets aside, gets a balanced buffer tree (``flow/scripts/fanout_tree.tcl``). The loads are
split in halves by location across the longer side of their box until a group has at most 24, each
group gets a BUFx4f at its centre, and the buffers are grouped the same way under BUFx8 until the
driver has at most 24 loads. repair_design alone had buffered the cache's reset net of about 2,500
loads as a chain of 20 buffers, 1.17 ns long. ``scan_en`` gets its tree here as well.

=========================== ============================= ============================================
Setting                     Value                         Use
=========================== ============================= ============================================
``CTS_ROOT_BUFFER``         BUFx16f (L)                   root buffer, and root padding
``CTS_BUFFERS``             BUFx4, BUFx8, BUFx12 (L)      tree buffers
``CTS_CLUSTER_SIZE``        20                            sinks per leaf buffer
``CTS_CLUSTER_DIAMETER``    25 um                         largest leaf cluster
``CTS_SRAM_BUFFER``         BUFx16f (L)                   one for each SRAM clock pin
``CTS_SRAM_TAP_LEVELS``     2                             levels above the nearest ungated leaf
``CTS_INSERTION_PS``        265                           slow-corner mean arrival target
``CTS_SETUP_MARGIN``        20 ps                         setup repair after the tree
``CTS_HOLD_MARGIN``         5 ps                          hold repair after the tree
``HOLD_MAX_BUFFER_PCT``     20 (top 50)                   hold buffers of a repair, share of the cells
``CTS_BRANCH_BUFFER``       BUFx16f (L)                   top partition clock branches
``CTS_BRANCH_STEP``         60 um                         buffer spacing along a branch
``CTS_BRANCH_PAD_BUFFER``   BUFx4 (L)                     branch and group padding
``CTS_BRANCH_TOLERANCE_PS`` 8                             mean arrival window of the branches
``CTS_BALANCE_SINKS``       0 (top 1)                     sink groups balanced by padding
``CTS_PAD_PS``              18 (top 22)                   delay of one pad at SS
``CTS_BALANCE_ROUNDS``      2                             padding rounds of the sink groups
``CTS_REPEAT_UM``           0 (top 100)                   repeaters on longer register tree nets
``CTS_REPEAT_BUFFER``       BUFx12 (L)                    those repeaters
``CTS_REPEAT_CHANNEL_UM``   6 um                          their path in a channel, from a partition
``CTS_BRANCH_SKEW_PS``      none (top: slice 40)          planned skew of partition registers at SS
``SIGNAL_LAYERS``           M2-M6 (top M2-M7)             signal routing
``CLOCK_LAYERS``            M5-M6 (top M6-M7)             clock routing
``GRT_ADJUSTMENT``          0.05                          capacity reduction on the signal layers
``GRT_SETUP_MARGIN``        0 ps (top -100 ps)            setup repair on global route wires
``GRT_HOLD_MARGIN``         5 ps                          hold repair on global route wires
``GRT_SLEW_MARGIN``         15%                           slew and capacitance margin of repair_design
``DRT_END_ITERATION``       64 (top 20)                   detailed route iterations
``GRT_LAYER_ADJUSTMENTS``   none (slice M2 0.30, M3 0.15) further reduction on single layers
``GRT_ALLOW_CONGESTION``    0 (top 1)                     overflow left to the detailed router
``GRT_LOCK_CLOCK_CELLS``    0 (top 1)                     clock tree cells locked in that stage
``GRT_SPLIT_INCREMENTAL``   0 (top 1)                     design and timing repairs routed apart
``GRT_CLOCK_NDR_UM``        0 (top 100)                   clock nets spanning more get the rule
``ECO_REPAIR``              0 (every level sets 1)        repair on the routed database
``ECO_SETUP_MARGIN``        40 ps                         setup margin of that repair
``ECO_HOLD_MARGIN``         5 ps                          hold margin of that repair
``ECO_CROSSING_HOLD_PS``    0 (top 8)                     more hold for registers fed by partition outputs
``ECO_SLEW_BUFFER``         BUFx8_ASAP7_75t_R             buffer ahead of pins left over max slew
``ECO_PORT_SKEW``           0 (top 1)                     pads at early port registers' clock pins
``PORT_SKEW_MARGIN_PS``     10                            margin inside the port window
``ECO_BRANCH_SKEW``         0 (top 1)                     pads early partition clock branches, unpads late ones
``ECO_BRANCH_PADS_MAX``     3                             at most this many pads added to or taken from a branch
``ECO_DRT_END_ITERATION``   DRT_END_ITERATION (top 40)    iterations of the ECO's detailed route
``ECO_RIP_ROUNDS``          2 (top 0)                     rounds that route the nets at markers again
``ECO_DESIGN_PASSES``       0 (top 1)                     design repairs on the ECO's own extraction
``ECO_CORNER_ROUNDS``       0 (top 3)                     marker nets routed again with widened guides
``ECO_CORNER_GUIDE_MARGIN`` 4                             gcells that a guide reaches round a marker
``FILL_CELLS``              FILLER, FILLERxp5 (L, R, SL)  fill
=========================== ============================= ============================================

Routing
-------

Signals are routed on M2 to M6 and clocks on M5 and M6. Global routing reduces the capacity of every
layer by 5% only (``GRT_ADJUSTMENT``). The slice's input link puts about 400 input buffers and their
hold buffers in the south-west corner, next to the view pins, and with the platform's 25% reduction
that corner overflowed while the die as a whole used under a third of its tracks (see the run record).
After global routing, wires are estimated from the routes and setup and hold are repaired again,
then the changed nets are routed incrementally. At the top (``GRT_LOCK_CLOCK_CELLS`` = 1) the clock
tree's cells (every cell that drives a clock net, and the tree's dummy loads) are locked while the
repaired cells are legalised; the partitions leave it off, so that their signed-off databases
rebuild as they were. A clock net with a moved pin is routed again by the incremental route, and on
the top's run 9, where 27 tree cells had moved in that legalisation, it laid ``clknet_1_0_0_clk``
mostly on M2 to M4 instead of the clock layers, which took the latest register from 0.625 ns to
0.708 ns at SS and hold to -0.086 ns at FF (-41 ns in all). That run was stopped before its detailed
route. The incremental route takes the same congestion allowance as the first
(``GRT_ALLOW_CONGESTION``) and says whether it left any. With ``GRT_SPLIT_INCREMENTAL`` = 1 (the
top, from run 10) the slew and capacitance repairs are legalised and routed in an incremental route
of their own before the timing repairs start a second one: with all repairs in one, run 10 stopped
in its first setup repair with GRT-0229, an edge whose usage read 65535 (a count that went below
zero), in the crowded spine. Detailed routing starts only from a global route with no overflow.

The global router kept the tree builder's root nets, which carry its non-default rule
(``CTS_NDR_0``, double spacing), on the clock layers, but laid other clock nets of the tree on the
signal layers: on run 12's first global route ``clknet_1_0_0_clk``, a net of three ``BUFx12`` loads up
to 120 um from its driver and without the rule, lay mostly on M2 to M5 and took 229 to 243 ps at SS,
which put the west half of the top's tree about 90 ps after the rest (0.525 to 0.755 ns), while
``clknet_0_clk`` lay on M6 and M7. With ``GRT_CLOCK_NDR_UM`` set (the top, 100 um), every clock net
without a rule whose pins span more than that (half perimeter) gets ``CTS_NDR_0`` before the global
route; run 12 gave it to 10 nets (at 50 um, 80 nets, its first global route needed over 34 extra iterations against 28 without the rule).

On clean build C1 the first global route routed three clock branch pad nets without the rule that
they carried (GRT-0273), and the first setup repair then stopped with GRT-0229 at gcell 280, 268 of
the spine. A trial stage that took every non-default rule off once the first global route had ended
(5d9abda) stopped in the same way at the same gcell, so the dropped rules are not the cause, and the
trial was not kept. The top's setup repair in this stage now leaves every endpoint above -100 ps
(``GRT_SETUP_MARGIN``, 78c3103). On build C1 its worst endpoint was at -88.5 ps
(``spine_west_data[142]``, captured about 110 ps before its launch on the global routes), so the
stage made no setup move, its hold repair's incremental route ended without the fault, and setup is
repaired by the ECO stage on extracted wires.

ASAP7 has no antenna rules, so ``check_antennas`` runs and finds nothing, and no diode is inserted.

SRAM pins
~~~~~~~~~

``fakeram7_64x256`` has a signal pin on every M4 track of its pin edge (518 pins at 48 nm pitch), each
24 nm tall and 36 nm wide. The floorplan places every SRAM origin on a multiple of 2.16 um in y, which
is the least common multiple of the row height and the M4 pitch, so every pin is centred on an M4
track. In x the pin edge is placed 6 nm past an M5 track, so that no M5 track crosses a pin and the
router does not take M5 vias beside the neighbouring pins. The slice SRAMs also have a 6 um halo on the
pin edge (``MACRO_PIN_HALO``) against 2 um elsewhere, cut from the rows and blocked for placement, so
that the 518 wires can fan out onto M3 and M5 before the first cells.

ECO stage
---------

The last repairs run on the routed database (``flow/scripts/eco.tcl``, stage ``5_3_eco``) on
extracted wires. A written copy of the database is extracted in a second session, because
``extract_parasitics`` rewrites the wires of the database that it runs on, and the SPEF is read back
at both corners, so the stage's figures equal sign-off's. The SDC is read only once that first
extraction is on the timer: its port delays count from the register whose clock arrival lies nearest
the mean when it is read (``at_mean_arrival``), and read at the start of the stage, before any wire
was annotated, it took on run 12 a register that the extraction put at 0.521 ns against the final
stage's 0.550 ns, so that the repairs saw input paths 29 ps better than the final report did
(``attr_ret_valid`` to the attribute clock gate: -1.4 ps against -30.4 ps). With the SDC read after
the extraction (run 13), the stage's setup repair saw that path and the final report and sign-off
gave +0.009 ns. ``repair_design`` runs with a 5% slew margin,
setup repair with ``ECO_SETUP_MARGIN`` (40 ps) and hold repair with ``scan_en`` released. Setup repair
resizes, swaps pins and clones but does not buffer, because on a routed block the resizer builds its
buffer trees from the router's saved guides, which miss pins (RSZ-0074). From run 12 it
also swaps thresholds between LVT and RVT (SLVT stays out): the kit's flavours of a cell differ only
in name and implant layer, so a swapped cell keeps its place and its nets keep their wires. On run
12's global routes the worst setup paths, from ``out_ready`` to the final merge's clock gate
enables, ran through RVT gates. Every net whose pins changed
gets a placement estimate in place of its extraction, since the resizer updates no parasitics there.
Unchanged and threshold-swapped cells are locked during legalisation, the wires of changed nets are
removed, and an incremental global route and a detailed route connect them again. A hold endpoint that repair leaves
gets a delay cell of its own.

``repair_design`` sizes drivers from the timer, which has the extraction, but buffers a long net by
its own estimate, which follows a Steiner tree and not the route round a partition. On run 12 it left
the scan enable net from ``wire22926`` at 0.462 ns of slew at ``scan_en_tree1_14/A``: the net ran 264
um round the east side of the cache to a load 112 um north of its driver. From run 13 each input pin
still over its limit after the design repair gets a buffer (``ECO_SLEW_BUFFER``) halfway between its
driver and itself, moved 1 um outside any partition's placement blockage that the halfway point falls
in; the count of pins read from the report must equal the timer's count of violations, or the stage
stops. On run 13 this placed three buffers (one west of the cache at 217.8, 208.3 um), and no pin of
those nets was over its limit afterwards. The design repair still runs before the route: on run 13 the
setup repair upsized one load of ``net19016`` and the route laid that net 4.9 um longer, which put
three of its pins up to 0.341 ns at SS after the route. From 37ba358, while pins are over max slew on
the stage's own extraction, up to ``ECO_DESIGN_PASSES`` design passes (the top sets 1) run the design
repair and the slew buffers again on that extraction, legalise what they change, remove the changed
nets' wires, route them (incremental global route, then the same detailed route) and extract again;
each pass keeps the route report before it as ``5_3_eco_drc_before_passN.rpt``. Run alone on run 13's
ECO database in a scratch folder (``ECO_REPAIR`` = 0, 10 threads), the pass found one slew violation,
resized one cell and inserted one buffer, routed 5 nets again, and ended with no pin over max slew,
setup +0.009 ns at SS and hold +0.004 ns at FF as before, and 2 route markers in place of 4 (75, 13,
then 4 to 2 over its 40 iterations, 37 minutes): the spacing of ``net20624`` to ``u_slice2`` on
M2 and a short between ``net21756`` and ``net22777`` on M4, at the same corner. The whole stage with
the pass, run on run 12's route as run 14, also ended with no pin over max slew and setup and hold
unchanged, but its pass's route stood at 7 markers at that corner, which the corner stage (below)
took to 2 as run 15.

The partitions' timing views read hold on their outputs better than flat timing of both levels' final
netlists: on run 12 the top register ``fill_word[1]`` had +5.9 ps at FF from the cache's view and
-5.8 ps flat, 11.7 ps apart. With ``ECO_CROSSING_HOLD_PS`` (the top sets 8), the registers of the top
that capture from a partition output within ``ECO_HOLD_MARGIN`` plus that figure at FF get that much
more hold uncertainty on their clock pins (the SDC's hold uncertainty plus 8 ps, set on the pins, which
OpenSTA takes in place of the clock's: a scratch session on run 12 moved ``fill_word[1]`` from +5.93 to
-6.07 ps with 20 ps there) for the hold repairs, and it is taken off again after them; with the 5 ps
margin the repair asks 13 ps of the view. On run 13 that was 37 registers, and flat timing of its
final netlists gave +1.1 ps of hold at FF.

The clock tree's non-default rules (double spacing on the root nets) are taken off every net before
that detailed route. Read back from the routed database, the clock wires were otherwise checked at the
rule's spacing also where their pin access reached the M1 and M2 rails at the default spacing: the
slice's first ECO with repair (run 10) ended with 1,142 markers, 1,031 of them spacing between gated
clock roots and the rails on nets that the ECO had not touched, and 64 iterations did not reduce them.
With the rules taken off (run 11) the same repairs routed with 1,546, 80, 40, 1, 1 and 0 markers.

Before the repairs, ``flow/py/abstracts.py`` compares each partition master in the routed database
with the partition's current abstract (``BLOCK_LEFS``) and writes ``5_2_abstracts.odb``. An abstract
with the same outline and pins but other obstructions replaces the one that the top was routed with,
and the stage's detailed route then checks and repairs the top's wires against it; an abstract with
another outline or other pins stops the stage, because the top must then be placed again. The stage
needs ``ECO_REPAIR`` = 1 to route, and stops otherwise. The check was seen to fail on a copy of the
slice abstract with one pin moved by 48 nm (``abstract: psu_slice FAIL, outline or pins differ``,
exit status 1).

A top wire that overlaps an area that a partition newly obstructs is removed by the same script, so
that the detailed route lays that net again from its guides. On the top's run 8 against slice run
11, whose obstructions begin 72 nm further left, this was one scan net (``net18544``), which jogged
up to 23 nm into ``u_slice3``'s new obstruction at its corner. In the repair ECO before this change,
the route stood at 4 markers from its 35th to its 44th iteration (M2 and M3 shorts among them, at
layers where that net's wire entered the obstruction; the report of those markers was not written,
since the run was stopped), and each late iteration took up to 24 minutes.

The detailed route stops after ``ECO_DRT_END_ITERATION`` iterations (the top sets 40). If markers
remain, the wires of the signal nets that the marker report names are removed and those nets are
routed again from their guides, up to ``ECO_RIP_ROUNDS`` times; the report before each round is kept
as ``5_3_eco_drc_before_roundN.rpt``. Supply nets, cells and obstructions named at a marker are left
as they are. The report's net names were read back against a slice database (names with escaped
brackets found, supply nets left out), and an unknown net name stops the stage. On the top's run 12
the two rounds took its markers from 10 to 20 and then 28, so the top now runs none and lets the route
go to its 40th iteration (run 13: 4 markers from the 35th).

At the top (``ECO_PORT_SKEW`` = 1), ``flow/scripts/port_skew.tcl`` runs first. Port budgets count
from the mean clock arrival of all registers, and the specification keeps the registers on port paths
within 5% of the period of that mean (59 ps). The script finds those registers by a walk from every
port but the clock through combinational cells, up to the first register or partition, measures each
one's arrival at both corners as the SDC's budget helper does, and puts a pad buffer
(``CTS_BRANCH_PAD_BUFFER``) ahead of the clock pins of the registers of each clock net that are early
by more than the window less ``PORT_SKEW_MARGIN_PS`` (10 ps), in up to three rounds. A late register
is only reported. On the top's routed database before the ECO (run 8) it found 10,115 registers on
port paths, five early beyond 49 ps (the attribute handshake registers ``attr_credit``,
``attr_req_valid`` and ``attr_valid`` at -69 ps, ``final_west_credit`` and ``spine_west_credit`` at
-49 ps) and six late beyond 49 ps (at most +50.9 ps).

With ``ECO_BRANCH_SKEW`` = 1 (the top), ``flow/scripts/branch_skew.tcl`` runs next. The clock tree
stage balances each partition's branch with the partition's insertion delay from its own final
report, which is made with a ``BUFx4`` on the partition's clock port, as its SDC says, while the top
drives the pin with a branch of ``BUFx16f``. The slice's timing view, written without that driver,
puts its tree between 203.3 and 278.0 ps (rise, SS) against 232 to 294 ps (mean 267 ps) in its
report. On the global routes of run 9, flat timing (a development run on the global route's
parasitics, ``build/flat_run9_grt``) put the registers of ``u_slice1``, ``u_slice3`` and ``u_cache``
33 to 36 ps before the top's mean, and slice-to-top paths missed hold at FF by up to 4.9 ps. The
script takes each partition's registers to be clocked at its clock pin's arrival plus the middle of
its slow view's clock tree path range (240.6 ps for the slice, 230.2 ps for the cache), and puts pad
buffers (``CTS_BRANCH_PAD_BUFFER``) at the root of each branch whose registers are early by more
than half a pad (``CTS_PAD_PS`` / 2), up to ``ECO_BRANCH_PADS_MAX``. It legalises nothing else: a
detailed placement with every cell locked runs first, because ``insert_buffer`` stopped with a
floating point exception in the detailed placer at the branch roots without one. Tried on run 9's
global route database with its estimates, it found the partitions 30.2 to 38.7 ps early, added 8
pads and left them between -6.7 and +11.5 ps, with setup +0.95 ps at SS and hold +4.75 ps at FF
before any repair. From run 10 the clock tree stage takes the same figure
(``flow/scripts/partition_clock.tcl``), so the ECO's pads are left to what routing changes.

The finish stage extracts the final database and reads the SPEF back at both corners before its
reports, which were on pin loads alone before (the cache's clock mean read 0.205 ns there against
0.267 ns at sign-off).

The stage also renames a net that has a port's name but is not on that port. Scan stitching moves a
chain output port from its tie-off to the last flop of the chain, and where synthesis had shared that
tie-off with other constant inputs (three write data bits of each tag SRAM in the cache partition)
the tie net kept the port's name. ``write_verilog`` then joined it to the port, so the netlist showed
the tie cell and the chain driving ``scan_out[0]`` together.

Corner stage
------------

The top's global route works on gcells of 0.57 um. Along a partition's edge the abstract's
obstruction covers most of a gcell: at the north-east corner of ``u_slice2`` the obstruction ends 36
nm short of the gcell column's east side and 90 nm short of the gcell row's north side, and the
channel north of the slice is full enough that nets from the central column run up the 1.08 um strip
between that obstruction and the slice's outline and turn west there. The global route counted free
tracks in the corner gcell and sent nets through it, and the detailed route, which keeps each net
inside its guides, found no other place for their vias: runs 12 to 14 ended with 4 to 28 markers
within 1.6 um of that corner. Routing the nets at the markers again from the same guides made them
more (run 12: 10, then 20 and 28).

The cause is removed in the abstracts from ab8611f. ``write_abstract_lef`` blocks each layer over the
bounding box of the partition's shapes on it, which ends at the core margin, about 1 um inside the
outline on the sides without pins. ``flow/py/abstract_cover.py`` widens the obstruction of every layer
from M1 to the partition's top routing layer to the whole outline, so that no top wire runs inside a
partition. The pins lie on the outline under the same obstruction as before, so their access is
unchanged. The corner stage stays in the top's flow with its three rounds for markers that the
detailed route and the ECO route may still leave; with none, it writes the ECO's database unchanged.

``flow/py/corners.py`` (stage ``5_4_corners``, after the ECO stage and before the finish stage) reads
the ECO's route report, removes the wires of the signal nets named at each marker, and gives each of
those nets one more guide on every signal layer: the marker's gcell widened by
``ECO_CORNER_GUIDE_MARGIN`` gcells (the default 4, 2.28 um) on each side. The detailed route then lays
them again; every other net keeps its wires and guides. It repeats on the new report up to
``ECO_CORNER_ROUNDS`` times (the top sets 3) while markers remain, keeps each report before a round as
``5_4_corners_drc_before_roundN.rpt``, and writes the database as read with no rounds (the partitions).
An unparsed line of the report, a marker without one box, a net or instance name that is not in the
design, or a named block in an orientation other than R0, MX, MY or R180 stops the stage.

From round ``ECO_CORNER_KEEPOUT_ROUND`` on (the top sets 3; 0, the default, is never) each round also
bars vias beside the obstruction of each hardened block named at a marker. Along each edge of that
obstruction that lies inside the block's outline (so not where the block's pins are), it puts a
temporary routing obstruction on each via layer next to a signal layer that the block obstructs,
over the marker's guide window, as wide as the larger pitch of the via layer's two routing layers
(36 nm on V2, 48 nm on V3 and V4, 64 nm on V5 and V6). A via on the first track beside the obstruction
always breaks the spacing of its enclosure to the obstruction, so the strip bars no legal via, and
wires that pass along that track without a via stay legal. The strips are removed after the round's
detailed route, so the written database has none.

On run 14's ECO database (run 15, 12 threads, 56 minutes), round 1 routed the 7 nets at the 7
markers again (96, 27 and 43 markers over its first iterations, then 1 to its 40th) and round 2 routed
the one net left, ``net20498``, again (16, then 2 to its 40th). The 2 markers left are that net's M2
spacing to ``u_slice2``'s obstruction at 206.874 um, at 113.67 and 113.75 um: a via on the first M3
track east of the obstruction, whose M2 enclosure comes 13 nm from it. No marker is a short.

Three other ways were tried on run 14's ECO database in scratch folders at 6 threads, and not kept.
Each took the gcells beside the markers that a partition obstruction covers in part (three, in the
column at 206.34 to 206.91 um from 112.86 to 114.57 um), put routing obstructions on them and routed
the 27 nets with guides there again:

* a global route of those nets alone (the global router's incremental mode had rerouted none of them,
  ``rerouting 0 nets``), then the detailed route: no marker after 8 iterations, but the nets came 4 to
  90% longer (``u_west_merge.pair_data[35]`` 98.5 to 171.9 um, on a staircase up to 38 um north of its
  pins), and the final stage read setup at -0.032 ns at SS on that net's path;
* the old guides with one more guide over the obstructed gcells widened by 2 or by 6 gcells: the
  detailed route stood at 78 and at 33 markers;
* the same without the obstructions, widened by 4 gcells: 17 markers.

A global route of the whole design with the obstructions, run as the top's stage at 12 threads, gave
the same 1,758 markers after the detailed route's first iteration as the global route of those nets
alone, which suggests that it too routed only the nets without wires; it was stopped at 130 markers.

In each of these the 27 nets' whole wires, about 100 um each, were laid again; the kept way lays again
only the nets at the markers.

The via keep-outs alone were tried three ways after run 15, at 12 threads, and not kept:

* Keep-outs on the routing layers M2 to M6 themselves, one pitch wide, from round 1 on run 14's ECO
  database: the detailed route stood at 34 markers from its fourth iteration, about 20 minutes an
  iteration, since the strips also barred the nets whose guides run up that gcell column (the first
  M3 track is its only free one); stopped in round 1.
* Via keep-outs from round 1 on run 14's ECO database: round 1 cleared every marker at the
  obstruction (94, 28, 38, then 1 by its 33rd iteration), but left one short on M2 at 114.66 um
  between ``net21773`` and ``net22777``, just north of the slice's outline (206.887 to 207.167 um);
  round 2 routed both again and left two shorts there (``net22777`` with ``net21773`` and with
  ``net21767``); stopped before round 3.
* One via keep-out round on run 15's corner database (a scratch session from that database and the
  marker report of its round 2): ``net20498`` no longer met the obstruction, but the round ended
  with it shorted on M2 to ``net21773`` at the same place (15 markers after the first iteration, 2
  through the 35th, 1 at the 40th).

``net21773`` runs on M2 along 114.669 um from 202.077 to 208.125 um, one track above the slice's
outline, and the nets that the rounds lay again cross that track there. ``net20498``'s own guides
beyond the round's window still lead it down into the gcell row of the corner (M4 along 114.0 to
114.57 um from 208.62 um east), although both its pins lie north of the slice (117.52, 118.395 and
214.415, 116.775 um).

From round ``ECO_CORNER_REGUIDE_ROUND`` on (the top sets 3; 0, the default, is never) the nets at the
markers lose all their guides and get one on every signal layer over the bounding box of their pins
on the gcell grid, widened by ``ECO_CORNER_REGUIDE_MARGIN`` gcells (the default 2), and one on the
layer below the signal layers over each pin's gcell, in place of the window round the marker. A pin
or port without a shape stops the stage. For ``net20498`` the box is 116.28 to 216.03 um by 115.14
to 119.70 um, wholly north of the slice.

Run 16 is run 15's corner database with one such round, keep-outs and new guides together: the
stage of this pass with ``ECO_CORNER_ROUNDS`` = 1 and both round settings 1, run in a scratch folder
on run 15's corner database and the marker report of its round 2 (12 threads, 34 minutes). It routed
``net20498`` again: 23, 11, 15 and 10 markers over its first iterations, then none at the fifth, and
no antenna. That database became the top's ``5_4_corners.odb`` under the stamp of the committed
settings (three rounds, the third with keep-outs and new guides), and the finish stage ran from it.
By reading of the script a stage of three rounds in one session gives the same database, since its
first two rounds are run 15's at the same 12 threads and its third starts from their database and
report; that stage has not been run in one session. The final stage reads setup +0.009 ns at SS
and hold +0.004 ns at FF, as run 15, with the same 29,872 cells. The sign-off run of run 16 passes
routing and the LVS trace, and is open only on the drop ``tool:`` rows.

Clock gate thresholds
~~~~~~~~~~~~~~~~~~~~~

Where ``ECO_GATE_THRESHOLD`` is 1 (the top), the corner stage ends with
``flow/scripts/gate_threshold.tcl``: on its own extraction of the corner database, each RVT clock
gate whose enable has less than ``ECO_GATE_MARGIN_PS`` (10 ps) of setup at SS takes the kit's LVT
flavour of the same cell, whose pins and footprint are the same, so no wire moves. A clock gate takes
its clock ahead of its tree, about 0.24 ns before the top's balanced registers, and its enable
carries the top's reset from one register across the die; the ECO's setup repair changes a path's
drivers but not the gate at its end. The LVT gate's setup time at ENA is about 15 ps shorter at SS,
and it passes the clock about 11 ps sooner into its tree. The step prints setup, hold at both
corners and the port registers' offsets from the mean clock arrival before and after the swaps, and
stops the stage where the swaps leave hold below zero or a port register beyond 5% of the period
and worse than before. On a copy of the top's route at 0.50 (before its ECO) it swapped eleven
gates, which gained 19.6 to 30.7 ps each, and moved the port registers' offsets by under 3 ps
(``runs/psu_top_gate_threshold_d50.txt``); on the same copy with the ``out_valid`` register padded
113 ps late it stopped the stage. A level that leaves the setting unset keeps its corner stamp.

Partition clock branches at the top
-----------------------------------

The top's own registers get a tree from ``clock_tree_synthesis`` with the partition clock pins taken
off. Each partition pin then gets a branch of its own from the clock port, with
``CTS_BRANCH_BUFFER`` every ``CTS_BRANCH_STEP`` (60 um) along the spine row (``CTS_BRANCH_Y``). The
partition's registers are clocked the branch delay plus the middle of the clock tree path range of
the partition's slow timing view (``flow/scripts/partition_clock.tcl``: 240.6 ps for the slice,
230.2 ps for the cache). Up to run 9 it was the partition's own mean arrival from its final report
(0.267 ns for the slice), which is measured with a ``BUFx4`` on the partition's clock port, as the
partition's SDC says; the top drives the pin with ``BUFx16f`` branches, and the views, written
without that driver, see the tree about 26 ps faster. On run 9's global routes the partitions'
registers then came 30 to 39 ps before the top's. Branches that arrive early are padded at their
root with ``CTS_BRANCH_PAD_BUFFER`` cells, and the top's register tree is padded at its root, until
every group lies within ``CTS_BRANCH_TOLERANCE_PS`` (8 ps) of the latest one. The clock port's delay
follows its load, and the first root pad moved every branch 45 to 75 ps earlier, so branches and
root are padded in up to four rounds (``flow/scripts/clock_branches.tcl``).

From run 12 the slices' registers are balanced 40 ps after the top's mean at SS
(``CTS_BRANCH_SKEW_PS``, about 23 ps at FF): their delay behind the pin is taken as the view's
middle less that skew. On run 11's tree, before hold repair, the slices' outputs missed hold at FF
by up to 20 to 31 ps (250 to 380 pins a slice), each into a top register with no cell between,
while the slices' inputs had at least 46 ps of hold and the outputs at least 87 ps of setup at SS
(placement estimates). The cache's outputs were at -0.1 ps and its inputs at +25 ps, and the cache
keeps no skew. The ECO stage's branch pads (``flow/scripts/branch_skew.tcl``) use the same delays.
On extracted wires that script pads a partition whose registers are more than half a pad early, and
takes out the tree stage's branch pad next to the first branch buffer of one that is more than half
a pad late, up to ``ECO_BRANCH_PADS_MAX`` (3) times, in one direction a partition. The tree stage
pads in whole pads and left ``u_slice1`` 21 ps after the other slices on run 12 (0.585 ns against
0.560 to 0.564 ns at SS). On run 12's global route database with placement estimates (a scratch
session, not an ECO) the script found ``u_slice1`` +21.6 ps from its plan, took out one pad and
then found it at -3.1 ps; the other partitions lay within half a pad (-3.3 to +6.3 ps).

Sink groups at the top
----------------------

At the top the tree builder makes one tree for the 22 clock gates and one for the ungated registers,
and balances them with delay buffers that it placed mostly on the gates' side. With the partitions'
final views, registers behind the gates (448 bits each in the merges) came up to 150 ps after the
ungated ones at FF, and the ungated registers alone spread from 0.41 to 0.57 ns at SS. Hold repair
then stopped at -0.115 ns after about 10,000 delay cells.

With ``CTS_BALANCE_SINKS`` set (``flow/scripts/clock_balance.tcl``), the builder's delay buffers are
taken out and the registers are split into groups: those behind each clock gate, and those of each
leaf buffer of the ungated tree. A group more than half a pad later than the 80th percentile of the
group means is lifted one level up the tree, unless that makes it later. Every group is then padded
in front of its root pin with ``CTS_BRANCH_PAD_BUFFER`` cells, one for each ``CTS_PAD_PS`` (22 ps at
SS) of difference from the latest group, in ``CTS_BALANCE_ROUNDS`` (2) rounds.

A lift can leave a group's root far from the buffer that now drives it. On run 11,
``clkbuf_1_0_0_clk`` at x = 269 um drove balancing pads at x = 22 um and y = 268 um (100 fF), and
after global routing that net alone took 709 ps at SS. From run 12 (``CTS_REPEAT_UM`` = 100), after
the lifts, every register tree net with a load further than 100 um from its driver along its path
gets ``CTS_REPEAT_BUFFER`` repeaters every 100 um along that path, before the groups are padded. The
path runs across at the driver's height, upright, and across at the load's height; the upright leg
is at the load's x, the driver's x or the middle of a channel beside a partition
(``CTS_REPEAT_CHANNEL_UM``, 6 um from its edge), whichever is shortest without crossing a partition.
A first version went across and then upright at the load's x: the repeaters meant for the middle
of the cache were legalised to its edges, which left a 112 um clock net over the cache, where only
M7 is free of the partition, and the global route with the rule below on it stopped with GRT-0183
(a heap underflow in its maze route) on that net.

========================================== ==================== ====================
Top registers, clock arrival (ns)          tree builder         groups balanced
========================================== ==================== ====================
SS, mean and range                         0.570, 0.423-0.606   0.623, 0.602-0.644
FF, mean and range                         0.349, 0.256-0.407   0.403, 0.386-0.443
partition registers, SS                    0.518-0.534          0.620-0.630
hold slack after the tree's repair, FF     -0.087               -0.035
========================================== ==================== ====================

Hold buffers did not drop (10,217 before, 10,702 after): paths between groups share little of the
tree, and the 5% derate on about 0.4 ns of unshared tree at FF asks for 40 ps on every such path.
The hold repairs of the top may use up to ``HOLD_MAX_BUFFER_PCT`` (50%) of its cells.

Finishing
---------

Every free site is filled with ``FILLER`` and ``FILLERxp5`` cells of the row's threshold voltage
(L, R and SL, since each row carries its own implant), and the tap cells stay as placed. No decap cells are added after routing, because they can break the spacing to routed
wires. The database, the DEF and the netlist are written before parasitics are extracted, since
extraction drops the router's patches. Timing is then reported on extracted wires
(``rcx_patterns.rules``) at both corners.

The GDS is streamed from the DEF by ``flow/py/stream.py`` in KLayout, with the layer map of the
platform's technology file and the kit's cell layouts for every threshold voltage in use. The LEF
files are given by their absolute paths, because the technology file names them relative to the
DEF's folder, and a DEF streamed from another folder would lose its vias. The SRAM macros have no
layout in the kit and stay empty cells.

Layout checks
-------------

``scripts/check_layout.py`` holds a finished level to the layout targets of the specification that
the sign-off command does not judge. It reads the level's database in an OpenROAD Python session,
with the level's settings and its committed pin table, and prints one line a check with the measured
figure and the limit. It exits with 1 when a check fails or cannot be measured, which includes a
missing database, setting, floorplan property or pin table, and a table line that it cannot read.

.. code-block:: sh

   make checks LEVEL=psu_top
   make checks LEVEL=psu_slice CHECK_STAGE=3_place
   make checks LEVEL=psu_top CHECK_PINS=runs/pins/psu_top.tsv

The target reads ``BUILD/6_final.odb`` unless ``CHECK_STAGE`` names another stage, and writes the
results as a table to ``BUILD/reports/checks.txt`` and the measured pin order to ``CHECK_PINS``
(``BUILD/reports/pin_order.tsv`` by default). The rules are in ``flow/checks.mk``.

============= ================================================= ==================================
Check         Measured                                          Fails when
============= ================================================= ==================================
slvt          instances of ``*_ASAP7_75t_SL`` among the         above ``SLVT_MAX_PCT`` (25%)
              standard cells, with taps, fill and decap cells
              left out
utilization   standard cells and taps, plus macros or           above ``UTILIZATION_MAX`` (75% in
              partitions, over the core area, with the          the partitions, 90% at the top),
              starting utilization of the floorplan beside it   or the starting area is not
                                                                recorded
channels      at the top, the free distance from every side of  a plain channel is wider than
              every partition to the nearest partition, the     12 um
              spine or the core edge
spine         at the top, from the highest north edge of the    below ``TOP_SPINE`` (40 um), or
              south row to the lowest south edge of the north   42.16 um or more
              row
aspect        die width over height, with the die's size and    more than 5% from 1 /
              area                                              ``ASPECT_RATIO`` in a partition
                                                                (1.667 slice, 1.000 cache) or
                                                                from 2.0 at the top
pins          edge, layer and centre of every signal pin        a pin is on another edge or layer
                                                                than its table row, is missing on
                                                                either side, or lies out of the
                                                                order of the table's positions
============= ================================================= ==================================

The settings can only tighten the limits of the specification, so a ``SLVT_MAX_PCT`` above 25 is
read as 25 and the channel limit is fixed at 12 um. The regions of the top's own logic are not plain
channels. These are the west and east regions between the outer partitions and the core edge, the
attribute strip above ``u_cache``, and the south centre, the gap between ``u_slice2`` and
``u_slice3`` that lies under the cache partition. Their widths are printed and not judged. The spine
is planned at 40 um and block corners step up by 2.16 um, so it must come out below 42.16 um. The
specification asks for a die about twice as wide as it is tall, and 5% is taken as "about". A
partition outline follows its setting within the rounding of its core to sites and rows (1.651
against 1.667 in the slice).

Checks that make no sense for a level print N/A and do not fail it, which is the case for the
channel and spine checks in a partition (no ``SYNTH_BLACKBOXES``). A level that names partitions and
has no instance of them fails.

Each position in a pin table is counted from the anchor of its group, so the expected position of a
pin depends on the die. Pins of one edge are ordered by their expected positions, and their measured
centres must rise in that order. The measured table has the format of the committed tables, with
every pin anchored at the west or south end of its edge and listed in order along the edge, after a
first line that names the script and the database that wrote it. Given back with ``--pins``, it
passes on its own database.

Negative test
~~~~~~~~~~~~~

``tests/flow/test_check_layout.sh`` (``make check-layout-test``) copies the placed database of every
level to ``build/checks``, shows that each copy passes, and then spoils copies with short OpenDB
edits. Every spoiled copy must exit with 1 and fail exactly the one check below. ``SLICE_DB``,
``CACHE_DB`` and ``TOP_DB`` name other source databases.

================================================= ==================================================
Spoiled copy                                      Failing line
================================================= ==================================================
``psu_slice``, 11,409 cells swapped to SLVT       slvt: 26.00% (11,467 of 44,103 cells), limit 25%
``psu_slice``, ``view_data[5]`` on the north edge pins: view_data[5] is on the north edge, not
                                                  south
``psu_slice``, ``view_data[1:2]`` swapped         pins: view_data[2] lies at 2.268 um, not after
                                                  view_data[1] at 2.364 um on the south edge
``psu_top``, ``u_cache`` moved 4.32 um east       channels: widest 16.254 um between u_cache and
                                                  u_slice0, limit 12 um
``psu_cache``, die 20% wider                      aspect: width over height 1.199, limit 0.950 to
                                                  1.050
``psu_slice``, no ``UTILIZATION_MAX`` setting     utilization: not measured (ValueError:
                                                  UTILIZATION_MAX is not set)
================================================= ==================================================

The test ran in 19 seconds on one core with the slice and cache databases that the back end runs
started from (``build/be_psu_slice``, ``build/be_psu_cache``) and the top's placed database. No level
has a final database yet, so the checks have run on placed databases only, with these figures.

============================== =============== =============== ===============
Check                          psu_slice       psu_cache       psu_top
============================== =============== =============== ===============
SLVT share of cells            0.13%           0.62%           0.07%
utilization, placed (starting) 56.1% (53.9%)   54.4% (51.9%)   68.7% (68.1%)
widest plain channel (um)      N/A             N/A             11.934
spine (um)                     N/A             N/A             41.040
die (um)                       185.49 x 112.32 110.86 x 110.97 552.10 x 271.35
width over height              1.651           0.999           2.035
signal pins                    1,134           666             1,219
pins off their edge or order   0               0               0
============================== =============== =============== ===============

Results
-------

Figures are from the flow's own timing, with placement estimates after the tree and global-route
estimates after global routing. Slack is the worst at each corner over both corners' repairs. The
SRAM views are typical only, so every figure that includes an SRAM path is an estimate.

========================================== ====================== ======================
Figure                                     psu_slice (run 8)      psu_cache
========================================== ====================== ======================
cells after the tree                       52,178 (placed 44,091) 42,652 (placed 40,251)
hold buffers after global route            6,752                  1,524
mean clock arrival after the tree, SS (ns) 0.281                  0.284
setup slack after the tree, SS (ns)        -0.004                 +0.020
hold slack after the tree, FF (ns)         +0.003                 +0.004
global route overflow                      0                      0
setup slack after global route, SS (ns)    -0.012                 -0.021
hold slack after global route, FF (ns)     +0.001                 +0.004
detailed route markers                     not converged          0
setup and hold at sign-off (ns)            not run                -0.052, -0.0001
========================================== ====================== ======================

Run record
----------

The slice was started from a copy of its placed database (worst setup slack -0.001 ns at SS, 44,103
cells) in ``build/be_psu_slice``. Each run below changed one decision.

SRAM clock on a leaf net
~~~~~~~~~~~~~~~~~~~~~~~~

In the first run each SRAM clock pin was joined to the nearest ungated leaf net after the tree. The
nearest leaf driver was 53 to 72 um away, since the ungated registers are few near the SRAM row, and
the SRAM pin came 97 ps after the fill registers that write it:

.. code-block:: text

   21   47.9   26.2   39.7  190.4 ^ clkbuf_leaf_32_clk_regs/Y (BUFx8_ASAP7_75t_L)
             101.8   43.8  234.2 ^ u_output.gen_sram[0].u_sram.u_macro/clk (fakeram7_64x256)
                              -96.2   slack (VIOLATED)
   [INFO RSZ-0046] Found 5884 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 9558 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

Each SRAM was then given its own buffer two levels above the leaf. A ``BUFx4`` there took 60 ps to
drive the 25 fF clock pin (slack -55.6 ps on the same path), so the buffer became a ``BUFx16f``. The
worst hold path then moved off the SRAMs to the scan inputs.

Unbuffered scan enable and the south-west corner
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The next run met timing after the tree (setup -0.011 ns at SS, hold +0.004 ns at FF, 6,572 hold
buffers) and failed global routing at the platform's layer adjustment of 0.25:

.. code-block:: text

   [WARNING GRT-0281] Net scan_en has a large fanout of 7964 terminals.
   Total          2180708        683831           31.36%             6 /  7 / 194
   [WARNING GRT-0704] Try reduce the layer adjustment from 25% to 6%
   [ERROR GRT-0116] Global routing finished with congestion.

All 94 congested gcells lay within 15 um of the south-west corner, where the view link's pins are.
That 15 x 15 um square held 187 um2 of cells, 1,035 of them buffers: the input buffers of the view
link and their hold buffers, because the input registers of the link are clocked about 23 ps after
the reference register of the port budgets at FF, and the minimum input delay is 0. ``scan_en`` had
no buffer at all (40 ns of slew at the scan enables in the placed database).

Three changes followed. ``scan_en`` is buffered before the tree, the delay padding that the tree
builder put at the root of the ungated registers is trimmed to the gated median, and the layer
adjustment was lowered to 0.15. Hold buffers fell to 5,972 and the overflow to 134, still in the same
corner, with the tool now suggesting 0%. At 0.05 the overflow was 0, with 24.3% of the tracks used.

===================================== =============== =============== ===============
Slice                                 SRAM on leaf    scan_en raw,    scan_en tree,
                                                      adjustment 0.25 trim, 0.05
===================================== =============== =============== ===============
hold slack at FF before repair (ns)   -0.096          -0.052          -0.040
hold TNS before repair (ns)           -78.6           -40.5           -29.3
hold buffers                          9,558 (stopped) 6,572           5,972
global route overflow                 not run         194             0
===================================== =============== =============== ===============

SRAM pins in the detailed router
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Detailed routing has not completed. The first attempt stopped at the end of the first pass over the
die, at 70% and 23,502 violations, after 27 minutes:

.. code-block:: text

   Failed to find a path between pin u_output.gen_sram\[0\].u_sram.u_macro/wd_in[87] and source aps:
   ( 309 428 3 ) (Idx) / ( 27930 87996 ) (coords)
   [ERROR DRT-0255] Maze Route cannot find path of net net11895 in worker of routeBox ( 27930 87780 ) ( 31920 91770 ).

Eight nets failed, all at pins on the pin edge of ``u_sram[0]`` and ``u_sram[2]``, none at
``u_sram[1]``. Their guides came along M2 into the 2 um halo and climbed M3 to M4 in the last gcell
beside the macro, so M3 was blocked in the halo on the pin side for a second attempt. The same nets
failed again at the same places (nine nets, 23,760 violations at 70%), so the blockage was taken out
of the script. A region adjustment of the same strip was tried before that and left M2 to M4 with 30
times their real capacity, so that run was stopped at global routing.

The pins of ``fakeram7_64x256`` are 24 nm tall on M4, with their lower edges on multiples of 48 nm from
the macro origin. The M4 tracks of the partition lie at 12 nm plus multiples of 48 nm, and the macros
stand at y = 64.26 um, which is 0.75 of a pitch off that grid. Every SRAM pin is therefore 12 nm off
its nearest M4 track and shares only half its height with a wire on it. The three macros share this,
so it does not by itself explain why ``u_sram[1]`` routes. Its origin (x = 90.018 um) lies 0.1 of a
pitch from the M5 grid, against 0.6 for the other two, which moves the grid's M5 straps in the halo
relative to the pins. The SRAM origins must be placed on a multiple of 48 nm in y (with the row height,
every 2.16 um) and on the M5 grid in x before detailed routing is tried again. That is a change to the
floorplan stage.

RTL freeze
----------

The RTL is frozen at commit 23cb9df, the last change to ``rtl/``. The runs since then called for
changes to the flow only: synthesis keeps every register under its RTL name (abbcc36), the top's
clock tree balances its groups of registers (1647d87), the ECO stage routes its repairs without the
clock tree's non-default rules, takes in changed partition abstracts and pads early port registers
(9d25ed4), its repairs swap thresholds and take branch pads out of late partition branches
(5227fcd, 512aa40), and it buffers long nets left over the slew limit and gives registers fed by
partition outputs more hold margin (d15700a). Later RTL changes need a reason from a report, a
review or a failing test.

Layout pictures
---------------

.. image:: ../runs/psu_slice_routed.png

The routed slice partition, from run 11 (commit 9d25ed4): the three plane SRAMs along the north
edge, with their pin edges facing the two channels between them.

.. image:: ../runs/psu_cache_routed.png

The final cache partition of clean build C2 (commit 782c2c7): the four tag SRAMs at the centre,
with their pin edges facing the channel between the columns.

.. image:: ../runs/psu_top_run13_final.png

The routed top level, run 13 (placement to global route at 7aa7eee, detailed route at 512aa40, ECO
and finish at d15700a): the partitions as blocks and the top's cells in the spine between the slice
rows, the west and east regions and the attribute strip above the cache. Its 4 route markers lie at
the north-east corner of ``u_slice2``, where the west merge's dense block meets the slice.

.. image:: ../runs/psu_top_run16_corner.png

The north-east corner of ``u_slice2`` in run 16's final GDS (window 203.5 to 210.5 um by 110.5 to
117.5 um, M2 blue, M3 green, M4 red, M5 orange, M6 magenta, vias white), drawn by
``flow/py/gds_window.py`` with no marker left to frame: the slice's own wires at the lower left, its
obstruction ending 1.08 um inside its east edge, and the top's wires in that strip and in the
channel above. It was drawn by hand with ``$PYTHON_EXE flow/py/gds_window.py
build/psu_top/6_final.gds psu_top 203.5 110.5 210.5 117.5 runs/psu_top_run16_corner.png
build/psu_top/reports/5_4_corners_drc.rpt``. Run 15's picture of the same window, with its 2
markers framed, is ``runs/psu_top_run15_corner.png``. From ab8611f the partitions' abstracts block
their whole outline, so the top no longer routes in that strip.

Open items
----------

- The top's last judged layout is run 13 (run 12's placement to global route at 7aa7eee and
  detailed route at 512aa40, ECO and finish d15700a; ``runs.rst``). Its sign-off run
  (``psu_top_signoff_run13.txt``) ends SIGNOFF OPEN: setup (+0.00854 ns), hold (+0.00396 ns) and
  the clock checks pass; three pins of ``net19016`` are over the slew limit at SS, and 4 route
  markers and one M2 short remain at the north-east corner of ``u_slice2``.
- The 4 markers of run 13 (run 12's ECO left 28 there) lie within 1.6 um of the north-east
  corner of ``u_slice2``, where the slice abstract's obstruction ends flush with its north edge and 1.08 um inside its east edge, so that top wires run in that
  strip, and where the west merge's dense block stands above the slice: an M2 short between two
  repeater nets that run along the channel north of the slice (``net20624`` and ``net20627``, each
  about 110 um), the spacing of ``net20624`` to the obstruction on M2, and the spacing and
  end-of-line of ``net22777`` (a repeater net that comes up the strip east of the obstruction) to it
  on M6. The ECO's route stood at 4 or 5 from its 16th to its 40th iteration. A trial
  on run 12 that removed the wires of every net whose guides crossed a 2 um window round each of
  the 38 markers of the main route (2,251 nets) had not finished its first iteration after 40
  minutes at 3 threads and was stopped. Not yet repaired: candidates are a global route region
  adjustment or a routing obstruction over the corner, cells or repeaters kept off it, or slice pins
  moved away from the corner, each needing the top placed or routed again.
- ``net19016`` (93.6 um from the SDFHx1 register ``u_final_merge.out_data_inverted[37]`` to the
  output buffer ``output19016``) is at 0.341 ns of slew at SS on run 13. It was under the limit on
  run 12's routed database (88.7 um); the ECO's setup repair upsized its other load and its route
  laid it longer, after the design repair. The ECO's design pass (37ba358) repaired it in a scratch
  run on run 13's ECO database (no pin over max slew, 2 route markers left); no sign-off run has
  judged a database with that pass.
- Flat timing of run 13's final netlists (``flat_timing_run13.txt``) puts every partition within
  its planned skew at both corners (slices +30.5 to +37.2 ps after the top's mean at SS against +40,
  the cache -3.7 ps against 0) and meets setup (+8.5 ps) and hold (+1.1 ps at FF) in both modes.
  The slices' scan ports stay over their outside budget in func mode (up to 782.0 ps against 705.6
  ps, +102.2 ps of slack); their budgets, which sum to the period, were not set again. Their chains
  join the top's scan ports without a register of the top between: on run 13 ``u_slice0/scan_in[7]``
  is driven from the port ``scan_in[7]`` on the south edge, whose SDC gives the outside 470 ps,
  through an input buffer and three ``BUFx16f`` repeaters (``wire22786`` to ``wire22784``, 274 ps at
  SS by the top's own timing), and the repeater net ``net22777`` of that path is one of the nets at
  the markers of ``u_slice2``'s corner. A register of the top between each top scan port and its
  partition chain, near the partition, would split these crossings; it has not been tried.
- A scratch global route of run 12's clock tree database with a region adjustment of 0.6 on M2 to
  M6 in 8 um squares round the four inner slice corners (``set_global_routing_region_adjustment``)
  halved the nets with guides in a 3.5 um square at ``u_slice2``'s corner (220 to 110) but needed
  over 40 extra iterations and left setup at -825 ps on its estimates, against -65 ps without it
  (the same database and settings). It was not taken further.
- In the global route stage's timing repair, runs 10 and 11 stopped with GRT-0229 (an edge usage of
  65535, a count of the incremental global route that went below zero); routing the design repairs
  first (``GRT_SPLIT_INCREMENTAL``) did not avoid it. Run 12, with a tree that needed far fewer
  repairs, did not meet it. Two trial global routes of run 12 stopped with GRT-0183 (a heap
  underflow in the maze route) on a clock net with the non-default rule that crossed the cache; with
  that net's repeaters in the channel beside the cache it did not recur. Clean build C1 met GRT-0229
  again after its first route had dropped three nets' rules (see Routing). Neither fault was reduced
  to a small case.
- Up to run 16 the partitions' timing views carried no ``max_transition`` on their input pins, and
  the limit was set by the top's SDC instead (from 935dd99 the views carry it). In the development flat timing on run 12's global routes every
  partition input crossing but the scan inputs met its budgets (``view_data`` the worst, +367.2 ps
  of slack at SS); in flat timing of run 12's final netlists they all meet their budgets
  (``view_data`` +378.5 ps of slack at SS).
- The top's routed clock tree was faster than its estimate and less even on run 8 (top registers
  0.497 to 0.595 ns at SS after routing, 0.602 to 0.644 ns estimated). In flat timing of run 8,
  ``u_slice3``'s view queue was clocked at 0.507 ns against 0.591 ns at the top's launching
  register. On run 12's extraction the top's registers lay between 0.483 and 0.549 ns at SS, and
  its partitions' branches came 20.5 to 49.7 ps late by the ECO's measure, which took nine pads
  out; the ECO stage pads early port registers, pads early partition branches and unpads late
  ones, but does not rebalance the tree.
- The ECO stage's rip rounds ran on run 12 and made the markers more (10, then 20, then 28); the
  top runs none since d15700a. The removal of wires that enter a new partition obstruction has still
  not run on a design that needed it.
- Since 7aa7eee the partitions' stamps no longer match from their outline stage on
  (``flow/py/scan.py``, ``flow/scripts/global_place.tcl`` and ``flow/scripts/route.tcl`` changed, and
  the stages' settings gained ``PLACE_GLOBAL_PAD``, ``SCAN_GROUP_BY_CLOCK``, ``CTS_REPEAT_UM`` and
  ``GRT_CLOCK_NDR_UM``, all 0 for the partitions, which by reading of the scripts should give the same results; the
  global placement gains padding arguments of 0): a make of a partition would redo it from its
  outline, which was not run. Before that, the slice's global route
  stamp no longer matched its inputs, since ``flow/scripts/route.tcl`` changed (6d0b728, f15da03). With the slice's settings (``GRT_ALLOW_CONGESTION``,
  ``GRT_LOCK_CLOCK_CELLS`` and ``GRT_SPLIT_INCREMENTAL`` all 0) the stage runs the same commands as
  before, but that was not confirmed by running it: a make of the slice would redo its global and
  detailed route. Its ECO and finish stages were run again with the ECO script of 07250bc (since
  then the script gained the branch pads of 84a1c7b, which the slice leaves off) and gave the same
  DEF, netlist and SPEF as run 11 (but for the SPEF's date line). The new GDS differed from the
  signed-off one from its 18th byte, where the stream's date stands, and was not compared further;
  the signed-off GDS was put back, since the sign-off record names its hash, and the DEF that both
  are streamed from is the same.
- The sign-off drop check gives each partition one node at its centre that carries the
  partition's whole current, so the top's drop reads 2.64% (VDD) and 2.81% (VSS) there, against
  1.31% and 1.92% at the top's own cells in the same run (``make ir-top-cells``, runs 13 and 15); the partitions'
  own drops are 0.53% (slice) and 0.45% (cache). No analysis with the partitions' current spread
  over their supply pins has been run.
- The cache was not rebuilt with this pass's flow: its stage stamps no longer match (synthesis
  settings and the ECO script changed since its signed-off run), and its signed-off database is the
  one of commit 726c0c5. Its synthesis alone was run again from the working tree of the commit
  that adds this sentence, into a scratch folder (``make LEVEL=psu_cache`` of the netlist, with
  ``SYNTH_REGISTER_NAMES`` 0 for the cache): the netlist was byte for byte the signed-off one. The
  stages after it were not run again.
- The top's corner database of run 16 was made by one round in a scratch session from run 15's
  corner database, not by the three-round stage that its stamp stands for (corner stage above); a
  make from a clean build runs the three rounds in one session, which has not been run.
- Neither partition has a corner stage stamp (the stage came after their signed-off runs), so a
  make of either would also run that stage, which with no rounds writes the database as read, and
  the finish stage after it.
- The cache's ECO stage found no net to route again, although its repairs split nets. The detailed
  router and the sign-off routing check found nothing wrong, but the reason was not examined.
- A detailed route of the slice takes up to 19 GB, and its ECO stage 20 GB, so at most one of them
  runs beside the top's.
- Hold repair adds about 4,000 cells to the slice and about 11,700 to the top. At the top, paths
  between groups of the clock tree share only its root, and the 5% derate on about 0.4 ns of tree at
  FF asks for about 40 ps on each of them.

# threads of every stage, pinned so that runs repeat
# 12 threads from run 9 on (runs repeat exactly only at a fixed count)
THREADS = 12

# synthesis
TOP = psu_top
DESIGN_JSON = design.json
RTL_INCLUDES =
RTL_DEFINES =
SYNTH_KEEP =
SYNTH_BLACKBOXES = psu_slice psu_cache

# The partitions' SRAM wrappers are in the file list, so their macros'
# views must be known although the top has none of its own.
SYNTH_MACROS = fakeram7_64x256 fakeram7_64x21
SYNTH_VT = L R
SYNTH_DELAY_PS = 1000
SYNTH_REGISTER_NAMES = 1
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*
BLOCK_LEFS = $(foreach part,$(SYNTH_BLACKBOXES),build/$(part)/views/$(part).lef)
BLOCK_LIBS_SLOW = $(foreach part,$(SYNTH_BLACKBOXES),build/$(part)/views/$(part)_slow.lib)
BLOCK_LIBS_FAST = $(foreach part,$(SYNTH_BLACKBOXES),build/$(part)/views/$(part)_fast.lib)
BLOCK_LIBS_TYPICAL = $(foreach part,$(SYNTH_BLACKBOXES),build/$(part)/views/$(part)_typical.lib)

# floorplan
VT_TAGS = L R SL
MACROS =
MACRO_ARRANGEMENT = partitions
MACRO_ORIENTS = R0 MX
MACRO_HALO = 1.08
CORE_MARGIN = 2.16
TOP_WEST = 20
TOP_EAST = 25
TOP_SPINE = 40
TOP_CHANNEL = 12
TOP_ATTR_STRIP = 6
PIN_RULES = flow/pins/psu_top.rules
PIN_TABLE = flow/pins/psu_top.tsv
PDN_SCRIPT = flow/scripts/pdn_top.tcl
MAX_ROUTING_LAYER = M7
SUPPLY_PIN_LAYER = M9

# placement
SDC = constraints/psu_top_func.sdc
SCAN_CHAINS = 11
SCAN_CHAIN_MAX = 1500
SLVT_MAX_PCT = 25
# Global placement fills each bin to this density, and the placement
# repairs, the hold buffers and the clock tree add about 28% more where the
# spine meets the west slices and the cache (x 170-220 um, y 120-150 um on
# run 9: 60% after global placement, 69% after its repairs, 88% after the
# clock tree, 96% in the fullest 10 um bin), where run 9's detailed route
# stood at 10,981 markers after six iterations against 778 for run 8 (81%
# there). Lower targets did not help: at 0.45 (run 10) and 0.52 the first
# global route had to take the non-default rule off clock nets at the
# clock root (clk among them) to end without overflow, and run 10 then
# started its repairs at -1.025 ns of setup with 0.200 ns of skew.
# With the six-entry beat buffers (clean build C2) the east merge, the final
# merge and the output port registers filled the spine from x 390 um to the
# east region at 0.60 to 0.73 of each 10 um bin after the placement repairs,
# while the spine from x 260 to 390 um and the east region north and south of
# the spine stayed empty (flow/py/density_map.py on a scratch placement), and
# C2's detailed route had 46,773 markers after its first iteration against
# 24,512 on run 12. At 0.50 the same bins hold 0.50 to 0.60 after the
# repairs, the block reaches west to x 380 um and into the east region, and
# the global route stage of a scratch copy (clock nets on M4 to M7, below)
# ended in 10 minutes with no overflow, no clock net's rule taken off and
# -0.122 ns of setup (runs/psu_top_density_c2.txt).
PLACE_DENSITY = 0.50
# Two sites of padding on each side of every cell in global placement
# (PLACE_GLOBAL_PAD = 2, a trial of run 12) left that window 63% full after
# the clock tree, but the first global route then took the non-default rule
# off nine clock nets (the merges' gated roots, the root pads) and had not
# ended after 283 extra iterations, so it was stopped. Without padding, the
# scan chains by clock net and the planned slice skew below cut the hold
# buffers from 10,281 (run 11) to 2,319, which left the window 72% full
# (run 12).
PLACE_GLOBAL_PAD = 0
# The west merge's beat buffer of u_slice2 is placed in the south centre,
# beside u_slice2's output pins, by a fence of global placement
# (flow/scripts/global_place_fenced.tcl). With six entries a buffer, the two
# beat buffers of the west merge (987 um2 of cells each) lay side by side in
# the spine from x 166 to 256 um, where it meets the west slices and the
# cache, on clean build C2, and the first global route of its clock tree
# database had not ended after hours. The placer now draws
# both buffers south of the spine's middle, and the probe's global route of
# the placed top (make grt-probe GRT_PROBE_STAGE=3_place, 2 threads) needs 12
# extra iterations and 2 min 42 s against 21 and 7 min 44 s without the fence
# (runs/psu_top_fence_probe_c2.txt).
# At a density of 0.50 the top's detailed route (a926492) ended its eighth
# iteration with 2,448 markers, all at x 206-232 um and y 100-150 um, where
# u_slice2's north-east corner (208.2, 114.5 um) meets the spine: the 448
# beat nets leave u_slice2's north edge (x 160-208 um) and turn south round
# that corner into the fence, which began 0.2 um east of the slice's
# obstruction, while 764 cells (150 um2) of the west merge's slice 0 beat
# buffer, buffer trees and clock cells stood in the corner's boxes below
# after the clock tree (runs/psu_top_route_c2_d50.txt). The fence now starts
# 4.7 um east of the obstruction and ends 2.5 um below the slice's top edge,
# and the keep-outs (hard placement blockages of the second global
# placement, flow/scripts/global_place_fenced.tcl) keep the corner's column
# and the spine's south edge above it free for the turning wires: a scratch
# placement so (3 threads) held 40 cells there after placement and 51 after
# its clock tree.
# The cache's 267 fill pins lie on its south edge from x 225 to 251 um,
# and the first global placement packs the 268 fill registers (fill_*, the
# cache fill register u_fill and the slices' fill valid bits) into a band
# below them, x 224-252 um and y 147.5-154.4 um, about half its area, so the
# 10 um bins there were 0.74 to 0.76 full after the placement repairs. On
# 74a5e38 the top's detailed route left 188 of its 202 markers and the ECO
# route 107 of its 123 there, where 471 cells stood in 10 x 10 um with the
# registers' clock leaf buffers, hold buffers and wire buffers. A second
# fence spreads them over x 224-276 um, y 126-154 um (6.7% of its area), under
# the cache's south edge and into the empty spine east of it; a scratch
# placement so held those bins at 0.3 to 0.5 (runs/psu_top_fill_fence_c2.txt).
PLACE_FENCES = u_west_merge.u_buffer1 214 62 269.5 112 fill_ 224 126 276 154
PLACE_KEEPOUTS = 190 115.56 224 124 209.3 100 214 115.56 214 112 224 115.56
# Scan chains in runs of one clock net (flow/py/scan.py): on run 11's tree,
# 6,516 of the 10,761 endpoints that missed hold at FF before repair were
# scan inputs, mostly between merge entries behind different clock gates.
SCAN_GROUP_BY_CLOCK = 1
UTILIZATION_MAX = 90
SETUP_MARGIN = 0
REPAIR_TNS = 100

# clock tree
CTS_BRANCH_Y = 135
# The slices' registers are clocked 40 ps after the top's mean at SS (about
# 23 ps at FF), since their outputs missed hold at FF by up to 31 ps into top
# registers while their inputs had 46 ps or more of hold and the outputs 87
# ps or more of setup (run 11's tree, flow/scripts/partition_clock.tcl).
CTS_BRANCH_SKEW_PS = psu_slice 40
# The tree builder's gated and ungated trees came out up to 150 ps apart at
# the fast corner (gated later), and the ungated registers alone spread over
# 160 ps at the slow corner: the sink groups are balanced by padding
# (flow/scripts/clock_balance.tcl). A BUFx4 pad gives about 22 ps there.
CTS_BALANCE_SINKS = 1
CTS_PAD_PS = 22
# Repeaters on register tree nets with loads over 100 um from their driver
# (flow/scripts/clock_balance.tcl): run 11's first global route took 709 ps
# on one such net.
CTS_REPEAT_UM = 100
# With the groups balanced, hold repair after the tree still stopped at the
# limit of 20% (6,822 buffers, -0.035 ns): paths between groups see the 5%
# derate on about 0.4 ns of unshared tree at the fast corner. The top's core
# is mostly free, so the limit is raised.
HOLD_MAX_BUFFER_PCT = 50
CLOCK_LAYERS = M6-M7
# The global routes take the clock nets on M4 to M7. With M6 and M7 alone,
# the probe's first global route of the fenced clock tree database (make
# grt-probe, 2 congestion iterations, 2 threads) left 3,778 to 5,586 of
# overflow after layer assignment, most of it on M6 and M7, and the stage's
# own first route ran 142 extra iterations in 88 minutes, taking the rule
# off clock nets in rounds, before it was stopped. With M4 to M7 and 50 congestion iterations, the
# probe ended with no overflow after 13 extra iterations (3 min 50 s)
# (runs/psu_top_grt_probe_fence_c2.txt).
GRT_CLOCK_LAYERS = M4-M7
SIGNAL_LAYERS = M2-M7

# finishing: the partitions' own layouts take the place of their abstracts
GDS_FILES = $(foreach vt,$(VT_TAGS),$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
  $(foreach part,$(SYNTH_BLACKBOXES),build/$(part)/6_final.gds)

# The clock tree's hold repair added about 10,000 delay cells (gated and
# ungated registers of the top up to 150 ps apart at the fast corner), and
# global routing then ended with 286 overflowed edges, at most 13 on one
# edge, which are left to the detailed router.
GRT_ALLOW_CONGESTION = 1

# The ECO stage repairs on extracted wires: the top's routed clock tree came
# out faster than its estimate and less even (registers 0.497 to 0.595 ns at
# SS after routing), which left setup at -0.046 ns and hold at -0.043 ns (FF)
# in the final report of the route without repair. It also routes the top's
# wires against a partition abstract that changed after the top was routed.
ECO_REPAIR = 1
# Registers on port paths clocked more than 49 ps (the 59 ps window less a
# 10 ps margin) before the mean get pad buffers at their clock pins: the
# attribute handshake registers were 69 ps early after routing.
ECO_PORT_SKEW = 1
# The ECO's detailed route on run 8 went from 4,453 markers to 20 in 12
# iterations, then stood at 6 or 7 from its 17th to its 33rd and at 4 from
# its 34th to its 44th, up to 24 minutes each. On run 12 it went from 2,840
# to 10 in 9 iterations (25 minutes), then stood at 10 to its 20th, 9 to 108
# seconds each, all 10 at the north-east corner of u_slice2. The two rounds
# that routed the nets at the markers again then made them 20 and 28. The
# route now runs to its 40th iteration, where the top's own detailed route
# on run 12 had gone from 38 markers (20th) to 4 (39th), and no round
# follows.
ECO_DRT_END_ITERATION = 40
ECO_RIP_ROUNDS = 0
# Flat timing of run 12's final netlists (runs/flat_timing_run12.txt) read
# hold at FF up to 11.7 ps worse than the partitions' views on paths from
# their outputs into the top's registers (the cache's fill_word to
# fill_word[1]: +5.9 ps by the view, -5.8 ps flat), so those registers are
# repaired with 8 ps more hold uncertainty (flow/scripts/eco.tcl), which
# with the ECO's 5 ps hold margin asks 13 ps of the view. On run 12's ECO
# database 289 registers were within 17 ps at FF.
ECO_CROSSING_HOLD_PS = 8
# One design repair on the ECO's own extraction (flow/scripts/eco.tcl): on
# run 13 its setup repair and route put net19016 over the slew limit after
# its design repair had run.
ECO_DESIGN_PASSES = 1
# Runs 12 to 14 left 4 to 28 route markers within 1.6 um of the north-east
# corner of u_slice2, where the slice abstract's obstruction covers all but
# 36 nm of a gcell column and 90 nm of a gcell row, and the guides left the
# detailed route no other place for the vias. The corner stage
# (flow/py/corners.py) routes the nets at the markers again with guides
# widened by 4 gcells round each marker. On run 15 the second round left one
# marker: net20498's via on the first M3 track beside the obstruction, its M2
# enclosure 13 nm from it. A third round bars vias beside the obstruction and
# gives the nets at the markers new guides over their pins' box: net20498's old
# guides led it down into the corner's gcell row, though both its pins lie north
# of the slice. From round 1 the via keep-outs alone left shorts on M2 just north
# of the corner (doc/backend.rst, corner stage).
ECO_CORNER_ROUNDS = 3
ECO_CORNER_KEEPOUT_ROUND = 3
ECO_CORNER_REGUIDE_ROUND = 3
ECO_CORNER_REGUIDE_MARGIN = 2
# The clock gates take their clock ahead of the trees below them, about 240
# ps before the top's balanced registers, and their enables carry the top's
# reset across the die: on the detailed route at 0.50 (a926492) eleven gates'
# enables missed setup at SS before the ECO (-43.7 ps at worst, the final
# merge's west entries), and the ECO's repair, which does not touch the gate
# at a path's end, left u_final_merge.u_out's at -12.6 ps. The corner stage
# swaps gates within 10 ps of setup to LVT (flow/scripts/gate_threshold.tcl):
# on that route's database the swap moved the eleven by 19.6 to 30.7 ps and
# the port registers' clock arrivals by under 3 ps.
ECO_GATE_THRESHOLD = 1
ECO_GATE_MARGIN_PS = 10
# The clock tree's cells stay in place while the global route stage
# legalises its repairs (see flow/scripts/route.tcl, run 9).
GRT_LOCK_CLOCK_CELLS = 1
# Clock nets spanning more than 100 um (ten on run 12) get the tree
# builder's non-default rule before the global route, which otherwise left
# such nets on M2 to M5 (flow/scripts/route.tcl, run 12). At 50 um (80
# nets) the first global route still needed over 34 extra iterations.
GRT_CLOCK_NDR_UM = 100
# Partition branches padded on extracted wires against the partitions' own
# timing views (flow/scripts/branch_skew.tcl): on run 9's global routes the
# partitions' registers came 30 to 39 ps before the top's.
ECO_BRANCH_SKEW = 1
# design and timing repairs of the global route stage legalised and routed
# one after the other (see flow/scripts/route.tcl, run 10)
GRT_SPLIT_INCREMENTAL = 1
# Setup repair on global route wires only below -150 ps. On clean build C1
# the first global route took 175 extra iterations against the partitions'
# whole-outline obstructions, and the timing repair's incremental route
# stopped twice at its first setup move with GRT-0229 (the usage of a
# vertical edge at 65535, a count below zero, at gcell 280, 268 in the spine
# south of u_slice0), with the non-default rules on and off. The worst
# endpoint was then at -88.5 ps (spine_west_data[142], whose register the
# routed tree clocked about 110 ps before the launching register), so no
# setup move is made there. A trial of the stage so (12 threads) ended
# without the fault, at -0.088 ns of setup (SS) and -0.010 ns of hold (FF)
# after the hold repair's incremental route. Setup is then repaired by the
# ECO stage on extracted wires, by resizing and threshold swaps. On clean
# build C2, with the fence and the clock nets on M4 to M7, the worst endpoint
# after the design repair was at -136.1 ps (the enable of the clock gate of
# u_east_merge.u_buffer0's entry 2), and the first setup move stopped the
# stage with GRT-0229 again (gcell 35, 271, in the west region), so the
# margin was -150 ps. With the fence and keep-outs at u_slice2's corner
# (above), a scratch copy's worst endpoint after the design repair was at
# -168.6 ps (the enable of the clock gate of u_east_merge.u_buffer0's entry
# 3), and its first setup move stopped the stage with GRT-0229 once more, so
# the margin is -200 ps.
GRT_SETUP_MARGIN = -200
# Run 12's detailed route stood at 38 markers after its 20th iteration, 8
# after its 31st and 4 from its 39th, and its 43rd iteration had taken 7
# minutes to 90% when it was stopped for want of time (2 h 50 min in). The
# ECO stage's route reroutes every region that its repairs touch in its
# first two iterations (9 and 11 minutes on run 8), so the route stops early
# and leaves what markers remain to the ECO's route. On clean build C1 the
# top's detailed route took 2 h 9 min to its twelfth iteration (100 markers)
# on a machine whose route iterations ran about 2.5 times faster than this
# one's, so 20 iterations would not end within a working session here. The
# route stops after 8 iterations (727 markers on C1), and the ECO stage's
# route, which starts from the routed database, takes it on.
DRT_END_ITERATION = 8

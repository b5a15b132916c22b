# threads of every stage, pinned so that runs repeat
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
# Global placement fills each bin to half its free area. Denser targets
# packed the east merge, the final merge and the output registers into the
# spine east of x 390 um and the west merge where the spine meets the west
# slices and the cache, and the detailed route did not converge there
# (runs/psu_top_density_c2.txt, doc/backend.rst).
PLACE_DENSITY = 0.50
# No padding in global placement: two sites a side left the first global
# route taking the non-default rule off clock nets without end (run 12).
PLACE_GLOBAL_PAD = 0
# Two fences of global placement (flow/scripts/global_place_fenced.tcl):
# - the west merge's beat buffer of u_slice2 in the south centre, 4.7 um east
#   of u_slice2's obstruction and 2.5 um below its top edge, so that the two
#   beat buffers of the west merge do not fill the spine where it meets the
#   west slices and the cache (runs/psu_top_fence_probe_c2.txt);
# - the 268 fill registers (fill_*: the cache fill register u_fill and the
#   slices' fill valid bits) over x 224-276 um, y 126-154 um, below the
#   cache's fill pins (x 225-251 um on its south edge) and into the empty
#   spine east of them, where the first global placement packs them into a
#   band of 28 x 7 um that held most of the route markers of 74a5e38
#   (runs/psu_top_fill_fence_c2.txt).
PLACE_FENCES = u_west_merge.u_buffer1 214 62 269.5 112 fill_ 224 126 276 154
# Hard keep-outs of the second global placement over the column at
# u_slice2's north-east corner and the spine's south edge above it, which
# the slice's 448 beat nets turn round (runs/psu_top_route_c2_d50.txt).
PLACE_KEEPOUTS = 190 115.56 224 124 209.3 100 214 115.56 214 112 224 115.56
# Scan chains in runs of one clock net (flow/py/scan.py), so that no chain
# link joins registers behind different clock gates.
SCAN_GROUP_BY_CLOCK = 1
UTILIZATION_MAX = 90
SETUP_MARGIN = 0
REPAIR_TNS = 100

# clock tree
CTS_BRANCH_Y = 135
# The slices' registers are clocked 40 ps after the top's mean at SS (about
# 23 ps at FF): their outputs into top registers are short on hold and long
# on setup (flow/scripts/partition_clock.tcl).
CTS_BRANCH_SKEW_PS = psu_slice 40
# Gated and ungated sink groups are balanced by padding
# (flow/scripts/clock_balance.tcl); a BUFx4 pad gives about 22 ps at SS.
CTS_BALANCE_SINKS = 1
CTS_PAD_PS = 22
# repeaters on register tree nets with loads over 100 um from their driver
CTS_REPEAT_UM = 100
# Paths between sink groups see the 5% derate on about 0.4 ns of unshared
# tree at FF, so hold repair after the tree needs more than the default 20%
# of buffers; the top's core is mostly free.
HOLD_MAX_BUFFER_PCT = 50
CLOCK_LAYERS = M6-M7
# The global routes take the clock nets on M4 to M7: on M6 and M7 alone the
# first global route did not end without overflow
# (runs/psu_top_grt_probe_fence_c2.txt).
GRT_CLOCK_LAYERS = M4-M7
SIGNAL_LAYERS = M2-M7

# finishing: the partitions' own layouts take the place of their abstracts
GDS_FILES = $(foreach vt,$(VT_TAGS),$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
  $(foreach part,$(SYNTH_BLACKBOXES),build/$(part)/6_final.gds)

# Global routing may end with overflow, which is left to the detailed router.
GRT_ALLOW_CONGESTION = 1

# The ECO stage repairs setup, hold and slew on the routed wires' extraction
# (flow/scripts/eco.tcl), against the partitions' final views.
ECO_REPAIR = 1
# Registers on port paths clocked more than 49 ps (the 59 ps window less a
# 10 ps margin) before the mean get pad buffers at their clock pins.
ECO_PORT_SKEW = 1
# The ECO's route runs to its 40th iteration with no rip round after it.
ECO_DRT_END_ITERATION = 40
ECO_RIP_ROUNDS = 0
# Flat timing reads hold at FF up to 11.7 ps worse than the partitions'
# views on paths from their outputs into top registers
# (runs/flat_timing_run12.txt), so those registers are repaired with 8 ps
# more hold uncertainty, 13 ps with the ECO's 5 ps margin.
ECO_CROSSING_HOLD_PS = 8
# one design repair on the ECO's own extraction
ECO_DESIGN_PASSES = 1
# The corner stage (flow/py/corners.py) routes the nets at the ECO's markers
# again in up to three rounds, with guides widened round each marker; the
# third bars vias beside u_slice2's obstruction and gives the nets new
# guides over their pins' box widened by 2 gcells (doc/backend.rst, corner
# stage).
ECO_CORNER_ROUNDS = 3
ECO_CORNER_KEEPOUT_ROUND = 3
ECO_CORNER_REGUIDE_ROUND = 3
ECO_CORNER_REGUIDE_MARGIN = 2
# The clock gates take their clock about 240 ps ahead of the balanced
# registers, and their enables carry the top's reset across the die. The
# corner stage ends by swapping gates within 10 ps of enable setup to LVT
# (flow/scripts/gate_threshold.tcl, runs/psu_top_gate_threshold_d50.txt).
ECO_GATE_THRESHOLD = 1
ECO_GATE_MARGIN_PS = 10
# The clock tree's cells stay in place while the global route stage
# legalises its repairs (flow/scripts/route.tcl).
GRT_LOCK_CLOCK_CELLS = 1
# Clock nets spanning more than 100 um get the tree builder's non-default
# rule before the global route (flow/scripts/route.tcl).
GRT_CLOCK_NDR_UM = 100
# partition branches padded on extracted wires against the partitions' own
# timing views (flow/scripts/branch_skew.tcl)
ECO_BRANCH_SKEW = 1
# design and timing repairs of the global route stage legalised and routed
# one after the other (flow/scripts/route.tcl)
GRT_SPLIT_INCREMENTAL = 1
# The global route stage makes setup moves only below -200 ps: above that,
# its incremental route stopped at the first move with GRT-0229 (an edge
# usage of 65535) on clean builds C1 and C2 (runs/psu_top_grt_c1_first.txt).
# Setup is repaired by the ECO stage on extracted wires.
GRT_SETUP_MARGIN = -200
# The detailed route stops after 8 iterations; the ECO stage's route, which
# reroutes every region that its repairs touch, takes on what markers remain.
DRT_END_ITERATION = 8

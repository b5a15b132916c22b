# threads of every stage, pinned so that runs repeat
THREADS = 4

# synthesis
TOP = psu_cache
DESIGN_JSON = designs/psu_cache.json
RTL_INCLUDES =
RTL_DEFINES =
SYNTH_KEEP =
SYNTH_BLACKBOXES =
SYNTH_VT = L R
SYNTH_DELAY_PS = 1000
# Without it, generic synthesis joins the line state arrays and the token
# queues into memories, and sign-off's comparison of the netlist's registers
# with the RTL's finds no partner for their bits.
SYNTH_REGISTER_NAMES = 1
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*

# floorplan
VT_TAGS = L R SL
MACROS = fakeram7_64x21
CORE_UTILIZATION = 52
ASPECT_RATIO = 1.00
CORE_MARGIN = 1.08
MACRO_ARRANGEMENT = quad_centre
MACRO_ORIENTS = R0 MY
MACRO_HALO = 2.0
MACRO_CHANNEL = 6.0
PIN_RULES = flow/pins/psu_cache.rules
PIN_TABLE = flow/pins/psu_cache.tsv
PDN_SCRIPT = flow/scripts/pdn_partition.tcl
MAX_ROUTING_LAYER = M6
SUPPLY_PIN_LAYER = M6

# views for the top come from the final database and its extraction
VIEW_STAGE = 6_final

# placement
SDC = constraints/psu_cache_func.sdc
SCAN_CHAINS = 8
SCAN_CHAIN_MAX = 1500
SLVT_MAX_PCT = 25
PLACE_DENSITY = 0.70
UTILIZATION_MAX = 75
SETUP_MARGIN = 0
REPAIR_TNS = 5

# ECO on the routed database, on extracted wires: the global route estimate
# left -0.032 ns of setup at the slow corner
ECO_REPAIR = 1
# The ECO's detailed route of clean build C2 stood at 87 markers from its
# third iteration to its 60th, 61 of them among the line-state read
# multiplexers east of the way 1 tag SRAM, and a round that routed the nets
# at the markers again from the same guides ended at the same 87. The ECO
# stage therefore stops after 16 iterations with no such rounds, and the
# nets at its markers get new guides over their pins' box (flow/py/corners.py).
ECO_DRT_END_ITERATION = 16
ECO_RIP_ROUNDS = 0
ECO_CORNER_ROUNDS = 2
ECO_CORNER_REGUIDE_ROUND = 1
ECO_CORNER_REGUIDE_MARGIN = 2

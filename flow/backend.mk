# Read after the level's settings, so every value here is a default.

.PHONY: cts route eco corners finish

# clock tree
SIGNAL_LAYERS ?= M2-M6
CLOCK_LAYERS ?= M5-M6
CTS_ROOT_BUFFER ?= BUFx16f_ASAP7_75t_L
CTS_BUFFERS ?= BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
CTS_CLUSTER_SIZE ?= 20
CTS_CLUSTER_DIAMETER ?= 25
CTS_SRAM_BUFFER ?= BUFx16f_ASAP7_75t_L
CTS_SRAM_TAP_LEVELS ?= 2
CTS_INSERTION_PS ?= 265
CTS_SETUP_MARGIN ?= 20
CTS_HOLD_MARGIN ?= 5
# hold buffers at most this share of the cells, in each hold repair
HOLD_MAX_BUFFER_PCT ?= 20

# partition clock branches of the top
CTS_BRANCH_BUFFER ?= BUFx16f_ASAP7_75t_L
CTS_BRANCH_PAD_BUFFER ?= BUFx4_ASAP7_75t_L
CTS_BRANCH_STEP ?= 60
CTS_BRANCH_Y ?= 0
CTS_BRANCH_TOLERANCE_PS ?= 8
# planned skew of partitions' registers after the top's, {cell ps ...}
CTS_BRANCH_SKEW_PS ?=
CTS_BALANCE_SINKS ?= 0
CTS_PAD_PS ?= 18
CTS_BALANCE_ROUNDS ?= 2
# repeaters on register tree nets whose loads lie further than this from the driver (0: none)
CTS_REPEAT_UM ?= 0
CTS_REPEAT_BUFFER ?= BUFx12_ASAP7_75t_L
# their paths pass a partition this far from its edge, in the channel beside it
CTS_REPEAT_CHANNEL_UM ?= 6
BLOCK_LIBS_SLOW ?=

# routing
GRT_ADJUSTMENT ?= 0.05
GRT_LAYER_ADJUSTMENTS ?=
GRT_ALLOW_CONGESTION ?= 0
GRT_SETUP_MARGIN ?= 0
GRT_HOLD_MARGIN ?= 5
GRT_SLEW_MARGIN ?= 15
# clock tree cells locked while the global route stage legalises its repairs
GRT_LOCK_CLOCK_CELLS ?= 0
# design and timing repairs of the global route stage in incremental routes of their own
GRT_SPLIT_INCREMENTAL ?= 0
# clock nets spanning more than this (um, half perimeter) get the tree builder's rule (0: none)
GRT_CLOCK_NDR_UM ?= 0
# clock layers of the global routes of the route, ECO and corner stages; the
# clock tree stage keeps CLOCK_LAYERS
GRT_CLOCK_LAYERS ?= $(CLOCK_LAYERS)
# a stage stamp names it only where it differs from CLOCK_LAYERS
GRT_CLOCK_VARS = $(if $(filter-out $(CLOCK_LAYERS),$(GRT_CLOCK_LAYERS)),GRT_CLOCK_LAYERS)
DRT_END_ITERATION ?= 64

# ECO on the routed database
ECO_HOLD_MARGIN ?= 5
ECO_SETUP_MARGIN ?= 40
# more hold for the top's registers that capture from partition outputs (ps; 0: none)
ECO_CROSSING_HOLD_PS ?= 0
ECO_REPAIR ?= 0
ECO_PORT_SKEW ?= 0
PORT_SKEW_MARGIN_PS ?= 10
# pads at the root of early partition clock branches, at most this many a branch
ECO_BRANCH_SKEW ?= 0
ECO_BRANCH_PADS_MAX ?= 3
# the ECO's detailed route, then rounds that route the nets at its markers again
ECO_DRT_END_ITERATION ?= $(DRT_END_ITERATION)
ECO_RIP_ROUNDS ?= 2
# buffer ahead of each input pin that the design repair leaves over its slew limit
ECO_SLEW_BUFFER ?= BUFx8_ASAP7_75t_R
# design repairs on the ECO's own extraction while pins are over max slew, each routed again
ECO_DESIGN_PASSES ?= 0
# rounds that route the nets at the ECO's markers again with guides widened round each
# marker by ECO_CORNER_GUIDE_MARGIN gcells (flow/py/corners.py)
ECO_CORNER_ROUNDS ?= 0
ECO_CORNER_GUIDE_MARGIN ?= 4
# first round with temporary via obstructions along the edges of a marker's block
# obstruction (flow/py/corners.py); 0: none
ECO_CORNER_KEEPOUT_ROUND ?= 0
# first round whose nets get new guides over their pins' box widened by
# ECO_CORNER_REGUIDE_MARGIN gcells, in place of all their guides; 0: none
ECO_CORNER_REGUIDE_ROUND ?= 0
ECO_CORNER_REGUIDE_MARGIN ?= 2
# 1: the corner stage ends by swapping clock gates whose enable has less setup
# slack than ECO_GATE_MARGIN_PS at SS to their LVT flavour
# (flow/scripts/gate_threshold.tcl); a level that leaves it unset keeps its
# stamps
ECO_GATE_THRESHOLD ?= 0
ECO_GATE_MARGIN_PS ?= 10
GATE_VARS := $(if $(filter 1,$(ECO_GATE_THRESHOLD)),ECO_GATE_THRESHOLD ECO_GATE_MARGIN_PS)
GATE_FILES := $(if $(filter 1,$(ECO_GATE_THRESHOLD)),flow/scripts/gate_threshold.tcl flow/scripts/port_skew.tcl flow/scripts/sdc_check.tcl $(SDC))

# finishing
FILL_CELLS ?= $(foreach vt,$(VT_TAGS),FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
GDS_FILES ?= $(foreach vt,$(VT_TAGS),$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KLAYOUT ?= klayout

CTS_VARS := THREADS SDC DONT_USE REPAIR_CELLS HOLD_CELLS HOLD_MAX_BUFFER_PCT REPAIR_TNS SIGNAL_LAYERS CLOCK_LAYERS CTS_ROOT_BUFFER CTS_BUFFERS CTS_CLUSTER_SIZE \
  CTS_CLUSTER_DIAMETER CTS_SRAM_BUFFER CTS_SRAM_TAP_LEVELS CTS_INSERTION_PS CTS_SETUP_MARGIN CTS_HOLD_MARGIN \
  CTS_BRANCH_BUFFER CTS_BRANCH_PAD_BUFFER CTS_BRANCH_STEP CTS_BRANCH_Y CTS_BRANCH_TOLERANCE_PS CTS_BRANCH_SKEW_PS \
  CTS_BALANCE_SINKS CTS_PAD_PS CTS_BALANCE_ROUNDS CTS_REPEAT_UM CTS_REPEAT_BUFFER CTS_REPEAT_CHANNEL_UM
ROUTE_VARS := THREADS REPAIR_CELLS HOLD_CELLS HOLD_MAX_BUFFER_PCT GRT_ADJUSTMENT GRT_LAYER_ADJUSTMENTS GRT_ALLOW_CONGESTION GRT_SETUP_MARGIN GRT_HOLD_MARGIN GRT_SLEW_MARGIN GRT_LOCK_CLOCK_CELLS GRT_SPLIT_INCREMENTAL GRT_CLOCK_NDR_UM DRT_END_ITERATION \
  $(GRT_CLOCK_VARS)
ECO_VARS := THREADS ECO_REPAIR ECO_PORT_SKEW PORT_SKEW_MARGIN_PS ECO_BRANCH_SKEW ECO_BRANCH_PADS_MAX CTS_BRANCH_SKEW_PS CTS_PAD_PS CTS_BRANCH_PAD_BUFFER ECO_HOLD_MARGIN ECO_SETUP_MARGIN ECO_CROSSING_HOLD_PS REPAIR_CELLS HOLD_CELLS REPAIR_TNS SIGNAL_LAYERS \
  CLOCK_LAYERS GRT_ADJUSTMENT GRT_LAYER_ADJUSTMENTS DRT_END_ITERATION ECO_DRT_END_ITERATION ECO_RIP_ROUNDS ECO_SLEW_BUFFER ECO_DESIGN_PASSES \
  $(GRT_CLOCK_VARS)
CORNER_VARS := THREADS SIGNAL_LAYERS CLOCK_LAYERS ECO_DRT_END_ITERATION ECO_CORNER_ROUNDS ECO_CORNER_GUIDE_MARGIN ECO_CORNER_KEEPOUT_ROUND ECO_CORNER_REGUIDE_ROUND ECO_CORNER_REGUIDE_MARGIN \
  $(GRT_CLOCK_VARS)
FINISH_VARS := FILL_CELLS GDS_FILES

# The clock tree stamp hashes the placed database itself, so that a copy of a
# placed database in its own build folder can be taken on from here.
$(BUILD)/cts.sha: $(BUILD)/3_place.odb FORCE | $(BUILD)/reports $(BUILD)/logs
	@$(STAMP) $@ --files $(BUILD)/3_place.odb flow/scripts/platform.tcl flow/scripts/sdc_check.tcl \
	  flow/scripts/backend_report.tcl flow/scripts/cts.tcl \
	  $(if $(filter 1,$(CTS_BALANCE_SINKS)),flow/scripts/clock_balance.tcl) \
	  $(if $(BLOCK_LIBS_SLOW),flow/scripts/clock_branches.tcl flow/scripts/partition_clock.tcl) $(SDC) $(BLOCK_LIBS_SLOW) --values "$(call values,$(CTS_VARS))"

$(BUILD)/4_cts.odb: $(BUILD)/cts.sha
	$(OPENROAD) -no_init -exit flow/scripts/cts.tcl > $(BUILD)/logs/4_cts.log 2>&1
	cat $(BUILD)/reports/4_cts_summary.txt

cts: $(BUILD)/4_cts.odb

# global route, then detailed route once global routing has no overflow
$(BUILD)/grt.sha: $(BUILD)/4_cts.odb FORCE
	@$(STAMP) $@ --prev $(BUILD)/cts.sha --files flow/scripts/route.tcl --values "$(call values,$(ROUTE_VARS))"

$(BUILD)/5_1_grt.odb: $(BUILD)/grt.sha
	CLOCK_LAYERS=$(GRT_CLOCK_LAYERS) STEP=global $(OPENROAD) -no_init -exit flow/scripts/route.tcl > $(BUILD)/logs/5_1_grt.log 2>&1
	cat $(BUILD)/reports/5_1_grt_summary.txt

$(BUILD)/5_route.odb: $(BUILD)/5_1_grt.odb
	CLOCK_LAYERS=$(GRT_CLOCK_LAYERS) STEP=detailed $(OPENROAD) -no_init -exit flow/scripts/route.tcl > $(BUILD)/logs/5_2_route.log 2>&1
	grep -E "^(route|antenna):" $(BUILD)/logs/5_2_route.log

route: $(BUILD)/5_route.odb

# last repairs on extracted wires, with incremental routing
$(BUILD)/eco.sha: $(BUILD)/5_route.odb FORCE
	@$(STAMP) $@ --prev $(BUILD)/grt.sha --files flow/scripts/eco.tcl flow/scripts/backend_report.tcl \
	  flow/scripts/port_skew.tcl flow/py/abstracts.py $(BLOCK_LEFS) \
	  $(if $(filter 1,$(ECO_BRANCH_SKEW)),flow/scripts/branch_skew.tcl flow/scripts/partition_clock.tcl $(BLOCK_LIBS_SLOW)) \
	  --values "$(call values,$(ECO_VARS))"

# The partitions' current abstracts go into the routed database first
# (flow/py/abstracts.py): changed obstructions are taken in and repaired by
# the ECO's detailed route, changed pins stop the stage.
$(BUILD)/5_3_eco.odb: $(BUILD)/eco.sha
	$(OPENROAD) -python -exit flow/py/abstracts.py $(BUILD)/5_route.odb $(BUILD)/5_2_abstracts.odb \
	  $(TECH_LEF) $(BLOCK_LEFS) > $(BUILD)/logs/5_2_abstracts.log 2>&1 || (cat $(BUILD)/logs/5_2_abstracts.log; exit 1)
	grep "^abstract:" $(BUILD)/logs/5_2_abstracts.log || true
	CLOCK_LAYERS=$(GRT_CLOCK_LAYERS) $(OPENROAD) -no_init -exit flow/scripts/eco.tcl > $(BUILD)/logs/5_3_eco.log 2>&1
	grep -E "^(eco|route|antenna):" $(BUILD)/logs/5_3_eco.log || true
	cat $(BUILD)/reports/5_3_eco_summary.txt

eco: $(BUILD)/5_3_eco.odb

# route repair at the ECO's markers with widened guides
$(BUILD)/corners.sha: $(BUILD)/5_3_eco.odb FORCE
	@$(STAMP) $@ --prev $(BUILD)/eco.sha --files flow/py/corners.py $(GATE_FILES) --values "$(call values,$(CORNER_VARS) $(GATE_VARS))"

$(BUILD)/5_4_corners.odb: $(BUILD)/corners.sha
	CLOCK_LAYERS=$(GRT_CLOCK_LAYERS) $(OPENROAD) -python -exit flow/py/corners.py > $(BUILD)/logs/5_4_corners.log 2>&1 || (tail -20 $(BUILD)/logs/5_4_corners.log; exit 1)
	grep -E "^(corners|route|antenna):" $(BUILD)/logs/5_4_corners.log
ifeq ($(ECO_GATE_THRESHOLD),1)
	GATE_DB=$@ $(OPENROAD) -no_init -exit flow/scripts/gate_threshold.tcl > $(BUILD)/logs/5_4_gates.log 2>&1 \
	  || (tail -20 $(BUILD)/logs/5_4_gates.log; rm -f $@; exit 1)
	grep "^gates:" $(BUILD)/logs/5_4_gates.log
endif

corners: $(BUILD)/5_4_corners.odb

# fill, final database and DEF, then the GDS from the DEF
$(BUILD)/finish.sha: $(BUILD)/5_4_corners.odb FORCE
	@$(STAMP) $@ --prev $(BUILD)/corners.sha --files flow/scripts/finish.tcl flow/py/stream.py \
	  --values "$(call values,$(FINISH_VARS))"

$(BUILD)/6_final.odb $(BUILD)/6_final.def &: $(BUILD)/finish.sha
	$(OPENROAD) -no_init -exit flow/scripts/finish.tcl > $(BUILD)/logs/6_final.log 2>&1
	cat $(BUILD)/reports/6_final_summary.txt

$(BUILD)/6_final.gds: $(BUILD)/6_final.def
	$(KLAYOUT) -zz -r flow/py/stream.py -rd def=$< -rd gds=$(BUILD)/6_final.tmp.gds -rd top=$(TOP) \
	  -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" -rd cells="$(GDS_FILES)" \
	  > $(BUILD)/logs/6_gds.log 2>&1
	mv $(BUILD)/6_final.tmp.gds $@

finish: $(BUILD)/6_final.gds

# names of the hand-off
$(BUILD)/final.gds: $(BUILD)/6_final.gds
	cp $< $@

$(BUILD)/final.def: $(BUILD)/6_final.def
	cp $< $@

4_cts.odb: $(BUILD)/4_cts.odb
5_1_grt.odb: $(BUILD)/5_1_grt.odb
5_route.odb: $(BUILD)/5_route.odb
6_final.odb: $(BUILD)/6_final.odb
final.gds: $(BUILD)/final.gds
final.def: $(BUILD)/final.def
.PHONY: 4_cts.odb 5_1_grt.odb 5_route.odb 6_final.odb final.gds final.def

# bump plan of the top, committed as the sign-off power sources
BUMP_FILE ?= signoff/$(TOP).bumps.toml
bumps: $(BUILD)/2_floorplan.odb
	PYTHONPATH=flow/py $(OPENROAD) -python -exit flow/py/bumps.py $< $(BUMP_FILE) > $(BUILD)/logs/bumps.log 2>&1
	grep "^bumps:" $(BUILD)/logs/bumps.log
.PHONY: bumps

# Global route probe of the clock tree database (flow/scripts/grt_probe.tcl):
# the router's congestion table, its overflowing edges, and the usage and
# capacity it gives each layer over each hardened block. It writes no database.
GRT_PROBE_ITERATIONS ?= 2
GRT_PROBE_CORE ?= 0
# the database routed: 4_cts (the clock tree stage's) or 3_place
GRT_PROBE_STAGE ?= 4_cts
GRT_PROBE_NAME = grt_probe_$(GRT_PROBE_STAGE)_core$(subst $(eval) ,_,$(strip $(GRT_PROBE_CORE)))
grt-probe: $(BUILD)/$(GRT_PROBE_STAGE).odb
	CLOCK_LAYERS=$(GRT_CLOCK_LAYERS) $(OPENROAD) -no_init -exit flow/scripts/grt_probe.tcl > $(BUILD)/logs/$(GRT_PROBE_NAME).log 2>&1
	grep -E "^probe:|^M[0-9]|^Total|GRT-0303" $(BUILD)/logs/$(GRT_PROBE_NAME).log
	echo "probe: $$(grep -c 'Start extra iteration' $(BUILD)/logs/$(GRT_PROBE_NAME).log) extra iterations"
.PHONY: grt-probe

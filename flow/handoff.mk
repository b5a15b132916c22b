# Read after the level's settings and flow/backend.mk.

.PHONY: handoff handoff-level handoff-readback handoff-test

HANDOFF ?= build/handoff
HANDOFF_SOURCE ?= build
HANDOFF_THREADS ?= 2
HANDOFF_VT_TAGS ?= L R SL
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
HANDOFF_PARTITIONS := psu_slice psu_cache
HANDOFF_DIR = $(HANDOFF)/$(TOP)
HANDOFF_WORK = $(HANDOFF)/work/$(TOP)
HANDOFF_VIEW_SDC = $(HANDOFF_WORK)/$(TOP)_views.sdc
HANDOFF_SRAM_LIBS := $(LIB_DIR)/fakeram7_64x256.lib $(LIB_DIR)/fakeram7_64x21.lib

handoff_block_libs = $(foreach part,$(HANDOFF_PARTITIONS),$(HANDOFF)/$(part)/$(part)_$(1).lib)
handoff_level = $(LEVEL_MAKE) handoff-level LEVEL=$(1) SETTINGS=flow/settings/$(1).mk BUILD=$(HANDOFF_SOURCE)/$(1) \
  THREADS=$(HANDOFF_THREADS) HANDOFF=$(HANDOFF) HANDOFF_SOURCE=$(HANDOFF_SOURCE)

# The partitions first, since the top's timing views and constraints read
# theirs as hard macros, then every view is read back.
handoff:
	$(call handoff_level,psu_slice)
	$(call handoff_level,psu_cache)
	$(call handoff_level,psu_top) \
	  BLOCK_LIBS_SLOW="$(call handoff_block_libs,slow)" \
	  BLOCK_LIBS_TYPICAL="$(call handoff_block_libs,typical)" \
	  BLOCK_LIBS_FAST="$(call handoff_block_libs,fast)"
	$(MAKE) handoff-readback

# one timing view and its hold view a session, from the func SDC without drivers
define handoff_liberty
	VIEW=$(1) BUILD=$(HANDOFF_WORK) VIEW_STAGE=6_final SDC=$(HANDOFF_VIEW_SDC) \
	  $(OPENROAD) -no_init -exit flow/scripts/handoff_hold_view.tcl > $(HANDOFF_WORK)/logs/views_$(1).log 2>&1 \
	  || { tail -n 20 $(HANDOFF_WORK)/logs/views_$(1).log; exit 1; }
	for view in $(TOP)_$(1) $(TOP)_$(1)_hold; do \
	  $(PYTHON) flow/py/view_limits.py $(HANDOFF_WORK)/views/$$view.lib $(VIEW_INPUT_SLEW_PS) \
	    $(call corner_libs,$(VIEW_CORNER_$(1)),$(VT_TAGS)) >> $(HANDOFF_WORK)/logs/views_$(1).log || exit 1; \
	  cp $(HANDOFF_WORK)/views/$$view.lib $(HANDOFF_DIR)/; \
	done

endef

# Port delays resolved from the project SDC at one corner, then the port
# slacks under both files compared in a second session.
handoff_session = HANDOFF_CORNER=$(2) HANDOFF_DB=$(BUILD)/6_final.odb HANDOFF_SPEF=$(HANDOFF_DIR)/$(TOP).spef \
  HANDOFF_SDC=$(3) HANDOFF_TABLE=$(HANDOFF_WORK)/sdc_$(1)_$(2)_$(4).tsv \
  $(OPENROAD) -no_init -exit flow/scripts/handoff_sdc.tcl > $(HANDOFF_WORK)/logs/sdc_$(1)_$(2)_$(4).log 2>&1 \
  || { tail -n 20 $(HANDOFF_WORK)/logs/sdc_$(1)_$(2)_$(4).log; exit 1; }

define handoff_constraints
	$(call handoff_session,$(1),$(2),constraints/$(TOP)_$(1).sdc,project)
	$(PYTHON) flow/py/handoff_sdc.py resolve constraints/$(TOP)_$(1).sdc $(HANDOFF_WORK)/sdc_$(1)_$(2)_project.tsv \
	  $(TOP) $(1) $(2) $(HANDOFF_DIR)/$(TOP)_$(1)_$(2).sdc
	$(call handoff_session,$(1),$(2),$(HANDOFF_DIR)/$(TOP)_$(1)_$(2).sdc,handoff)
	$(PYTHON) flow/py/handoff_sdc.py compare $(HANDOFF_WORK)/sdc_$(1)_$(2)_project.tsv \
	  $(HANDOFF_WORK)/sdc_$(1)_$(2)_handoff.tsv $(HANDOFF_WORK)/sdc_$(1)_$(2).txt

endef

handoff-level:
	for file in $(addprefix $(BUILD)/6_final.,odb gds v spef); do \
	  test -s $$file || { echo "handoff: $$file is missing"; exit 1; }; \
	  test ! $$file -ot $(BUILD)/6_final.odb || { echo "handoff: $$file is older than $(BUILD)/6_final.odb"; exit 1; }; \
	done
	rm -rf $(HANDOFF_DIR) $(HANDOFF_WORK)
	mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)/views $(HANDOFF_WORK)/logs

# layout, netlist and extraction as the flow left them
	cp $(BUILD)/6_final.gds $(HANDOFF_DIR)/$(TOP).gds
	cp $(BUILD)/6_final.v $(HANDOFF_DIR)/$(TOP).v
	cp $(BUILD)/6_final.spef $(HANDOFF_DIR)/$(TOP).spef
	ln -s $(abspath $(BUILD)/6_final.odb) $(HANDOFF_WORK)/6_final.odb
	ln -s $(abspath $(HANDOFF_DIR)/$(TOP).spef) $(HANDOFF_WORK)/6_final.spef

# abstract and timing views
	VIEW=lef BUILD=$(HANDOFF_WORK) VIEW_STAGE=6_final \
	  $(OPENROAD) -no_init -exit flow/scripts/views.tcl > $(HANDOFF_WORK)/logs/views_lef.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_WORK)/logs/views_lef.log; exit 1; }
	$(PYTHON) flow/py/abstract_cover.py $(HANDOFF_WORK)/views/$(TOP).lef $(MAX_ROUTING_LAYER) >> $(HANDOFF_WORK)/logs/views_lef.log
	cp $(HANDOFF_WORK)/views/$(TOP).lef $(HANDOFF_DIR)/
	$(PYTHON) flow/py/handoff_sdc.py views $(SDC) $(HANDOFF_VIEW_SDC)
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_liberty,$(corner)))

# constraints by mode and corner
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_constraints,$(mode),$(corner))))

# pin order
	$(OPENROAD) -python -exit flow/py/pin_order.py $(BUILD)/6_final.odb $(HANDOFF_DIR)/$(TOP)_pins.tsv \
	  $(HANDOFF_DIR)/$(TOP)_pins_summary.txt > $(HANDOFF_WORK)/logs/pin_order.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_WORK)/logs/pin_order.log; exit 1; }
	tail -n 1 $(HANDOFF_WORK)/logs/pin_order.log

# every view read back once, against the databases, the GDS and flat timing
handoff-readback:
	$(PYTHON) flow/py/handoff_check.py --handoff $(HANDOFF) --build $(HANDOFF_SOURCE) --lyt $(PLATFORM)/KLayout/asap7.lyt \
	  --threads $(HANDOFF_THREADS) --openroad $(OPENROAD) --klayout $(KLAYOUT) \
	  $(foreach corner,$(HANDOFF_CORNERS),--libs-$(corner) \
	    $(call corner_libs,$(VIEW_CORNER_$(corner)),$(HANDOFF_VT_TAGS)) $(HANDOFF_SRAM_LIBS))

# each read-back check on a spoiled input, without a build
handoff-test:
	$(PYTHON) tests/handoff/test_handoff.py

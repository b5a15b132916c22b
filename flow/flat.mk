.PHONY: flat-timing flat-timing-dev flat-timing-dev-estimate flat-timing-negative

FLAT_OUT ?= build/flat
FLAT_SOURCE ?= signoff
FLAT_SIGNOFF_OUT ?= build/signoff
FLAT_ARGS ?=
FLAT_VT_TAGS ?= L R SL
FLAT_MACRO_LIBS := $(LIB_DIR)/fakeram7_64x256.lib $(LIB_DIR)/fakeram7_64x21.lib
# the Makefile exports every variable, so the script finds these in its environment
FLAT_LIBS_SLOW := $(call corner_libs,SS,$(FLAT_VT_TAGS)) $(FLAT_MACRO_LIBS)
FLAT_LIBS_FAST := $(call corner_libs,FF,$(FLAT_VT_TAGS)) $(FLAT_MACRO_LIBS)
FLAT := $(PYTHON) scripts/flat_timing.py

# final layouts with their extraction, both corners and modes
flat-timing:
	$(FLAT) --out $(FLAT_OUT) --source $(FLAT_SOURCE) --signoff-out $(FLAT_SIGNOFF_OUT) $(FLAT_ARGS)

# Before the levels are routed: netlists written from copies of the placed
# databases, which have no clock tree, so the clocks stay ideal.
FLAT_DEV := $(FLAT_OUT)/dev
FLAT_DEV_NETLISTS := $(foreach level,psu_top psu_slice psu_cache,--netlist $(level)=$(FLAT_DEV)/$(level).v)

flat-timing-dev:
	$(FLAT) dev-netlists --out $(FLAT_DEV)
	$(FLAT) --out $(FLAT_DEV) $(FLAT_DEV_NETLISTS) --no-parasitics --clocks ideal $(FLAT_ARGS)

# the same with placement estimates as SPEF, to try the reading of the partition SPEF files
FLAT_ESTIMATE := $(FLAT_OUT)/estimate
flat-timing-dev-estimate:
	$(FLAT) dev-netlists --estimate --out $(FLAT_ESTIMATE)
	$(FLAT) --out $(FLAT_ESTIMATE) --dev --clocks ideal \
	  $(foreach level,psu_top psu_slice psu_cache,--netlist $(level)=$(FLAT_ESTIMATE)/$(level).v \
	  --spef $(level)=$(FLAT_ESTIMATE)/$(level).spef) $(FLAT_ARGS)

# Each case must fail with its own exit code: 1 for a period of 600 ps, which
# paths and crossings miss, and 2 for a missing SPEF. The empty SPEF files only
# stand in for inputs that are present, since a missing input stops the run
# before sta reads any.
FLAT_NEGATIVE := $(FLAT_OUT)/negative

$(FLAT_DEV)/psu_top.v:
	$(FLAT) dev-netlists --out $(FLAT_DEV)

flat-timing-negative: $(FLAT_DEV)/psu_top.v
	mkdir -p $(FLAT_NEGATIVE)
	sed 's/-period 1176 /-period 600 /' constraints/psu_top_func.sdc > $(FLAT_NEGATIVE)/psu_top_func_600.sdc
	grep -q -- '-period 600 ' $(FLAT_NEGATIVE)/psu_top_func_600.sdc
	status=0; $(FLAT) --out $(FLAT_NEGATIVE)/period $(FLAT_DEV_NETLISTS) --no-parasitics --clocks ideal \
	  --corners slow --modes func --sdc func=$(FLAT_NEGATIVE)/psu_top_func_600.sdc || status=$$?; \
	  echo "period of 600 ps: exit $$status"; test $$status -eq 1
	grep -E "^flat timing: FAIL" $(FLAT_NEGATIVE)/period/summary.txt
	grep -E "^FAILED: slow func: [1-9][0-9]* partition crossings over" $(FLAT_NEGATIVE)/period/summary.txt
	touch $(FLAT_NEGATIVE)/present.spef
	status=0; $(FLAT) --out $(FLAT_NEGATIVE)/spef $(FLAT_DEV_NETLISTS) --corners slow --modes func \
	  --spef psu_top=$(FLAT_NEGATIVE)/present.spef --spef psu_cache=$(FLAT_NEGATIVE)/present.spef \
	  --spef psu_slice=$(FLAT_NEGATIVE)/absent.spef || status=$$?; \
	  echo "missing SPEF: exit $$status"; test $$status -eq 2
	test "$$(grep -c '^FAILED: missing input' $(FLAT_NEGATIVE)/spef/summary.txt)" -eq 1
	grep -F "FAILED: missing input $(FLAT_NEGATIVE)/absent.spef" $(FLAT_NEGATIVE)/spef/summary.txt

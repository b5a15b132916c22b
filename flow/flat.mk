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
FLAT_PLANNED := $(shell sed -n 's/^CTS_BRANCH_SKEW_PS *= *//p' flow/settings/psu_top.mk)
# the partitions' planned skew as the top's settings give it (the slow corner's
# figure, held at both corners)
FLAT_BASE := $(PYTHON) scripts/flat_timing.py
FLAT := $(FLAT_BASE) --tree-planned "$(FLAT_PLANNED)"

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
# paths and crossings miss, 2 for a missing SPEF, 1 for u_slice0 clocked
# 100 ps after the top, and 1 for the same tree with 100 ps planned for every
# slice, where the other three slices fail and u_slice0 passes. The empty SPEF files only stand in for inputs that are
# present, since a missing input stops the run before sta reads any.
FLAT_NEGATIVE := $(FLAT_OUT)/negative

$(FLAT_DEV)/psu_top.v:
	$(FLAT) dev-netlists --out $(FLAT_DEV)

$(FLAT_NEGATIVE):
	mkdir -p $@

# Appended to the top's SDC. The placed netlists have no tree, so every arc of
# the clock network is set to zero delay first, and then the arcs into u_slice0
# to 100 ps. All arcs are found before any is set, because each setting
# restarts the clock network search, and they are set one edge at a time,
# because set_assigned_delay scans every edge of the driver for each load.
define FLAT_TREE_FAULT

# clock tree fault for the negative case
set sinks {}
foreach pin [all_registers -clock_pins] {
  dict set sinks [get_full_name $pin] 1
}
set arcs {}
set drivers [get_ports clk]
while {[llength $drivers]} {
  set next {}
  foreach from $drivers {
    set name [get_full_name $from]
    foreach edge [get_timing_edges -from $from] {
      set to [get_property $edge to_pin]
      set to_name [get_full_name $to]
      if {$to_name eq $name || [sta::timing_role_is_check [$edge role]] || ![sta::is_clock $to]} continue
      set delay 0
      if {[string match u_slice0/* $to_name] && ![string match u_slice0/* $name]} {
        set delay [sta::time_ui_sta 100]
      }
      lappend arcs $edge $delay
      if {![dict exists $sinks $to_name]} {
        lappend next $to
      }
    }
  }
  set drivers [lsort -unique $next]
}
foreach {edge delay} $arcs {
  foreach arc [$edge timing_arcs] {
    sta::set_arc_delay $edge $arc [sta::cmd_scene] min_max $delay
  }
}
endef
unexport FLAT_TREE_FAULT

flat-timing-negative: $(FLAT_DEV)/psu_top.v | $(FLAT_NEGATIVE)
	sed 's/-period 1176 /-period 600 /' constraints/psu_top_func.sdc > $(FLAT_NEGATIVE)/psu_top_func_600.sdc
	grep -q -- '-period 600 ' $(FLAT_NEGATIVE)/psu_top_func_600.sdc
	status=0; $(FLAT_BASE) --out $(FLAT_NEGATIVE)/period $(FLAT_DEV_NETLISTS) --no-parasitics --clocks ideal \
	  --corners slow --modes func --sdc func=$(FLAT_NEGATIVE)/psu_top_func_600.sdc || status=$$?; \
	  echo "period of 600 ps: exit $$status"; test $$status -eq 1
	grep -E "^flat timing: FAIL" $(FLAT_NEGATIVE)/period/summary.txt
	grep -E "^FAILED: slow func: [1-9][0-9]* partition crossings over" $(FLAT_NEGATIVE)/period/summary.txt
	touch $(FLAT_NEGATIVE)/present.spef
	status=0; $(FLAT_BASE) --out $(FLAT_NEGATIVE)/spef $(FLAT_DEV_NETLISTS) --corners slow --modes func \
	  --spef psu_top=$(FLAT_NEGATIVE)/present.spef --spef psu_cache=$(FLAT_NEGATIVE)/present.spef \
	  --spef psu_slice=$(FLAT_NEGATIVE)/absent.spef || status=$$?; \
	  echo "missing SPEF: exit $$status"; test $$status -eq 2
	test "$$(grep -c '^FAILED: missing input' $(FLAT_NEGATIVE)/spef/summary.txt)" -eq 1
	grep -F "FAILED: missing input $(FLAT_NEGATIVE)/absent.spef" $(FLAT_NEGATIVE)/spef/summary.txt
	$(file >$(FLAT_NEGATIVE)/tree_fault.tcl,$(value FLAT_TREE_FAULT))
	cat constraints/psu_top_func.sdc $(FLAT_NEGATIVE)/tree_fault.tcl > $(FLAT_NEGATIVE)/psu_top_func_tree.sdc
	status=0; $(FLAT_BASE) --out $(FLAT_NEGATIVE)/tree $(FLAT_DEV_NETLISTS) --no-parasitics --clocks ideal \
	  --corners slow --modes func --sdc func=$(FLAT_NEGATIVE)/psu_top_func_tree.sdc || status=$$?; \
	  echo "u_slice0 clocked 100 ps late: exit $$status"; test $$status -eq 1
	grep -E "^flat timing: FAIL" $(FLAT_NEGATIVE)/tree/summary.txt
	test "$$(grep -c '^FAILED: slow func: .* registers clocked' $(FLAT_NEGATIVE)/tree/summary.txt)" -eq 1
	grep -E "^FAILED: slow func: u_slice0 registers clocked \+100\.0 ps from the top's mean, planned \+0\.0 ps, limit 30 ps$$" \
	  $(FLAT_NEGATIVE)/tree/summary.txt
	status=0; $(FLAT_BASE) --out $(FLAT_NEGATIVE)/planned $(FLAT_DEV_NETLISTS) --no-parasitics --clocks ideal \
	  --corners slow --modes func --sdc func=$(FLAT_NEGATIVE)/psu_top_func_tree.sdc \
	  --tree-planned "psu_slice 100" || status=$$?; \
	  echo "u_slice0 clocked 100 ps late, 100 ps planned for every slice: exit $$status"; test $$status -eq 1
	test "$$(grep -c '^FAILED: slow func: u_slice[123] registers clocked .* planned +100.0 ps' $(FLAT_NEGATIVE)/planned/summary.txt)" -eq 3
	! grep -q '^FAILED: slow func: u_slice0 registers clocked' $(FLAT_NEGATIVE)/planned/summary.txt

.PHONY: scan-sim scan-sim-fault xcheck-netlist xcheck-netlist-fault latency-netlist latency-netlist-fault

GATE_STAGE ?= 6_final
GATE_NETLIST ?= $(BUILD)/$(GATE_STAGE).v
GATE_DB ?= $(BUILD)/$(GATE_STAGE).odb
GATE_OUT ?= build/gatesim/$(LEVEL)
GATE_CELLS := build/gatesim/cells/asap7_cells.v
GATE_SRAMS := rtl/sim/fakeram7_64x256.sv rtl/sim/fakeram7_64x21.sv
SHIFT_SDC ?= constraints/$(TOP)_shift.sdc

# the top instantiates the partitions' own netlists of the same stage
SLICE_BUILD ?= build/psu_slice
CACHE_BUILD ?= build/psu_cache
comma := ,
IS_TOP := $(filter psu_top,$(TOP))
GATE_PARTITION_NETLISTS := $(if $(IS_TOP),$(SLICE_BUILD)/$(GATE_STAGE).v $(CACHE_BUILD)/$(GATE_STAGE).v)
GATE_PARTITIONS := $(if $(IS_TOP),psu_slice=$(SLICE_BUILD)/$(GATE_STAGE).v$(comma)$(SLICE_BUILD)/$(GATE_STAGE).odb \
  psu_cache=$(CACHE_BUILD)/$(GATE_STAGE).v$(comma)$(CACHE_BUILD)/$(GATE_STAGE).odb)

$(GATE_CELLS): tests/gate/cells.py
	$(PYTHON) tests/gate/cells.py $(PLATFORM)/verilog/stdcell $@

# scan shift through every chain, against the chains of the database
SCAN_SIM = $(PYTHON) tests/gate/scan_shift/run.py --level $(TOP) --database $(GATE_DB) --sdc $(SHIFT_SDC) \
  --cells $(GATE_CELLS) --srams $(GATE_SRAMS) $(if $(IS_TOP),--partition $(GATE_PARTITIONS))

scan-sim: $(GATE_CELLS)
	$(SCAN_SIM) --netlist $(GATE_NETLIST) --out $(GATE_OUT)/scan_shift

# Two neighbouring links of one chain are swapped in a copy of the database,
# and the copy's netlist must fail against the original database.
SCAN_FAULT_CHAIN ?= $(if $(IS_TOP),43,3)
SCAN_FAULT_POSITION ?= 100

scan-sim-fault: $(GATE_CELLS)
	mkdir -p $(GATE_OUT)/scan_fault
	$(OPENROAD) -python -exit tests/gate/scan_shift/plant.py $(GATE_DB) $(GATE_OUT)/scan_fault/planted.odb \
	  $(SCAN_FAULT_CHAIN) $(SCAN_FAULT_POSITION) > $(GATE_OUT)/scan_fault/plant.log 2>&1
	GATE_DB_IN=$(GATE_OUT)/scan_fault/planted.odb GATE_NETLIST_OUT=$(GATE_OUT)/scan_fault/planted.v \
	  $(OPENROAD) -no_init -exit tests/gate/write_netlist.tcl > $(GATE_OUT)/scan_fault/write.log 2>&1
	! $(SCAN_SIM) --netlist $(GATE_OUT)/scan_fault/planted.v --out $(GATE_OUT)/scan_fault
	grep -E "^chain +$(SCAN_FAULT_CHAIN) .*FAIL$$" $(GATE_OUT)/scan_fault/result.txt
	grep -E "^SCAN FAIL" $(GATE_OUT)/scan_fault/result.txt

# four-state reset check in Icarus
XCHECK_NETLIST = $(PYTHON) tests/gate/xcheck/run.py --level $(TOP) --cells $(GATE_CELLS) --srams $(GATE_SRAMS) \
  $(if $(IS_TOP),--partitions $(GATE_PARTITION_NETLISTS))

xcheck-netlist: $(GATE_CELLS)
	$(XCHECK_NETLIST) --netlist $(GATE_NETLIST) --out $(GATE_OUT)/xcheck

# The register behind one control output loses its reset in a copy of the database.
XCHECK_FAULT_PORT_psu_top := attr_req_valid
XCHECK_FAULT_PORT_psu_slice := beat_valid
XCHECK_FAULT_PORT_psu_cache := lk_credit
XCHECK_FAULT_PORT ?= $(XCHECK_FAULT_PORT_$(TOP))

xcheck-netlist-fault: $(GATE_CELLS)
	mkdir -p $(GATE_OUT)/xcheck_fault
	$(OPENROAD) -python -exit tests/gate/xcheck/plant.py $(GATE_DB) $(GATE_OUT)/xcheck_fault/planted.odb \
	  $(XCHECK_FAULT_PORT) > $(GATE_OUT)/xcheck_fault/plant.log 2>&1
	GATE_DB_IN=$(GATE_OUT)/xcheck_fault/planted.odb GATE_NETLIST_OUT=$(GATE_OUT)/xcheck_fault/planted.v \
	  $(OPENROAD) -no_init -exit tests/gate/write_netlist.tcl > $(GATE_OUT)/xcheck_fault/write.log 2>&1
	! $(XCHECK_NETLIST) --netlist $(GATE_OUT)/xcheck_fault/planted.v --out $(GATE_OUT)/xcheck_fault
	grep -E "^$(XCHECK_FAULT_PORT) .*FAIL$$" $(GATE_OUT)/xcheck_fault/result.txt

# Hit latency of the top in Verilator, with the testbench on the netlists. The
# C++ is compiled without optimisation, which halves the build and costs little
# in a run of about a thousand cycles.
LATENCY_OUT = $(GATE_OUT)/latency
LATENCY_BENCH = $(LATENCY_OUT)/obj_dir/Vpsu_tb

$(LATENCY_BENCH): $(GATE_CELLS) $(GATE_SRAMS) $(GATE_PARTITION_NETLISTS) $(GATE_NETLIST) tb/psu_tb.sv
	$(if $(IS_TOP),,$(error latency-netlist runs on the top, with LEVEL=psu_top))
	mkdir -p $(LATENCY_OUT)
	verilator --binary --timing -j 2 --threads 1 -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
	  --top-module psu_tb +define+GATE_CLOCK_TO_Q= -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_SLOW=-O0 \
	  --Mdir $(LATENCY_OUT)/obj_dir -o Vpsu_tb $^ > $(LATENCY_OUT)/build.log 2>&1 \
	  || (tail -n 20 $(LATENCY_OUT)/build.log; exit 1)

latency-netlist: $(LATENCY_BENCH)
	$(PYTHON) tests/gate/latency/run.py --bench $< --out $(LATENCY_OUT)

# the same run held to one cycle under the latency of the RTL
latency-netlist-fault: $(LATENCY_BENCH)
	! $(PYTHON) tests/gate/latency/run.py --bench $< --out $(LATENCY_OUT)_fault --limit 34
	grep -E "^LATENCY FAIL psu_top: hit latency [0-9]+ cycles, limit 34," $(LATENCY_OUT)_fault/result.txt

# Read after the level's settings and flow/backend.mk.

.PHONY: checks check-layout-test

# layout targets of a finished level, and its measured pin order
CHECK_STAGE ?= 6_final
CHECK_PINS ?= $(BUILD)/reports/pin_order.tsv

checks:
	mkdir -p $(BUILD)/reports $(dir $(CHECK_PINS))
	rm -f $(BUILD)/reports/checks.txt $(BUILD)/reports/pin_order.tsv
	$(OPENROAD) -python -exit scripts/check_layout.py $(BUILD)/$(CHECK_STAGE).odb $(SETTINGS) \
	  --pins $(PIN_TABLE) --report $(BUILD)/reports/checks.txt --write-pins $(CHECK_PINS)

# spoiled copies of each level's database must fail the checks above
check-layout-test:
	bash tests/flow/test_check_layout.sh

# Drop at the top's own cells in the sign-off run's analysis, which gives each
# partition one node at its centre with the partition's whole current; those
# nodes are reported apart (scripts/ir_top_cells.py).
IR_FOLDER ?= build/signoff/psu_top/ir
IR_PARTITIONS ?= u_slice0 u_slice1 u_slice2 u_slice3 u_cache
.PHONY: ir-top-cells
ir-top-cells:
	$(PYTHON) scripts/ir_top_cells.py $(IR_FOLDER) --supply 0.7 --limit-pct 2 $(foreach name,$(IR_PARTITIONS),--partition $(name))

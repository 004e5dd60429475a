# FOUR-STATE RESET CHECK
.PHONY: xcheck xcheck-selftest scan-sim scan-sim-selftest stall-check stall-check-selftest count-cells count-cells-selftest

xcheck:
	scripts/xcheck.sh

# A copy of rtl/ without the reset of one control flop must fail
xcheck-selftest:
	scripts/xcheck.sh --selftest

# SCAN SHIFT SIMULATION
scan-sim: place
	PLACED_DB=$(RESULTS)/3_3_place_gp.odb SCAN_CHAIN_LIST=$(WORK_HOME)/scan_chains.txt scripts/scan_sim.sh

# A copy of the netlist with two scan inputs of one chain swapped must fail
scan-sim-selftest: place
	PLACED_DB=$(RESULTS)/3_3_place_gp.odb SCAN_CHAIN_LIST=$(WORK_HOME)/scan_chains.txt scripts/scan_sim.sh --selftest

# STALL SOURCES AND STALL_COUNT
stall-check:
	scripts/stall_check.sh

# Copies of rtl/ that skip one stall count or raise queue_empty once in mid-pass must fail
stall-check-selftest:
	scripts/stall_check.sh --selftest

# CELLS BY KIND
CELLS_DB ?= $(RESULTS)/4_1_cts.odb

count-cells:
	CELLS_DB=$(CELLS_DB) openroad -exit -no_splash -threads 1 scripts/count_cells.tcl

# A file that is not a database must fail
count-cells-selftest:
	CELLS_DB=tests/cases/cells_not_a_database.odb openroad -exit -no_splash -threads 1 scripts/count_cells.tcl > $(WORK_HOME)/count_cells_selftest.log; \
	status=$$?; cat $(WORK_HOME)/count_cells_selftest.log; \
	test $$status -eq 1 && grep -q "^FAIL count_cells: .* is not a database" $(WORK_HOME)/count_cells_selftest.log

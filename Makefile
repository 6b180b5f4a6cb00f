SHELL := /bin/bash
.DEFAULT_GOAL := help

BUILD := build
CONFIG := signoff/trg.toml
SIGNOFF_JOBS ?= 8

-include tools/tools.mk
-include flow/flow.mk
-include flow/views.mk
-include flow/kit_update.mk
-include tb/bench.mk
-include tb/crossing.mk
-include tb/throughput.mk
-include model/murphi.mk
-include checks/four_state/four_state.mk
-include checks/scan_capture/scan_capture.mk
-include checks/clock_tree/clock_tree.mk

.PHONY: help check check-function check-early flow-gate signoff signoff-run own-checks
.PHONY: eco eco-checks eco-checks-selftest signoff-eco

help:
	@echo "make check      function sign-off, flow at full size with the floorplan gate and routed-layout gate, early sign-off, equivalence"
	@echo "make signoff    every level from a clean checkout to GDS, then the whole sign-off"
	@echo "make model      protocol models (outside CI)"
	@echo "make views      hand-off views of the routed design in build/views/trg (views-eco for the ECO, views-check for the pins)"
	@echo "make eco        the kit update ECO on the frozen routed database, to GDS"

# function checks: lock, design.json, bench, coverage and mutants
check-function: $(FLOW)/final/power_sources.toml
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function

# constraints and taps on the placed database
check-early: early-def $(FLOW)/final/power_sources.toml
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --early $(EARLY_DEF) --out $(BUILD)/signoff/early

# routed layout after the closing repair: router violations, antennas, slack and unrouted nets, against
# signoff/pending
flow-gate: close
	python3 checks/flow_gate.py --flow $(BUILD)/flow --report $(BUILD)/flow/reports/flow_gate.txt

check: check-function crossing-hold grt flow-gate check-early equivalence

# the whole sign-off, then the project's own checks of what it does not measure
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv
signoff-run: final
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/trg

own-checks: crossing-hold grt floorplan-check-selftest flow-gate scan-shift scan-shift-selftest scan-capture scan-capture-selftest \
  four-state four-state-selftest clock-tree clock-tree-selftest \
  equivalence equivalence-selftest views views-check views-check-selftest kit-update-check kit-update-selftest

# kit update ECO: the stage, its sign-off and its own checks against the frozen layout
eco: $(ECO_GDS) $(ECO_DIR)/after/slow.spef $(ECO_DIR)/frozen/slow.spef $(ECO_DIR)/power_sources.toml

signoff-eco: eco
	signoff run signoff/trg_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/trg_eco

ECO_LIB := $(KIT_REF)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
eco-checks: eco
	python3 checks/eco/mapping_check.py --settings flow/settings/eco.tcl --lib $(ECO_LIB)
	python3 checks/eco/eco_check.py --frozen $(FINAL_DEF) --eco $(ECO_DEF) --lef $(LAYOUT_LEFS) \
	  --report $(FLOW)/reports/eco_check.txt

# a sound ECO must pass, and one that breaks each item must fail it, as must a wrong mapping
eco-checks-selftest:
	python3 checks/eco/selftest.py --out $(BUILD)/eco_selftest --lef $(LAYOUT_LEFS)
	python3 checks/eco/mapping_check.py --settings tests/cases/eco/wrong_mapping.tcl --lib $(ECO_LIB) \
	  > $(BUILD)/eco_selftest/mapping.log; status=$$?; cat $(BUILD)/eco_selftest/mapping.log; \
	  if [ $$status -eq 1 ] && [ $$(grep -c "^FAIL" $(BUILD)/eco_selftest/mapping.log) -eq 2 ]; then \
	  echo "PASS  mapping check self-test: both wrong entries fail"; \
	  else echo "FAIL  mapping check self-test: the wrong entries were not both caught (exit $$status)"; false; fi

# make -k signoff runs every part even where an earlier one fails
signoff: signoff-run own-checks signoff-eco eco-checks eco-checks-selftest views-eco views-check-eco

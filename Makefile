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
-include model/murphi.mk
-include checks/four_state/four_state.mk
-include checks/scan_capture/scan_capture.mk
-include checks/clock_tree/clock_tree.mk

.PHONY: help check check-function check-early flow-gate signoff signoff-run own-checks

help:
	@echo "make check      function sign-off, flow at full size with the floorplan gate and routed-layout gate, early sign-off, equivalence"
	@echo "make signoff    every level from a clean checkout to GDS, then the whole sign-off"
	@echo "make model      protocol models (outside CI)"
	@echo "make views      hand-off views of the routed design in build/views/trg (views-eco for the ECO, views-check for the pins)"

# function checks: lock, design.json, bench, coverage and mutants
check-function:
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function

# constraints and taps on the placed database
check-early: early-def
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --early $(EARLY_DEF) --out $(BUILD)/signoff/early

# routed layout: router violations, antennas, slack and unrouted nets, against signoff/pending
flow-gate: route
	python3 checks/flow_gate.py --flow $(BUILD)/flow --report $(BUILD)/flow/reports/flow_gate.txt

check: check-function grt flow-gate check-early equivalence

# the whole sign-off, then the project's own checks of what it does not measure
signoff-run: final
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/trg

own-checks: grt flow-gate scan-shift scan-capture four-state clock-tree

signoff: signoff-run own-checks

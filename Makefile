SHELL := /bin/bash
.DEFAULT_GOAL := help

BUILD := build
CONFIG := signoff/trg.toml
SIGNOFF_JOBS ?= 8

-include tools/tools.mk
-include flow/flow.mk
-include tb/bench.mk
-include model/murphi.mk

.PHONY: help check check-function check-early signoff

help:
	@echo "make check      function sign-off, flow at full size, early sign-off, floorplan check, equivalence"
	@echo "make signoff    every level from a clean checkout to GDS, then the whole sign-off"
	@echo "make model      protocol models (outside CI)"

# function checks: lock, design.json, bench and mutants
check-function:
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants --out $(BUILD)/signoff/function

# constraints and taps on the placed database
check-early: early-def
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --early $(EARLY_DEF) --out $(BUILD)/signoff/early

check: check-function route floorplan-check check-early eqcheck

signoff: final
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/trg

# four-state reset check of trg in the simulator, from an all-unknown start
# the simulator command comes from the tools' make include

BUILD ?= build
FOUR_STATE_DIR := $(BUILD)/verif/four_state
FOUR_STATE_SIM = $(or $(SIM_CMD),$(SIM_RUN))
FOUR_STATE_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FOUR_STATE_CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v \
  $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
FOUR_STATE_SOURCES = $(FOUR_STATE_RTL) $(sort $(wildcard tb/models/*.v)) checks/four_state/trg_four_state_tb.sv
FOUR_STATE_RUN = python3 checks/four_state/four_state.py --command "$(FOUR_STATE_SIM) -f $(FOUR_STATE_DIR)/files.f"

.PHONY: four-state four-state-selftest

$(FOUR_STATE_DIR)/files.f: design.json checks/four_state/four_state.mk
	mkdir -p $(dir $@)
	printf '%s\n' +define+FUNCTIONAL +define+UNIT_DELAY= $(foreach cell,$(FOUR_STATE_CELLS),"-v $(cell)") $(FOUR_STATE_SOURCES) > $@

four-state: $(FOUR_STATE_DIR)/files.f
	@test -n "$(strip $(FOUR_STATE_SIM))" || { echo "four-state check FAIL: SIM_CMD is not set, the tools' make include defines it"; exit 1; }
	$(FOUR_STATE_RUN) --log $(FOUR_STATE_DIR)/four_state.log $(if $(FOUR_STATE_PLUSARGS),--plusargs "$(FOUR_STATE_PLUSARGS)")

# make four-state FOUR_STATE_PLUSARGS=+hold_off=presetn shows the check failing on a bad start
# each reset pin held inactive in turn: its domain starts unknown, and the check must fail
four-state-selftest: $(FOUR_STATE_DIR)/files.f
	@test -n "$(strip $(FOUR_STATE_SIM))" || { echo "four-state self-test FAIL: SIM_CMD is not set, the tools' make include defines it"; exit 1; }
	$(FOUR_STATE_RUN) --log $(FOUR_STATE_DIR)/selftest_presetn.log --plusargs +hold_off=presetn --expect-fail
	$(FOUR_STATE_RUN) --log $(FOUR_STATE_DIR)/selftest_rst_n.log --plusargs +hold_off=rst_n --expect-fail

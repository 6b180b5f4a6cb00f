# scan load, capture and unload of the routed netlist with its delays
# every asynchronous reset and set net of a flop must stay at 1 with scan_mode at 1 and both reset pins inactive

BUILD ?= build
SCAN_CAPTURE_DIR := $(BUILD)/scan_capture
SCAN_CAPTURE_FLOW := $(BUILD)/flow
SCAN_CAPTURE_NETLIST = $(firstword $(wildcard $(SCAN_CAPTURE_FLOW)/final/trg.v) $(SCAN_CAPTURE_FLOW)/close.v)
SCAN_CAPTURE_MODELS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v \
  $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v \
  $(sort $(wildcard tb/models/sky130_sram_*.v))
SCAN_CAPTURE_RUN = python3 checks/scan_capture/scan_capture.py --netlist $(SCAN_CAPTURE_NETLIST) \
  --sdf $(SCAN_CAPTURE_FLOW)/final/trg.sdf --chains $(SCAN_CAPTURE_FLOW)/scan_chains.txt \
  --simulator "$(SIM_RUN)" --models $(SCAN_CAPTURE_MODELS)

.PHONY: scan-capture scan-capture-selftest

scan-capture:
	$(SCAN_CAPTURE_RUN) --out $(SCAN_CAPTURE_DIR)/check

# scan_mode falls to 0 in each capture cycle, so the synchronizers' loaded zeros reach the reset nets
# and the check must fail
scan-capture-selftest:
	$(SCAN_CAPTURE_RUN) --out $(SCAN_CAPTURE_DIR)/selftest --selftest

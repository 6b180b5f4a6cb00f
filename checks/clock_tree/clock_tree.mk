# insertion delay and skew of both clock trees over every sink, SRAM clock pins included, at each corner and mode
# an SRAM clock pin must lie within 500 ps and a register within 3% of the period of its clock's register mean

BUILD ?= build
CLOCK_TREE_DIR := $(BUILD)/clock_tree
CLOCK_TREE_FLOW := $(BUILD)/flow
CLOCK_TREE_LAYOUT = $(firstword $(wildcard $(CLOCK_TREE_FLOW)/final/trg.def) $(CLOCK_TREE_FLOW)/close.def)
CLOCK_TREE_KIT = $(PDK_ROOT)/sky130A/libs.ref
CLOCK_TREE_SRAMS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8 sky130_sram_1kbyte_1rw1r_32x256_8
CLOCK_TREE_LEFS = $(CLOCK_TREE_KIT)/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef \
  $(CLOCK_TREE_KIT)/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef \
  $(foreach master,$(CLOCK_TREE_SRAMS),$(CLOCK_TREE_KIT)/sky130_sram_macros/lef/$(master).lef)
CLOCK_TREE_THREADS ?= 2
CLOCK_TREE_RUN = python3 checks/clock_tree/clock_tree.py --layout $(CLOCK_TREE_LAYOUT) \
  --spef-dir $(BUILD)/signoff/trg/parasitics --lefs $(CLOCK_TREE_LEFS) --threads $(CLOCK_TREE_THREADS)

.PHONY: clock-tree clock-tree-selftest

clock-tree:
	$(CLOCK_TREE_RUN) --out $(CLOCK_TREE_DIR)

# 2 ns more on the wire into one SRAM clock pin at the slow corner, which the check must fail
clock-tree-selftest:
	$(CLOCK_TREE_RUN) --out $(CLOCK_TREE_DIR)/selftest --selftest --cases func/ss_100C_1v60

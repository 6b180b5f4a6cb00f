FLOW := $(BUILD)/flow
FLOW_LOGS := $(FLOW)/logs
RTL_SOURCES := rtl/trg_pkg.sv $(filter-out rtl/trg_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SRAM_MASTERS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8 sky130_sram_1kbyte_1rw1r_32x256_8
STAMP := python3 flow/stamp.py
PNR = FLOW_BUILD=$(FLOW) FLOW_HOOKS=$(PNR_HOOKS) $(PNR_RUN)
FLOW_COMMON := flow/common.tcl flow/settings/kit.tcl constraints/func.sdc $(PNR_HOOKS) $(FLOW)/kit.sum

# stable paths for sign-off and the early run
SYNTH_NETLIST := $(FLOW)/synth/trg.v
EARLY_DEF := $(FLOW)/place.def
FINAL_DEF := $(FLOW)/final/trg.def
FINAL_GDS := $(FLOW)/final/trg.gds
FINAL_NETLIST := $(FLOW)/final/trg.v

.PHONY: synth floorplan grid place grt early-def cts route close timing-eco final floorplan-check floorplan-check-selftest pictures equivalence equivalence-selftest scan-shift scan-shift-selftest flow-clean FORCE
FORCE:

# each stage runs again only when the contents of its inputs change
$(FLOW)/%.sum: FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

# SRAM views and the standard cells' LEF for the flow
$(FLOW)/kit.sum: flow/kit_views.py
$(FLOW)/kit/done: $(FLOW)/kit.sum
	python3 flow/kit_views.py --cells $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef \
	  $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros $(FLOW)/kit $(SRAM_MASTERS)
	touch $@

# synthesis
$(FLOW)/synth.sum: $(RTL_SOURCES) $(SYNTH_INPUTS) flow/settings/kit.tcl constraints/func.sdc
$(SYNTH_NETLIST): $(FLOW)/synth.sum
	mkdir -p $(FLOW_LOGS)
	$(SYNTH_RUN) $(FLOW)/synth $(RTL_SOURCES) > $(FLOW_LOGS)/synth.log 2>&1 || (tail -20 $(FLOW_LOGS)/synth.log; false)
	python3 flow/cell_counts.py $(SYNTH_NETLIST) $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib > $(FLOW)/synth/units.txt
synth: $(SYNTH_NETLIST)

# placement unit of every cell, and the nets that the region assignment sends across each boundary
$(FLOW)/synth/units.assign: $(SYNTH_NETLIST) flow/unit_traffic.py flow/settings/units.txt
	python3 flow/unit_traffic.py $(SYNTH_NETLIST) flow/settings/units.txt --assign $@ > $(FLOW)/synth/traffic.txt

# layout stages: NAME.odb from NAME.tcl and the stage before
define stage
$(FLOW)/$(1).sum: $(2) flow/$(1).tcl $(3) $(FLOW_COMMON)
$(FLOW)/$(1).odb: $(FLOW)/$(1).sum $(FLOW)/kit/done
	mkdir -p $(FLOW_LOGS)
	$(PNR) flow/$(1).tcl > $(FLOW_LOGS)/$(1).log 2>&1 || (tail -20 $(FLOW_LOGS)/$(1).log; false)
endef
$(eval $(call stage,floorplan,$(SYNTH_NETLIST) $(FLOW)/synth/units.assign,flow/settings/floorplan.tcl flow/settings/units.txt flow/scan.tcl))
$(eval $(call stage,grid,$(FLOW)/floorplan.odb,flow/settings/grid.tcl))
$(eval $(call stage,place,$(FLOW)/grid.odb,flow/settings/place.tcl flow/scan.tcl))
$(eval $(call stage,grt,$(FLOW)/place.odb,flow/settings/grt.tcl))
$(eval $(call stage,cts,$(FLOW)/place.odb,flow/settings/cts.tcl))
$(eval $(call stage,route,$(FLOW)/cts.odb,flow/settings/grt.tcl flow/settings/route.tcl flow/settings/cts.tcl))
$(eval $(call stage,close,$(FLOW)/route.odb,flow/settings/grt.tcl flow/settings/route.tcl flow/settings/close.tcl))
$(eval $(call stage,final,$(FLOW)/timing_eco_2.odb,flow/settings/final.tcl))

# sign-off's extraction of a layout stage at ss or ff, for the timing ECO; the open tool stands in for the
# layout tool here, whose extraction reads less capacitance on long wires than sign-off's
$(FLOW)/rc/%.slow.spef: $(FLOW)/%.odb flow/timing_eco_rc.tcl flow/settings/kit.tcl
	mkdir -p $(FLOW)/rc $(FLOW_LOGS)
	FLOW_BUILD=$(FLOW) RC_STAGE=$* RC_CORNER=slow openroad -exit -no_init -threads 4 flow/timing_eco_rc.tcl \
	  > $(FLOW_LOGS)/rc_$*_slow.log 2>&1 || (tail -20 $(FLOW_LOGS)/rc_$*_slow.log; false)
$(FLOW)/rc/%.fast.spef: $(FLOW)/%.odb flow/timing_eco_rc.tcl flow/settings/kit.tcl
	mkdir -p $(FLOW)/rc $(FLOW_LOGS)
	FLOW_BUILD=$(FLOW) RC_STAGE=$* RC_CORNER=fast openroad -exit -no_init -threads 4 flow/timing_eco_rc.tcl \
	  > $(FLOW_LOGS)/rc_$*_fast.log 2>&1 || (tail -20 $(FLOW_LOGS)/rc_$*_fast.log; false)

# the timing ECO in two rounds, each on sign-off's extraction of the layout before it: the first round's
# new wires are estimated, and the second repairs what the estimate missed
TIMING_ECO_INPUTS := flow/timing_eco.tcl flow/eco_common.tcl flow/settings/grt.tcl flow/settings/route.tcl \
  flow/settings/close.tcl flow/settings/timing_eco.tcl $(FLOW_COMMON)
define timing_eco_round
$(FLOW)/$(2).sum: $(FLOW)/$(1).odb $(FLOW)/rc/$(1).slow.spef $(FLOW)/rc/$(1).fast.spef $(TIMING_ECO_INPUTS)
$(FLOW)/$(2).odb: $(FLOW)/$(2).sum $(FLOW)/kit/done
	mkdir -p $(FLOW_LOGS)
	TIMING_ECO_FROM=$(1) TIMING_ECO_TO=$(2) $(PNR) flow/timing_eco.tcl > $(FLOW_LOGS)/$(2).log 2>&1 \
	  || (tail -20 $(FLOW_LOGS)/$(2).log; false)
endef
$(eval $(call timing_eco_round,close,timing_eco))
$(eval $(call timing_eco_round,timing_eco,timing_eco_2))

floorplan: $(FLOW)/floorplan.odb
grid: $(FLOW)/grid.odb
place: $(FLOW)/place.odb
early-def: $(FLOW)/place.odb
cts: $(FLOW)/cts.odb
route: $(FLOW)/route.odb
close: $(FLOW)/close.odb
timing-eco: $(FLOW)/timing_eco_2.odb
final: $(FLOW)/final.odb

# the floorplan gate: global route of the placed netlist, held to the floorplan and scan targets
grt: $(FLOW)/grt.odb
	python3 checks/floorplan_check.py --flow $(FLOW) --def $(FLOW)/place.def --guides $(FLOW)/grt.guide \
	  --grt-log $(FLOW_LOGS)/grt.log --report $(FLOW)/reports/floorplan_check.txt

# a lane cell moved into the west region must fail the check
floorplan-check-selftest: $(FLOW)/grt.odb
	mkdir -p $(FLOW)/floorplan_selftest
	python3 checks/move_cell.py $(FLOW)/place.def $(FLOW)/floorplan_selftest/place.def '^g_lane\[3\]\.' 500
	python3 checks/floorplan_check.py --flow $(FLOW) --def $(FLOW)/floorplan_selftest/place.def \
	  --report $(FLOW)/floorplan_selftest/report.txt > $(FLOW)/floorplan_selftest/check.log 2>&1; status=$$?; \
	  grep "units_on_their_side" $(FLOW)/floorplan_selftest/check.log; \
	  if [ $$status -eq 1 ] && grep -q "^FAIL  units_on_their_side: .*lane 1" $(FLOW)/floorplan_selftest/check.log; then \
	    echo "floorplan check self-test PASS: the moved cell fails"; \
	  else echo "floorplan check self-test FAIL: the moved cell was not caught (exit $$status)"; false; fi

floorplan-check: $(FLOW)/place.odb
	python3 checks/floorplan_check.py --flow $(FLOW) --def $(FLOW)/place.def --report $(FLOW)/reports/floorplan_check.txt

# views for the GDS merge and the pictures
KIT_REF := $(PDK_ROOT)/sky130A/libs.ref
comma := ,
empty :=
space := $(empty) $(empty)
LAYOUT_LEFS := $(KIT_REF)/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef $(KIT_REF)/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef \
  $(foreach master,$(SRAM_MASTERS),$(KIT_REF)/sky130_sram_macros/lef/$(master).lef)
LAYOUT_GDS := $(KIT_REF)/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds \
  $(foreach master,$(SRAM_MASTERS),$(KIT_REF)/sky130_sram_macros/gds/$(master).gds)
KLAYOUT_TECH := $(PDK_ROOT)/sky130A/libs.tech/klayout/tech

$(FINAL_GDS): $(FLOW)/final.odb flow/gds.py
	klayout -zz -r flow/gds.py -rd def=$(FINAL_DEF) -rd gds_out=$@ -rd lefs=$(subst $(space),$(comma),$(LAYOUT_LEFS)) \
	  -rd gds_in=$(subst $(space),$(comma),$(LAYOUT_GDS)) -rd tech=$(KLAYOUT_TECH)/sky130A.lyt -rd map=$(KLAYOUT_TECH)/sky130A.map \
	  > $(FLOW_LOGS)/gds.log 2>&1 || (tail -5 $(FLOW_LOGS)/gds.log; false)
final: $(FINAL_GDS) $(FLOW)/final/power_sources.toml $(FLOW)/reports/area_by_stage.txt

$(FLOW)/reports/area_by_stage.txt: $(FLOW)/final.odb flow/area_by_stage.py
	python3 flow/area_by_stage.py $(FLOW) > $@

# the strap ends on the die boundary, where sign-off feeds the grid of the layout that it reads
$(FLOW)/final/power_sources.toml: $(FLOW)/final.odb flow/power_sources.py
	python3 flow/power_sources.py $(FINAL_DEF) $@

pictures: $(FLOW)/grt.odb
	python3 flow/congestion.py $(FLOW)/grt.guide $(FLOW)/place.def $(FLOW)/reports/congestion.png
	klayout -zz -r flow/pictures.py -rd def=$(FLOW)/place.def -rd png=$(FLOW)/reports/layout.png \
	  -rd lefs=$(subst $(space),$(comma),$(LAYOUT_LEFS))

# the routed netlist against the RTL, with scan held off
# an unproved or failed equivalence passes only while signoff/pending lists it
EQ_BUDGET_S ?= 900
EQ_THREADS ?= 4
EQ = EQ_BUDGET_S=$(EQ_BUDGET_S) EQ_THREADS=$(EQ_THREADS) $(EQ_RUN)
equivalence: $(FLOW)/timing_eco_2.odb
	mkdir -p $(FLOW_LOGS)
	$(EQ) $(FLOW)/timing_eco_2.v $(SYNTH_NETLIST) $(FLOW)/synth/stages $(FLOW)/equivalence $(RTL_SOURCES) \
	  > $(FLOW_LOGS)/equivalence.log 2>&1 \
	  || (tail -20 $(FLOW_LOGS)/equivalence.log; python3 checks/open_item.py equivalence "routed netlist against the RTL not proved")

# the same proof on the routed netlist with one NAND2 before a flip-flop made a NOR2 must find the difference
EQ_SELFTEST := $(FLOW)/equivalence_selftest
equivalence-selftest: $(FLOW)/timing_eco_2.odb
	mkdir -p $(EQ_SELFTEST)
	python3 checks/equivalence/change_gate.py $(FLOW)/timing_eco_2.v $(EQ_SELFTEST)/trg.v
	$(EQ) $(EQ_SELFTEST)/trg.v $(SYNTH_NETLIST) $(FLOW)/synth/stages $(EQ_SELFTEST)/run $(RTL_SOURCES) \
	  > $(EQ_SELFTEST)/check.log 2>&1; \
	  status=$$?; grep -E ": (equivalent|not equivalent|no answer|not run)" $(EQ_SELFTEST)/check.log; \
	  if [ $$status -eq 1 ] && grep -q "^RTL against the synthesized netlist: equivalent" $(EQ_SELFTEST)/check.log \
	    && grep -q "^synthesized netlist against the layout's: not equivalent" $(EQ_SELFTEST)/check.log; \
	  then echo "equivalence self-test PASS: the changed gate is found"; \
	  else echo "equivalence self-test FAIL: the changed gate was not found (exit $$status)"; false; fi

# every scan chain shifts a stream through the routed netlist
SCAN_MODELS := $(KIT_REF)/sky130_fd_sc_hd/verilog/primitives.v $(KIT_REF)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v \
  $(wildcard tb/models/sky130_sram_*.v)
scan-shift: $(FLOW)/final.odb
	python3 checks/scan_shift/scan_shift.py --netlist $(FINAL_NETLIST) --sdf $(FLOW)/final/trg.sdf --chains $(FLOW)/scan_chains.txt \
	  --out $(FLOW)/scan_shift --simulator "$(SIM_RUN)" --models $(SCAN_MODELS)

# the same simulation with chain 3 cut at its first flop must fail on that chain
SELFTEST := $(FLOW)/scan_shift_selftest
scan-shift-selftest: $(FLOW)/final.odb
	mkdir -p $(SELFTEST)
	python3 checks/scan_shift/break_chain.py $(FINAL_NETLIST) $(FLOW)/scan_chains.txt 3 $(SELFTEST)/trg.v
	python3 checks/scan_shift/scan_shift.py --netlist $(SELFTEST)/trg.v --sdf $(FLOW)/final/trg.sdf --chains $(FLOW)/scan_chains.txt \
	  --out $(SELFTEST)/run --simulator "$(SIM_RUN)" --models $(SCAN_MODELS) --pending /dev/null > $(SELFTEST)/check.log 2>&1; \
	  status=$$?; grep "chain_3" $(SELFTEST)/check.log; \
	  if [ $$status -eq 1 ] && grep -q "^FAIL  chain_3:" $(SELFTEST)/check.log; then echo "scan shift self-test PASS: the cut chain fails"; \
	  else echo "scan shift self-test FAIL: the check did not catch the cut chain (exit $$status)"; false; fi

flow-clean:
	rm -rf $(FLOW)

# kit update ECO on the frozen routed database; make kit-update writes the updated kit to KIT_UPDATE
KIT_UPDATE ?= $(BUILD)/kit_update
ECO_DIR := $(FLOW)/eco
ECO_DEF := $(ECO_DIR)/trg.def
ECO_GDS := $(ECO_DIR)/trg.gds
ECO_NETLIST := $(ECO_DIR)/trg.v
ECO_PNR = KIT_UPDATE=$(KIT_UPDATE) $(PNR)
ECO_COMMON := flow/eco_rc.tcl flow/settings/eco.tcl $(FLOW_COMMON) $(KIT_UPDATE)/done $(wildcard $(KIT_UPDATE)/*.*)

# the frozen layout's parasitics with the updated rules, and its timing under them
$(FLOW)/eco_start.sum: $(FLOW)/final.odb $(ECO_COMMON)
$(ECO_DIR)/start/slow.spef: $(FLOW)/eco_start.sum $(FLOW)/kit/done
	mkdir -p $(FLOW_LOGS)
	ECO_STAGE=final ECO_TAG=start $(ECO_PNR) flow/eco_rc.tcl > $(FLOW_LOGS)/eco_start.log 2>&1 \
	  || (tail -20 $(FLOW_LOGS)/eco_start.log; false)

# the same with the kit's own rules, for the figures before the update
$(ECO_DIR)/frozen/slow.spef: $(FLOW)/eco_start.sum $(FLOW)/kit/done
	ECO_STAGE=final ECO_TAG=frozen ECO_RULES=kit $(ECO_PNR) flow/eco_rc.tcl > $(FLOW_LOGS)/eco_frozen.log 2>&1 \
	  || (tail -20 $(FLOW_LOGS)/eco_frozen.log; false)

$(FLOW)/eco.sum: $(ECO_DIR)/start/slow.spef flow/eco.tcl flow/eco_common.tcl flow/settings/grt.tcl flow/settings/route.tcl \
  flow/settings/final.tcl $(ECO_COMMON)
$(FLOW)/eco.odb: $(FLOW)/eco.sum $(FLOW)/kit/done
	$(ECO_PNR) flow/eco.tcl > $(FLOW_LOGS)/eco.log 2>&1 || (tail -20 $(FLOW_LOGS)/eco.log; false)

# the ECO layout with the updated rules
$(FLOW)/eco_after.sum: $(FLOW)/eco.odb $(ECO_COMMON)
$(ECO_DIR)/after/slow.spef: $(FLOW)/eco_after.sum
	ECO_STAGE=eco ECO_TAG=after $(ECO_PNR) flow/eco_rc.tcl > $(FLOW_LOGS)/eco_after.log 2>&1 \
	  || (tail -20 $(FLOW_LOGS)/eco_after.log; false)

$(ECO_DIR)/power_sources.toml: $(FLOW)/eco.odb flow/power_sources.py
	python3 flow/power_sources.py $(ECO_DEF) $@

$(ECO_GDS): $(FLOW)/eco.odb flow/gds.py
	klayout -zz -r flow/gds.py -rd def=$(ECO_DEF) -rd gds_out=$@ -rd lefs=$(subst $(space),$(comma),$(LAYOUT_LEFS)) \
	  -rd gds_in=$(subst $(space),$(comma),$(LAYOUT_GDS)) -rd tech=$(KLAYOUT_TECH)/sky130A.lyt -rd map=$(KLAYOUT_TECH)/sky130A.map \
	  > $(FLOW_LOGS)/eco_gds.log 2>&1 || (tail -5 $(FLOW_LOGS)/eco_gds.log; false)

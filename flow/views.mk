VIEWS := $(BUILD)/views
VIEW_THREADS ?= 4
VIEW_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEW_MODES := func shift
VIEW_SETTINGS := flow/common.tcl flow/settings/kit.tcl $(PNR_HOOKS)

# the kit update ECO, written by its own stage; its parasitics come from the updated kit's rules
ECO_DB ?= $(FLOW)/eco.odb
ECO_DEF ?= $(FLOW)/eco/trg.def
ECO_NETLIST ?= $(FLOW)/eco/trg.v
ECO_RC_DIR ?= $(BUILD)/kit_update

.PHONY: views views-eco views-check views-check-eco views-check-selftest views-doc

# hand-off views of one routed design: NAME, database, netlist, GDS, folder of extraction rules (empty: the kit's)
define handoff_views
$(VIEWS)/$(1)/trg.gds: $(4) flow/gds_pins.py
	mkdir -p $(VIEWS)/$(1)/logs
	klayout -zz -r flow/gds_pins.py -rd gds_in=$(4) -rd gds_out=$$@ > $(VIEWS)/$(1)/logs/gds.log 2>&1 \
	  || (tail -5 $(VIEWS)/$(1)/logs/gds.log; false)

$(VIEWS)/$(1)/trg.lef $(VIEWS)/$(1)/trg.pg.v &: $(2) flow/views_lef.tcl $(VIEW_SETTINGS)
	mkdir -p $(VIEWS)/$(1)/logs
	VIEW_DB=$(2) VIEW_DIR=$(VIEWS)/$(1) VIEW_THREADS=$(VIEW_THREADS) $(PNR) flow/views_lef.tcl \
	  > $(VIEWS)/$(1)/logs/lef.log 2>&1 || (tail -20 $(VIEWS)/$(1)/logs/lef.log; false)

$(VIEWS)/$(1)/trg_%.lib $(VIEWS)/$(1)/trg_%.spef: $(2) flow/views_timing.tcl constraints/func.sdc $(VIEW_SETTINGS) $(if $(5),$(5)/done)
	mkdir -p $(VIEWS)/$(1)/logs
	VIEW_DB=$(2) VIEW_DIR=$(VIEWS)/$(1) VIEW_CORNER=$$* VIEW_RC_DIR=$(5) VIEW_THREADS=$(VIEW_THREADS) \
	  $(PNR) flow/views_timing.tcl > $(VIEWS)/$(1)/logs/timing_$$*.log 2>&1 \
	  || (tail -20 $(VIEWS)/$(1)/logs/timing_$$*.log; false)

$(VIEWS)/$(1)/trg_%.sdc: constraints/%.sdc flow/views_sdc.tcl $(VIEW_SETTINGS) $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(1)/trg_$(corner).spef)
	VIEW_DB=$(2) VIEW_DIR=$(VIEWS)/$(1) VIEW_MODE=$$* VIEW_THREADS=$(VIEW_THREADS) \
	  $(PNR) flow/views_sdc.tcl > $(VIEWS)/$(1)/logs/sdc_$$*.log 2>&1 \
	  || (tail -20 $(VIEWS)/$(1)/logs/sdc_$$*.log; false)

# the netlist is written by the stage that writes the database
$(VIEWS)/$(1)/trg.v: $(2)
	mkdir -p $(VIEWS)/$(1)
	cp $(3) $$@

$(1)_VIEWS := $(addprefix $(VIEWS)/$(1)/,trg.gds trg.lef trg.pg.v trg.v \
  $(foreach corner,$(VIEW_CORNERS),trg_$(corner).lib trg_$(corner).spef) $(foreach mode,$(VIEW_MODES),trg_$(mode).sdc))
endef

$(eval $(call handoff_views,trg,$(FLOW)/final.odb,$(FINAL_NETLIST),$(FINAL_GDS),))
$(eval $(call handoff_views,trg_eco,$(ECO_DB),$(ECO_NETLIST),$(VIEWS)/trg_eco/work/merged.gds,$(ECO_RC_DIR)))

# the ECO's GDS, merged from its DEF as the flow merges the frozen design's
$(VIEWS)/trg_eco/work/merged.gds: $(ECO_DB) flow/gds.py
	mkdir -p $(VIEWS)/trg_eco/work $(VIEWS)/trg_eco/logs
	klayout -zz -r flow/gds.py -rd def=$(ECO_DEF) -rd gds_out=$@ -rd lefs=$(subst $(space),$(comma),$(LAYOUT_LEFS)) \
	  -rd gds_in=$(subst $(space),$(comma),$(LAYOUT_GDS)) -rd tech=$(KLAYOUT_TECH)/sky130A.lyt -rd map=$(KLAYOUT_TECH)/sky130A.map \
	  > $(VIEWS)/trg_eco/logs/merge.log 2>&1 || (tail -5 $(VIEWS)/trg_eco/logs/merge.log; false)

views: $(trg_VIEWS)
views-eco: $(trg_eco_VIEWS)

# the abstract's pins against the RTL's ports and the floorplan's sides and layers
views-check: $(VIEWS)/trg/trg.lef
	python3 checks/lef_pins.py --lef $< --rtl rtl/trg.sv --settings flow/settings --report $(VIEWS)/trg/lef_pins.txt

# the same check on three copies of the abstract: one pin moved to the south edge, one pin renamed, and a
# statement it does not know; each must fail and name its fault, and the abstract as written must pass
LEF_SELFTEST := $(VIEWS)/lef_pins_selftest
LEF_CHECK = python3 checks/lef_pins.py --rtl rtl/trg.sv --settings flow/settings
views-check-selftest: $(VIEWS)/trg/trg.lef
	mkdir -p $(LEF_SELFTEST)
	sed '/^  PIN fill_req_valid$$/,/^  END fill_req_valid$$/s/RECT .*/RECT  2400 0 2400.28 1 ;/' $< > $(LEF_SELFTEST)/moved.lef
	sed 's/\<pix_tlast\>/pix_tlst/' $< > $(LEF_SELFTEST)/renamed.lef
	sed 's/^\(  PIN scan_en\)$$/\1\n    TAPERRULE wide ;/' $< > $(LEF_SELFTEST)/unknown.lef
	@status=0; \
	$(LEF_CHECK) --lef $< > $(LEF_SELFTEST)/good.log 2>&1 || { echo "the abstract as written fails"; status=1; }; \
	$(LEF_CHECK) --lef $(LEF_SELFTEST)/moved.lef > $(LEF_SELFTEST)/moved.log 2>&1; \
	  [ $$? -eq 1 ] && grep "^FAIL  pin fill_req_valid .*south edge, wanted north" $(LEF_SELFTEST)/moved.log || status=1; \
	$(LEF_CHECK) --lef $(LEF_SELFTEST)/renamed.lef > $(LEF_SELFTEST)/renamed.log 2>&1; \
	  [ $$? -eq 1 ] && grep "^FAIL  port pix_tlast  in the RTL, not in the LEF" $(LEF_SELFTEST)/renamed.log \
	  && grep "^FAIL  port pix_tlst  in the LEF, not in the RTL" $(LEF_SELFTEST)/renamed.log || status=1; \
	$(LEF_CHECK) --lef $(LEF_SELFTEST)/unknown.lef > $(LEF_SELFTEST)/unknown.log 2>&1; \
	  [ $$? -eq 2 ] && grep "^FAIL  LEF pin check could not run: .*'TAPERRULE' not understood in PIN" $(LEF_SELFTEST)/unknown.log || status=1; \
	if [ $$status -eq 0 ]; then echo "LEF pin check self-test PASS: each fault is named and the abstract passes"; \
	else echo "LEF pin check self-test FAIL: a fault not named, or the abstract as written fails"; false; fi

# the ECO keeps the frozen design's pins
views-check-eco: $(VIEWS)/trg_eco/trg.lef
	python3 checks/lef_pins.py --lef $< --rtl rtl/trg.sv --settings flow/settings --report $(VIEWS)/trg_eco/lef_pins.txt

# figures of the frozen design's views, layout and sign-off, written into the integration notes
# the sign-off report is taken as make signoff-run left it
VIEWS_RUN ?=
SIGNOFF_REPORT ?= $(BUILD)/signoff/trg/report.json
views-doc: $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/trg/trg_$(corner).lib) $(VIEWS)/trg/trg.lef $(FLOW)/final/power_sources.toml
	python3 flow/view_figures.py --views $(VIEWS)/trg --run "$(VIEWS_RUN)" --doc doc/integration.rst
	python3 flow/layout_figures.py --lef $(VIEWS)/trg/trg.lef --power-sources $(FLOW)/final/power_sources.toml \
	  --signoff-report $(SIGNOFF_REPORT) --run "$(VIEWS_RUN)" --doc doc/integration.rst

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

.PHONY: views views-eco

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


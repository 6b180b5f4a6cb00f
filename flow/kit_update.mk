KIT_UPDATE := $(BUILD)/kit_update
KIT_UPDATE_SELFTEST := $(BUILD)/kit_update_selftest
KIT_UPDATE_SOURCES := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef \
  $(foreach rules,max nom min,$(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$(rules).calibre) \
  $(FLOW_HOME)/platforms/sky130hd/setRC.tcl \
  $(foreach corner,ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95,$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$(corner).lib)
KIT_UPDATE_RUN = python3 flow/kit_update.py --pdk-root $(PDK_ROOT) --flow-home $(FLOW_HOME)
KIT_UPDATE_CHECK = python3 checks/kit_update_check.py --pdk-root $(PDK_ROOT) --flow-home $(FLOW_HOME)

.PHONY: kit-update kit-update-check kit-update-selftest

# the copy is written again only when the script or a kit file it reads changes
$(KIT_UPDATE)/inputs.sum: FORCE
	@python3 flow/stamp.py $@ flow/kit_update.py $(KIT_UPDATE_SOURCES)

$(KIT_UPDATE)/done: $(KIT_UPDATE)/inputs.sum
	rm -f $@
	$(KIT_UPDATE_RUN) --out $(KIT_UPDATE)
	touch $@

kit-update: $(KIT_UPDATE)/done

kit-update-check: $(KIT_UPDATE)/done
	$(KIT_UPDATE_CHECK) --copy $(KIT_UPDATE)

# a copy with four faults, each of which the check must name, while the files without one pass: met2 left
# unscaled in the max rules, a banned cell unmarked at ss, an allowed cell marked at tt and a resistance changed
KIT_UPDATE_FAULTS := "^FAIL  rules.openrcx.sky130A.max.calibre .* met2 " \
  "^FAIL  sky130_fd_sc_hd__ss_100C_1v60.lib .*banned cell sky130_fd_sc_hd__a2111o_1 is not marked" \
  "^FAIL  sky130_fd_sc_hd__tt_025C_1v80.lib .*allowed cell sky130_fd_sc_hd__inv_1 is marked" \
  "^FAIL  setRC.tcl .*met1 resistance" \
  "^PASS  rules.openrcx.sky130A.nom.calibre " \
  "^PASS  sky130_fd_sc_hd__ff_n40C_1v95.lib "
kit-update-selftest:
	rm -rf $(KIT_UPDATE_SELFTEST)
	$(KIT_UPDATE_RUN) --out $(KIT_UPDATE_SELFTEST) --unscaled max:met2
	sed -i '/cell ("sky130_fd_sc_hd__a2111o_1")/{n;/dont_use/d}' $(KIT_UPDATE_SELFTEST)/sky130_fd_sc_hd__ss_100C_1v60.lib
	sed -i 's/^\( *\)cell ("sky130_fd_sc_hd__inv_1") {$$/&\n\1    dont_use : true ;/' $(KIT_UPDATE_SELFTEST)/sky130_fd_sc_hd__tt_025C_1v80.lib
	sed -i '/-layer met1 /s/-resistance [^ ]*/-resistance 9.0e-04/' $(KIT_UPDATE_SELFTEST)/setRC.tcl
	$(KIT_UPDATE_CHECK) --copy $(KIT_UPDATE_SELFTEST) > $(KIT_UPDATE_SELFTEST)/check.log 2>&1; \
	  status=$$?; missed=0; \
	  for line in $(KIT_UPDATE_FAULTS); do \
	    if grep -m 1 "$$line" $(KIT_UPDATE_SELFTEST)/check.log; then :; else echo "not found: $$line"; missed=1; fi; \
	  done; tail -1 $(KIT_UPDATE_SELFTEST)/check.log; \
	  if [ $$status -eq 1 ] && [ $$missed -eq 0 ]; then echo "kit update self-test PASS: the check names each fault"; \
	  else echo "kit update self-test FAIL: exit $$status, a fault not named or a good file failed"; false; fi

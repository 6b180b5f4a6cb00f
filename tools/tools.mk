# synthesis: gatesyn SCRIPT OUT_DIR SOURCES...
SYNTH_RUN = gatesyn tools/synth.tcl
SYNTH_INPUTS = tools/synth.tcl

# place and route: laypnr runs a Tcl script of OpenROAD commands, with its own hooks
PNR_RUN = laypnr -exit
PNR_HOOKS = tools/pnr_hooks.tcl

# equivalence of the last netlist with the RTL: tools/eqcheck.sh NETLIST SYNTH_NETLIST STAGES OUT_DIR SOURCES...
EQ_RUN = tools/eqcheck.sh

# gate-level simulation: the cells' models with the delays of an SDF file, without timing checks
SIM_RUN = poppy sim -notimingchecks -DUNIT_DELAY= --threads 8

TOOL_VERSIONS = gatesyn --version; laypnr -version; eqcheck --version; poppy --version

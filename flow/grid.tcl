source [file join [file dirname [info script]] common.tcl]
source $flow_dir/settings/floorplan.tcl
source $flow_dir/settings/grid.tcl
load_stage floorplan

set_voltage_domain -name Core -power $power_net -ground $ground_net

# rails and straps, fed at the die boundary by the strap ends
define_pdn_grid -name core -voltage_domains Core -starts_with POWER
add_pdn_stripe -grid core -layer met1 -width $met1_width -followpins
add_pdn_stripe -grid core -layer met4 -width $met4_width -pitch $met4_pitch -offset $met4_offset -extend_to_boundary
add_pdn_stripe -grid core -layer met5 -width $met5_width -pitch $met5_pitch -offset $met5_offset -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# the met5 straps join each SRAM's met4 supply pins; the core straps stop at the keep-out, which leaves
# the router room to reach the pins on the macros' edges
define_pdn_grid -name sram -macro -cells $sram_masters -halo [list $halo $halo $halo $halo] -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen
check_power_grid -net $power_net
check_power_grid -net $ground_net

save_stage grid

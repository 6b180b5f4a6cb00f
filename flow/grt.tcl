source [file join [file dirname [info script]] common.tcl]
source $flow_dir/settings/grt.tcl
load_stage place

foreach {layer share} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $share
}
file mkdir $build_dir/reports
global_route -congestion_report_file $build_dir/reports/grt.congestion.rpt -allow_congestion -verbose
write_guides $build_dir/grt.guide

estimate_parasitics -global_routing
report_stage grt
save_stage grt

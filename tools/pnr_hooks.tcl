# where each failing register's time goes (logic, wire or skew), for the run records
proc hook_report {stage} {
  report_failing_paths -max_count 2000 -file $::build_dir/reports/$stage.failing.json
}

# the ECO's repair moves no existing cell and does not place the die again
proc hook_eco_repair_options {} {
  return {-skip_cell_moves -skip_placing_again}
}

# repair on the routed database: rounds of extraction, repair of setup, hold and limits, and routing of
# what changed, each undone where it ends worse; then the router checks the whole layout as it stands,
# since a round that is undone leaves its own report behind
proc hook_routed_repair {rules setup_margin hold_margin time_limit drc_report {limit_margin 0}} {
  repair_routed_timing -all_gains -more_rounds -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules] \
    -design_args [list -slew_margin $limit_margin -cap_margin $limit_margin] \
    -route_args [list -bottom_routing_layer met1 -top_routing_layer met4 -droute_time_limit $time_limit]
  detailed_route -check_only -bottom_routing_layer met1 -top_routing_layer met4 -output_drc $drc_report
}

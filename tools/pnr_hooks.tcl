# where each failing register's time goes (logic, wire or skew), for the run records
proc hook_report {stage} {
  report_failing_paths -max_count 2000 -file $::build_dir/reports/$stage.failing.json
}

# the ECO's repair moves no existing cell and does not place the die again
proc hook_eco_repair_options {} {
  return {-skip_cell_moves -skip_placing_again}
}

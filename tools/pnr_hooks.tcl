# steps aim at sign-off's reading of the layout, after the constraints are read
proc hook_constraints {} {
  set_signoff_aim
}

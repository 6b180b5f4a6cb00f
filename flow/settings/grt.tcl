# share of each layer's tracks held back from global routing for the detailed router; met1 is left to
# pin access and local wiring
set layer_adjustment {met1 0.3 met2 0.2 met3 0.2 met4 0.2}

# Layout tool hooks of the ECO stages (sourced by flow/eco.tcl and flow/eco_route.tcl)

# Repair that keeps the start cells where they stand, the logic's form and the clock tree: only sizes,
# buffers and hold cells on the nets that set_dont_touch leaves free
set_opt_config -keep_logic 1
set eco_repair_args {-skip_cell_moves -skip_pin_swap -skip_remap -skip_gate_cloning -skip_last_gasp -skip_buffer_removal}

proc eco_repair_setup {margin} {
  repair_timing -setup -setup_margin $margin {*}$::eco_repair_args
}

proc eco_repair_hold {margin} {
  repair_timing -hold -hold_margin $margin {*}$::eco_repair_args
}

proc eco_repair_after_route {rules setup_margin hold_margin} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -skip_layers \
    -repair_args $::eco_repair_args -hold_args $::eco_repair_args \
    -extract_args [list -ext_model_file $rules] \
    -route_args [list -droute_time_limit $::env(ROUTE_TIME_LIMIT)]
}

# Opens and shorts of the routed wires
proc eco_wiring_faults {} {
  return [check_wiring]
}

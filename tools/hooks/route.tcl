# Router hooks of the detailed-route stage (sourced by flow/drt.tcl)

# Repair on extracted parasitics, each round routed and extracted again
proc repair_after_route {rules} {
  repair_routed_timing -setup_margin $::env(SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN) \
    -extract_args [list -ext_model_file $rules] \
    -route_args [list -droute_time_limit $::env(ROUTE_TIME_LIMIT)]
}

# Opens and shorts of the routed wires
proc wiring_faults {} {
  return [check_wiring]
}

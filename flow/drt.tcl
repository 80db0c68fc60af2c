# Detailed routing of tcd

source flow/setup.tcl
source flow/timing.tcl
read_db $::env(RESULT_DIR)/7_grt.odb
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
source flow/rc.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_dont_use $::env(LAYOUT_DONT_USE_CELLS)

# The route goes on from the global route's guides, kept in the database.
detailed_route -output_drc $::env(REPORT_DIR)/drc_route.rpt \
  -droute_time_limit $::env(ROUTE_TIME_LIMIT) -verbose 1

# Repair on extracted parasitics, each round routed and extracted again
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $rules

# The port budgets hang on a register clock pin near the mean clock arrival, chosen as the SDC is
# read, so it is read again on the extracted layout, as sign-off reads it.
read_sdc $::env(FUNC_SDC)
source $::env(ROUTE_HOOK)
repair_after_route $rules

detailed_route -check_only -output_drc $::env(REPORT_DIR)/drc.rpt
set report [open $::env(REPORT_DIR)/drt_summary.rpt w]
puts $report "router violations [count_markers $::env(REPORT_DIR)/drc.rpt]"
puts $report "antenna violations [check_antennas -report_file $::env(REPORT_DIR)/antenna_routed.rpt]"
puts $report "wiring faults [wiring_faults]"
close $report

# Timing on extracted parasitics
extract_parasitics -for_timing -ext_model_file $rules
report_corners drt
report_branches drt

write_db $::env(RESULT_DIR)/8_route.odb

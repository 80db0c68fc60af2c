# Global routing of tcd

source flow/setup.tcl
source flow/timing.tcl
read_db $::env(RESULT_DIR)/6_cts.odb
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)

source flow/rc.tcl
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_dont_use $::env(LAYOUT_DONT_USE_CELLS)
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(ROUTE_LAYER_ADJUSTMENT)

set congestion $::env(REPORT_DIR)/congestion.rpt
file delete $congestion
global_route -congestion_report_file $congestion -allow_congestion -congestion_iterations 100 -verbose

# Antennas
# The technology LEF of ASAP7 has no antenna rules, so the check is expected to find nothing.
set antennas [check_antennas -report_file $::env(REPORT_DIR)/antenna.rpt]
if {$antennas > 0} {
  repair_antennas -jumper_only
  set antennas [check_antennas -report_file $::env(REPORT_DIR)/antenna.rpt]
}

# Repair on global-route parasitics
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)

# Hold is repaired with scan_en free, so that the shift paths between neighbours in a chain get their delay here too.
# Setup is left to the functional mode, because the scan ports' functional budgets do not apply while shifting.
unset_case_analysis [get_ports scan_en]
# With scan_en held at 0 the timer gives its tree no slew. Where SCAN_ENABLE_REPAIR is 1, slew and capacitance on
# that tree are repaired here, as sign-off's checks of both modes see them.
if {$::env(SCAN_ENABLE_REPAIR)} {
  repair_design
}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_case_analysis 0 [get_ports scan_en]

detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $congestion -allow_congestion

estimate_parasitics -global_routing
report_corners grt
report_branches grt

write_db $::env(RESULT_DIR)/7_grt.odb
write_guides $::env(RESULT_DIR)/route.guide

# Detailed routing starts only from a global route without overflow.
set overflow [expr {[file exists $congestion] ? [file size $congestion] : 0}]
set report [open $::env(REPORT_DIR)/grt_summary.rpt w]
puts $report "antenna violations $antennas"
puts $report "congestion report bytes $overflow"
close $report
if {$overflow > 0} {
  error "global route leaves overflow, see $congestion"
}

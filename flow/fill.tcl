# Fill and final views of tcd

source flow/setup.tcl
source flow/timing.tcl
read_db $::env(RESULT_DIR)/8_recover.odb

filler_placement $::env(FILL_CELLS)
add_global_connection -net $::env(POWER_NET) -pin_pattern {^VDD$} -power
add_global_connection -net $::env(GROUND_NET) -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

detailed_route -check_only -output_drc $::env(REPORT_DIR)/drc_final.rpt
set report [open $::env(REPORT_DIR)/fill_summary.rpt w]
puts $report "router violations [count_markers $::env(REPORT_DIR)/drc_final.rpt]"
close $report

write_db $::env(RESULT_DIR)/9_final.odb
write_def $::env(RESULT_DIR)/final.def
write_verilog -remove_cells $::env(FILL_CELLS) $::env(RESULT_DIR)/final.v

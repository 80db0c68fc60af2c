# Placement of tcd

source flow/setup.tcl
read_db $::env(RESULT_DIR)/4_pdn.odb
read_sdc $::env(FUNC_SDC)
source flow/rc.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_dont_use [concat $::env(LAYOUT_DONT_USE_CELLS) $::env(PLACE_DONT_USE_CELLS)]

global_placement -timing_driven -density $::env(PLACE_DENSITY)

# Port buffers and electrical repair
estimate_parasitics -placement
buffer_ports -buffer_cell $::env(PORT_BUFFER_CELL)
repair_design

detailed_placement
optimize_mirroring
check_placement -verbose

# Slow-corner timing with the constraints' derates and uncertainties
estimate_parasitics -placement
set report $::env(REPORT_DIR)/place_timing.rpt
report_worst_slack -max > $report
report_tns >> $report
report_worst_slack -min >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 20 -format end >> $report
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} >> $report
report_design_area >> $report

write_db $::env(RESULT_DIR)/5_place.odb
write_def $::env(RESULT_DIR)/placed.def
write_verilog $::env(RESULT_DIR)/5_place.v

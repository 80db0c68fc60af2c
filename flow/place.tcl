# Placement of tcd

source flow/setup.tcl
read_db $::env(RESULT_DIR)/4_pdn.odb
read_sdc $::env(FUNC_SDC)
source flow/rc.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_dont_use [concat $::env(LAYOUT_DONT_USE_CELLS) $::env(PLACE_DONT_USE_CELLS)]

# Soft blockages over the channels between macros
# Global placement keeps logic out of them, so that the SRAM pins facing a channel have room to route out.
# Repair and legalization may still put buffers there, the hold buffers on SRAM inputs among them.
set block [ord::get_db_block]
set widest [expr {round($::env(MACRO_CHANNEL_BLOCKAGE) * [$block getDbUnitsPerMicron])}]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getBBox] : [continue]}}]
foreach first $macros {
  foreach second $macros {
    set gap [expr {[$second xMin] - [$first xMax]}]
    set low [expr {max([$first yMin], [$second yMin])}]
    set high [expr {min([$first yMax], [$second yMax])}]
    if {$gap > 0 && $gap <= $widest && $high > $low} {
      [odb::dbBlockage_create $block [$first xMax] $low [$second xMin] $high] setSoft
    }
    set gap [expr {[$second yMin] - [$first yMax]}]
    set low [expr {max([$first xMin], [$second xMin])}]
    set high [expr {min([$first xMax], [$second xMax])}]
    if {$gap > 0 && $gap <= $widest && $high > $low} {
      [odb::dbBlockage_create $block $low [$first yMax] $high [$second yMin]] setSoft
    }
  }
}

global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

source flow/stitch.tcl

# Port buffers and electrical repair
estimate_parasitics -placement
buffer_ports -buffer_cell $::env(PORT_BUFFER_CELL)
repair_design

detailed_placement

# Setup repair on the placed layout with ideal clocks
# The line buffer's read multiplexer spans the eight macros, and its select nets break the slew limit
# until they are buffered for timing, which repair_design alone does not do.
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_pin_swap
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

# Detailed routing, repair, fill and final views of functional ECO 1

source flow/setup.tcl
source flow/timing.tcl
read_db $::env(ECO_DIR)/eco_grt.odb
set ::clock_tree_built 1
source flow/rc.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_dont_use $::env(LAYOUT_DONT_USE_CELLS)
read_sdc $::env(FUNC_SDC)
set block [ord::get_db_block]
set db [ord::get_db]
source $::env(ECO_DIR)/start_state.tcl

detailed_route -output_drc $::env(ECO_DIR)/drc_route.rpt -droute_time_limit $::env(ROUTE_TIME_LIMIT) -verbose 1

# Repair on extracted parasitics, inside the ECO's scope
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $rules
read_sdc $::env(FUNC_SDC)
set_dont_touch [get_cells $outside]
source $::env(ECO_HOOK)
source flow/eco_lock.tcl
lock_start_cells
eco_repair_after_route $rules $::env(SETUP_MARGIN) $::env(HOLD_MARGIN)
release_start_cells
unset_dont_touch [get_cells $outside]

# Fill goes back unchanged where it still fits, and new fill closes the gaps
set occupied {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_master $name] || [dict get $start_place $name] ne [concat [$inst getLocation] [$inst getOrient]]
      || [dict get $start_master $name] ne [[$inst getMaster] getName]} {
    lappend occupied [[$inst getBBox] xMin] [[$inst getBBox] yMin] [[$inst getBBox] xMax] [[$inst getBBox] yMax]
  }
}
set removed_fill {}
foreach fill $fills {
  lassign $fill name master x y orient
  set cell_master [$db findMaster $master]
  set x1 [expr {$x + [$cell_master getWidth]}]
  set y1 [expr {$y + [$cell_master getHeight]}]
  set clear 1
  foreach {ax0 ay0 ax1 ay1} $occupied {
    if {$x < $ax1 && $ax0 < $x1 && $y < $ay1 && $ay0 < $y1} {
      set clear 0
      break
    }
  }
  if {$clear} {
    set inst [odb::dbInst_create $block $cell_master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  } else {
    lappend removed_fill $name
  }
}
filler_placement $::env(FILL_CELLS)
add_global_connection -net $::env(POWER_NET) -pin_pattern {^VDD$} -power
add_global_connection -net $::env(GROUND_NET) -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

detailed_route -check_only -output_drc $::env(ECO_DIR)/drc.rpt
extract_parasitics -for_timing -ext_model_file $rules
read_sdc $::env(FUNC_SDC)
report_corners eco_route
set loop_report $::env(ECO_DIR)/keep_loop_after.rpt
set loop_pins [get_pins -of_objects [get_cells {u_suppress.stored_overlap* u_suppress.previous_overlap*}] -filter "direction==input"]
report_checks -path_delay max -scenes slow -to $loop_pins -group_path_count 5 -format end > $loop_report
report_checks -path_delay max -scenes slow -to $loop_pins -fields {fanout capacitance slew} >> $loop_report

# Changes against the start, by class
set added {}
set resized {}
set moved {}
set present [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set present $name 1
  if {![dict exists $start_master $name]} {
    lappend added [list $name [[$inst getMaster] getName]]
  } else {
    if {[dict get $start_master $name] ne [[$inst getMaster] getName]} {
      lappend resized [list $name [dict get $start_master $name] [[$inst getMaster] getName]]
    }
    if {[dict get $start_place $name] ne [concat [$inst getLocation] [$inst getOrient]]} {
      lappend moved $name
    }
  }
}
set removed {}
foreach name [dict keys $start_master] {
  if {![dict exists $present $name]} {
    lappend removed [list $name [dict get $start_master $name]]
  }
}
set changes [open $::env(ECO_DIR)/changes.txt w]
foreach entry $added {
  puts $changes "added $entry"
}
foreach entry $removed {
  puts $changes "removed $entry"
}
foreach entry $resized {
  puts $changes "resized $entry"
}
foreach name $moved {
  puts $changes "moved $name"
}
close $changes
set report [open $::env(ECO_DIR)/eco_route_summary.rpt w]
puts $report "router violations [count_markers $::env(ECO_DIR)/drc.rpt]"
puts $report "antenna violations [check_antennas -report_file $::env(ECO_DIR)/antenna.rpt]"
puts $report "wiring faults [eco_wiring_faults]"
puts $report "cells added [llength $added]"
puts $report "cells removed [llength $removed]"
puts $report "cells resized [llength $resized]"
puts $report "cells moved [llength $moved]"
close $report

write_db $::env(RESULT_DIR)/9_final.odb
write_def $::env(RESULT_DIR)/final.def
write_verilog -remove_cells $::env(FILL_CELLS) $::env(RESULT_DIR)/final.v

# A routed ECO with router violations is no result
if {[count_markers $::env(ECO_DIR)/drc.rpt] > 0} {
  error "eco: router violations, see $::env(ECO_DIR)/drc.rpt"
}

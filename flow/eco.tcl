# Functional ECO 1 on the routed, recovered and filled database of a grade

source flow/setup.tcl
source flow/timing.tcl
read_db $::env(ECO_BASE_DB)
set ::clock_tree_built 1
source flow/rc.tcl
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_dont_use $::env(LAYOUT_DONT_USE_CELLS)
read_sdc $::env(FUNC_SDC)
set block [ord::get_db_block]
set db [ord::get_db]
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules

# Start state, for the record and the frozen exceptions
set start_master [dict create]
set start_place [dict create]
set start_status [dict create]
foreach inst [$block getInsts] {
  dict set start_master [$inst getName] [[$inst getMaster] getName]
  dict set start_status [$inst getName] [$inst getPlacementStatus]
  dict set start_place [$inst getName] [concat [$inst getLocation] [$inst getOrient]]
}

# Keep loop's slack before the edit
extract_parasitics -for_timing -ext_model_file $rules
set loop_report $::env(ECO_DIR)/keep_loop.rpt
set loop_pins [get_pins -of_objects [get_cells {u_suppress.stored_overlap* u_suppress.previous_overlap*}] -filter "direction==input"]
report_checks -path_delay max -scenes slow -to $loop_pins -group_path_count 5 -format end > $loop_report
report_checks -path_delay max -scenes slow -to $loop_pins -fields {fanout capacitance slew} >> $loop_report

# Fill comes out, and goes back where no new cell stands
set fills {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[lsearch -glob $::env(FILL_CELLS) $master] >= 0 || [string match FILLER* $master]} {
    lappend fills [list [$inst getName] $master {*}[$inst getLocation] [$inst getOrient]]
    odb::dbInst_destroy $inst
  }
}

estimate_parasitics -global_routing
global_route -start_incremental

# Edit procedures of the written plan
set eco_cells {}
set eco_nets {}
set touched_nets [dict create]
proc eco_touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched_nets [$net getName] 1
  }
}
proc eco_cell {name master near} {
  set near_inst [$::block findInst $near]
  set cell_master [$::db findMaster $master]
  if {$near_inst eq "NULL" || $cell_master eq "NULL"} {
    error "eco: no $near or no master $master"
  }
  set inst [odb::dbInst_create $::block $cell_master $name]
  $inst setLocation {*}[$near_inst getLocation]
  $inst setPlacementStatus PLACED
  lappend ::eco_cells $inst
}
proc eco_connect {inst_name pin net_name} {
  set inst [$::block findInst $inst_name]
  set net [$::block findNet $net_name]
  if {$inst eq "NULL" || $net eq "NULL"} {
    error "eco: no instance $inst_name or net $net_name"
  }
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    eco_touch [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect $net
  eco_touch $net
}
proc eco_disconnect {inst_name pin} {
  set iterm [[$::block findInst $inst_name] findITerm $pin]
  eco_touch [$iterm getNet]
  $iterm disconnect
}
# The new flip-flop takes the neighbour's scan input net, and its output becomes the neighbour's scan input.
proc eco_insert_scan {new neighbour} {
  set si [[$::block findInst $neighbour] findITerm SI]
  set chain_net [$si getNet]
  set output [[[$::block findInst $new] findITerm QN] getNet]
  eco_connect $new SI [$chain_net getName]
  eco_connect $neighbour SI [$output getName]
}

source $::env(ECO_PLAN)

# New cells are legalized with every start cell locked
source flow/eco_lock.tcl
lock_start_cells
detailed_placement

# Repair reaches only the ECO's cells and the cells that share a net with them
proc eco_scope {} {
  set scope [dict create]
  foreach inst [$::block getInsts] {
    if {![dict exists $::start_master [$inst getName]]} {
      dict set scope [$inst getName] 1
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40} {
          continue
        }
        foreach other [$net getITerms] {
          dict set scope [[$other getInst] getName] 1
        }
      }
    }
  }
  return $scope
}
set scope [eco_scope]
foreach name [dict keys $touched_nets] {
  foreach iterm [[$block findNet $name] getITerms] {
    set inst [$iterm getInst]
    if {[string match *\$_D* [$inst getName]]} {
      dict set scope [$inst getName] 1
    }
  }
}
set outside {}
foreach inst [$block getInsts] {
  if {![dict exists $scope [$inst getName]] && ![[$inst getMaster] isBlock]} {
    lappend outside [$inst getName]
  }
}
set_dont_touch [get_cells $outside]
puts "eco: [llength $eco_cells] new cells, [dict size $scope] cells in the repair scope"

estimate_parasitics -global_routing
source $::env(ECO_HOOK)
repair_design
eco_repair_setup $::env(SETUP_MARGIN)
unset_case_analysis [get_ports scan_en]
eco_repair_hold $::env(HOLD_MARGIN)
set_case_analysis 0 [get_ports scan_en]
detailed_placement

# Every net whose pins changed or moved is routed again
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_master $name] || [dict get $start_master $name] ne [[$inst getMaster] getName]
      || [dict get $start_place $name] ne [concat [$inst getLocation] [$inst getOrient]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        eco_touch [$iterm getNet]
      }
    }
  }
}
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $::env(ECO_DIR)/congestion.rpt -allow_congestion
estimate_parasitics -global_routing
report_corners eco_grt
release_start_cells
write_db $::env(ECO_DIR)/eco_grt.odb

# Start state, fill and repair scope for the routing stage
set state [open $::env(ECO_DIR)/start_state.tcl w]
puts $state [list set start_master $start_master]
puts $state [list set start_place $start_place]
puts $state [list set start_status $start_status]
puts $state [list set fills $fills]
puts $state [list set outside $outside]
close $state
set report [open $::env(ECO_DIR)/eco_summary.rpt w]
puts $report "nets rerouted [dict size $touched_nets]"
close $report
puts "eco: [dict size $touched_nets] nets to route again"

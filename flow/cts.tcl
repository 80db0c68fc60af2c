# Clock tree of tcd

source flow/setup.tcl
source flow/timing.tcl
read_db $::env(RESULT_DIR)/5_place.odb
read_sdc $::env(FUNC_SDC)
source flow/rc.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_dont_use $::env(LAYOUT_DONT_USE_CELLS)

# The platform's clock wire values are those of M2 and M3, at more than twice the resistance of M5, where the tree is routed.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm clk] getNet]

# Root gates beside the clock root
# The units' own gates on the root net move with their enable registers to the clock pin,
# so the branch shared by every unit stays short and each gate's enable arrives early.
proc driver_through_buffers {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [[$driver getMaster] isSequential]} {
      return $driver
    }
    set inputs [lmap iterm [$driver getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $inputs] != 1} {
      return $driver
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}
set root_gates {}
foreach iterm [$clock_net getITerms] {
  set gate [$iterm getInst]
  if {[string match ICG* [[$gate getMaster] getName]] && [string match $::env(ROOT_GATE_PATTERN) [$gate getName]]} {
    lappend root_gates $gate
  }
}
set pin_box [[$block findBTerm clk] getBBox]
set root_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set root_y [expr {[[$block getCoreArea] yMin] + 4 * $row_height}]
set offset [expr {-([llength $root_gates] / 2) * 3 * $micron}]
foreach gate $root_gates {
  set enable [driver_through_buffers [[$gate findITerm ENA] getNet]]
  $gate setLocation [expr {$root_x + $offset}] $root_y
  $gate setPlacementStatus PLACED
  if {$enable ne "" && [[$enable getMaster] isSequential]} {
    $enable setLocation [expr {$root_x + $offset}] [expr {$root_y + $micron}]
    $enable setPlacementStatus PLACED
  }
  set offset [expr {$offset + 3 * $micron}]
}
detailed_placement
set report [open $::env(REPORT_DIR)/root_gates.rpt w]
foreach gate $root_gates {
  lassign [$gate getLocation] x y
  puts $report [format "%-40s %8.2f %8.2f" [$gate getName] [expr {$x / double($micron)}] [expr {$y / double($micron)}]]
}
close $report

# SRAM clock pins leave the tree builder, which would put them on a macro tree clocked well ahead of the registers.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock==1"] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[$iterm getNet] ne "NULL"} {
      lappend sram_clocks $iterm [$iterm getNet]
      $iterm disconnect
    }
  }
}

clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -max_skew $::env(CTS_MAX_SKEW) \
  -sink_clustering_size $::env(CTS_SINK_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_SINK_CLUSTER_DIAMETER)

# Each SRAM clock pin gets a buffer of its own, fed by the net above the nearest leaf of its own branch,
# so the macro is clocked at the depth of the registers around it. Gated leaves are never used.
proc leaf_buffers {net} {
  set leaves {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} {
        continue
      }
      lappend queue $output
      foreach load [$output getITerms] {
        if {[string match SDF* [[[$load getInst] getMaster] getName]]} {
          lappend leaves $inst
          break
        }
      }
    }
  }
  return $leaves
}
set buffer_master [[ord::get_db] findMaster [lindex $::env(CTS_BUFFERS) 0]]
set report [open $::env(REPORT_DIR)/sram_clocks.rpt w]
set leaf_cache {}
set index 0
foreach {iterm net} $sram_clocks {
  if {![dict exists $leaf_cache [$net getName]]} {
    dict set leaf_cache [$net getName] [leaf_buffers $net]
  }
  lassign [$iterm getAvgXY] found pin_x pin_y
  set parent $net
  set best_distance Inf
  foreach leaf [dict get $leaf_cache [$net getName]] {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set parent [[$leaf findITerm A] getNet]
      set best_distance $distance
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_$index]
  [$buffer findITerm A] connect $parent
  set branch [odb::dbNet_create $block sram_clock_$index]
  [$buffer findITerm Y] connect $branch
  $iterm connect $branch
  $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
  $buffer setPlacementStatus PLACED
  puts $report [format "%-50s %-30s %8.1f um" [[$iterm getInst] getName] [$parent getName] [expr {$best_distance / double($micron)}]]
  incr index
}
close $report
detailed_placement

# Timing against the built tree
# Port delays follow the tree only when the constraints are read again with the tree in place.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)

# Hold is repaired with scan_en free, so that the shift paths between neighbours in a chain get their delay here too.
# Setup is left to the functional mode, because the scan ports' functional budgets do not apply while shifting.
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_corners cts
report_branches cts

write_db $::env(RESULT_DIR)/6_cts.odb
write_def $::env(RESULT_DIR)/cts.def

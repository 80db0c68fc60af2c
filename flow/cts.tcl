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

# Leaf buffers of a branch, to find the tree net nearest each SRAM. Gated leaves are never used.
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

# Each SRAM clock pin gets a chain of buffers from a net of its own branch: the first beside the load of that
# net that lies nearest the macro, the others on the way to the pin, one every SRAM_CLOCK_SPACING microns.
# The long wire to a macro then hangs on its own chain and does not slow the registers on the tree net.
proc nearest_load {net pin_x pin_y} {
  set best_distance Inf
  set location ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [string match sram_clock_buffer_* [[$iterm getInst] getName]]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set location [list $x $y]
    }
  }
  return $location
}
proc build_chain {index tap iterm} {
  global chains
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster [lindex $::env(CTS_BUFFERS) 1]]
  $iterm disconnect
  if {[info exists chains($index)]} {
    foreach buffer [lindex $chains($index) 1] {
      set output [[$buffer findITerm Y] getNet]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
    }
  }
  lassign [$iterm getAvgXY] found pin_x pin_y
  lassign [nearest_load $tap $pin_x $pin_y] tap_x tap_y
  set distance [expr {(abs($pin_x - $tap_x) + abs($pin_y - $tap_y)) / double($micron)}]
  set count [expr {max(1, int(ceil($distance / $::env(SRAM_CLOCK_SPACING))))}]
  set net $tap
  set buffers {}
  for {set k 0} {$k < $count} {incr k} {
    set buffer [odb::dbInst_create $block $master sram_clock_buffer_${index}_$k]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block sram_clock_${index}_$k]
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {int($tap_x + ($pin_x - $tap_x) * $k / double($count))}] \
      [expr {int($tap_y + ($pin_y - $tap_y) * $k / double($count))}]
    $buffer setPlacementStatus PLACED
    lappend buffers $buffer
  }
  $iterm connect $net
  set chains($index) [list $tap $buffers]
}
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
  build_chain $index $parent $iterm
  lappend sram_pins $index $iterm
  incr index
}
detailed_placement

# The SRAMs are clocked ahead of the registers by SRAM_CLOCK_LEAD. That gives their input paths hold slack
# and their read paths setup slack, where an SRAM clocked at leaf depth was about 50 ps late.
# A chain whose macro is late starts one level higher in the tree, until the root buffer's net.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
proc register_mean_arrival {} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock clk -clock_pins] {
    if {![[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
      set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
      incr count
    }
  }
  return [expr {$sum / $count}]
}
proc upper_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      if {[string match BUF* [[$driver getMaster] getName]] && ![string match clkbuf_0_* [$driver getName]]} {
        return [[$driver findITerm A] getNet]
      }
    }
  }
  return ""
}
proc sram_arrival {iterm} {
  return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}
# A climb can overshoot by a whole level, so each macro then takes the tap, of those tried, that is nearest
# the target without being later than the registers' mean.
set lead $::env(SRAM_CLOCK_LEAD)
for {set round 0} {$round < 8} {incr round} {
  estimate_parasitics -placement
  set mean [register_mean_arrival]
  set target [expr {$mean - $lead}]
  set moved 0
  foreach {index iterm} $sram_pins {
    set arrival [sram_arrival $iterm]
    lappend tried($index) [list [lindex $chains($index) 0] $arrival]
    if {$arrival <= $target} {
      continue
    }
    set upper [upper_net [lindex $chains($index) 0]]
    if {$upper ne ""} {
      build_chain $index $upper $iterm
      incr moved
    }
  }
  if {$moved == 0} {
    break
  }
  detailed_placement
}
set moved 0
foreach {index iterm} $sram_pins {
  set best ""
  set best_distance Inf
  foreach entry $tried($index) {
    lassign $entry tap arrival
    if {$arrival <= $mean && abs($arrival - $target) < $best_distance} {
      set best $tap
      set best_distance [expr {abs($arrival - $target)}]
    }
  }
  if {$best ne "" && $best ne [lindex $chains($index) 0]} {
    build_chain $index $best $iterm
    incr moved
  }
}
if {$moved > 0} {
  detailed_placement
}
estimate_parasitics -placement
set report [open $::env(REPORT_DIR)/sram_clocks.rpt w]
puts $report [format "register mean arrival %.1f ps, SRAM target %.1f ps" [register_mean_arrival] $target]
foreach {index iterm} $sram_pins {
  lassign $chains($index) tap buffers
  puts $report [format "%-50s %-30s %2d buffers %8.1f ps" [[$iterm getInst] getName] [$tap getName] [llength $buffers] \
    [sram_arrival $iterm]]
}
close $report

# Timing against the built tree
# Port delays follow the tree only when the constraints are read again with the tree in place.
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

# Port path timing of the routed block, flat or through its Liberty model, at one corner

set view $::env(LIBERTY_CHECK_VIEW)
set corner $::env(LIBERTY_CHECK_CORNER)
set top $::env(DESIGN_TOP)
set handoff $::env(HANDOFF_DIR)
set result $::env(LIBERTY_CHECK_RESULT)
set platform $::env(PLATFORM_DIR)
file delete -force $result

proc fail {message} {
  puts "liberty check FAIL: $message"
  exit 1
}
foreach file [list $handoff/$top.v $handoff/[file tail $::env(FUNC_SDC)]] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

# Ports of the block, from the header of the hand-off netlist
set ports {}
set source [open $handoff/$top.v]
set inside 0
while {[gets $source line] >= 0} {
  if {[regexp "^\\s*module\\s+$top\\M" $line]} {
    set inside 1
    continue
  }
  if {!$inside} {
    continue
  }
  if {[regexp {^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;} $line -> direction msb lsb name]} {
    lappend ports [list $direction $name $msb $lsb]
  } elseif {[llength $ports] && [regexp {^\s*(wire|endmodule|\w+\s+\S+\s*\()} $line]} {
    break
  }
}
close $source
if {![llength $ports]} {
  fail "no ports of $top in $handoff/$top.v"
}

# Design of the view
read_lef $platform/lef/asap7_tech_1x_201209.lef
if {$view eq "flat"} {
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $::env(MACRO_NAMES) {
    read_lef $platform/lef/$macro.lef
  }
  foreach lib [concat $::env(LIBERTY_CHECK_LIB_FILES) $::env(MACRO_LIB_FILES)] {
    read_liberty $lib
  }
  read_db $::env(RESULT_DIR)/9_final.odb
  read_spef $handoff/$top.spef
} elseif {$view eq "model"} {
  # The block stands as one instance in a top whose ports carry the block's names, as a chip would use it.
  set model $::env(LIBERTY_CHECK_MODEL)
  if {![file readable $model]} {
    fail "cannot read $model"
  }
  read_lef $handoff/$top.lef
  read_liberty $model
  set netlist [file dirname $result]/${top}_top_$corner.v
  set sink [open $netlist w]
  set names [lmap port $ports { lindex $port 1 }]
  puts $sink "module ${top}_top ([join $names {, }]);"
  foreach port $ports {
    lassign $port direction name msb lsb
    puts $sink [expr {$msb eq "" ? "  $direction $name;" : "  $direction \[$msb:$lsb\] $name;"}]
  }
  puts $sink "  $top u_$top ([join [lmap name $names { format ".%s(%s)" $name $name }] {, }]);"
  puts $sink "endmodule"
  close $sink
  read_verilog $netlist
  link_design ${top}_top
} else {
  fail "unknown view $view"
}
set_thread_count $::env(THREADS)

# Constraints of the hand-off, without the port budgets
# Each port is timed from a delay of 0 at its own clock's edge, so a figure reads as the arc itself. The SDC's
# budgets hang on a register inside the block, which a top built from the model does not have.
# Uncertainty is left out too: it would add the same amount to both views.
set source [open $handoff/[file tail $::env(FUNC_SDC)]]
set lines [split [read $source] \n]
close $source
set kept {}
foreach line $lines {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set command [lindex [split $line] 0]
  if {$command in {create_clock set_case_analysis set_load set_timing_derate set_max_delay set_false_path}} {
    # The macros lie inside the model, which carries their derates already.
    if {$view eq "model" && [string match *get_lib_cells* $line]} {
      continue
    }
    lappend kept $line
  } elseif {$command in {source set set_input_delay set_output_delay set_driving_cell set_clock_uncertainty if set_propagated_clock \}}} {
    continue
  } else {
    fail "unexpected SDC line: $line"
  }
}
set ::clock_tree_built 1
foreach line $kept {
  if {[catch {uplevel #0 $line} message]} {
    fail "SDC line failed: $line ($message)"
  }
}
set_propagated_clock [all_clocks]

# Input slew at every port, including the clocks
set slew $::env(LIBERTY_CHECK_SLEW)
set_input_transition $slew [all_inputs]

# Ports under test
set checked {}
foreach name $::env(LIBERTY_CHECK_PORTS) {
  set port [get_ports -quiet $name]
  if {[llength $port] != 1} {
    fail "no port $name"
  }
  set clock [expr {[string match ring_* $name] ? "ring_clk" : "clk"}]
  set direction [get_property $port direction]
  if {$direction eq "input"} {
    set_input_delay 0 -clock $clock $port
  } elseif {$direction eq "output"} {
    set_output_delay 0 -clock $clock $port
  } else {
    fail "port $name is $direction"
  }
  lappend checked [list $name $direction $clock]
}

# Arcs of each port and transition
# Setup: period less setup slack. Hold: hold slack, negated. Clock to output: period less setup slack (late),
# and hold slack (early).
proc worst_slack {args} {
  set ends [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    return ""
  }
  return [get_property [lindex $ends 0] slack]
}

set sink [open $result.part w]
puts $sink "view $view corner $corner slew $slew"
foreach item $checked {
  lassign $item name direction clock
  set period [get_property [get_clocks $clock] period]
  foreach transition {rise fall} {
    if {$direction eq "input"} {
      set setup [worst_slack -${transition}_from [get_ports $name] -path_delay max]
      set hold [worst_slack -${transition}_from [get_ports $name] -path_delay min]
      set figures [list setup [expr {$setup eq "" ? "missing" : $period - $setup}] \
        hold [expr {$hold eq "" ? "missing" : -$hold}]]
    } else {
      set late [worst_slack -${transition}_to [get_ports $name] -path_delay max]
      set early [worst_slack -${transition}_to [get_ports $name] -path_delay min]
      set figures [list output_late [expr {$late eq "" ? "missing" : $period - $late}] \
        output_early [expr {$early eq "" ? "missing" : $early}]]
    }
    foreach {kind value} $figures {
      set text [expr {$value eq "missing" ? $value : [format %.2f $value]}]
      puts $sink [format "arc %s %s %s %s %s" $name $clock $kind $transition $text]
    }
  }
}
puts $sink "end"
close $sink
file rename -force $result.part $result

# Timing summary of a stage at each corner

proc report_corners {stage} {
  set path $::env(REPORT_DIR)/${stage}_timing.rpt
  set summary [open $path w]
  puts $summary [format "%-8s %10s %12s %10s %12s" corner "setup ps" "setup tns" "hold ps" "hold tns"]
  foreach name $::env(CORNERS) {
    set scene [sta::find_scene $name]
    set figures {}
    foreach side {max min} {
      lappend figures [expr {[sta::worst_slack_scene $scene $side] * 1e12}]
      lappend figures [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]
    }
    puts $summary [format "%-8s %10.2f %12.2f %10.2f %12.2f" $name {*}$figures]
  }
  close $summary
  foreach name $::env(CORNERS) {
    report_checks -path_delay max -scenes $name -group_path_count 10 -format end >> $path
    report_checks -path_delay min -scenes $name -group_path_count 10 -format end >> $path
  }
  report_checks -path_delay max -scenes slow -group_path_count 3 -fields {fanout capacitance slew} >> $path
  report_checks -path_delay min -scenes fast -group_path_count 3 >> $path
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $path
  report_clock_skew >> $path
  report_clock_latency >> $path
  report_design_area >> $path
}

# Markers in a report of the router's checker
proc count_markers {path} {
  if {![file exists $path]} {
    error "no router report $path"
  }
  set source [open $path]
  set count [regexp -all -line {^\s*violation type} [read $source]]
  close $source
  return $count
}

# Clock insertion delay at the registers of clk, by the root gate that feeds them or by the free branch,
# at the slow corner, so that a stage's record shows where the spread appears
proc report_branches {stage} {
  set block [ord::get_db_block]
  set clock_net [[$block findBTerm clk] getNet]
  set branch_of [dict create [$clock_net getName] free]
  set rows {}
  foreach pin [all_registers -clock clk -clock_pins] {
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    set path {}
    while {![dict exists $branch_of [$net getName]]} {
      lappend path [$net getName]
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} {
        dict set branch_of [$net getName] unknown
        break
      }
      if {[string match $::env(ROOT_GATE_PATTERN) [$driver getName]]} {
        dict set branch_of [$net getName] [lindex [split [$driver getName] .] 0]
        break
      }
      set input [$driver findITerm A]
      if {$input eq "NULL"} {
        set input [$driver findITerm CLK]
      }
      if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        dict set branch_of [$net getName] unknown
        break
      }
      set net [$input getNet]
    }
    set branch [dict get $branch_of [$net getName]]
    foreach name $path {
      dict set branch_of $name $branch
    }
    set arrival [get_property $pin arrival_max_rise]
    set master [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster]
    if {[$master isBlock]} {
      set branch "$branch SRAM"
    }
    dict lappend rows $branch $arrival
  }
  set report [open $::env(REPORT_DIR)/clock_branches_${stage}.rpt w]
  puts $report [format "%-26s %7s %9s %9s %9s %9s" branch sinks "min ps" "mean ps" "max ps" "skew ps"]
  set all {}
  foreach branch [lsort [dict keys $rows]] {
    set arrivals [dict get $rows $branch]
    if {![string match "* SRAM" $branch]} {
      lappend all {*}$arrivals
    }
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    puts $report [format "%-26s %7d %9.1f %9.1f %9.1f %9.1f" $branch [llength $arrivals] $low \
      [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] $high [expr {$high - $low}]]
  }
  set low [tcl::mathfunc::min {*}$all]
  set high [tcl::mathfunc::max {*}$all]
  puts $report [format "%-26s %7d %9.1f %9.1f %9.1f %9.1f" registers [llength $all] $low \
    [expr {[tcl::mathop::+ {*}$all] / [llength $all]}] $high [expr {$high - $low}]]
  close $report
}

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

# Setup endpoints of the functional mode at the slow corner, by class of path, on one layout database
#
# GAP_DB       the database (5_place.odb, 6_cts.odb or 7_grt.odb, or a routed 8_*.odb, whose wires are extracted)
# GAP_GUIDES   the global router's guides, for a database after global routing; without it the wires are
#              estimated from placement
# GAP_LIMIT    endpoints with setup slack below this many ps are counted (0 counts the failing ones)
# GAP_REPORT   the report to write
#
# A path belongs to the first class that it matches, in the order of the table below. The classes are those that
# the 1.6 GHz grade's gap is read by. An endpoint that no class takes is counted under its unit.

source flow/setup.tcl
source flow/timing.tcl
foreach name {GAP_DB GAP_LIMIT GAP_REPORT FUNC_SDC} {
  if {![info exists ::env($name)]} {
    error "gap_classes: $name is not set"
  }
}
read_db $::env(GAP_DB)
if {![regexp {5_place} $::env(GAP_DB)]} {
  set ::clock_tree_built 1
}
source flow/rc.tcl
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
if {[regexp {8_[a-z]+\.odb$} $::env(GAP_DB)]} {
  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set wires "extraction of the routed wires"
} elseif {[info exists ::env(GAP_GUIDES)] && $::env(GAP_GUIDES) ne ""} {
  read_guides $::env(GAP_GUIDES)
  estimate_parasitics -global_routing
  set wires "global route"
} else {
  estimate_parasitics -placement
  set wires "placement estimate"
}
# The port budgets hang on a register clock pin near the mean arrival, chosen as the SDC is read, so it is read
# once the wires are known, as sign-off reads it.
read_sdc $::env(FUNC_SDC)

# class, start pattern, end pattern (string match on the pin or port name; * is any)
set classes {
  scan_in        {scan_in*}                 *
  tmpl_ready     {tmpl_tvalid}              *
  tmpl_ready     *                          {u_template_buffer.ready*}
  port_in_feat   {feat_*}                   *
  port_in_tmpl   {tmpl_*}                   *
  port_in_det    {det_*}                    *
  port_in_ring   {ring_*}                   *
  port_out_feat  *                          {feat_*}
  port_out_tmpl  *                          {tmpl_*}
  port_out_det   *                          {det_*}
  port_out_ring  *                          {ring_*}
  sram_read      {*.u_macro/*}              *
  keep_loop      *                          {u_suppress.*}
  pe_product     *                          {u_array.*u_pe.product*}
  pe_sum         *                          {u_array.*u_pe.sum*}
}

proc class_of {start end} {
  foreach {name from to} $::classes {
    if {[string match $from $start] && [string match $to $end]} {
      return $name
    }
  }
  set unit [lindex [split $end ./] 0]
  return "other:$unit"
}

# The timer takes the limit in the libraries' unit (ps) and gives slacks in seconds.
set limit $::env(GAP_LIMIT)
set ends [find_timing_paths -path_delay max -scenes slow -slack_max $limit \
  -group_path_count 1000000 -endpoint_path_count 1]
set count [dict create]
set worst [dict create]
set total [dict create]
set example [dict create]
foreach end $ends {
  set start [get_full_name [$end startpoint]]
  set stop [get_full_name [$end endpoint]]
  set slack [$end slack]
  set class [class_of $start $stop]
  dict incr count $class
  dict set total $class [expr {([dict exists $total $class] ? [dict get $total $class] : 0.0) + $slack}]
  if {![dict exists $worst $class] || $slack < [dict get $worst $class]} {
    dict set worst $class $slack
    dict set example $class "$start -> $stop"
  }
}

set report [open $::env(GAP_REPORT) w]
puts $report "database $::env(GAP_DB), wires by $wires, SDC $::env(FUNC_SDC)"
puts $report [format "setup at the slow corner: WNS %.2f ps, TNS %.1f ps" \
  [expr {[sta::worst_slack_scene [sta::find_scene slow] max] * 1e12}] \
  [expr {[sta::total_negative_slack_scene_cmd [sta::find_scene slow] max] * 1e12}]]
puts $report "endpoints below $::env(GAP_LIMIT) ps: [llength $ends]"
puts $report [format "%-22s %9s %10s %12s  %s" class endpoints "worst ps" "sum ps" "worst path"]
foreach class [lsort [dict keys $count]] {
  puts $report [format "%-22s %9d %10.2f %12.1f  %s" $class [dict get $count $class] \
    [expr {[dict get $worst $class] * 1e12}] [expr {[dict get $total $class] * 1e12}] [dict get $example $class]]
}
foreach {name from to} $classes {
  if {![dict exists $count $name]} {
    puts $report [format "%-22s %9d" $name 0]
    dict set count $name 0
  }
}
close $report

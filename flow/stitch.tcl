# Scan chains of tcd, stitched by location after global placement

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set chain_count [llength [get_ports scan_in*]]
if {$chain_count == 0 || $chain_count != [llength [get_ports scan_out*]]} {
  error "scan ports: [llength [get_ports scan_in*]] inputs, [llength [get_ports scan_out*]] outputs"
}

# Scan flip-flops by clock, with their centres in microns and the group that they share a clock net with.
# Neighbours in a chain on one clock net see almost no skew, so their shift paths need no hold buffers.
# A net with more sinks than a leaf of the tree takes is split by the tree builder, so its flops are groups of one.
proc scan_flops {clock} {
  set found {}
  set members {}
  foreach cell [all_registers -clock $clock -edge_triggered] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDF* [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      set net [[[$inst findITerm CLK] getNet] getName]
      lappend found [list $inst [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}] $net]
      dict incr members $net
    }
  }
  set sums {}
  foreach flop $found {
    lassign $flop inst x y net
    if {[dict get $members $net] > $::env(CTS_SINK_CLUSTER_SIZE)} {
      continue
    }
    lassign [expr {[dict exists $sums $net] ? [dict get $sums $net] : {0 0}}] sum_x sum_y
    dict set sums $net [list [expr {$sum_x + $x}] [expr {$sum_y + $y}]]
  }
  set flops {}
  foreach flop $found {
    lassign $flop inst x y net
    if {[dict exists $sums $net]} {
      set count [dict get $members $net]
      lassign [dict get $sums $net] sum_x sum_y
      lappend flops [list $inst $x $y $net [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    } else {
      lappend flops [list $inst $x $y [$inst getName] $x $y]
    }
  }
  return $flops
}

# Flops sorted by their group's centre, the members of a group kept together and ordered by the key given
proc sort_by_group {flops group_index own_index {direction -increasing}} {
  set flops [lsort -real $direction -index $own_index $flops]
  set flops [lsort -dictionary -index 3 $flops]
  return [lsort -real $direction -index $group_index $flops]
}

set core_flops [scan_flops clk]
set ring_flops [scan_flops ring_clk]
set total [expr {[llength $core_flops] + [llength $ring_flops]}]

# A register whose data comes from the other clock, such as a synchronizer's first stage, must not end a chain.
proc takes_other_clock {inst other} {
  foreach start [get_fanin -to [get_pins [$inst getName]/D] -startpoints_only] {
    if {[catch {sta::sta_to_db_inst [get_cells -of_objects $start]} driver] || $driver eq "NULL"} {
      continue
    }
    if {[dict exists $other [$driver getName]]} {
      return 1
    }
  }
  return 0
}
proc names_of {flops} {
  set names {}
  foreach flop $flops {
    dict set names [[lindex $flop 0] getName] 1
  }
  return $names
}
set core_names [names_of $core_flops]
set ring_names [names_of $ring_flops]

# Flops per chain, differing by one at most
set sizes {}
for {set i 0} {$i < $chain_count} {incr i} {
  lappend sizes [expr {($i + 1) * $total / $chain_count - $i * $total / $chain_count}]
}

# The core flops are cut into vertical strips of equal count, west to east by their group's centre, so chain i
# lies left of chain i + 1.
# The ring flops end one chain behind a lockup latch. The constraints time that chain's scan output against
# ring_clk, so its number is a setting and not found from the ring flops' place.
set core_by_x [sort_by_group $core_flops 4 1]
set ring_chain $::env(SCAN_RING_CHAIN)
lset sizes $ring_chain [expr {[lindex $sizes $ring_chain] - [llength $ring_flops]}]

# Each strip runs north in its west half and back south in its east half, group by group, so both ends of a chain
# lie near the scan pins.
set chains {}
set start 0
foreach size $sizes {
  set strip [lrange $core_by_x $start [expr {$start + $size - 1}]]
  set half [expr {$size / 2}]
  set north [sort_by_group [lrange $strip 0 [expr {$half - 1}]] 5 2]
  set south [sort_by_group [lrange $strip $half end] 5 2 -decreasing]
  lappend chains [lmap flop [concat $north $south] {lindex $flop 0}]
  set start [expr {$start + $size}]
}

# Ring flops in nearest-neighbour order from the end of their chain's core part
set last [lindex $chains $ring_chain end]
set box [$last getBBox]
set x [$box xMin]
set y [$box yMin]
set left $ring_flops
set ring_order {}
while {[llength $left] > 0} {
  set best 0
  set best_distance Inf
  for {set k 0} {$k < [llength $left]} {incr k} {
    set distance [expr {abs([lindex $left $k 1] - $x) + abs([lindex $left $k 2] - $y)}]
    if {$distance < $best_distance} {
      set best $k
      set best_distance $distance
    }
  }
  lassign [lindex $left $best] inst x y
  lappend ring_order $inst
  set left [lreplace $left $best $best]
}

# Chain ends that take data from the other clock move back until a plain register ends the chain
proc clear_end {order other} {
  set count [llength $order]
  for {set k [expr {$count - 1}]} {$k > 0 && [takes_other_clock [lindex $order $k] $other]} {incr k -1} {}
  if {$k == $count - 1} {
    return $order
  }
  set moved [lindex $order $k]
  return [concat [lreplace $order $k $k] [list $moved]]
}
for {set i 0} {$i < $chain_count} {incr i} {
  if {$i != $ring_chain} {
    lset chains $i [clear_end [lindex $chains $i] $ring_names]
  }
}
set ring_order [clear_end $ring_order $core_names]

# An unloaded driver left behind by a rewired port goes, with the tie cells behind it.
proc remove_unloaded {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      return
    }
  }
  odb::dbNet_destroy $net
  if {$driver eq ""} {
    return
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $driver
  foreach input $inputs {
    remove_unloaded $input
  }
}

# Stitching
# SDFH has only QN, so every stage inverts the shifted data, and a chain passes its input inverted an odd or even number of times.
set lockup_master [[ord::get_db] findMaster $::env(LOCKUP_CELL)]
set report [open $::env(REPORT_DIR)/scan_chains.rpt w]
puts $report [format "%-6s %6s %6s %6s  %-10s %s" chain flops clk ring lockup "last flop"]
for {set i 0} {$i < $chain_count} {incr i} {
  set previous [[$block findBTerm "scan_in\[$i\]"] getNet]
  set order [lindex $chains $i]
  set lockup ""
  if {$i == $ring_chain} {
    lappend order lockup {*}$ring_order
  }
  foreach inst $order {
    if {$inst eq "lockup"} {
      # The latch is open while the core clock is low, so ring flops take the last core bit half a shift cycle late.
      set launch [lindex $order [expr {[lsearch -exact $order lockup] - 1}]]
      set lockup [odb::dbInst_create $block $lockup_master scan_lockup_$i]
      [$lockup findITerm D] connect $previous
      [$lockup findITerm CLK] connect [[$launch findITerm CLK] getNet]
      set previous [odb::dbNet_create $block scan_lockup_${i}_q]
      [$lockup findITerm Q] connect $previous
      $lockup setLocation {*}[$launch getLocation]
      $lockup setPlacementStatus PLACED
      continue
    }
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  set port [$block findBTerm "scan_out\[$i\]"]
  set old [$port getNet]
  $port disconnect
  $port connect $previous
  if {$old ne "NULL"} {
    remove_unloaded $old
  }
  set rings [expr {$i == $ring_chain ? [llength $ring_order] : 0}]
  set flops [expr {[llength [lindex $chains $i]] + $rings}]
  puts $report [format "%-6d %6d %6d %6d  %-10s %s" $i $flops [expr {$flops - $rings}] $rings \
    [expr {$lockup eq "" ? "-" : [$lockup getName]}] [[lindex $order end] getName]]
}
close $report

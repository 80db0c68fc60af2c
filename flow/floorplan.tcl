# Outline, macros, pins and taps of tcd

source flow/setup.tcl
source flow/scan_cells.tcl

read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN_TOP)

# Area as it stands after scan replacement
set db [ord::get_db]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set unit_cells {}
set unit_area {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($micron * $micron)}]
    continue
  }
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [$db findMaster $twin]
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($micron * $micron)}]
  set cell_area [expr {$cell_area + $area}]
  set unit [lindex [split [$inst getName] .] 0]
  if {$unit eq [$inst getName]} {
    set unit $::env(DESIGN_TOP)
  }
  dict incr unit_cells $unit
  dict set unit_area $unit [expr {[dict exists $unit_area $unit] ? [dict get $unit_area $unit] + $area : $area}]
}

# Cells by unit, counted by the first part of their instance names
set report [open $::env(REPORT_DIR)/cells_by_unit.rpt w]
puts $report [format "%-28s %8s %10s" unit cells "area um2"]
foreach unit [lsort [dict keys $unit_cells]] {
  puts $report [format "%-28s %8d %10.1f" $unit [dict get $unit_cells $unit] [dict get $unit_area $unit]]
}
puts $report [format "%-28s %8d %10.1f" total [tcl::mathop::+ {*}[dict values $unit_cells]] $cell_area]
close $report

# Die and core at the coordinates of release 1.0, shared by every grade so that the SoC can place either one.
# They were solved once from the frozen RTL's area at 62% starting utilization and a 1.5:1 die; utilization is
# now a measured figure of each grade.
set site [[$db findMaster $::env(TAP_CELL)] getSite]
set die_box $::env(DIE_AREA)
set core_box $::env(CORE_AREA)
if {[llength $die_box] != 4 || [llength $core_box] != 4} {
  error "DIE_AREA and CORE_AREA need four coordinates each"
}
set margin [lindex $core_box 0]
set core_width [expr {[lindex $core_box 2] - [lindex $core_box 0]}]
set core_height [expr {[lindex $core_box 3] - [lindex $core_box 1]}]
initialize_floorplan -site [$site getName] -die_area $die_box -core_area $core_box

set report [open $::env(REPORT_DIR)/floorplan.rpt w]
puts $report [format "cell area (scan included) %.1f um2" $cell_area]
puts $report [format "macro area %.1f um2" $macro_area]
puts $report [format "core %.3f x %.3f um, %.1f um2" $core_width $core_height [expr {$core_width * $core_height}]]
puts $report [format "die %.3f x %.3f um" [expr {[lindex $die_box 2] - [lindex $die_box 0]}] [expr {[lindex $die_box 3] - [lindex $die_box 1]}]]
puts $report [format "utilization %.2f %%" [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Macros by unit
proc macros_of {master_name pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}
set line_buffer [macros_of fakeram_256x128 *]
set template_buffer [macros_of fakeram_256x64 *templ*]
set candidate_buffer [macros_of fakeram_256x64 *cand*]
foreach {unit count} {line_buffer 8 template_buffer 6 candidate_buffer 2} {
  if {[llength [set $unit]] != $count} {
    error "$unit has [llength [set $unit]] macros, expected $count"
  }
}

# The left macro of a pair is mirrored so that both pin edges face the channel between them.
# Neither is turned, because their M4 supply stripes must stay horizontal.
set tall_macro [[$db findMaster fakeram_256x128] getHeight]
set short_macro [[$db findMaster fakeram_256x64] getHeight]
set macro_width [expr {[[$db findMaster fakeram_256x64] getWidth] / double($micron)}]
set channel $::env(MACRO_CHANNEL)
set pair_width [expr {2 * $macro_width + $channel}]
proc place_pair {left right x y} {
  upvar macro_width macro_width channel channel
  place_macro -macro_name $left -location [list $x $y] -orientation MY
  place_macro -macro_name $right -location [list [expr {$x + $macro_width + $channel}] $y] -orientation R0
}

set core_left $margin
set core_bottom $margin
set core_right [expr {$margin + $core_width}]
set core_top [expr {$margin + $core_height}]

# Line buffer at the west edge: two rows of four where the core is tall enough, else one row of eight in the south-west
if {$core_height >= $::env(LINE_BUFFER_STACK_HEIGHT)} {
  set rows [list $core_bottom [expr {$core_top - $tall_macro / double($micron)}]]
  set pairs_per_row 2
} else {
  set rows [list $core_bottom]
  set pairs_per_row 4
}
set index 0
foreach y $rows {
  set x $core_left
  for {set pair 0} {$pair < $pairs_per_row} {incr pair} {
    place_pair [lindex $line_buffer $index] [lindex $line_buffer [expr {$index + 1}]] $x $y
    incr index 2
    set x [expr {$x + $pair_width}]
  }
}
set line_buffer_right $x
puts $report "line buffer: [llength $rows] row(s) of [expr {2 * $pairs_per_row}]"

# Candidate buffer at the east side, clear of the sorter and the detection port at the east edge.
# It sits at mid-height unless a row of eight line-buffer macros reaches under it, and then joins the north edge.
set east_band 30.0
set candidate_x [expr {$core_right - $east_band - $pair_width}]
set span_right $core_right
if {[llength $rows] == 2 || $candidate_x >= $line_buffer_right + $channel} {
  set candidate_y [expr {$core_bottom + ($core_height - $short_macro / double($micron)) / 2}]
} else {
  set candidate_y [expr {$core_top - $short_macro / double($micron)}]
  set span_right [expr {$candidate_x - $channel}]
}
place_pair {*}$candidate_buffer $candidate_x $candidate_y

# Template buffer along the north edge, three pairs spread over the array east of the line buffer
if {[llength $rows] == 2} {
  set span_left [expr {$line_buffer_right + $channel}]
} else {
  set span_left $core_left
}
set gap [expr {($span_right - $span_left - 3 * $pair_width) / 4}]
set y [expr {$core_top - $short_macro / double($micron)}]
# Macro k of bank 0 pairs with macro k of bank 1 (names sort by bank), since both feed the same array rows.
for {set pair 0} {$pair < 3} {incr pair} {
  set x [expr {$span_left + $gap + $pair * ($pair_width + $gap)}]
  place_pair [lindex $template_buffer $pair] [lindex $template_buffer [expr {$pair + 3}]] $x $y
}
close $report

# Pins by interface
proc ports_like {pattern} {
  lsort -dictionary [lmap port [get_ports $pattern] { get_full_name $port }]
}
set die_width [expr {[lindex $die_box 2] - [lindex $die_box 0]}]
set middle [expr {$die_width / 2}]
if {[info exists ::env(PIN_FOOTPRINT)] && $::env(PIN_FOOTPRINT) ne ""} {
  # Each signal pin at its shape in release 1.0's footprint, so that another grade's netlist keeps the pins
  # where the SoC expects them
  set source [open $::env(PIN_FOOTPRINT)]
  set tech [$db getTech]
  set placed {}
  foreach line [split [read $source] \n] {
    if {![regexp {^pin (\S+) (M[0-9]) ([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ([-0-9.]+)$} $line -> name layer x0 y0 x1 y1]} {
      continue
    }
    if {$name in {VDD VSS}} {
      continue
    }
    # The shape is drawn as given, to the database unit; place_pin would centre it, and a shape of an odd number
    # of units then moves by one.
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "$::env(PIN_FOOTPRINT) names pin $name, which the netlist does not have"
    }
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] {*}[lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $micron)}}]
    $bpin setPlacementStatus PLACED
    lappend placed $name
  }
  close $source
  foreach port [get_ports *] {
    if {[get_full_name $port] ni $placed} {
      error "port [get_full_name $port] has no pin in $::env(PIN_FOOTPRINT)"
    }
  }
} else {
  set_io_pin_constraint -group -order -region left:* \
    -pin_names [concat feat_tvalid feat_tready feat_tlast [ports_like feat_tuser*] [ports_like feat_tdata*]]
  set_io_pin_constraint -group -order -region top:* \
    -pin_names [concat tmpl_tvalid tmpl_tready tmpl_tlast [ports_like tmpl_tuser*] [ports_like tmpl_tdata*]]
  set_io_pin_constraint -group -order -region right:* \
    -pin_names [concat det_tvalid det_tready det_tlast [ports_like det_tdata*]]
  set_io_pin_constraint -group -region bottom:[expr {$middle - 4}]-[expr {$middle + 4}] -pin_names {clk rst_n}
  set_io_pin_constraint -group -order -region bottom:[expr {$middle + 8}]-[expr {$die_width - 10}] \
    -pin_names [concat ring_clk ring_rst_n ring_in_valid [ports_like ring_in_data*] ring_out_valid [ports_like ring_out_data*]]
  set_io_pin_constraint -group -order -region bottom:10-[expr {$middle - 8}] \
    -pin_names [concat scan_en [ports_like scan_in*] [ports_like scan_out*]]
  place_pins -hor_layers $::env(PIN_LAYER_HORIZONTAL) -ver_layers $::env(PIN_LAYER_VERTICAL) -corner_avoidance 5
}

# Taps and row keep-outs around the macros
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

write_db $::env(RESULT_DIR)/2_floorplan.odb

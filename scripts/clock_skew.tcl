# Clock skew and insertion delay per clock, at the slow corner, from a DEF (openroad -exit clock_skew.tcl)

set def_file $::env(CHECK_DEF)
set limit_pct $::env(SKEW_LIMIT_PCT)
set platform $::env(PLATFORM_DIR)
proc fail {message} {
  puts "clock skew FAIL: $message"
  exit 1
}
if {![file readable $def_file]} {
  fail "cannot read $def_file"
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACRO_NAMES) {
  read_lef $platform/lef/$macro.lef
}
foreach lib [concat $::env(SLOW_LIB_FILES) $::env(MACRO_LIB_FILES)] {
  read_liberty $lib
}
read_def $def_file
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
source flow/rc.tcl
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# Routed layouts are extracted, placed ones estimated.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
# The extractor fills the database, not the timer, so its result goes to the timer through a SPEF.
if {$routed} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set spef [file rootname $def_file]_skew.spef
  write_spef $spef
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# Every clock net must carry wire parasitics, or the insertion delays leave out the wires.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set unannotated {}
foreach line [lrange [split [sta::redirect_string_end] \n] 1 end] {
  if {[string trim $line] ne ""} {
    dict set unannotated [string trim $line] 1
  }
}
set checked {}
foreach clock [all_clocks] {
  foreach pin [all_registers -clock [get_name $clock] -clock_pins] {
    set net [get_nets -of_objects $pin]
    if {[dict exists $checked [get_full_name $net]]} {
      continue
    }
    dict set checked [get_full_name $net] 1
    foreach driver [concat [get_pins -quiet -of_objects $net -filter "direction==output"] [get_ports -quiet -of_objects $net]] {
      if {[dict exists $unannotated [get_full_name $driver]]} {
        fail "no wire parasitics on [get_full_name $net], driven by [get_full_name $driver]"
      }
    }
  }
}

set failed 0
foreach clock [all_clocks] {
  set name [get_name $clock]
  set period [get_property $clock period]
  set registers {}
  set macros {}
  foreach pin [all_registers -clock $name -clock_pins] {
    # A register clocked straight from the clock port has no tree.
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    if {[llength [$net getBTerms]] > 0} {
      fail "$name: [get_full_name $pin] hangs on the port net, no tree is built"
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || ![string is double $arrival]} {
      fail "$name: no arrival at [get_full_name $pin]"
    }
    if {[lsearch -exact $::env(MACRO_NAMES) [get_property [get_cells -of_objects $pin] ref_name]] >= 0} {
      lappend macros $arrival
    } else {
      lappend registers $arrival
    }
  }
  if {[llength $registers] == 0} {
    fail "$name: no registers"
  }
  set low [tcl::mathfunc::min {*}$registers]
  set high [tcl::mathfunc::max {*}$registers]
  set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
  set skew [expr {$high - $low}]
  set limit [expr {$period * $limit_pct / 100.0}]
  puts [format "%s: %d registers, insertion %.1f to %.1f ps (mean %.1f), skew %.1f ps (limit %.1f)" \
    $name [llength $registers] $low $high $mean $skew $limit]
  if {[llength $macros] > 0} {
    puts [format "%s: %d SRAM clock pins, insertion %.1f to %.1f ps" $name [llength $macros] \
      [tcl::mathfunc::min {*}$macros] [tcl::mathfunc::max {*}$macros]]
  }
  if {$skew > $limit} {
    set failed 1
  }
}
if {$failed} {
  fail "skew over [set limit_pct] % of the period"
}
puts "clock skew PASS: [file tail $def_file]"

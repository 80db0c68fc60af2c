# Vt shares, leakage, slack and slew of one routed database, for the record of leakage recovery

source flow/setup.tcl
source flow/rc.tcl
read_db $::env(RECORD_DB)
set ::clock_tree_built 1
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# State-independent leakage of each cell at one corner, in pW
proc read_leakage {path corner} {
  set source [open $path rb]
  set text [read $source]
  close $source
  if {[string match *.gz $path]} {
    set text [zlib gunzip $text]
  }
  set cell ""
  set group 0
  foreach line [split $text \n] {
    if {[regexp {^\s*cell\s*\(\s*"?([^)" ]+)"?\s*\)} $line -> name]} {
      set cell $name
      set ::leakage($corner,$cell) 0.0
    } elseif {[regexp {^\s*leakage_power\s*\(} $line]} {
      set group 1
      set value 0.0
      set conditional 0
    } elseif {$group && [regexp {^\s*value\s*:\s*([-0-9.eE+]+)} $line -> number]} {
      set value $number
    } elseif {$group && [regexp {^\s*when\s*:} $line]} {
      set conditional 1
    } elseif {$group && [regexp {^\s*\}} $line]} {
      if {!$conditional} {
        set ::leakage($corner,$cell) [expr {$::leakage($corner,$cell) + $value}]
      }
      set group 0
    }
  }
}
foreach path $::env(TYPICAL_LIB_FILES) {
  read_leakage $path TT
}
foreach path $::env(SLOW_LIB_FILES) {
  read_leakage $path SS
}

set report [open $::env(RECORD_REPORT) w]
puts $report "database [file tail $::env(RECORD_DB)]"

# Shares by cell count and leakage
set counts {R 0 L 0 SL 0}
set total {TT 0.0 SS 0.0}
set by_unit {}
set missing 0
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  if {[get_property $inst is_macro] || ![regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
    continue
  }
  if {[string match TAPCELL* $master]} {
    continue
  }
  dict incr counts $flavour
  foreach corner {TT SS} {
    if {![info exists ::leakage($corner,$master)]} {
      incr missing
      continue
    }
    dict set total $corner [expr {[dict get $total $corner] + $::leakage($corner,$master)}]
  }
  if {$flavour ne "R"} {
    set name [get_full_name $inst]
    if {[string first . $name] > 0} {
      set unit [lindex [split $name .] 0]
    } elseif {[string match clkbuf* $name] || [string match sram_clock_buffer* $name]} {
      set unit "clock tree"
    } elseif {[regexp {^([a-z][a-z_]*?)_?[0-9]} $name -> prefix]} {
      set unit "top $prefix"
    } else {
      set unit "top logic"
    }
    dict incr by_unit "$unit $flavour"
  }
}
if {$missing > 0} {
  error "$missing cells without a leakage figure"
}
set cells [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
puts $report [format "cells %d  RVT %.1f %%  LVT %.1f %%  SLVT %.1f %%" $cells \
  [expr {100.0 * [dict get $counts R] / $cells}] [expr {100.0 * [dict get $counts L] / $cells}] \
  [expr {100.0 * [dict get $counts SL] / $cells}]]
puts $report [format "standard-cell leakage  TT %.1f uW  SS %.1f uW" \
  [expr {[dict get $total TT] * 1e-6}] [expr {[dict get $total SS] * 1e-6}]]

# Slack in both modes at both corners, and pins over the slew limit
foreach {mode sdc} [list func $::env(FUNC_SDC) shift $::env(SHIFT_SDC)] {
  read_sdc $sdc
  set figures {}
  foreach scene {slow fast} {
    foreach side {max min} {
      lappend figures [expr {[sta::worst_slack_scene [sta::find_scene $scene] $side] * 1e12}]
    }
  }
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set slew [regexp -all -line {\(VIOLATED\)} [sta::redirect_string_end]]
  puts $report [format "%-6s setup %7.2f / %7.2f ps  hold %7.2f / %7.2f ps (SS / FF)  pins over slew %d" $mode \
    [lindex $figures 0] [lindex $figures 2] [lindex $figures 1] [lindex $figures 3] $slew]
}

# LVT and SLVT cells by unit
puts $report "cells below RVT by unit"
foreach key [lsort [dict keys $by_unit]] {
  puts $report [format "  %-28s %6d" $key [dict get $by_unit $key]]
}
close $report

# Standard-cell power of the routed block in the idle and full-load activity windows

set platform $::env(PLATFORM_DIR)
set scope $::env(ACTIVITY_SCOPE)
set out_dir $::env(IDLE_POWER_DIR)

# Views at the typical corner
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACRO_NAMES) {
  read_lef $platform/lef/$macro.lef
}
foreach lib [concat $::env(TYPICAL_LIB_FILES) $::env(MACRO_LIB_FILES)] {
  read_liberty $lib
}
set_thread_count $::env(THREADS)

# Routed design and its parasitics
read_db $::env(POWER_DB)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set clock_period [sta::time_ui_sta [get_property [get_clocks clk] period]]
# Activity is given per cycle of clk. Where the bench ran clk at another period (IDLE_BENCH_PERIOD_NS), the
# toggles are counted per cycle of the bench's clock, and the analysis then takes them at the SDC's period.
set cycle_period $clock_period
if {[info exists ::env(IDLE_BENCH_PERIOD_NS)] && $::env(IDLE_BENCH_PERIOD_NS) ne ""} {
  set cycle_period [expr {$::env(IDLE_BENCH_PERIOD_NS) * 1e-9}]
}
puts [format "clk period %.2f ps in the SDC, activity per cycle of %.2f ps" [expr {$clock_period * 1e12}] [expr {$cycle_period * 1e12}]]
set design_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    incr design_nets
  }
}
set design_pins [get_pins *]

# The simulator writes toggles per net, and read_saif matches only the pins of instances that the
# file lists (here the SRAM macros and the ports). Every net of the scope is therefore given to
# all pins on it.
proc annotate_nets {path scope clock_period} {
  set units {s 1.0 ms 1e-3 us 1e-6 ns 1e-9 ps 1e-12 fs 1e-15}
  set target [list :file {*}[split $scope /] :net]
  set stack {}
  set timescale 0.0
  set duration 0
  set figures [dict create file 0 matched 0 toggling 0 unknown 0]
  set groups [dict create]
  set source [open $path]
  while {[gets $source line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [regexp {^\((SAIFVERSION|DIRECTION|DESIGN|DATE|VENDOR|PROGRAM_NAME|VERSION|DIVIDER)\M} $line]} {
      continue
    }
    if {$line eq "(SAIFILE"} {
      lappend stack :file
    } elseif {[regexp {^\(INSTANCE\s+(\S+)$} $line -> name]} {
      lappend stack $name
    } elseif {$line eq "(NET"} {
      lappend stack :net
    } elseif {[regexp {^\)+$} $line]} {
      set stack [lrange $stack 0 end-[string length $line]]
    } elseif {[regexp {^\(TIMESCALE\s+(\d+)\s*(\w+)\)$} $line -> number unit]} {
      if {![dict exists $units $unit]} {
        error "unknown SAIF time unit in $path: $line"
      }
      set timescale [expr {$number * [dict get $units $unit]}]
    } elseif {[regexp {^\(DURATION\s+(\d+)\)$} $line -> duration]} {
    } elseif {[regexp {^\((\S+)\s+(\(.*\))\)$} $line -> name fields]} {
      if {$stack ne $target} {
        continue
      }
      foreach key {T0 T1 TX TC} {
        if {![regexp "\\($key (\\d+)\\)" $fields -> value]} {
          error "unparsed SAIF line in $path: $line"
        }
        set $key $value
      }
      if {$duration == 0 || $timescale == 0.0} {
        error "SAIF nets before DURATION and TIMESCALE in $path"
      }
      dict incr figures file
      if {$TX > 0} {
        dict incr figures unknown
      }
      if {$TC > 0} {
        dict incr figures toggling
      }
      regsub -all {\\(.)} $name {\1} name
      set net [get_nets -quiet $name]
      if {$net eq ""} {
        continue
      }
      dict incr figures matched
      set activity [format %.6g [expr {$TC * $clock_period / ($duration * $timescale)}]]
      # A net that stays unknown through the window never switches, so it gets an even duty.
      set duty 0.5
      if {$T0 + $T1 > 0} {
        set duty [format %.4f [expr {double($T1) / ($T0 + $T1)}]]
      }
      dict lappend groups "$activity $duty" {*}[get_pins -quiet -of_objects $net]
    } else {
      error "unparsed SAIF line in $path: $line"
    }
  }
  close $source
  if {[dict get $figures file] == 0} {
    error "no nets of scope $scope in $path"
  }
  dict for {key pins} $groups {
    lassign $key activity duty
    if {[llength $pins] > 0} {
      set_power_activity -pins $pins -activity $activity -duty $duty -clock clk
    }
  }
  dict set figures duration_ns [expr {$duration * $timescale * 1e9}]
  return $figures
}

proc report_string {command} {
  sta::redirect_string_begin
  if {[catch {uplevel 1 $command} message]} {
    sta::redirect_string_end
    error $message
  }
  return [sta::redirect_string_end]
}

# One window per activity file
set summary [open $out_dir/idle_power.rpt w]
set stdcell_mw [dict create]
foreach window {idle load} variable {IDLE_ACTIVITY LOAD_ACTIVITY} {
  set path $::env($variable)
  unset_power_activity -pins $design_pins
  unset_power_activity -input_ports [all_inputs -no_clocks]
  read_saif -scope $scope $path
  set figures [annotate_nets $path $scope $cycle_period]

  set annotation [report_string report_activity_annotation]
  if {![regexp -line {^\s*unannotated\s+(\d+)\s*$} $annotation -> unannotated]} {
    error "no unannotated count in report_activity_annotation:\n$annotation"
  }
  set annotated 0
  foreach {-> count} [regexp -all -inline -line {^\s*(?!unannotated)\S+\s+(\d+)\s*$} $annotation] {
    incr annotated $count
  }

  set report [report_string {report_power -digits 6}]
  set file [open $out_dir/power_$window.rpt w]
  puts $file $report
  close $file
  foreach group {Sequential Combinational Clock Macro Pad Total} {
    set number {[-+]?[0-9.]+(?:[eE][-+]?[0-9]+)?}
    if {![regexp -line "^$group\\s+$number\\s+$number\\s+$number\\s+($number)\\s" $report -> total]} {
      error "report_power has no $group group"
    }
    set power($group) [expr {$total * 1e3}]
  }
  set standard_cells [expr {$power(Sequential) + $power(Combinational) + $power(Clock)}]
  dict set stdcell_mw $window $standard_cells

  puts $summary "$window activity_file $path"
  puts $summary [format "%s duration_ns %.3f" $window [dict get $figures duration_ns]]
  foreach key {file matched toggling unknown} {
    puts $summary "$window nets_$key [dict get $figures $key]"
  }
  puts $summary "$window nets_design $design_nets"
  puts $summary "$window pins_annotated $annotated"
  puts $summary "$window pins_unannotated $unannotated"
  foreach {key group} {sequential Sequential combinational Combinational clock Clock macro Macro pad Pad total Total} {
    puts $summary [format "%s %s_mw %.6f" $window $key $power($group)]
  }
  puts $summary [format "%s stdcell_mw %.6f" $window $standard_cells]
  puts [format "%-5s standard cells %.3f mW (sequential %.3f, combinational %.3f, clock %.3f), macros %.3f mW, %d of %d nets from the file" \
    $window $standard_cells $power(Sequential) $power(Combinational) $power(Clock) $power(Macro) \
    [dict get $figures matched] $design_nets]
}

# Idle against full load
set load [dict get $stdcell_mw load]
if {$load <= 0.0} {
  error "no standard-cell power at full load"
}
set ratio [expr {100.0 * [dict get $stdcell_mw idle] / $load}]
puts $summary [format "ratio_pct %.3f" $ratio]
close $summary
puts [format "idle to load %.2f%%" $ratio]

# Leakage recovery of tcd

source flow/setup.tcl
source flow/timing.tcl
read_db $::env(RESULT_DIR)/8_route.odb
set ::clock_tree_built 1
source flow/rc.tcl
set_dont_use $::env(LAYOUT_DONT_USE_CELLS)
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $rules

# The port budgets take the clock arrivals of the extracted layout, as in sign-off.
read_sdc $::env(FUNC_SDC)

# Liberty figures for the ranking
# A cell's leakage is its state-independent leakage at TT, and its delay the mean of its first
# arc's rise and fall tables at SS. Only the ratio of two flavours' delays is used.
proc read_liberty_text {path} {
  set source [open $path rb]
  set text [read $source]
  close $source
  if {[string match *.gz $path]} {
    set text [zlib gunzip $text]
  }
  return [split $text \n]
}

proc read_leakage {path} {
  set cell ""
  set group 0
  foreach line [read_liberty_text $path] {
    if {[regexp {^\s*cell\s*\(\s*"?([^)" ]+)"?\s*\)} $line -> name]} {
      set cell $name
      set ::leakage($cell) 0.0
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
        set ::leakage($cell) [expr {$::leakage($cell) + $value}]
      }
      set group 0
    }
  }
}

proc read_delay {path} {
  set cell ""
  set table ""
  foreach line [read_liberty_text $path] {
    if {[regexp {^\s*cell\s*\(\s*"?([^)" ]+)"?\s*\)} $line -> name]} {
      set cell $name
      set sums($cell) {0.0 0}
    } elseif {[regexp {^\s*(cell_rise|cell_fall)\s*\(} $line -> kind]} {
      set table [expr {[info exists seen($cell,$kind)] ? "" : $kind}]
      set seen($cell,$kind) 1
    } elseif {$table ne "" && [regexp {^\s*values} $line]} {
      set reading 1
    } elseif {$table ne "" && [regexp {^\s*"([-0-9.eE+, ]+)"} $line -> row]} {
      lassign $sums($cell) total count
      foreach number [split $row ,] {
        set total [expr {$total + [string trim $number]}]
        incr count
      }
      set sums($cell) [list $total $count]
    } elseif {$table ne "" && [regexp {^\s*\}} $line]} {
      set table ""
    }
  }
  foreach cell [array names sums] {
    lassign $sums($cell) total count
    if {$count > 0} {
      set ::delay($cell) [expr {$total / $count}]
    }
  }
}

foreach path $::env(TYPICAL_LIB_FILES) {
  read_leakage $path
}
foreach path $::env(SLOW_LIB_FILES) {
  read_delay $path
}

# Flavour steps, each one threshold voltage up
proc next_flavour {master} {
  if {[regexp {^(.*_ASAP7_75t_)(SL|L)$} $master -> stem flavour]} {
    set target [expr {$flavour eq "SL" ? "${stem}L" : "${stem}R"}]
    if {[info exists ::leakage($master)] && [info exists ::leakage($target)]
        && [info exists ::delay($master)] && [info exists ::delay($target)]} {
      return $target
    }
  }
  return ""
}

proc flavour_of {master} {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
    return $flavour
  }
  return ""
}

# Cells that may change
# Clock tree cells and clock gates keep their flavour, so the tree's latency and skew stay as built.
set movable {}
foreach inst [get_cells *] {
  if {[get_property $inst is_macro]} {
    continue
  }
  set master [get_property $inst ref_name]
  if {[flavour_of $master] eq "" || [string match TAPCELL* $master] || [string match *DECAP* $master]} {
    continue
  }
  set clock 0
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    if {[llength [get_property $pin clocks]] > 0} {
      set clock 1
    }
  }
  if {$clock || [get_property $inst is_clock_gate]} {
    continue
  }
  lappend movable $inst
}

# Shares, leakage and slack of the design as it stands
proc design_figures {} {
  global movable
  set counts {R 0 L 0 SL 0}
  set total_leakage 0.0
  foreach inst [get_cells *] {
    set master [get_property $inst ref_name]
    set flavour [flavour_of $master]
    if {$flavour eq "" || [get_property $inst is_macro]} {
      continue
    }
    if {![string match TAPCELL* $master]} {
      dict incr counts $flavour
    }
    if {[info exists ::leakage($master)]} {
      set total_leakage [expr {$total_leakage + $::leakage($master)}]
    }
  }
  set slack {}
  foreach scene {slow fast} {
    foreach side {max min} {
      lappend slack [expr {[sta::worst_slack_scene [sta::find_scene $scene] $side] * 1e12}]
    }
  }
  return [list $counts $total_leakage $slack]
}

proc format_figures {label figures} {
  lassign $figures counts total_leakage slack
  set cells [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
  set line [format "%-7s %6d cells  RVT %5.1f %%  LVT %5.1f %%  SLVT %5.1f %%  leakage %7.1f uW" $label $cells \
    [expr {100.0 * [dict get $counts R] / $cells}] [expr {100.0 * [dict get $counts L] / $cells}] \
    [expr {100.0 * [dict get $counts SL] / $cells}] [expr {$total_leakage * 1e-6}]]
  append line [format "  setup %6.2f / %6.2f ps  hold %6.2f / %6.2f ps (SS / FF)" \
    [lindex $slack 0] [lindex $slack 2] [lindex $slack 1] [lindex $slack 3]]
  return $line
}

set before [design_figures]
puts [format_figures before $before]

# Delay of a cell in place, from its arrivals
proc cell_delay {inst} {
  set output_arrival ""
  set input_arrival ""
  foreach pin [get_pins -of_objects $inst] {
    set arrival [get_property $pin arrival_max]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
      continue
    }
    set direction [get_property $pin direction]
    if {$direction eq "output"} {
      if {$output_arrival eq "" || $arrival > $output_arrival} {
        set output_arrival $arrival
      }
    } elseif {[get_property $pin is_register_clock]} {
      set input_arrival $arrival
      set clocked 1
    } elseif {![info exists clocked] && ($input_arrival eq "" || $arrival > $input_arrival)} {
      set input_arrival $arrival
    }
  }
  if {$output_arrival eq "" || $input_arrival eq ""} {
    return 1.0
  }
  return [expr {max(1.0, $output_arrival - $input_arrival)}]
}

proc cell_slack {inst} {
  set worst 1e9
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin is_register_clock]} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Setup paths below the margin after a round, at both corners
proc failing_paths {} {
  set paths {}
  foreach scene {slow fast} {
    lappend paths {*}[find_timing_paths -path_delay max -scenes $scene -slack_max $::setup_margin \
      -group_path_count 2000 -endpoint_path_count 1]
  }
  return $paths
}

# Output pins over the slew limit at either corner
# A slower flavour also drives a slower edge, and a hold buffer on a long net can then pass the limit.
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      lappend pins $name
    }
  }
  return $pins
}

# The port budgets hang on a register clock pin near the mean arrival, chosen as the SDC is read,
# and a cell swap replaces that pin. Reading the SDC again chooses it afresh, as sign-off does.
proc timing_met {} {
  read_sdc $::env(FUNC_SDC)
  if {[llength [slew_violators]] > $::slew_violators_before} {
    return 0
  }
  foreach scene {slow fast} {
    set handle [sta::find_scene $scene]
    if {[sta::worst_slack_scene $handle max] * 1e12 < $::setup_margin
        || [sta::worst_slack_scene $handle min] * 1e12 < $::hold_margin} {
      return 0
    }
  }
  return 1
}

# One round of swaps and the repair of the paths that it broke
# Each cell whose worst path keeps twice its own delay increase over the guard band moves one step.
# Cells on a path that falls below the setup margin move back, those that save least per picosecond
# first, until the estimate covers the path's deficit. A cell moved back stays at its flavour.
proc recovery_round {cells guard} {
  global estimate ratio frozen
  set candidates {}
  set refused 0.0
  foreach inst $cells {
    set name [get_full_name $inst]
    if {[info exists frozen($name)]} {
      continue
    }
    set master [get_property $inst ref_name]
    set target [next_flavour $master]
    if {$target eq ""} {
      continue
    }
    set increase [expr {[cell_delay $inst] * ($::delay($target) / $::delay($master) - 1.0)}]
    set increase [expr {max($increase, 0.1)}]
    set saving [expr {$::leakage($master) - $::leakage($target)}]
    if {$saving <= 0.0} {
      continue
    }
    if {[cell_slack $inst] - $guard >= 2.0 * $increase} {
      lappend candidates [list $inst $master $target $increase [expr {$saving / $increase}]]
    } else {
      set refused [expr {max($refused, $saving / $increase)}]
    }
  }

  set swapped [dict create]
  foreach candidate $candidates {
    lassign $candidate inst master target increase rank
    replace_cell $inst $target
    set name [get_full_name $inst]
    dict set swapped $name [list $inst $master $increase $rank]
  }

  set reverted 0
  for {set pass 0} {$pass < 30 && ![timing_met]} {incr pass} {
    set paths [failing_paths]
    set undone 0

    # Swapped drivers of pins over the slew limit go back first.
    foreach name [slew_violators] {
      set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
      if {$pin eq ""} {
        continue
      }
      set drivers [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      foreach driver $drivers {
        set owner [get_full_name [get_property $driver instance]]
        if {[dict exists $swapped $owner] && ![info exists frozen($owner)]} {
          replace_cell [lindex [dict get $swapped $owner] 0] [lindex [dict get $swapped $owner] 1]
          set frozen($owner) 1
          incr undone
        }
      }
    }
    foreach path $paths {
      set deficit [expr {($::setup_margin - [get_property $path slack]) + 1.0}]
      set on_path {}
      set listed {}
      set loads {}
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set name [get_full_name [get_property $pin instance]]
        if {[dict exists $swapped $name] && ![info exists frozen($name)] && $name ni $listed} {
          lappend listed $name
          lappend on_path [list $name {*}[lrange [dict get $swapped $name] 1 end]]
        }
        if {[get_property $pin direction] eq "output"} {
          lappend loads {*}[get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
          foreach input [get_pins -of_objects [get_property $pin instance] -filter "direction == input"] {
            set net [get_nets -quiet -of_objects $input]
            if {$net ne ""} {
              lappend loads {*}[get_pins -of_objects $net -filter "direction == output"]
            }
          }
        }
      }

      # A swap off the path can still slow it, through the input capacitance of a load or through
      # the slew of a side input, which the timer merges into the pin's slew.
      if {[llength $on_path] == 0} {
        foreach pin $loads {
          set name [get_full_name [get_property $pin instance]]
          if {[dict exists $swapped $name] && ![info exists frozen($name)] && $name ni $listed} {
            lappend listed $name
            lappend on_path [list $name {*}[lrange [dict get $swapped $name] 1 end]]
          }
        }
      }
      foreach entry [lsort -real -index 3 $on_path] {
        if {$deficit <= 0.0} {
          break
        }
        lassign $entry name master increase rank
        replace_cell [lindex [dict get $swapped $name] 0] $master
        set frozen($name) 1
        set deficit [expr {$deficit - $increase}]
        incr undone
      }
    }
    incr reverted $undone
    puts [format "recovery: pass %d, %d paths below the margin, %d cells moved back" $pass [llength $paths] $undone]
    if {$undone == 0} {
      report_checks -path_delay max -slack_max $::setup_margin -group_path_count 3 -fields {capacitance slew fanout}
      break
    }
  }

  # A round that still misses a margin is undone whole.
  if {![timing_met]} {
    dict for {name entry} $swapped {
      if {![info exists frozen($name)]} {
        replace_cell [lindex $entry 0] [lindex $entry 1]
        set frozen($name) 1
        incr reverted
      }
    }
    puts "recovery: round undone, margins not met"
  }

  # Leakage saved per ps of the weakest swap kept, and of the best one moved back or never tried
  set weakest_kept Inf
  dict for {name entry} $swapped {
    if {[info exists frozen($name)]} {
      set refused [expr {max($refused, [lindex $entry 3])}]
    } else {
      set weakest_kept [expr {min($weakest_kept, [lindex $entry 3])}]
    }
  }
  return [list [dict size $swapped] $reverted $weakest_kept $refused]
}

set ::slew_violators_before [llength [slew_violators]]
puts "recovery: $::slew_violators_before pins over the slew limit before"

# A margin that the routed layout already misses is held at the routed figure instead.
set ::setup_margin [expr {min($::env(RECOVERY_SETUP_MARGIN), [lindex $before 2 0], [lindex $before 2 2])}]
set ::hold_margin [expr {min($::env(HOLD_MARGIN), [lindex $before 2 1], [lindex $before 2 3])}]
set keep_pattern $::env(RECOVERY_LAST_PATTERN)
set keep_guard $::env(RECOVERY_LAST_GUARD)

# The rest of the block first, then the suppression unit's keep loop with its guard band
set keep_cells {}
set other_cells {}
foreach inst $movable {
  if {[string match $keep_pattern [get_full_name $inst]]} {
    lappend keep_cells $inst
  } else {
    lappend other_cells $inst
  }
}

set log [open $::env(REPORT_DIR)/recover.rpt w]
# Leakage at TT saved per ps of delay added (nW per ps): the weakest swap kept, and the best refused,
# whether moved back or held by its slack
puts $log [format "%-7s %7s %7s %7s %12s %12s" round tried undone kept "weakest kept" "best refused"]
foreach {label cells guard} [list rest $other_cells $::setup_margin keep $keep_cells [expr {$::setup_margin + $keep_guard}]] {
  for {set round 1} {$round <= $::env(RECOVERY_ROUNDS)} {incr round} {
    lassign [recovery_round $cells $guard] tried undone weakest refused
    set weakest [expr {$weakest eq "Inf" ? "-" : [format %.3g [expr {$weakest * 1e-3}]]}]
    puts $log [format "%-7s %7d %7d %7d %12s %12.3g" "$label$round" $tried $undone [expr {$tried - $undone}] \
      $weakest [expr {$refused * 1e-3}]]
    flush $log
    if {$tried - $undone < $::env(RECOVERY_MIN_SWAPS)} {
      break
    }
  }
}

set after [design_figures]
puts $log ""
puts $log [format_figures before $before]
puts $log [format_figures after $after]
close $log
puts [format_figures after $after]

if {![timing_met]} {
  error "recovery left a path below the setup or hold margin"
}

report_corners recover
report_branches recover
write_db $::env(RESULT_DIR)/8_recover.odb

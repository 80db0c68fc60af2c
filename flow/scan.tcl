# Scan flip-flops in place of the plain ones of tcd

source flow/setup.tcl
source flow/scan_cells.tcl
read_db $::env(RESULT_DIR)/2_floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Each plain flip-flop is rebuilt under its own name as its scan twin, with SE on scan_en.
# SI takes the flop's own QN until the chains are stitched by location, so an unstitched flop adds no cell and no wire.
set swapped 0
foreach inst [$block getInsts] {
  set twin [scan_twin [[$inst getMaster] getName]]
  if {$twin eq ""} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster $twin] $name]
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_enable
  [$scan findITerm SI] connect [dict get $nets QN]
  incr swapped
}

# Clock gates that synthesis inferred come with SE tied low, so they are opened by scan_en as the instantiated ones are.
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  if {[$test_enable getNet] eq $scan_enable} {
    continue
  }
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr gates
}

# Tie cells left without loads
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal] && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      break
    }
  }
}

# Flip-flops left without scan
set unscanned {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![string match SDF* [$master getName]] && ![string match ICG* [$master getName]]} {
    dict incr unscanned [$master getName]
  }
}
set report [open $::env(REPORT_DIR)/scan.rpt w]
puts $report "scan flip-flops $swapped"
puts $report "clock gates joined to scan_en $gates"
dict for {master count} $unscanned {
  puts $report "unscanned $master $count"
}
close $report

write_db $::env(RESULT_DIR)/3_scan.odb
write_verilog $::env(RESULT_DIR)/3_scan.v

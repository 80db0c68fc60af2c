# Synthesis of tcd with gatesyn (gatesyn tools/synth.tcl)

set out $::env(SYNTH_DIR)
file mkdir $out
set_thread_count $::env(THREADS)

# Libraries, macros last
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lib $::env(MACRO_LIB_FILES) {
  read_liberty $lib
}

# DFFHQx4 and DFFLQx4 have no scan twin, so scan insertion could not replace them.
set_dont_use $::env(SYNTH_DONT_USE_CELLS)

# Sources
read_rtl -top $::env(DESIGN_TOP) $::env(RTL_FILES)

# Registers kept by name and polarity for the register-by-register checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_cells -keep_macros

# Units are kept only for counting: logic is still optimized across their borders.
set_keep_hierarchy -all -across

# Fine-grained clock gates beside the instantiated ones
set_clock_gating -cells $::env(CLOCK_GATE_CELL)

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

write_netlist -flat -paths $out/synth.v
report_cell_usage > $out/cells.rpt
report_design_area > $out/area.rpt
report_wns > $out/timing.rpt
report_tns >> $out/timing.rpt
report_checks -path_count 5 >> $out/timing.rpt

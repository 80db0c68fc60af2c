# Timing model of the routed tcd at one corner

set corner $::env(HANDOFF_CORNER)
foreach lib [concat $::env(HANDOFF_LIB_FILES) $::env(MACRO_LIB_FILES)] {
  read_liberty $lib
}
read_db $::env(RESULT_DIR)/9_final.odb
set_thread_count $::env(THREADS)
set out $::env(HANDOFF_DIR)
set top $::env(DESIGN_TOP)

# Functional constraints without the input drivers
# The model would count the driving cell's delay into every arc, and the top adds its own driver again,
# so we read a copy of the SDC without set_driving_cell and leave the committed file as it is.
set source [open $::env(FUNC_SDC)]
set lines [split [read $source] \n]
close $source
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
if {[llength $kept] == [llength $lines]} {
  error "no set_driving_cell in $::env(FUNC_SDC)"
}
set sdc $out/${top}_${corner}_model.sdc
set sink [open $sdc w]
puts $sink "# [file tail $::env(FUNC_SDC)] without set_driving_cell, written by [info script] for ${top}_${corner}.lib"
puts -nonewline $sink [join $kept \n]
close $sink
set ::clock_tree_built 1
read_sdc $sdc

# Parasitics of the hand-off
read_spef $out/$top.spef

write_timing_model -library_name ${top}_$corner $out/${top}_$corner.lib

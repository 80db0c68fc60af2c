# ASAP7 views at the slow corner, or at the slow and fast corners

set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACRO_NAMES) {
  read_lef $platform/lef/$macro.lef
}

# Stages from the clock tree on time the fast corner too. The macros have one view, read into both.
if {[info exists ::env(CORNERS)] && [llength $::env(CORNERS)] > 1} {
  define_corners slow fast
  foreach lib [concat $::env(SLOW_LIB_FILES) $::env(MACRO_LIB_FILES)] {
    read_liberty -corner slow $lib
  }
  foreach lib [concat $::env(FAST_LIB_FILES) $::env(MACRO_LIB_FILES)] {
    read_liberty -corner fast $lib
  }
} else {
  foreach lib [concat $::env(SLOW_LIB_FILES) $::env(MACRO_LIB_FILES)] {
    read_liberty $lib
  }
}

set_thread_count $::env(THREADS)

# Start cells locked while new cells are legalized, and given back their own status after
proc lock_start_cells {} {
  foreach inst [$::block getInsts] {
    if {[dict exists $::start_master [$inst getName]]} {
      $inst setPlacementStatus LOCKED
    }
  }
}
proc release_start_cells {} {
  foreach inst [$::block getInsts] {
    if {[dict exists $::start_status [$inst getName]]} {
      $inst setPlacementStatus [dict get $::start_status [$inst getName]]
    }
  }
}

# Scan twin of a flip-flop master of ASAP7, or "" for a cell that keeps its master
proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(\w+)$} $master_name -> size flavour]} {
    return SDFHx${size}_ASAP7_75t_$flavour
  }
  if {[regexp {^DFFLQNx([0-9]+)_ASAP7_75t_(\w+)$} $master_name -> size flavour]} {
    return SDFLx${size}_ASAP7_75t_$flavour
  }
  return ""
}

proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(.+)$} $master_name -> size vt]} {
    return "SDFHx${size}_ASAP7_75t_$vt"
  }
  if {[regexp {^DFFHQx4_ASAP7_75t_(.+)$} $master_name -> vt]} {
    return "SDFHx4_ASAP7_75t_$vt"
  }
  return ""
}

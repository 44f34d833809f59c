# ============================================================================
# port_groups.tcl: port groups of the hand-off timing checks
# ============================================================================

# Interface, ports, direction
set port_groups {
  s_det      s_det_*                   input
  s_det      s_det_*                   output
  m_res      m_res_*                   input
  m_res      m_res_*                   output
  cfg        cfg_*                     input
  cfg        cfg_*                     output
  scan_core  {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}     input
  scan_core  {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}  output
  scan_reg   {scan_in[8]}              input
  scan_reg   {scan_out[8]}             output
}

# Worst path of each group and side: interface, direction, side, slack in ns
# (empty where nothing is timed) and the path's port and end.
proc port_slacks {} {
  set rows {}
  foreach {interface pattern direction} $::port_groups {
    set ports [get_ports -quiet -filter "direction == $direction" $pattern]
    set names [lmap port $ports { get_full_name $port }]
    set option [expr {$direction eq "input" ? "-from" : "-to"}]
    foreach side {max min} {
      set paths {}
      if {[llength $ports]} {
        set paths [find_timing_paths $option $ports -path_delay $side -group_path_count 1 -sort_by_slack]
      }
      if {[llength $paths] == 0} {
        lappend rows [list $interface $direction $side "" ""]
        continue
      }
      set path [lindex $paths 0]
      set ends [get_full_name [[$path path] pin]]
      if {$direction eq "input"} {
        set pins [lmap pin [[$path path] pins] { get_full_name $pin }]
        foreach pin $pins {
          if {$pin in $names} { set ends "$pin to $ends"; break }
        }
      }
      lappend rows [list $interface $direction $side [sta::time_sta_ui [$path slack]] $ends]
    }
  }
  return $rows
}

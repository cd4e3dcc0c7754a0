# ============================================================================
# lanes.tcl : byte lanes and pin-to-clock delays of a port
# ============================================================================
# Byte lanes of a 32-bit bus, then its valid pin
proc byte_lanes {label bus valid} {
  set lanes {}
  for {set lane 0} {$lane < 4} {incr lane} {
    set bits {}
    for {set bit [expr {8 * $lane}]} {$bit < 8 * $lane + 8} {incr bit} { lappend bits "$bus\[$bit\]" }
    lappend lanes "$label lane $lane" $bits
  }
  lappend lanes $valid [list $valid]
  return $lanes
}

# Data and clock arrival of each path kind through the lane's pins, from the
# same clock edge (-from an input, -to an output), and their difference. A
# hold path is launched a period later, so the arrival is taken modulo the
# period. Empty if a pin has fewer than two paths.
proc lane_rows {direction ports period} {
  set rows {}
  foreach port $ports {
    set found 0
    foreach path_end [find_timing_paths $direction [get_ports $port] -path_delay min_max \
                        -group_path_count 2 -endpoint_path_count 1] {
      set data [expr {fmod([$path_end data_arrival_time], $period * 1e-9) * 1e9}]
      set clock [expr {([$path_end target_clk_arrival] - [$path_end target_clk_time]) * 1e9}]
      lappend rows [list $data $clock [expr {$data - $clock}]]
      incr found
    }
    if {$found < 2} { return {} }
  }
  return $rows
}

# One printed row: data, clock and difference ranges
proc print_lane {lane rows} {
  set columns {}
  foreach index {0 1 2} {
    set values [lmap row $rows { lindex $row $index }]
    lappend columns [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
  }
  puts [format "%-14s %7.3f..%-7.3f %7.3f..%-7.3f %7.3f..%-7.3f" $lane {*}$columns]
}

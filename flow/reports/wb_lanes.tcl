# ============================================================================
# wb_lanes.tcl : write-back data against wb_clk_out at the pins
# ============================================================================
source [file join [file dirname [info script]] load.tcl]
begin_report "Write-back lanes, data against wb_clk_out at the pins"

set window 0.5

# Arrivals of the design's own, without the derates for OCV
unset_timing_derate
set period [get_property [get_clocks wb_ref_clk] period]

# Data arrival at each pin less the arrival of wb_clk_out at its pin, both
# from the same wb_ref_clk edge, for both path kinds
proc skews {port} {
  global period
  set result {}
  foreach path_end [find_timing_paths -to [get_ports $port] -path_delay min_max \
                      -group_path_count 2 -endpoint_path_count 1] {
    set data [expr {fmod([$path_end data_arrival_time], $period * 1e-9) * 1e9}]
    set clock [expr {([$path_end target_clk_arrival] - [$path_end target_clk_time]) * 1e9}]
    lappend result [list $data $clock [expr {$data - $clock}]]
  }
  return $result
}

set lanes {}
for {set lane 0} {$lane < 4} {incr lane} {
  set bits {}
  for {set bit [expr {8 * $lane}]} {$bit < 8 * $lane + 8} {incr bit} { lappend bits "wb_data\[$bit\]" }
  lappend lanes "wb lane $lane" $bits
}
lappend lanes wb_valid {wb_valid}

puts [format "%-14s %16s %16s %16s" group "data (ns)" "clock (ns)" "skew (ns)"]
dict for {lane ports} $lanes {
  set rows {}
  set missing 0
  foreach port $ports {
    set found [skews $port]
    if {[llength $found] < 2} { incr missing }
    lappend rows {*}$found
  }
  if {$missing || ![llength $rows]} {
    figure "$lane skew" unread "+-$window" 0
    continue
  }
  set data [lmap row $rows { lindex $row 0 }]
  set clock [lmap row $rows { lindex $row 1 }]
  set skew [lmap row $rows { lindex $row 2 }]
  set low [tcl::mathfunc::min {*}$skew]
  set high [tcl::mathfunc::max {*}$skew]
  puts [format "%-14s %7.3f..%-7.3f %7.3f..%-7.3f %7.3f..%-7.3f" $lane \
    [tcl::mathfunc::min {*}$data] [tcl::mathfunc::max {*}$data] \
    [tcl::mathfunc::min {*}$clock] [tcl::mathfunc::max {*}$clock] $low $high]
  figure "$lane skew" [format "%.3f..%.3f" $low $high] "+-$window" \
    [expr {$low >= -$window && $high <= $window}]
}

finish

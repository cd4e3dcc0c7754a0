# ============================================================================
# wb_lanes.tcl : write-back data against wb_clk_out at the pins
# ============================================================================
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] lanes.tcl]
begin_report "Write-back lanes, data against wb_clk_out at the pins"

set window 0.5

# Arrivals of the design's own, without the derates for OCV
unset_timing_derate
set period [get_property [get_clocks wb_ref_clk] period]

# Data arrival at each pin less the arrival of wb_clk_out at its pin, both
# from the same wb_ref_clk edge
set lanes [byte_lanes wb wb_data wb_valid]

puts [format "%-14s %16s %16s %16s" group "data (ns)" "clock (ns)" "skew (ns)"]
dict for {lane ports} $lanes {
  set rows [lane_rows -to $ports $period]
  if {![llength $rows]} {
    figure "$lane skew" unread "+-$window" 0
    continue
  }
  print_lane $lane $rows
  set skew [lmap row $rows { lindex $row 2 }]
  set low [tcl::mathfunc::min {*}$skew]
  set high [tcl::mathfunc::max {*}$skew]
  figure "$lane skew" [format "%.3f..%.3f" $low $high] "+-$window" \
    [expr {$low >= -$window && $high <= $window}]
}

finish

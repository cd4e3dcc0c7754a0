# ============================================================================
# fill_lanes.tcl : data-to-clock delay of the fill byte lanes
# ============================================================================
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] lanes.tcl]
begin_report "Fill lanes, data against clock from pin to capture"

set lane_limit 0.5
set across_limit 0.8

# Delays from the pins, without the external delays and the derates for OCV
unset_timing_derate
set fill_inputs [get_ports {fill_data[*] fill_valid}]
set_input_delay -clock fill_clk 0 $fill_inputs
set period [get_property [get_clocks fill_clk] period]

set lanes [byte_lanes fill fill_data fill_valid]

puts [format "%-14s %16s %16s %16s" group "data (ns)" "clock (ns)" "difference (ns)"]
set all {}
dict for {lane ports} $lanes {
  set rows [lane_rows -from $ports $period]
  if {![llength $rows]} {
    figure "$lane difference" unread $lane_limit 0
    continue
  }
  print_lane $lane $rows
  set difference [lmap row $rows { lindex $row 2 }]
  lappend all {*}$difference
  set worst [tcl::mathfunc::max {*}[lmap value $difference { expr {abs($value)} }]]
  figure "$lane difference" [format %.3f $worst] $lane_limit [expr {$worst <= $lane_limit}]
}

if {[llength $all]} {
  set spread [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]
  figure "fill spread across lanes" [format %.3f $spread] $across_limit [expr {$spread <= $across_limit}]
} else {
  figure "fill spread across lanes" unread $across_limit 0
}

finish

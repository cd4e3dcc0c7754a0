# ============================================================================
# fill_lanes.tcl : data-to-clock delay of the fill byte lanes
# ============================================================================
source [file join [file dirname [info script]] load.tcl]
begin_report "Fill lanes, data against clock from pin to capture"

set lane_limit 0.5
set across_limit 0.8

# Delays from the pins, without the external delays and the derates for OCV
unset_timing_derate
set fill_inputs [get_ports {fill_data[*] fill_valid}]
set_input_delay -clock fill_clk 0 $fill_inputs
set period [get_property [get_clocks fill_clk] period]

# Data and clock delay from each pin to its capture flop, for both path
# kinds. A hold path is launched a period later, so the arrival is taken
# modulo the period.
proc differences {port} {
  global period
  set result {}
  foreach path_end [find_timing_paths -from [get_ports $port] -path_delay min_max \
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
  for {set bit [expr {8 * $lane}]} {$bit < 8 * $lane + 8} {incr bit} { lappend bits "fill_data\[$bit\]" }
  lappend lanes "fill lane $lane" $bits
}
lappend lanes fill_valid {fill_valid}

puts [format "%-14s %16s %16s %16s" group "data (ns)" "clock (ns)" "difference (ns)"]
set all {}
dict for {lane ports} $lanes {
  set rows {}
  set missing 0
  foreach port $ports {
    set found [differences $port]
    if {[llength $found] < 2} { incr missing }
    lappend rows {*}$found
  }
  if {$missing || ![llength $rows]} {
    figure "$lane difference" unread $lane_limit 0
    continue
  }
  set data [lmap row $rows { lindex $row 0 }]
  set clock [lmap row $rows { lindex $row 1 }]
  set difference [lmap row $rows { lindex $row 2 }]
  lappend all {*}$difference
  puts [format "%-14s %7.3f..%-7.3f %7.3f..%-7.3f %7.3f..%-7.3f" $lane \
    [tcl::mathfunc::min {*}$data] [tcl::mathfunc::max {*}$data] \
    [tcl::mathfunc::min {*}$clock] [tcl::mathfunc::max {*}$clock] \
    [tcl::mathfunc::min {*}$difference] [tcl::mathfunc::max {*}$difference]]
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

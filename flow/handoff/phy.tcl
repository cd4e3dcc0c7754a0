# ============================================================================
# phy.tcl : pin windows of the fill and write-back ports at one corner
# ============================================================================
source [file join [file dirname [info script]] .. reports load.tcl]

# Windows at the pins
# The derates stay, while the clock uncertainty is left to the PHY's own run,
# which sets it for its clocks. Zero port delays make each slack the window
# edge itself.
set_clock_uncertainty 0 [get_clocks {fill_clk wb_ref_clk wb_clk_out}]
set fill_ports [get_ports {fill_data[*] fill_valid}]
set wb_ports [get_ports {wb_data[*] wb_valid}]
set_input_delay -clock fill_clk 0 $fill_ports
set_output_delay -clock wb_clk_out 0 $wb_ports

proc worst_slack {port kind} {
  set path_ends [find_timing_paths -through $port -path_delay $kind -group_path_count 1 -endpoint_path_count 1]
  if {![llength $path_ends]} {
    error "no [expr {$kind eq "max" ? "setup" : "hold"}] path through [get_full_name $port]"
  }
  expr {[[lindex $path_ends 0] slack] * 1e9}
}

set handle [open $::env(L2P_WINDOWS) w]
puts $handle "corner $corner"
puts $handle "fill_period [get_property [get_clocks fill_clk] period]"
puts $handle "wb_period [get_property [get_clocks wb_ref_clk] period]"

# Fill: latest arrival and earliest change that capture allows, from the
# rising edge of fill_clk at its pin
foreach port [lsort -dictionary [lmap object $fill_ports { get_full_name $object }]] {
  set object [get_ports $port]
  puts $handle [format "fill %-14s %8.4f %8.4f" $port [worst_slack $object max] [expr {-[worst_slack $object min]}]]
}

# Write-back: latest and earliest data change against wb_clk_out at its pin
foreach port [lsort -dictionary [lmap object $wb_ports { get_full_name $object }]] {
  set object [get_ports $port]
  puts $handle [format "wb   %-14s %8.4f %8.4f" $port [expr {-[worst_slack $object max]}] [worst_slack $object min]]
}
close $handle

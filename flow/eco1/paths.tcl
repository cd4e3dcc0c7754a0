# ============================================================================
# paths.tcl : worst setup or hold endpoints of a database
# ============================================================================
source [file join $::env(L2P_ROOT) flow reports load.tcl]
set delay [expr {$corner eq "slow" ? "max" : "min"}]
begin_report "Ten worst [expr {$delay eq "max" ? "setup" : "hold"}] endpoints"

# The worst path of each endpoint, over every path group
set path_ends [find_timing_paths -path_delay $delay -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
set path_ends [lsort -command {apply {{a b} { expr {[$a slack] < [$b slack] ? -1 : 1} }}} $path_ends]
set handle [open $::env(L2P_TABLE) w]
foreach path_end [lrange $path_ends 0 9] {
  set line [format "%8.3f  %s  %s" [expr {[$path_end slack] * 1e9}] \
    [get_full_name [$path_end startpoint]] [get_full_name [$path_end endpoint]]]
  puts $line
  puts $handle $line
}
close $handle
if {[llength $path_ends] < 10} {
  puts "REPORT FAIL: [llength $path_ends] paths found, 10 expected"
  exit 1
}
puts "REPORT PASS"

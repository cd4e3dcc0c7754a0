# ============================================================================
# port_slack.tcl : setup and hold slack of named ports
# ============================================================================
# Lines of "port check slack credit" in ns, where the credit is the clock
# reconvergence pessimism that the path gets back
proc write_port_slacks {file_name ports} {
  set handle [open $file_name w]
  foreach port $ports {
    foreach {check kind} {setup max hold min} {
      set path_ends [find_timing_paths -through [get_ports $port] -path_delay $kind \
                       -group_path_count 1 -endpoint_path_count 1]
      if {![llength $path_ends]} {
        close $handle
        error "no $check path through $port"
      }
      set path_end [lindex $path_ends 0]
      puts $handle [format "%-14s %-5s %9.4f %9.4f" $port $check \
        [expr {[$path_end slack] * 1e9}] [expr {abs([$path_end check_crpr]) * 1e9}]]
    }
  }
  close $handle
}

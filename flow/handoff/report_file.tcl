# ============================================================================
# report_file.tcl : copy of a report's printed lines into a file
# ============================================================================
set report_file [open $::env(L2P_REPORT_FILE) w]
fconfigure $report_file -buffering line

# The tool has no stacked channels, so puts is wrapped to copy what goes to
# stdout
rename puts puts_channel
proc puts {args} {
  puts_channel {*}$args
  set options [lrange $args 0 end-1]
  set channel [lsearch -inline -not -exact $options -nonewline]
  if {$channel ni {"" stdout}} return
  if {"-nonewline" in $options} {
    puts_channel -nonewline $::report_file [lindex $args end]
  } else {
    puts_channel $::report_file [lindex $args end]
  }
}

# ============================================================================
# clock_tree.tcl : insertion delay and skew of the clock trees
# ============================================================================
source [file join [file dirname [info script]] load.tcl]
begin_report "Clock trees"

# The figures carry the constraints' derates for OCV, as the targets do: the
# latest sink with the late derate, and the skew from the earliest sink with
# the early one

set targets {
  core_clk {insertion 3.0 skew 0.6}
  fill_clk {insertion 2.7}
}

# Latency at the sinks
# With ideal clocks every sink sees the clock's own latency, which the
# constraints leave at zero.
proc latency_range {clock} {
  if {![get_property [get_clocks $clock] is_propagated]} {
    return {0.0 0.0 0.0}
  }
  sta::redirect_string_begin
  report_clock_latency -clock $clock -digits 3
  set text [sta::redirect_string_end]
  set low {}
  set high {}
  set skew {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency\s*$} $line -> min max]} {
      lappend low $min
      lappend high $max
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+skew\s*$} $line -> value]} {
      lappend skew $value
    }
  }
  if {![llength $high] || ![llength $skew]} {
    return {}
  }
  return [list [tcl::mathfunc::min {*}$low] [tcl::mathfunc::max {*}$high] [tcl::mathfunc::max {*}$skew]]
}

dict for {clock limits} $targets {
  set range [latency_range $clock]
  if {![llength $range]} {
    figure "$clock insertion delay" unread [dict get $limits insertion] 0
    continue
  }
  lassign $range low high skew
  figure "$clock insertion delay" [format %.3f $high] [dict get $limits insertion] \
    [expr {$high <= [dict get $limits insertion]}]
  if {[dict exists $limits skew]} {
    figure "$clock skew" [format %.3f $skew] [dict get $limits skew] [expr {$skew <= [dict get $limits skew]}]
  }
}

finish

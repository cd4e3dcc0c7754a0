# ============================================================================
# layer_rc.tcl : wire parasitics of the flow's estimates at each corner
# ============================================================================
# Sign-off extracts with the kit's rules and times the slow corner at their
# capacitance times 1.12 and the fast corner at times 0.88. The estimates
# are scaled alike for each corner, so that repair sees the delays that
# sign-off will: longer at the slow corner for setup, shorter at the fast
# one for hold. The values are read from the kit's own settings file, line
# by line, and scaled for each corner that the session has.
set scales {slow 1.12 fast 0.88}

# The kit's capacitance of the signal layers is fitted to small designs. On
# the routed l2p (run 08, `make layer-capacitance CHECK_STAGE=droute`) the
# extraction gives the values below, Metal5 nearly twice the kit's, where
# the router puts most long nets. The placement's estimate also takes the
# routed length, 1.155 times the Steiner length for nets of every length,
# into the signal value: the length-weighted mean of the layers times 1.155.
set capacitance {
  Metal2 1.953E-04
  Metal3 2.075E-04
  Metal4 1.622E-04
  Metal5 1.612E-04
  signal 2.055E-04
}

set corners [lmap scene [get_scenes] { get_name $scene }]
set handle [open $::env(PLATFORM_DIR)/setRC.tcl]
set settings [split [read $handle] "\n"]
close $handle

set scaled 0
foreach line $settings {
  set words [regexp -inline -all {\S+} $line]
  set command [lindex $words 0]
  if {$command ni {set_layer_rc set_wire_rc}} continue
  set index [lsearch -exact $words -capacitance]
  set value [expr {$index > 0 ? [lindex $words $index+1] : 0}]
  set layer [lindex $words [lsearch -exact $words -layer]+1]
  if {$command eq "set_layer_rc" && [dict exists $capacitance $layer]} {
    set value [dict get $capacitance $layer]
  } elseif {$command eq "set_wire_rc" && "-signal" in $words} {
    set value [dict get $capacitance signal]
  }
  foreach {corner scale} $scales {
    if {$corner ni $corners} continue
    set arguments [lrange $words 1 end]
    if {$index > 0} {
      lset arguments $index [expr {$value * $scale}]
    }
    $command {*}$arguments -corner $corner
  }
  incr scaled
}
if {$scaled < 6} {
  utl::error FLW 960 "read only $scaled parasitic settings from $::env(PLATFORM_DIR)/setRC.tcl"
}

# That file puts 2 ohms on every via, and the extraction takes the value
# too. The kit's technology LEF gives 22 ohms on Cont, 20 on Via1, Via2 and
# Via4, and 4.0 and 2.2 on the top vias; its Via3 line is commented out, and
# 20 is taken as for the vias beside it. Those values replace the file's.
set ::l2p_cut_resistance {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
dict for {layer ohms} $::l2p_cut_resistance {
  if {$layer eq "Cont"} continue
  foreach corner $corners {
    if {![dict exists $scales $corner]} continue
    set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}] -corner $corner
  }
  set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
}

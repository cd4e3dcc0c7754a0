# ============================================================================
# layer_rc.tcl : wire parasitics of the flow's estimates at each corner
# ============================================================================
# Sign-off extracts with the kit's rules and times the slow corner at their
# capacitance times 1.12 and the fast corner at times 0.88. The kit's layer
# values for the estimates are correlated to the same rules, so they are
# scaled alike for each corner, and repair sees the delays that sign-off
# will: longer at the slow corner for setup, shorter at the fast one for
# hold. The values are read from the kit's own settings file, line by line.
#
# That file puts 2 ohms on every via, and the extraction takes the value
# too. The kit's technology LEF gives 22 ohms on Cont, 20 on Via1, Via2 and
# Via4, and 4.0 and 2.2 on the top vias; its Via3 line is commented out, and
# 20 is taken as for the vias beside it. Those values replace the file's.
set scales {slow 1.12 fast 0.88}

set handle [open $::env(PLATFORM_DIR)/setRC.tcl]
set settings [split [read $handle] "\n"]
close $handle

set scaled 0
foreach line $settings {
  set words [regexp -inline -all {\S+} $line]
  set command [lindex $words 0]
  if {$command ni {set_layer_rc set_wire_rc}} continue
  set index [lsearch -exact $words -capacitance]
  foreach {corner scale} $scales {
    set arguments [lrange $words 1 end]
    if {$index > 0} {
      lset arguments $index [expr {[lindex $words $index+1] * $scale}]
    }
    $command {*}$arguments -corner $corner
  }
  incr scaled
}
if {$scaled < 6} {
  utl::error FLW 960 "read only $scaled parasitic settings from $::env(PLATFORM_DIR)/setRC.tcl"
}

set ::l2p_cut_resistance {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
dict for {layer ohms} $::l2p_cut_resistance {
  if {$layer eq "Cont"} continue
  foreach corner {slow fast} {
    set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}] -corner $corner
  }
  set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
}

# ============================================================================
# utilization.tcl : cell and macro area against the core
# ============================================================================
source [file join [file dirname [info script]] load.tcl]
begin_report "Utilization"

set start $::env(L2P_START_UTILIZATION)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $micron / $micron}]

# Fill cells carry no function and are left out
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}

if {$core_area <= 0} {
  figure "utilization" unread "start $start" 0
} else {
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  puts [format "core %.0f um2, macros %.0f um2, cells %.0f um2" $core_area $macro_area $cell_area]
  figure "utilization (%)" [format %.1f $utilization] "start $start" [expr {$utilization > 0}]
  figure "growth over the start (points)" [format %+.1f [expr {$utilization - $start}]] "-" 1
}

finish

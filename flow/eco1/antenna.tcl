# ============================================================================
# antenna.tcl : antenna repair of the ECO's wires
# ============================================================================
source [file join [file dirname [info script]] common.tcl]

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Each round of diodes or bridges is followed by a detailed route, as after
# the release's first route
set before {}
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
set violations [check_antennas]
for {set round 0} {$round < $::env(L2P_ECO_ANTENNA_ROUNDS) && $violations} {incr round} {
  repair_antennas
  route_details [file rootname $block_output]_drc.rpt
  set violations [check_antennas]
}
set markers [route_violations [file rootname $block_output]_drc.rpt]
if {$markers} { utl::error ECO 603 "detailed routing ends with $markers violations" }
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} { lappend new_cells [$inst getName] }
}
utl::info ECO 601 "$violations antenna violations after $round rounds of repair"
if {$violations} { utl::error ECO 602 "antenna violations are left after repair" }

save

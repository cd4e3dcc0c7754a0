# ============================================================================
# route.tcl : incremental route of the nets that changed
# ============================================================================
source [file join [file dirname [info script]] common.tcl]

# Layers as the release was routed (flow/route_layers.tcl, whose macro
# antenna cells are already in the database)
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.2
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4 0.05
set_global_routing_layer_adjustment Metal5 0.05

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
global_route -start_incremental
set nets {}
foreach name [lsort -unique $changed_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  lappend nets $net
}
utl::info ECO 401 "[llength $nets] nets routed again"
global_route -end_incremental -verbose

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
set markers [route_details [file rootname $block_output]_drc.rpt]

set unrouted 0
foreach net $nets {
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { incr unrouted }
}
if {$unrouted} { utl::error ECO 402 "$unrouted nets have no wires after detailed routing" }
if {$markers} { utl::error ECO 403 "detailed routing ends with $markers violations" }

set changed_nets {}
save

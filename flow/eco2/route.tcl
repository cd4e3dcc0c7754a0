# ============================================================================
# route.tcl : incremental route of the nets of ECO 2's resized cells
# ============================================================================
# The nets of every resized cell are routed again, about 30,000 of them
# (flow/eco2/sizes.tcl, route_nets).
source $::env(L2P_ROOT)/flow/eco1/common.tcl
source [file join [file dirname [info script]] sizes.tcl]

route_layers
set nets {}
foreach name [lsort -unique $changed_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![$net isSpecial]} { lappend nets $net }
}
utl::info ECO 831 "[route_nets $nets] nets routed again"
set changed_nets {}
save

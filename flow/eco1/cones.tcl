# ============================================================================
# cones.tcl : the patch's cones copied into the routed database
# ============================================================================
source [file join [file dirname [info script]] common.tcl]

set cone_file $::env(ECO1_CONES)
source [file join [file dirname [info script]] cone_list.tcl]
save

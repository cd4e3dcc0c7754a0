# ============================================================================
# fill.tcl : fill cells and the final checks of the ECO
# ============================================================================
source [file join [file dirname [info script]] common.tcl]

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

set antennas [check_antennas]
set report [file rootname $block_output]_drc.rpt
drt::check_drc -output_file $report
set handle [open $report]
set markers [regexp -all -line {^\s*violation type} [read $handle]]
close $handle
utl::info ECO 701 "$antennas antenna violations, $markers router DRC markers"
if {$antennas || $markers} { utl::error ECO 702 "the filled layout has antenna or DRC violations" }

save

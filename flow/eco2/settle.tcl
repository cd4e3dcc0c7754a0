# ============================================================================
# settle.tcl : the routed ECO 2 layout at its extraction, sizes given back
# ============================================================================
# The recovery in 1_resize times the nets of resized cells by estimate, and
# the rerouted nets carry more capacitance than before: in run 15 a median
# 4% and up to twice as much on some long nets. Each round extracts the
# routed layout, gives every resized cell on a path under the setup floor
# ECO2_ROUTED_SETUP, under zero hold slack in either mode, or at the driver
# of a pin over its limit its size of ECO 1 back (flow/eco2/sizes.tcl),
# with any resized cell in its way, and routes their nets again; up to
# ECO2_SETTLE_ROUNDS rounds. A setup path with no resized cell left on it
# gets one size more, in place, for its cell with the slowest output edge
# among those with room to grow. The step stops where timing still misses.
set timed 1
source $::env(L2P_ROOT)/flow/eco1/common.tcl
source [file join [file dirname [info script]] timing.tcl]
source [file join [file dirname [info script]] sizes.tcl]
set layout_dir [file dirname $block_output]

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set sizes {}
foreach line [read_list $layout_dir/1_resize.sizes] {
  lassign $line name master
  dict set sizes $name $master
}
index_rows

route_layers

extract_corners $layout_dir
read_modes $layout_dir
set floor $::env(ECO2_ROUTED_SETUP)
set given_back 0
set upsized 0
for {set round 1} {$round <= $::env(ECO2_SETTLE_ROUNDS)} {incr round} {
  lassign [timing_state "routed layout, round $round"] setup hold shift misses
  lassign [cells_to_take_back $floor] back paths violators
  set done {}
  foreach name $back {
    if {[changed $name]} { lappend done {*}[take_back $name] }
  }
  incr given_back [llength $done]
  # A setup path with no resized cell left on it lost its slack to the
  # longer wires of the route: its slowest edge gets a larger cell in place
  set grown {}
  foreach path_end $::stuck {
    lappend grown {*}[upsize_on $path_end]
  }
  set grown [lsort -unique $grown]
  incr upsized [llength $grown]
  if {![llength $done] && ![llength $grown]} break
  set count [route_nets [nets_of [concat $done $grown]]]
  utl::info ECO 842 "round $round: $paths paths short, $violators pins over their limits, [llength $done] cells back to ECO 1's sizes, [llength $grown] made larger in place, $count nets routed again"
  extract_corners $layout_dir
  read_spef -name shift_fast $layout_dir/eco2_fast.spef
}
lassign [timing_state "settled layout"] setup hold shift misses
core_clk_latency "settled layout"
utl::info ECO 843 "$given_back cells back to ECO 1's sizes and $upsized made larger in place, in [expr {$round - 1}] rounds"
report_checks -path_delay max -group_path_count 10 -format end -digits 3
report_checks -path_delay min -group_path_count 10 -format end -digits 3

check_placement -verbose
if {$setup < $floor || $hold < 0 || $shift < 0 || $misses} {
  if {$misses} { report_check_types -max_slew -max_capacitance -max_fanout -violators }
  write_db [file rootname $block_output]_missed.odb
  utl::error ECO 844 [format "the routed layout misses: setup %.3f ns (floor %.3f), hold %.3f, shift-mode hold %.3f, %d pins over their limits" \
    $setup $floor $hold $shift $misses]
}
set changed_nets {}
save

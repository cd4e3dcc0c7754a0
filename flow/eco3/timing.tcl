# ============================================================================
# timing.tcl : timing of the routed ECO 3 layout
# ============================================================================
# The routed layout is extracted and timed as ECO 2's steps time it, in
# both modes at both corners. The step passes the database on unchanged,
# and stops on negative slack or a pin over its limits.
set timed 1
source $::env(L2P_ROOT)/flow/eco1/common.tcl
source $::env(L2P_ROOT)/flow/eco2/timing.tcl

set folder [file dirname $block_output]
extract_corners $folder
read_modes $folder
lassign [timing_state "routed ECO 3"] setup hold shift misses
core_clk_latency "routed ECO 3"

# Paths through the new flops
foreach name [lsort -unique $new_cells] {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  foreach {delay label} {max setup min hold} {
    foreach direction {-to -from} {
      set pins [expr {$direction eq "-to" ? [get_pins -of_objects [get_cells $name] -filter "direction == input"] \
                                          : [get_pins -of_objects [get_cells $name] -filter "direction == output"]}]
      set worst 1e30
      foreach path_end [find_timing_paths $direction $pins -path_delay $delay -group_path_count 1] {
        set worst [expr {min($worst, [$path_end slack] * 1e9)}]
      }
      utl::info ECO 920 [format "%s: %s %s %s, worst slack %.3f ns" $name $label \
        [expr {$direction eq "-to" ? "into" : "from"}] [expr {$direction eq "-to" ? "its inputs" : "its output"}] $worst]
    }
  }
}

if {$setup < 0 || $hold < 0 || $shift < 0} {
  utl::error ECO 921 [format "negative slack: setup %.3f, hold %.3f, shift-mode hold %.3f ns" $setup $hold $shift]
}
if {$misses} { utl::error ECO 922 "$misses pins over their limits of slew, capacitance or fanout" }

save

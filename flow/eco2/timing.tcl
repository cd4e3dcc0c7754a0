# ============================================================================
# timing.tcl : parasitics, constraints and slack of the ECO 2 steps
# ============================================================================
# The database comes from flow/eco1/common.tcl, read with the libraries of
# both corners (timed = 1).
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
source $::env(L2P_ROOT)/flow/layer_rc.tcl

# The kit's extraction, its capacitance scaled by 1.12 for the slow corner
# and 0.88 for the fast one, as the release's ECO and ECO 1 time the layout
proc extract_corners {folder} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(L2P_RCX_RULES)
  write_spef $folder/eco2_nominal.spef
  foreach {corner scale} {slow 1.12 fast 0.88} {
    exec python3 $::env(L2P_ROOT)/flow/scale_spef.py $scale $folder/eco2_nominal.spef $folder/eco2_$corner.spef
    read_spef -corner $corner $folder/eco2_$corner.spef
  }
}

# Functional mode, and shift mode as one scene at the fast corner for hold,
# with hold at the outputs left to sign-off's port check, as in ECO 1
proc read_modes {folder} {
  set ::clock_tree_built 1
  set_mode func
  read_sdc $::env(L2P_FUNC_SDC)
  set_propagated_clock [all_clocks]
  set_mode shift
  read_spef -name shift_fast $folder/eco2_fast.spef
  define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES) -spef shift_fast
  read_sdc $::env(L2P_SHIFT_SDC)
  set_false_path -hold -to [all_outputs]
  set_mode func
}

proc scene_slack {scene delay} {
  set worst 1e30
  foreach path_end [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1] {
    set worst [expr {min($worst, [$path_end slack])}]
  }
  return $worst
}

proc electrical_misses {} {
  expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}
}

# Setup and hold in functional mode, shift-mode hold, and the pins over
# their electrical limits; returns {setup hold shift_hold misses} in ns
proc timing_state {label} {
  # sta::worst_slack gives ns, a path end's slack seconds
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  set shift [expr {[scene_slack shift_fast min] * 1e9}]
  set misses [electrical_misses]
  utl::info ECO 801 [format "%s: setup %.3f ns, hold %.3f ns, shift-mode hold %.3f ns, %d pins over their limits" \
    $label $setup $hold $shift $misses]
  list $setup $hold $shift $misses
}

# Latest core_clk sink, with the constraints' 5% late derate for OCV and
# both corners loaded; the project's clock report, at the slow corner alone
# and without derates, gives the figure that meets the target
proc core_clk_latency {label} {
  sta::redirect_string_begin
  report_clock_latency -clock core_clk -digits 3
  set text [sta::redirect_string_end]
  set high {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency\s*$} $line -> min max]} { lappend high $max }
  }
  if {![llength $high]} { utl::error ECO 802 "no core_clk latency read" }
  utl::info ECO 803 [format "%s: latest core_clk sink %.3f ns with the late derate" $label [tcl::mathfunc::max {*}$high]]
}

# Pins over their limits of slew or capacitance, by name
proc electrical_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin]} { lappend pins $pin }
  }
  return $pins
}

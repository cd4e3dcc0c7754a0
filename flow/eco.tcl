# ============================================================================
# eco.tcl : timing repair of the routed layout at sign-off's parasitics
# ============================================================================
# Runs in the flow's fill step, on the routed database with both corners'
# libraries and the functional constraints loaded, and writes the step's
# database itself. The routed wires are extracted with the kit's rules, and
# their capacitance is scaled to sign-off's corners: 1.12 at the slow corner
# and 0.88 at the fast one. Setup and then hold are repaired against them.
# New and resized cells are legalized with every other cell held, the wires
# of each net whose pins changed are routed again, antennas are repaired as
# after the first route, and the fill cells go back in. The shift mode is
# timed after the functional repair at the fast corner, and its hold is
# repaired with the functional setup held.
set block [ord::get_db_block]
set results $::env(RESULTS_DIR)

proc slack_report {label} {
  utl::info FLW 961 "slack of the $label at sign-off's corners:"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}

# The extraction takes each via's resistance from the technology, which the
# flow's layer settings (flow/layer_rc.tcl) set to the kit's LEF values
proc read_extracted {results} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(L2P_RCX_RULES)
  write_spef $results/eco_nominal.spef
  foreach {corner scale} {slow 1.12 fast 0.88} {
    exec python3 $::env(L2P_ROOT)/flow/scale_spef.py $scale $results/eco_nominal.spef $results/eco_$corner.spef
    read_spef -corner $corner $results/eco_$corner.spef
  }
  if {"shift_fast" in [lmap scene [get_scenes] { get_name $scene }]} {
    read_spef -name shift_fast $results/eco_fast.spef
  }
}

# Worst slack of one scene
proc scene_slack {scene delay} {
  set worst 1e30
  foreach path_end [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1] {
    set worst [expr {min($worst, [$path_end slack])}]
  }
  return $worst
}

set_propagated_clock [all_clocks]
read_extracted $results

# The constraints are read again in a mode of their own, so that the shift
# mode can join later. The port budgets then follow the extracted clock
# arrivals, as at sign-off.
set ::clock_tree_built 1
set_mode func
read_sdc $::env(L2P_FUNC_SDC)
slack_report "routed layout"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# A round repairs, legalizes and routes again; the wires it routes anew are
# extracted again after it, and another round follows while they still miss,
# up to L2P_ECO_ROUNDS.
proc eco_round {results repairs} {
  set block [ord::get_db_block]
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }

  remove_fillers
  global_route -start_incremental
  set_dont_use $::env(DONT_USE_CELLS)
  foreach repair $repairs { repair_timing {*}$repair -verbose }

  # Only new and resized cells move
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held { $inst setPlacementStatus PLACED }

  # Nets of every cell that is new, resized or moved lose their wires
  set changed 0
  set nets {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] &&
        [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
    if {[[$inst getMaster] isFiller]} continue
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      dict set nets [$net getName] $net
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  utl::info FLW 962 "$changed cells new, resized or moved; [dict size $nets] nets routed again"

  global_route -end_incremental
  set route_args [list -output_drc $::env(REPORTS_DIR)/eco_drc.rpt \
    -droute_end_iter $::env(L2P_ECO_ROUTE_ITERATIONS) -verbose 1]
  detailed_route {*}$route_args
  for {set round 0} {$round < $::env(L2P_ECO_ANTENNA_ROUNDS) && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route {*}$route_args
  }

  filler_placement $::env(L2P_ECO_FILL_CELLS)
  global_connect
  check_placement

  read_extracted $results
}

# The ECO's cells go into the fill space of a routed layout, where area
# costs little, so repair is let go further for slack than its default price
set_opt_config -area_per_period 20

set functional [list \
  [list -setup -setup_margin $::env(L2P_ECO_SETUP_MARGIN) -repair_tns 100] \
  [list -hold -hold_margin $::env(L2P_ECO_HOLD_MARGIN)]]
for {set round 1} {$round <= $::env(L2P_ECO_ROUNDS)} {incr round} {
  eco_round $results $functional
  slack_report "layout after ECO round $round"
  if {[sta::worst_slack -max] >= 0 && [sta::worst_slack -min] >= 0} break
}

# ----------------------------------------------------------------------------
# Shift mode
# ----------------------------------------------------------------------------
# One scene at the fast corner, defined before its constraints are read, so
# that the port budgets take the clock arrivals of that corner alone. Hold
# repair then sees every scene and keeps the functional setup.
set_mode shift
read_spef -name shift_fast $results/eco_fast.spef
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES) -spef shift_fast
read_sdc $::env(L2P_SHIFT_SDC)

# The tester's strobe of the outputs is timed against a register's clock
# pin. This timer takes that pin's late arrival for hold and sign-off its
# early one, about 0.14 ns apart at the fast corner, so hold at the outputs
# is left to sign-off's port check. Repaired here against the late arrival,
# it took the functional setup of the write-back window to 0 (run 09).
report_checks -scenes shift_fast -path_delay min -to [all_outputs] -format end -group_path_count 5
set_false_path -hold -to [all_outputs]
set_mode func

set shift_hold [scene_slack shift_fast min]
utl::info FLW 963 [format "shift-mode hold at the fast corner: %.3f ns" [expr {$shift_hold * 1e9}]]
if {$shift_hold < 0} {
  eco_round $results [list [list -hold -hold_margin $::env(L2P_ECO_SHIFT_HOLD_MARGIN)]]
  slack_report "layout after the shift-mode hold repair"
  set shift_hold [scene_slack shift_fast min]
  utl::info FLW 964 [format "shift-mode hold at the fast corner after repair: %.3f ns" [expr {$shift_hold * 1e9}]]
}
report_checks -scenes shift_fast -path_delay min -format end -group_path_count 10
if {$shift_hold < 0} {
  utl::error FLW 965 "shift-mode hold is negative at the fast corner after the ECO"
}

orfs_write_db $results/6_1_fill.odb

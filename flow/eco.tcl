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
# after the first route, and the fill cells go back in.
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
}

set_propagated_clock [all_clocks]
read_extracted $results
slack_report "routed layout"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# A round repairs, legalizes and routes again; the wires it routes anew are
# extracted again after it, and another round follows while they still miss,
# up to L2P_ECO_ROUNDS.
proc eco_round {results} {
  set block [ord::get_db_block]
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }

  remove_fillers
  global_route -start_incremental
  set_dont_use $::env(DONT_USE_CELLS)
  repair_timing -setup -setup_margin $::env(L2P_ECO_SETUP_MARGIN) -repair_tns 100 -verbose
  repair_timing -hold -hold_margin $::env(L2P_ECO_HOLD_MARGIN) -verbose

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

for {set round 1} {$round <= $::env(L2P_ECO_ROUNDS)} {incr round} {
  eco_round $results
  slack_report "layout after ECO round $round"
  if {[sta::worst_slack -max] >= 0 && [sta::worst_slack -min] >= 0} break
}

orfs_write_db $results/6_1_fill.odb

# ============================================================================
# repair.tcl : timing repair of the ECO at sign-off's parasitics
# ============================================================================
set timed 1
source [file join [file dirname [info script]] common.tcl]
set layout_dir [file dirname $block_output]

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.2
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4 0.05
set_global_routing_layer_adjustment Metal5 0.05
source $::env(L2P_ROOT)/flow/layer_rc.tcl

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------
# As in the release's ECO (flow/eco.tcl): the kit's extraction, with the
# capacitance scaled by 1.12 for the slow corner and 0.88 for the fast one
proc read_extracted {folder} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(L2P_RCX_RULES)
  write_spef $folder/eco1_nominal.spef
  foreach {corner scale} {slow 1.12 fast 0.88} {
    exec python3 $::env(L2P_ROOT)/flow/scale_spef.py $scale $folder/eco1_nominal.spef $folder/eco1_$corner.spef
    read_spef -corner $corner $folder/eco1_$corner.spef
  }
  if {"shift_fast" in [lmap scene [get_scenes] { get_name $scene }]} {
    read_spef -name shift_fast $folder/eco1_fast.spef
  }
}

proc slack_report {label} {
  utl::info ECO 501 "slack of the $label at sign-off's corners:"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}

proc scene_slack {scene delay} {
  set worst 1e30
  foreach path_end [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1] {
    set worst [expr {min($worst, [$path_end slack])}]
  }
  return $worst
}

read_extracted $layout_dir
set ::clock_tree_built 1
set_mode func
read_sdc $::env(L2P_FUNC_SDC)
set_propagated_clock [all_clocks]
slack_report "layout before repair"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Every cell that the ECO did not add is kept from repair, which then only
# sizes the new cells and buffers the nets that reach them. The release's
# own marks are put back at the end.
set kept {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} { dict set kept [$inst getName] 1 }
}

# Release cells that go back to the places they had in release 1.0, by name
set home {}

# A new cell that overlaps a release cell gone back to its place is left to
# detailed placement
proc in_the_way {inst} {
  set box [$inst getBBox]
  dict for {name place} $::home {
    set other [[[ord::get_db_block] findInst $name] getBBox]
    if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] &&
        [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} { return 1 }
  }
  return 0
}

proc eco_round {folder repairs} {
  global new_cells kept
  set block [ord::get_db_block]
  set is_new {}
  foreach name $new_cells { dict set is_new $name 1 }
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }

  # Nets that reach no new cell are kept too, so that repair works on the
  # ECO's paths only and buffers no release net
  set kept_nets [keep_release $is_new $kept]

  global_route -start_incremental
  set_dont_use $::env(DONT_USE_CELLS)
  repair_design -slew_margin 10 -cap_margin 10 -verbose
  foreach repair $repairs { repair_timing {*}$repair -verbose }

  # Only new and resized cells move. Repair may still shift a kept cell
  # aside to make room, so every cell of the release goes back to its place.
  dict for {name place} $::home { [$block findInst $name] setLocation {*}$place }
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      lappend new_cells $name
      continue
    }
    if {[dict exists $::home $name]} {
      $inst setLocation {*}[dict get $::home $name]
    } elseif {![dict exists $is_new $name]} {
      $inst setLocation {*}[lrange [dict get $before $name] 1 2]
    }
    if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
    if {[dict exists $is_new $name] && [in_the_way $inst]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held { $inst setPlacementStatus PLACED }
  free_release $kept $kept_nets

  set changed 0
  set nets {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] &&
        [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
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
  utl::info ECO 502 "$changed cells new, resized or moved; [dict size $nets] nets routed again"

  global_route -end_incremental
  set markers [route_details $folder/5_repair_drc.rpt]
  if {$markers} { utl::error ECO 507 "detailed routing ends with $markers violations" }
  read_extracted $folder
}

# The ECO's cells are a small part of the block, and their area is cheap
# against the clock: at the release's price of 20 the repair took back its
# buffers on the PREFETCH_HITS paths as not worth their area (run 13)
set_opt_config -area_per_period 100 -close_reachable 1
set functional [list \
  [list -setup -setup_margin $::env(ECO1_SETUP_MARGIN) -repair_tns 100] \
  [list -hold -hold_margin $::env(L2P_ECO_HOLD_MARGIN)]]
# The margins keep the limits of slew and load met once the repaired nets
# are routed; a round that still leaves one over calls for another
proc electrical_misses {} {
  expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}
}

# Rounds go on until setup meets the repair's margin, which sign-off's
# timing needs: it read 15 ps less than this step's in run 13. In run 14
# the rounds gained 30 to 70 ps each to the last of the release's four,
# which ended at -0.09 ns, so the ECO has a count of its own.
set margin [expr {$::env(ECO1_SETUP_MARGIN) * 1e-9}]
proc repaired {} {
  expr {[sta::worst_slack -max] >= $::margin && [sta::worst_slack -min] >= 0 && ![electrical_misses]}
}
for {set round 1} {$round <= $::env(ECO1_REPAIR_ROUNDS)} {incr round} {
  eco_round $layout_dir $functional
  slack_report "layout after repair round $round"
  utl::info ECO 508 "[electrical_misses] pins over their limits of slew, load or fanout"
  if {[repaired]} break
}

# ----------------------------------------------------------------------------
# Release cells back in place
# ----------------------------------------------------------------------------
# The clock and scan step's repair may shift release cells aside, which the
# frozen placement forbids. They go back to their places, detailed
# placement moves the new cells that stand in the way, the nets of every
# cell that moved are routed again, and a round of repair follows if
# timing then misses.
# A release gate that the whole copies' step took out has no place to keep.
set gone 0
foreach line [read_list [file join $layout_dir 3_clock_scan.moved]] {
  lassign $line name x y
  if {[$block findInst $name] eq "NULL"} {
    incr gone
    continue
  }
  dict set home $name [list $x $y]
}
if {$gone} { utl::info ECO 512 "$gone shifted release cells were removed since, and have no place to go back to" }
if {[dict size $home]} {
  eco_round $layout_dir {}
  slack_report "layout with [dict size $home] release cells back in place"
  for {set back 1} {$back <= $::env(ECO1_BACK_ROUNDS) && ![repaired]} {incr back} {
    eco_round $layout_dir $functional
    slack_report "layout after round $back of repair with the release cells in place"
  }
}
set astray 0
dict for {name place} $home {
  if {[[$block findInst $name] getLocation] ne $place} { incr astray }
}
if {$astray} { utl::error ECO 510 "$astray release cells are not back in their places" }
utl::info ECO 511 "[dict size $home] release cells back in their places"

# ----------------------------------------------------------------------------
# Shift mode
# ----------------------------------------------------------------------------
# As in the release's ECO: one scene at the fast corner, with hold at the
# outputs left to sign-off's port check
set_mode shift
read_spef -name shift_fast $layout_dir/eco1_fast.spef
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES) -spef shift_fast
read_sdc $::env(L2P_SHIFT_SDC)
set_false_path -hold -to [all_outputs]
set_mode func

set shift_hold [scene_slack shift_fast min]
utl::info ECO 503 [format "shift-mode hold at the fast corner: %.3f ns" [expr {$shift_hold * 1e9}]]
if {$shift_hold < 0} {
  eco_round $layout_dir [list [list -hold -hold_margin $::env(L2P_ECO_SHIFT_HOLD_MARGIN)]]
  set shift_hold [scene_slack shift_fast min]
  utl::info ECO 504 [format "shift-mode hold at the fast corner after repair: %.3f ns" [expr {$shift_hold * 1e9}]]
}
report_checks -scenes shift_fast -path_delay min -format end -group_path_count 10
slack_report "layout after repair"
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 3

# A layout that misses is kept beside the step's database for its reports
if {$shift_hold < 0 || [sta::worst_slack -max] < 0 || [sta::worst_slack -min] < 0 || [electrical_misses]} {
  write_db [file rootname $block_output]_missed.odb
}
if {$shift_hold < 0} { utl::error ECO 505 "shift-mode hold is negative at the fast corner after the ECO" }
if {[electrical_misses]} {
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  utl::error ECO 509 "[electrical_misses] pins are over their limits of slew, load or fanout after the ECO"
}
if {[sta::worst_slack -max] < 0 || [sta::worst_slack -min] < 0} {
  utl::error ECO 506 "functional slack is negative after the rounds of repair"
}

set changed_nets {}
save

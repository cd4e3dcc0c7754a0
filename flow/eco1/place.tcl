# ============================================================================
# place.tcl : new cells placed with every other cell locked
# ============================================================================
source [file join [file dirname [info script]] common.tcl]

set new_insts [lmap name $new_cells { $block findInst $name }]
set is_new {}
foreach inst $new_insts { dict set is_new $inst 1 }

# ----------------------------------------------------------------------------
# Start places
# ----------------------------------------------------------------------------
# Each new cell goes to the centroid of the pins that it connects to, its
# loads weighted three times its inputs, so that a cone gathers by the
# register that it feeds and its far inputs arrive on one long wire each.
# Cells that only reach other new cells take their places from the round
# before, so that the rounds settle a cone between its placed ends.
set core [$block getCoreArea]
set places {}
for {set round 0} {$round < 60} {incr round} {
  set next {}
  foreach inst $new_insts {
    set xs 0
    set ys 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      if {[llength [$net getITerms]] > 40} continue
      set weight [expr {[$iterm isOutputSignal] ? 3 : 1}]
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if {$peer eq $inst} continue
        if {[dict exists $is_new $peer]} {
          if {![dict exists $places $peer]} continue
          lassign [dict get $places $peer] x y
        } else {
          lassign [center $peer] x y
        }
        incr xs [expr {$weight * $x}]
        incr ys [expr {$weight * $y}]
        incr count $weight
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        incr xs [expr {$weight * ([$box xMin] + [$box xMax]) / 2}]
        incr ys [expr {$weight * ([$box yMin] + [$box yMax]) / 2}]
        incr count $weight
      }
    }
    if {$count} { dict set next $inst [list [expr {$xs / $count}] [expr {$ys / $count}]] }
  }
  set places $next
}

# A buffer or inverter that takes a release net to new loads stands at the
# pin of that net nearest to where its loads pull it
foreach inst $new_insts {
  if {![regexp {^eco1_(tap|inv)_} [$inst getName]] || ![dict exists $places $inst]} continue
  lassign [dict get $places $inst] x y
  set best ""
  foreach iterm [[[$inst findITerm A] getNet] getITerms] {
    set peer [$iterm getInst]
    if {[dict exists $is_new $peer]} continue
    lassign [center $peer] peer_x peer_y
    set gap [expr {abs($peer_x - $x) + abs($peer_y - $y)}]
    if {$best eq "" || $gap < [lindex $best 0]} { set best [list $gap $peer_x $peer_y] }
  }
  if {$best ne ""} { dict set places $inst [lrange $best 1 2] }
}

# ----------------------------------------------------------------------------
# Spreading
# ----------------------------------------------------------------------------
# At their centroids the cones' cells crowd round a few registers, into the
# free sites of a region whose wires were already dense, and run 11's
# detailed route did not close there. The global placer spreads them from
# those places, every other cell fixed, to a target density of 0.6 of the
# room that the fixed cells leave in each bin, with cells swollen where the
# routes are crowded. In run 12's trials this routed clean in 36 of the
# router's iterations; without the swelling 0.6 needed 32 to 67, 0.8 with
# it 52, and 0.5 without it stopped with 25 violations. Keeping the cells
# behind late release nets in regions beside their drivers made the marks'
# wires cross the channels between the SRAM rows, and 45 violations were
# left.
remove_fillers
foreach inst $new_insts {
  if {![dict exists $places $inst]} continue
  lassign [dict get $places $inst] x y
  set master [$inst getMaster]
  set x [expr {min(max($x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
set unplaced [llength [lmap inst $new_insts { if {[dict exists $places $inst]} continue; set inst }]]
if {$unplaced} { utl::error ECO 201 "$unplaced new cells connect to nothing placed" }

set held {}
foreach inst [$block getInsts] {
  if {[dict exists $is_new $inst]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.2
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4 0.05
set_global_routing_layer_adjustment Metal5 0.05

# The buffers and inverters at release nets stay where the start places put
# them, at the net's pin nearest their loads, so that the long wires are new
# nets, which repair may buffer, and not release nets
set taps [lmap inst $new_insts { if {[regexp {^eco1_(tap|inv)_} [$inst getName]]} { set inst } else continue }]
foreach inst $taps { $inst setPlacementStatus LOCKED }
global_placement -skip_initial_place -routability_driven -density 0.6
foreach inst $taps { $inst setPlacementStatus PLACED }

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------
# The fill cells left above, and come back after routing. Every other cell
# stays locked, so that only new cells move.
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
check_placement

set moved 0.0
foreach inst $new_insts {
  lassign [dict get $places $inst] x y
  lassign [center $inst] placed_x placed_y
  set moved [expr {max($moved, abs($placed_x - $x) + abs($placed_y - $y))}]
}
utl::info ECO 210 [format "%d new cells placed, %.1f um at most from their centroids" [llength $new_insts] [microns $moved]]

save

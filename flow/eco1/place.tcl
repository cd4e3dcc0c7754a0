# ============================================================================
# place.tcl : new cells placed with every other cell locked
# ============================================================================
# The step times the layout, so that each new register can stand by the
# latest of the release nets that its data input reads.
set timed 1
source [file join [file dirname [info script]] common.tcl]

set new_insts [lmap name $new_cells { $block findInst $name }]
set is_new {}
foreach inst $new_insts { dict set is_new $inst 1 }

proc is_tap {inst} {
  regexp {^eco1_(tap|inv)_} [$inst getName]
}

proc is_flop {inst} {
  string match sg13g2_sdf* [[$inst getMaster] getName]
}

# ----------------------------------------------------------------------------
# Start places
# ----------------------------------------------------------------------------
# Each new cell goes to the centroid of the pins that it connects to, its
# loads weighted three times its inputs, so that a cone gathers by the
# register that it feeds and its far inputs arrive on one long wire each.
# Cells that only reach other new cells take their places from the round
# before, so that the rounds settle a cone between its placed ends. Cells
# in fixed keep their places.
set places {}

source [file join [file dirname [info script]] settle.tcl]

settle {}

# ----------------------------------------------------------------------------
# Buffers at release nets
# ----------------------------------------------------------------------------
# Nets that carry one value: up through the release's buffers and inverters
# to the root of their tree, then down through them again, each with its
# parity against the root. Run 12's worst path took the reset from a buffer
# at a branch of the reset tree 1.7 mm from the new registers, where other
# branches of that tree ran beside them.
proc is_repeater {inst} {
  regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]
}

proc same_value_nets {net} {
  global is_new
  for {set step 0} {$step < 200} {incr step} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {[dict exists $is_new $inst] || ![is_repeater $inst]} break
    set up [[$inst findITerm A] getNet]
    if {$up eq "NULL" || [$up getSigType] eq "CLOCK"} break
    set net $up
  }
  set found [list [list $net 0]]
  set queue $found
  while {[llength $queue] && [llength $found] < 4000} {
    set next {}
    foreach item $queue {
      lassign $item at parity
      foreach iterm [$at getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [dict exists $is_new $inst] || ![is_repeater $inst]} continue
        set down [[output_iterm $inst] getNet]
        if {$down eq "NULL"} continue
        set down_parity [expr {[string match sg13g2_inv_* [[$inst getMaster] getName]] ? 1 - $parity : $parity}]
        lappend found [list $down $down_parity]
        lappend next [list $down $down_parity]
      }
    }
    set queue $next
  }
  return $found
}

# A buffer or inverter that takes a release net to new loads stands at the
# pin nearest to where its loads pull it, of that net or of one that the
# release's buffers and inverters give the same value
set retapped 0
set fixed {}
foreach inst $new_insts {
  if {![is_tap $inst] || ![dict exists $places $inst]} continue
  dict set fixed $inst 1
  lassign [dict get $places $inst] x y
  set input [[$inst findITerm A] getNet]
  set family [same_value_nets $input]
  set wanted ""
  foreach item $family {
    if {[lindex $item 0] eq $input} { set wanted [lindex $item 1] }
  }
  if {$wanted eq ""} {
    set family [list [list $input 0]]
    set wanted 0
  }
  set best ""
  foreach item $family {
    lassign $item net parity
    if {$parity != $wanted} continue
    foreach iterm [$net getITerms] {
      set peer [$iterm getInst]
      if {[dict exists $is_new $peer]} continue
      lassign [center $peer] peer_x peer_y
      set gap [expr {abs($peer_x - $x) + abs($peer_y - $y)}]
      if {$best eq "" || $gap < [lindex $best 0]} { set best [list $gap $peer_x $peer_y $net] }
    }
  }
  if {$best eq ""} continue
  dict set places $inst [lrange $best 1 2]
  set net [lindex $best 3]
  if {$net ne $input} {
    mark_net $input
    [$inst findITerm A] disconnect
    [$inst findITerm A] connect $net
    mark_net $net
    incr retapped
  }
}
utl::info ECO 211 "$retapped buffers at release nets moved to a net of the same value nearer their loads"
settle $fixed

# ----------------------------------------------------------------------------
# Registers by their late inputs
# ----------------------------------------------------------------------------
# A register's output starts at the clock edge, while its data input meets
# the latest of the release nets that its cone reads. A new register whose
# cone reads a release net later than ECO1_LATE after the edge stands by
# those nets, weighted by how late they arrive, and so do the gates on its
# late paths, the gates whose inputs reach within ECO1_LATE_WINDOW of its
# latest. They are held there while the global placer spreads the rest. In
# run 12 the slot marks stood with their reads, 2 mm from the install
# enables, and missed by 3.3 ns after the first repair.
put_at_places
source $::env(L2P_ROOT)/flow/layer_rc.tcl
estimate_parasitics -placement
set ::clock_tree_built 1
set_mode func
read_sdc $::env(L2P_FUNC_SDC)
set_propagated_clock [all_clocks]

# Drivers of a cell's signal inputs
proc input_drivers {cell} {
  set drivers {}
  foreach iterm [$cell getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} { lappend drivers $driver }
  }
  return $drivers
}

# Latest arrival of the release nets in a new cell's cone, new registers
# aside, in ns
set latest_of {}
proc latest_in {cell} {
  global latest_of is_new
  if {[dict exists $latest_of $cell]} { return [dict get $latest_of $cell] }
  dict set latest_of $cell -1e30
  set latest -1e30
  foreach driver [input_drivers $cell] {
    set peer [$driver getInst]
    if {[dict exists $is_new $peer] && [is_tap $peer]} {
      set up [[$peer findITerm A] getNet]
      if {$up eq "NULL" || [$up getFirstOutput] eq "NULL"} continue
      set driver [$up getFirstOutput]
      set peer [$driver getInst]
    }
    if {[dict exists $is_new $peer]} {
      if {![is_flop $peer]} { set latest [expr {max($latest, [latest_in $peer])}] }
      continue
    }
    set arrival [arrival_of $driver]
    if {$arrival ne ""} { set latest [expr {max($latest, $arrival)}] }
  }
  dict set latest_of $cell $latest
  return $latest
}

proc arrival_of {iterm} {
  set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {$pin eq ""} { return "" }
  set arrival [get_property $pin arrival_max]
  if {$arrival eq "" || $arrival > 1e3} { return "" }
  return $arrival
}

# Release drivers that a new register's cone reads, with their arrivals
proc release_inputs {flop} {
  global is_new
  set found {}
  set seen {}
  set queue [list $flop]
  while {[llength $queue]} {
    set next {}
    foreach cell $queue {
      foreach driver [input_drivers $cell] {
        set peer [$driver getInst]
        if {[dict exists $seen $peer]} continue
        dict set seen $peer 1
        if {[dict exists $is_new $peer] && [is_tap $peer]} {
          set up [[$peer findITerm A] getNet]
          if {$up ne "NULL" && [$up getFirstOutput] ne "NULL"} { set driver [$up getFirstOutput] } else continue
        } elseif {[dict exists $is_new $peer]} {
          if {![is_flop $peer]} { lappend next $peer }
          continue
        }
        set arrival [arrival_of $driver]
        if {$arrival ne ""} { lappend found [list $driver $arrival] }
      }
    }
    set queue $next
  }
  return $found
}

set anchored 0
set anchors {}
foreach inst $new_insts {
  if {![is_flop $inst]} continue
  set inputs [release_inputs $inst]
  set latest -1e30
  foreach item $inputs { set latest [expr {max($latest, [lindex $item 1])}] }
  if {$latest < $::env(ECO1_LATE)} continue
  set xs 0.0
  set ys 0.0
  set total 0.0
  foreach item $inputs {
    lassign $item driver arrival
    set weight [expr {exp(($arrival - $latest) / 0.4)}]
    lassign [center [$driver getInst]] x y
    set xs [expr {$xs + $weight * $x}]
    set ys [expr {$ys + $weight * $y}]
    set total [expr {$total + $weight}]
  }
  dict set places $inst [list [expr {int($xs / $total)}] [expr {int($ys / $total)}]]
  dict set fixed $inst 1
  lappend anchors [list $inst [dict get $places $inst]]
  incr anchored
  utl::info ECO 212 [format "%s stands by inputs arriving up to %.2f ns, at %.0f %.0f um" [$inst getName] \
    $latest [microns [expr {$xs / $total}]] [microns [expr {$ys / $total}]]]
}
utl::info ECO 213 "$anchored new registers placed by their late inputs"

# A release register whose data input the ECO changed keeps its place, and
# the gates on its late paths come to it too
foreach inst [$block getInsts] {
  if {[dict exists $is_new $inst] || ![is_flop $inst]} continue
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} continue
  if {![dict exists $is_new [[$net getFirstOutput] getInst]]} continue
  if {[latest_in $inst] < $::env(ECO1_LATE)} continue
  lappend anchors [list $inst [center $inst]]
}

set pulls {}
foreach anchor $anchors {
  lassign $anchor flop point
  set bound [expr {[latest_in $flop] - $::env(ECO1_LATE_WINDOW)}]
  set queue [list $flop]
  set seen {}
  while {[llength $queue]} {
    set next {}
    foreach cell $queue {
      foreach driver [input_drivers $cell] {
        set peer [$driver getInst]
        if {![dict exists $is_new $peer] || [dict exists $seen $peer] || [dict exists $fixed $peer] || [is_flop $peer]} continue
        dict set seen $peer 1
        if {[latest_in $peer] < $bound} continue
        dict lappend pulls $peer $point
        lappend next $peer
      }
    }
    set queue $next
  }
}
dict for {cell points} $pulls {
  set xs 0
  set ys 0
  foreach point $points {
    incr xs [lindex $point 0]
    incr ys [lindex $point 1]
  }
  dict set places $cell [list [expr {$xs / [llength $points]}] [expr {$ys / [llength $points]}]]
  dict set fixed $cell 1
}
utl::info ECO 214 "[dict size $pulls] gates on late paths placed with their registers"
settle $fixed

# ----------------------------------------------------------------------------
# Spreading
# ----------------------------------------------------------------------------
# At their centroids the cones' cells crowd round a few registers, into the
# free sites of a region whose wires were already dense, and run 11's
# detailed route did not close there. The global placer spreads them from
# those places, every other cell fixed, with cells swollen where the routes
# are crowded. In run 12's trials a target density of 0.8 of the room that
# the fixed cells leave in each bin routed clean in 52 of the router's
# iterations, and 0.6 in 36, but at 0.6 the placer pushed the cones out of
# the full logic bands, far from their inputs. The buffers at release nets
# and the cells placed by their late inputs are held where they stand.
put_at_places
remove_fillers
set unplaced [llength [lmap inst $new_insts { if {[dict exists $places $inst]} continue; set inst }]]
if {$unplaced} { utl::error ECO 201 "$unplaced new cells connect to nothing placed" }

set held [lock_others]
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.2
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4 0.05
set_global_routing_layer_adjustment Metal5 0.05

# The global placer keeps out of soft blockages over the channels between
# the SRAMs and along their long edges, where their pins are: there the
# release's routes are densest. In this step's first trial the placer
# filled the sparse rows under the SRAMs with 400 new cells, and the
# detailed route of the changed nets did not close at the mouth of a
# channel. The blockages go again before detailed placement.
set band [expr {int($::env(ECO1_MACRO_BAND) * $dbu)}]
set macros [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { $inst getBBox } else continue }]
set blockages {}
proc soft_blockage {x0 y0 x1 y1} {
  global blockages
  set core [[ord::get_db_block] getCoreArea]
  set x0 [expr {max($x0, [$core xMin])}]
  set y0 [expr {max($y0, [$core yMin])}]
  set x1 [expr {min($x1, [$core xMax])}]
  set y1 [expr {min($y1, [$core yMax])}]
  if {$x1 <= $x0 || $y1 <= $y0} return
  set blockage [odb::dbBlockage_create [ord::get_db_block] $x0 $y0 $x1 $y1]
  $blockage setSoft
  lappend blockages $blockage
}
foreach box $macros {
  soft_blockage [$box xMin] [expr {[$box yMin] - $band}] [$box xMax] [$box yMin]
  soft_blockage [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $band}]
  foreach other $macros {
    set gap [expr {[$other xMin] - [$box xMax]}]
    set y0 [expr {max([$box yMin], [$other yMin])}]
    set y1 [expr {min([$box yMax], [$other yMax])}]
    if {$gap > 0 && $gap <= 3 * $band && $y1 > $y0} {
      soft_blockage [$box xMax] [expr {$y0 - $band}] [$other xMin] [expr {$y1 + $band}]
    }
  }
}
utl::info ECO 215 "[llength $blockages] soft blockages along the SRAMs and over their channels"

set standing [dict keys $fixed]
foreach inst $standing { $inst setPlacementStatus LOCKED }
global_placement -skip_initial_place -routability_driven -density $::env(ECO1_DENSITY)
foreach inst $standing { $inst setPlacementStatus PLACED }
foreach blockage $blockages { odb::dbBlockage_destroy $blockage }

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------
# The fill cells left above, and come back after routing. Every other cell
# stays locked, so that only new cells move.
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
check_placement

utl::info ECO 210 [format "%d new cells placed, %.1f um at most from their start places" [llength $new_insts] [largest_move]]

save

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
# A cone gathers round a few registers, and packed into the free sites there
# its wires need several times the tracks that the area has. The new cells
# are spread over bins of 25 um, each taking the nearest bin with room. A
# bin is filled to 85% at most, and gains at most a fifth of the cell area
# that release 1.0 placed in it: the placer left room where the wires are
# dense, such as along the pin edges of the SRAMs, and that room stays.
remove_fillers
set bin_size [expr {25 * $dbu}]
set fill_limit 0.85
set new_limit 0.20
set bin_area [expr {double($bin_size) * $bin_size}]
proc bin_get {bins bin} {
  expr {[dict exists $bins $bin] ? [dict get $bins $bin] : 0.0}
}
set used {}
foreach inst [$block getInsts] {
  if {[dict exists $is_new $inst] || [$inst getPlacementStatus] eq "NONE"} continue
  set box [$inst getBBox]
  for {set x [expr {[$box xMin] / $bin_size}]} {$x <= ([$box xMax] - 1) / $bin_size} {incr x} {
    for {set y [expr {[$box yMin] / $bin_size}]} {$y <= ([$box yMax] - 1) / $bin_size} {incr y} {
      set width [expr {min([$box xMax], ($x + 1) * $bin_size) - max([$box xMin], $x * $bin_size)}]
      set height [expr {min([$box yMax], ($y + 1) * $bin_size) - max([$box yMin], $y * $bin_size)}]
      dict set used "$x $y" [expr {[bin_get $used "$x $y"] + double($width) * $height}]
    }
  }
}
set added {}
set bins_x [expr {[$core xMax] / $bin_size}]
set bins_y [expr {[$core yMax] / $bin_size}]
proc bin_room {bin area} {
  global used added bin_area fill_limit new_limit
  set old [bin_get $used $bin]
  set new [bin_get $added $bin]
  expr {$old + $new + $area <= $fill_limit * $bin_area && $new + $area <= $new_limit * $old}
}
foreach inst $new_insts {
  if {![dict exists $places $inst]} continue
  lassign [dict get $places $inst] x y
  set area [expr {double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
  set home_x [expr {$x / $bin_size}]
  set home_y [expr {$y / $bin_size}]
  set found ""
  for {set ring 0} {$ring < 40 && $found eq ""} {incr ring} {
    set best ""
    for {set bx [expr {$home_x - $ring}]} {$bx <= $home_x + $ring} {incr bx} {
      for {set by [expr {$home_y - $ring}]} {$by <= $home_y + $ring} {incr by} {
        if {max(abs($bx - $home_x), abs($by - $home_y)) != $ring} continue
        if {$bx < 0 || $by < 0 || $bx > $bins_x || $by > $bins_y || ![bin_room "$bx $by" $area]} continue
        set gap [expr {abs($bx - $home_x) + abs($by - $home_y)}]
        if {$best eq "" || $gap < [lindex $best 0]} { set best [list $gap $bx $by] }
      }
    }
    if {$best ne ""} { set found [lrange $best 1 2] }
  }
  if {$found eq ""} { utl::error ECO 202 "no bin within 1 mm has room for [$inst getName]" }
  lassign $found bx by
  dict set added "$bx $by" [expr {[bin_get $added "$bx $by"] + $area}]
  if {$bx != $home_x || $by != $home_y} {
    dict set places $inst [list [expr {$bx * $bin_size + $bin_size / 2}] [expr {$by * $bin_size + $bin_size / 2}]]
  }
}

set unplaced 0
foreach inst $new_insts {
  if {![dict exists $places $inst]} {
    incr unplaced
    continue
  }
  lassign [dict get $places $inst] x y
  set master [$inst getMaster]
  set x [expr {min(max($x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
if {$unplaced} { utl::error ECO 201 "$unplaced new cells connect to nothing placed" }

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------
# The fill cells left above, and come back after routing. Every other cell
# is locked, so that only new cells move.
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $is_new $inst]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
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

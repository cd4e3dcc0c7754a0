# ============================================================================
# settle.tcl : start places of new cells by the centroids of their pins
# ============================================================================
# Sourced by place.tcl and copies.tcl, which set new_insts (the cells to
# place), is_new (a dict of them) and places (a dict of start places, in
# database units, that settle fills).

proc settle {fixed} {
  global new_insts places is_new
  for {set round 0} {$round < 60} {incr round} {
    set next {}
    foreach inst $new_insts {
      if {[dict exists $fixed $inst]} {
        dict set next $inst [dict get $places $inst]
        continue
      }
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
      if {$count} {
        dict set next $inst [list [expr {$xs / $count}] [expr {$ys / $count}]]
      } elseif {[dict exists $places $inst]} {
        dict set next $inst [dict get $places $inst]
      }
    }
    set places $next
  }
}

proc put_at_places {} {
  global new_insts places
  set core [[ord::get_db_block] getCoreArea]
  foreach inst $new_insts {
    if {![dict exists $places $inst]} continue
    lassign [dict get $places $inst] x y
    set master [$inst getMaster]
    set x [expr {min(max($x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
}

# The largest distance, in um, from a new cell's start place to its place
proc largest_move {} {
  global new_insts places
  set moved 0.0
  foreach inst $new_insts {
    lassign [dict get $places $inst] x y
    lassign [center $inst] placed_x placed_y
    set moved [expr {max($moved, abs($placed_x - $x) + abs($placed_y - $y))}]
  }
  microns $moved
}

# Every placed cell but the new ones locked, for the legalizer; the list of
# those locked, to be set PLACED again after it
proc lock_others {} {
  global is_new
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $is_new $inst]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  return $held
}

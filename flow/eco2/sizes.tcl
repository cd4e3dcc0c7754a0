# ============================================================================
# sizes.tcl : cell sizes of ECO 2 and their way back
# ============================================================================
# Two dicts keyed by cell name, set by the step that sources this file:
#   ::before  {master x y orient} of each cell of the start database
#   ::sizes   the master that a cell goes back to
# and ::row_names, the cells of each row by the row's bottom edge
# (index_rows).

# Origin and orientation of a cell as in the start database: resizing may
# flip a cell
proc put_back {inst} {
  lassign [lrange [dict get $::before [$inst getName]] 1 3] x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
}

proc resize {inst master} {
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  replace_cell [$inst getName] $master
  $inst setDoNotTouch $kept
}

proc index_rows {} {
  set ::row_names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {NONE UNPLACED}} continue
    dict lappend ::row_names [[$inst getBBox] yMin] [$inst getName]
  }
}

# A cell whose master differs from the one it would go back to
proc changed {name} {
  if {$name eq "" || ![dict exists $::sizes $name]} { return 0 }
  expr {[[[[ord::get_db_block] findInst $name] getMaster] getName] ne [dict get $::sizes $name]}
}

proc instance_of {pin_name} {
  string range $pin_name 0 [expr {[string last / $pin_name] - 1}]
}

# Changed cells on a timing path
proc changed_on {path_end} {
  set found {}
  foreach pin [[$path_end path] pins] {
    set name [instance_of [get_full_name $pin]]
    if {[changed $name]} { dict set found $name 1 }
  }
  return [dict keys $found]
}

# The cell that drives the net of a pin, by the pin's name
proc driver_of {pin_name} {
  set inst [[ord::get_db_block] findInst [instance_of $pin_name]]
  if {$inst eq "NULL"} { return "" }
  set iterm [$inst findITerm [string range $pin_name [expr {[string last / $pin_name] + 1}] end]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { return "" }
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver eq "NULL"} { return "" }
  [$driver getInst] getName
}

# Changed cells that timing needs back: those on paths under the setup
# floor or under zero hold slack (functional and shift mode), and the
# drivers of pins over their limits of slew or capacitance. Setup paths
# with no changed cell left on them are kept in ::stuck.
proc cells_to_take_back {setup_floor} {
  set back {}
  set path_ends [concat \
    [find_timing_paths -path_delay max -slack_max $setup_floor -group_path_count 100000 -endpoint_path_count 4] \
    [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] \
    [find_timing_paths -path_delay min -slack_max 0 -scenes shift_fast -group_path_count 100000 -endpoint_path_count 1]]
  set ::stuck {}
  foreach path_end $path_ends {
    set on_path [changed_on $path_end]
    if {![llength $on_path] && [$path_end min_max] eq "max"} { lappend ::stuck $path_end }
    foreach name $on_path { dict set back $name 1 }
    # The leaf that clocks the launching register of a setup path, or the
    # capturing register of a hold path
    if {[$path_end min_max] eq "max"} {
      set register_pin [$path_end startpoint]
    } else {
      set register_pin [$path_end endpoint]
    }
    set leaf [driver_of "[instance_of [get_full_name $register_pin]]/CLK"]
    if {[changed $leaf]} { dict set back $leaf 1 }
  }
  set violators [electrical_violators]
  foreach pin $violators {
    set name [driver_of $pin]
    if {[changed $name]} { dict set back $name 1 }
  }
  list [dict keys $back] [llength $path_ends] [llength $violators]
}

# Back to the size in ::sizes, with any changed cell that stands in its way
# in the row; returns the names of the cells taken back
proc take_back {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  resize $inst [dict get $::sizes $name]
  put_back $inst
  set done [list $name]
  set box [$inst getBBox]
  foreach other_name [dict get $::row_names [$box yMin]] {
    if {$other_name eq $name || ![changed $other_name]} continue
    set near [[$block findInst $other_name] getBBox]
    if {[$near xMax] <= [$box xMin] || [$near xMin] >= [$box xMax]} continue
    lappend done {*}[take_back $other_name]
  }
  return $done
}

# One size up, in place, for the cell with the slowest output edge at the
# slow corner on a path, among those whose larger size lies in their row
# and overlaps no other; returns the name of the cell resized, if any
proc upsize_on {path_end} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set best ""
  set best_slew -1
  foreach pin [[$path_end path] pins] {
    set pin_name [get_full_name $pin]
    set name [instance_of $pin_name]
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst isDoNotTouch] || [[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm [string range $pin_name [expr {[string last / $pin_name] + 1}] end]]
    if {$iterm eq "NULL" || ![$iterm isOutputSignal]} continue
    set slew [get_property $pin slew_max]
    if {$slew <= $best_slew} continue
    if {![regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} [[$inst getMaster] getName] -> family size]} continue
    if {[regexp {dfrbp|slgcp|dlygate} $family]} continue
    set bigger ""
    foreach step {2 4 8 16} {
      if {$step > $size && [$db findMaster ${family}_$step] ne "NULL"} { set bigger ${family}_$step; break }
    }
    if {$bigger eq "" || ![room_for $inst [[$db findMaster $bigger] getWidth]]} continue
    set best [list $name $bigger]
    set best_slew $slew
  }
  if {$best eq ""} { return {} }
  lassign $best name bigger
  set inst [$block findInst $name]
  resize $inst $bigger
  put_back $inst
  return [list $name]
}

# Whether a cell of the given width fits at the cell's origin: inside its
# row and over no other cell
proc room_for {inst width} {
  set block [ord::get_db_block]
  set box [$inst getBBox]
  set x_end [expr {[$box xMin] + $width}]
  foreach other_name [dict get $::row_names [$box yMin]] {
    if {$other_name eq [$inst getName]} continue
    set near [[$block findInst $other_name] getBBox]
    if {[$near xMin] < $x_end && [$box xMin] < [$near xMax]} { return 0 }
  }
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] == [$box yMin] && [$box xMin] >= [$row_box xMin] && $x_end <= [$row_box xMax]} { return 1 }
  }
  return 0
}

# ----------------------------------------------------------------------------
# Routes of the changed nets
# ----------------------------------------------------------------------------
# Layers as the release was routed. The global router counts every track
# of Metal2 to Metal5 less ECO2_LAYER_ADJUSTMENT, as the detailed router
# sees them: with the adjustments of ECO 1's route (flow/eco1/route.tcl),
# the global routes already in the database overflow the router's
# capacity, and freed nets took detours (run 15: the routed nets of one
# SRAM address path grew from 375 to 690 um, and setup fell to -2.2 ns).
proc route_layers {} {
  set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
  foreach layer {Metal2 Metal3 Metal4 Metal5} {
    set_global_routing_layer_adjustment $layer $::env(ECO2_LAYER_ADJUSTMENT)
  }
}

# Signal nets of the named cells
proc nets_of {names} {
  set block [ord::get_db_block]
  set nets {}
  foreach name $names {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
      dict set nets [$net getName] $net
    }
  }
  dict values $nets
}

# The nets lose their wires and are routed again, globally and in detail
# (route_details of flow/eco1/common.tcl); returns their count
proc route_nets {nets} {
  global block_output
  global_route -start_incremental
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental -verbose
  set markers [route_details [file rootname $block_output]_drc.rpt]
  set unrouted 0
  foreach net $nets {
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { incr unrouted }
  }
  if {$unrouted} { utl::error ECO 832 "$unrouted nets have no wires after detailed routing" }
  if {$markers} { utl::error ECO 833 "detailed routing ends with $markers violations" }
  llength $nets
}

# ============================================================================
# clock_scan.tcl : new flops joined to clock, reset and scan
# ============================================================================
set timed 1
source [file join [file dirname [info script]] common.tcl]

# The kit's fanout limit, which holds on the clock and test trees too
set fanout 8

set handle [open $::env(ECO1_CONES)]
set cone_lines [split [read $handle] "\n"]
close $handle

proc is_flop {inst} {
  string match sg13g2_sdf* [[$inst getMaster] getName]
}

# Root of a tree behind a pin, past buffers, inverters and delay cells, as
# {name parity}: an instance, or a port as port:NAME
proc tree_root {iterm} {
  set parity 0
  set net [$iterm getNet]
  while {1} {
    if {$net eq "NULL"} { return [list "" $parity] }
    if {[llength [$net getBTerms]] && [$net getFirstOutput] eq "NULL"} {
      return [list "port:[[lindex [$net getBTerms] 0] getName]" $parity]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return [list "" $parity] }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_(buf|inv|dlygate)} $master]} { return [list [string map {\\ ""} [$inst getName]] $parity] }
    if {[string match sg13g2_inv* $master]} { set parity [expr {1 - $parity}] }
    set net [[$inst findITerm A] getNet]
  }
}

proc distance {a b} {
  lassign [center $a] ax ay
  lassign [center $b] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

# Existing flops by distance from a new one
set flops {}
foreach inst [$block getInsts] {
  if {[is_flop $inst]} { lappend flops $inst }
}
set new_flops {}
foreach line $cone_lines {
  if {[lindex $line 0] eq "register"} {
    set inst [$block findInst [lindex $line 1]]
    lappend new_flops $inst
    set flops [lsearch -all -inline -not -exact $flops $inst]
  }
}
proc nearest {inst flops} {
  lmap item [lsort -real -index 0 [lmap flop $flops { list [distance $inst $flop] $flop }]] { lindex $item 1 }
}

# The net of the nearest flop whose pin has the same root and a net with room
proc join_nearest {inst pin root parity order} {
  global fanout
  foreach flop $order {
    set iterm [$flop findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [loads_of $net]] >= $fanout} continue
    if {[tree_root $iterm] ne [list $root $parity]} continue
    set target [$inst findITerm $pin]
    if {[$target getNet] ne "NULL"} { $target disconnect }
    $target connect $net
    mark_net $net
    return $flop
  }
  utl::error ECO 301 "[$inst getName]: no $pin net of root $root with room for another load"
}

# A new flop takes a leaf net with room within 50 um. Where every leaf near
# it is full, it gets a leaf buffer of its own, the twin of the nearest
# flop's leaf driver on the same parent net, since a leaf 200 um away broke
# the clock slew limit at the typical corner.
set leaf_reach [expr {50 * $dbu}]
set new_leaves {}
set clock_cells {}

proc clock_leaf {inst root parity order} {
  global fanout leaf_reach new_leaves clock_cells
  set block [ord::get_db_block]
  set target [$inst findITerm CLK]
  foreach flop $order {
    if {[distance $inst $flop] > $leaf_reach} break
    set net [[$flop findITerm CLK] getNet]
    if {$net eq "NULL" || [llength [loads_of $net]] >= $fanout} continue
    if {[tree_root [$flop findITerm CLK]] ne [list $root $parity]} continue
    $target connect $net
    mark_net $net
    return $flop
  }
  foreach leaf $new_leaves {
    lassign $leaf buffer key
    if {$key ne [list $root $parity] || [distance $inst $buffer] > $leaf_reach} continue
    set net [[output_iterm $buffer] getNet]
    if {[llength [loads_of $net]] >= $fanout} continue
    $target connect $net
    mark_net $net
    return $buffer
  }
  foreach flop $order {
    if {[tree_root [$flop findITerm CLK]] ne [list $root $parity]} continue
    set driver [[[$flop findITerm CLK] getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    set parent [[[$driver getInst] findITerm A] getNet]
    if {[llength [loads_of $parent]] >= $fanout} continue
    set name "eco1_clock_[llength $clock_cells]"
    set buffer [odb::dbInst_create $block [[$driver getInst] getMaster] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [output_iterm $buffer] connect $net
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    $target connect $net
    lappend clock_cells $name
    lappend new_leaves [list $buffer [list $root $parity]]
    mark_cell $buffer
    return $flop
  }
  utl::error ECO 301 "[$inst getName]: no clock leaf of root $root near it, nor a parent with room"
}

# ----------------------------------------------------------------------------
# Clock and reset
# ----------------------------------------------------------------------------
set neighbour {}
foreach line $cone_lines {
  lassign $line kind name parity root_kind root
  if {$kind ni {clock reset}} continue
  if {$root_kind eq "port"} { set root port:$root }
  set inst [$block findInst $name]
  set order [nearest $inst $flops]
  if {$kind eq "clock"} {
    set flop [clock_leaf $inst $root $parity $order]
    dict set neighbour $inst $flop
    utl::info ECO 310 [format "%s: clock from %s, %.1f um away" $name [[[$inst findITerm CLK] getNet] getName] \
      [microns [distance $inst $flop]]]
  } else {
    join_nearest $inst RESET_B $root $parity $order
  }
}
foreach inst $new_flops {
  if {![dict exists $neighbour $inst]} { utl::error ECO 302 "[$inst getName] has no clock" }
}

# New leaf buffers are legalized with every other cell locked
if {[llength $clock_cells]} {
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getName] in $clock_cells || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
  detailed_placement
  foreach inst $held { $inst setPlacementStatus PLACED }
  check_placement
}
utl::info ECO 311 "[llength $clock_cells] leaf buffers added"
write_list [file rootname $block_output].clock $clock_cells

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# Chains from each scan_in port, with their flops. A link may pass
# buffers, inverter pairs and delay cells, which repair put there. It ends
# at the next flop's SCD pin or at the scan_out buffer: {pin flop parity}.
proc scan_link {net {parity 0}} {
  foreach iterm [loads_of $net] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SCD"} { return [list $iterm $inst $parity] }
    if {[string match scan_out_buffer_* [$inst getName]]} { return [list $iterm "" $parity] }
    if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      set found [scan_link [[output_iterm $inst] getNet] [expr {[string match sg13g2_inv* $master] ? 1 - $parity : $parity}]]
      if {[llength $found]} { return $found }
    }
  }
  return {}
}

set chains {}
set chain_of {}
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set members {}
  while {1} {
    lassign [scan_link $net] - next parity
    if {$next eq ""} break
    if {$parity} { utl::error ECO 305 "the scan link into [$next getName] inverts" }
    lappend members $next
    dict set chain_of $next $chain
    set net [[$next findITerm Q] getNet]
  }
  dict set chains $chain $members
}
set chained [llength [dict keys $chain_of]]
if {$chained != [llength $flops]} {
  utl::error ECO 303 "[llength $flops] flops, but $chained of them in a chain"
}

# Each domain's chains stay balanced: with the new flops in, a domain of n
# chains and T flops has T mod n chains of ceil(T/n) flops and the rest of
# floor(T/n), as long as no chain of the release is longer; otherwise none
# grows past the release's longest
set release_lengths {}
dict for {chain members} $chains { dict set release_lengths $chain [llength $members] }
# A flop's clock domain and edge, through any clock gate
proc domain {inst} {
  lassign [tree_root [$inst findITerm CLK]] root parity
  set gate [[ord::get_db_block] findInst $root]
  while {$gate ne "NULL" && [string match sg13g2_*lgcp* [[$gate getMaster] getName]]} {
    lassign [tree_root [$gate findITerm CLK]] root gate_parity
    set parity [expr {$parity ^ $gate_parity}]
    set gate [[ord::get_db_block] findInst $root]
  }
  list $root $parity
}
set domain_chains {}
dict for {chain members} $chains { dict lappend domain_chains [lindex [domain [lindex $members 0]] 0] $chain }
set limits {}
dict for {root chain_list} $domain_chains {
  set total 0
  set longest 0
  foreach chain $chain_list {
    incr total [dict get $release_lengths $chain]
    set longest [expr {max($longest, [dict get $release_lengths $chain])}]
  }
  foreach inst $new_flops {
    if {[lindex [domain $inst] 0] eq $root} { incr total }
  }
  set count [llength $chain_list]
  if {$longest <= ($total + $count - 1) / $count} {
    dict set limits $root [list [expr {$total / $count}] [expr {$total % $count}] $chain_list]
  } else {
    dict set limits $root [list $longest 0 $chain_list]
  }
}
set lengths $release_lengths

# A chain has room below its domain's floor, and at the floor while fewer
# than the remainder of its chains have gone past it
proc has_room {chain limit} {
  global lengths
  lassign $limit floor extra chain_list
  set length [dict get $lengths $chain]
  if {$length < $floor} { return 1 }
  if {$length > $floor} { return 0 }
  set longer 0
  foreach other $chain_list {
    if {[dict get $lengths $other] > $floor} { incr longer }
  }
  expr {$longer < $extra}
}

# The new flops are taken pair by pair: of all new flops and chains with
# room, the one closest to a flop of that chain, of its domain and edge,
# goes in after that flop. A synchronizer's first stage is never followed,
# since it must feed its second stage alone.
# The last flop of a chain reaches its scan_out port through buffers that
# repair may have put there, so no new flop follows it
set chain_ends {}
dict for {chain members} $chains { dict set chain_ends [lindex $members end] 1 }

set candidates {}
foreach inst $new_flops {
  set clock [domain $inst]
  dict set clocks $inst $clock
  dict set candidates $inst [lmap flop [nearest $inst [dict keys $chain_of]] {
    if {[string match *.meta* [$flop getName]] || [dict exists $chain_ends $flop] || [domain $flop] ne $clock} continue
    set flop
  }]
}

set removed {}
set waiting $new_flops
while {[llength $waiting]} {
  set best {}
  foreach inst $waiting {
    set limit [dict get $limits [lindex [dict get $clocks $inst] 0]]
    set seen {}
    foreach flop [concat [lmap other $new_flops { if {$other ni $waiting && [dict get $clocks $other] eq [dict get $clocks $inst]} { set other } else continue }] \
                    [dict get $candidates $inst]] {
      set chain [dict get $chain_of $flop]
      if {[dict exists $seen $chain] || ![has_room $chain $limit]} continue
      dict set seen $chain 1
      set gap [distance $inst $flop]
      if {![llength $best] || $gap < [lindex $best 0]} { set best [list $gap $inst $flop] }
    }
  }
  if {![llength $best]} { utl::error ECO 304 "[llength $waiting] new flops find no chain of their domain with room" }
  lassign $best - inst previous
  set waiting [lsearch -all -inline -not -exact $waiting $inst]

  set chain [dict get $chain_of $previous]
  set link [[$previous findITerm Q] getNet]
  set q_net [[$inst findITerm Q] getNet]
  # The next link's pin moves to the new flop. Cells that served the scan
  # path alone are left without loads and go.
  set successor [lindex [scan_link $link] 0]
  set old_net [$successor getNet]
  $successor disconnect
  $successor connect $q_net
  mark_net $old_net
  set net $old_net
  while {![llength [loads_of $net]] && [$net getFirstOutput] ne "NULL"} {
    set cell [[$net getFirstOutput] getInst]
    if {[$cell isDoNotTouch] || ![regexp {^sg13g2_(buf|inv|dlygate)} [[$cell getMaster] getName]]} break
    set net [[$cell findITerm A] getNet]
    set dead [[output_iterm $cell] getNet]
    foreach iterm [$dead getITerms] {
      lappend removed [[$iterm getInst] getName]
      if {[$iterm getInst] ne $cell} { odb::dbInst_destroy [$iterm getInst] }
    }
    odb::dbNet_destroy $dead
    odb::dbInst_destroy $cell
    mark_net $net
  }
  [$inst findITerm SCD] connect $link
  mark_net $link
  mark_net $q_net
  dict set chain_of $inst $chain
  dict incr lengths $chain
  utl::info ECO 320 [format "%s: chain %d after %s, %.1f um away" [$inst getName] $chain [$previous getName] \
    [microns [distance $inst $previous]]]

  join_nearest $inst SCE port:scan_en 0 [nearest $inst $flops]
}

# ----------------------------------------------------------------------------
# Timing repair at the placement's parasitics
# ----------------------------------------------------------------------------
# Once the new flops have their clock, their paths are timed. In run 13's
# first pass the cone of the PREFETCH_HITS counter, sixteen gates deep
# behind lane 0's slot match, lay spread over 600 um between the lanes and
# the slot marks, and missed by 5.5 ns at sign-off's parasitics, which the
# repair of the routed layout set apart as beyond reach. Here the new
# cells may still move: the repair sizes them, buffers the nets that reach
# them and moves them along their late paths, with every cell of the
# release, the new leaf buffers of the clock trees and every net that
# reaches no new cell kept. Detailed placement then legalizes the new and
# changed cells, every other cell locked.
source $::env(L2P_ROOT)/flow/layer_rc.tcl
set ::clock_tree_built 1
set_mode func
read_sdc $::env(L2P_FUNC_SDC)
set_propagated_clock [all_clocks]
set new_insts [lmap name [lsort -unique $new_cells] { set inst [$block findInst $name]; if {$inst eq "NULL"} continue; set inst }]
set is_new {}
foreach inst $new_insts {
  if {[$inst getName] ni $clock_cells} { dict set is_new $inst 1 }
}
set kept {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} { dict set kept [$inst getName] 1 }
}
# Repair may shift a neighbour aside to make room for a new or larger cell.
# Such a cell of the release is listed with its place (NAME.moved), and
# the routed repair puts it back once timing is met (flow/eco1/repair.tcl).
# Put back here, before the route, or locked during the repair, the cells
# left layouts that the routed repair did not close in run 13's trials.
set before {}
foreach inst [$block getInsts] { dict set before [$inst getName] [$inst getLocation] }
set new_names [lmap inst $new_insts { $inst getName }]
set repairable {}
dict for {inst -} $is_new { dict set repairable [$inst getName] 1 }
set kept_nets [keep_release $repairable $kept]
estimate_parasitics -placement
set_dont_use $::env(DONT_USE_CELLS)
set_opt_config -area_per_period 20 -close_reachable 1
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $::env(ECO1_PLACE_MARGIN) -repair_tns 100 -skip_placing_again -verbose
set new_insts [lmap name $new_names { set inst [$block findInst $name]; if {$inst eq "NULL"} continue; set inst }]
set added 0
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} continue
  mark_cell $inst
  dict set is_new $inst 1
  lappend new_insts $inst
  incr added
}
free_release $kept $kept_nets
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $is_new $inst] || [$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend held $inst
}
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
check_placement
set moved {}
foreach inst [$block getInsts] {
  if {[dict exists $is_new $inst]} continue
  set place [dict get $before [$inst getName]]
  if {[$inst getLocation] ne $place} { lappend moved [list [$inst getName] {*}$place] }
}
write_list [file rootname $block_output].moved $moved
utl::info ECO 330 [format "repair at the placement's parasitics: %d cells added, %d others moved, worst setup slack %.3f ns" \
  $added [llength $moved] [sta::worst_slack -max]]

write_list [file rootname $block_output].removed $removed
foreach chain [lsort -integer [dict keys $lengths]] {
  utl::info ECO 321 [format "chain %2d: %5d flops, %5d in release 1.0" $chain [dict get $lengths $chain] \
    [dict get $release_lengths $chain]]
}

save

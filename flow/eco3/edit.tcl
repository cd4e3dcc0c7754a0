# ============================================================================
# edit.tcl : ECO 3 netlist edit on the routed release 1.2
# ============================================================================
# The edit list of flow/eco3/edit_list.py, written from release 1.2's final
# netlist. New flops are scan twins on a wb_ref_clk leaf net with room, and
# follow read_taken in the write-back chain.
source $::env(L2P_ROOT)/flow/eco1/common.tcl

# The kit's fanout limit, which holds on the clock and test trees too
set fanout 8

remove_fillers

set handle [open $::env(ECO3_EDITS)]
set edit_lines [lsearch -all -inline -not -exact [split [read $handle] "\n"] ""]
close $handle

# Names of the edit list as the database holds them, with the brackets of
# flattened names escaped, so that a written netlist keeps them scalar
proc db_name {name} {
  string map {[ \\[ ] \\]} $name
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} { utl::error ECO 901 "$name of the edit list is not in the layout" }
  return $inst
}

proc net_named {name} {
  set block [ord::get_db_block]
  set net [$block findNet [db_name $name]]
  if {$net eq "NULL"} { set net [odb::dbNet_create $block [db_name $name]] }
  mark_net $net
  return $net
}

# Root of a tree behind a pin, past buffers, inverters and delay cells, as
# {name parity}; any tie cell of a kind serves another
proc tree_root {iterm} {
  set parity 0
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return [list "net:[$net getName]" $parity] }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_tie* $master]} { return [list "tie:$master" $parity] }
    if {![regexp {^sg13g2_(buf|inv|dlygate)} $master]} { return [list [$inst getName] $parity] }
    if {[string match sg13g2_inv* $master]} { set parity [expr {1 - $parity}] }
    set net [[$inst findITerm A] getNet]
  }
  return [list "" $parity]
}

proc distance {a b} {
  lassign [center $a] ax ay
  lassign [center $b] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

# A new flop's pin joins the net of that pin of the nearest flop whose tree
# root is that of read_taken's pin, and whose net has room for another load
proc join_nearest {inst pin like flops} {
  global fanout
  set key [tree_root [$like findITerm $pin]]
  foreach item [lsort -real -index 0 [lmap flop $flops { list [distance $inst $flop] $flop }]] {
    set flop [lindex $item 1]
    set iterm [$flop findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [loads_of $net]] >= $fanout} continue
    if {[tree_root $iterm] ne $key} continue
    [$inst findITerm $pin] connect $net
    mark_net $net
    return [$net getName]
  }
  utl::error ECO 903 "[$inst getName]: no $pin net with room near [$like getName]"
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} { lappend flops $inst }
}

# ----------------------------------------------------------------------------
# Edit
# ----------------------------------------------------------------------------
set like {}
set old_nets {}
set new_flops {}
foreach line $edit_lines {
  switch [lindex $line 0] {
    like {
      set like [find_inst [lindex $line 1]]
    }
    flop {
      lassign $line - name q_name d_name
      set inst [odb::dbInst_create $block [$like getMaster] [db_name $name]]
      [$inst findITerm Q] connect [net_named $q_name]
      [$inst findITerm D] connect [net_named $d_name]
      $inst setLocation {*}[$like getLocation]
      $inst setPlacementStatus PLACED
      lappend new_flops $inst
      mark_cell $inst
    }
    copy {
      lassign $line - original name replaced output
      set replacements {}
      foreach pair [split $replaced ,] {
        lassign [split $pair =] pin net_name
        dict set replacements $pin $net_name
      }
      set source [find_inst $original]
      set inst [odb::dbInst_create $block [$source getMaster] $name]
      foreach iterm [$source getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
        if {[$iterm isOutputSignal]} {
          [$inst findITerm $pin] connect [net_named $output]
        } elseif {[dict exists $replacements $pin]} {
          [$inst findITerm $pin] connect [net_named [dict get $replacements $pin]]
        } else {
          [$inst findITerm $pin] connect [$iterm getNet]
        }
      }
      $inst setLocation {*}[$source getLocation]
      $inst setPlacementStatus PLACED
      mark_cell $inst
    }
    move {
      lassign $line - load pin target
      set iterm [[find_inst $load] findITerm $pin]
      mark_net [$iterm getNet]
      lappend old_nets [$iterm getNet]
      $iterm disconnect
      $iterm connect [net_named $target]
    }
    default {
      utl::error ECO 904 "unparsed line of the edit list: $line"
    }
  }
}
if {[llength $new_flops] != 3} { utl::error ECO 905 "the edit list adds [llength $new_flops] flops, not 3" }

# A release net that a copy reads, such as the reset term, may go past the
# fanout limit. The copies then read a twin of the net's driver, which
# reads the driver's input.
set twins 0
foreach name [lsort -unique $changed_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [loads_of $net]] <= $fanout} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|inv)} [[[$driver getInst] getMaster] getName]]} {
    utl::error ECO 907 "$name has [llength [loads_of $net]] loads and no buffer to copy"
  }
  set source [$driver getInst]
  set input [[$source findITerm A] getNet]
  if {[llength [loads_of $input]] >= $fanout} { utl::error ECO 908 "$name: the net before its driver is full too" }
  set twin [odb::dbInst_create $block [$source getMaster] "eco3_twin_$twins"]
  [$twin findITerm A] connect $input
  [output_iterm $twin] connect [net_named "eco3_twin_${twins}_out"]
  $twin setLocation {*}[$source getLocation]
  $twin setPlacementStatus PLACED
  foreach iterm [loads_of $net] {
    if {[string match eco3_* [[$iterm getInst] getName]]} {
      $iterm disconnect
      $iterm connect [[output_iterm $twin] getNet]
    }
  }
  mark_cell $twin
  mark_net $input
  incr twins
  utl::info ECO 914 "$name: the copies read the twin of [$source getName]"
}

# Cells that fed only moved pins, repair buffers of the release, are left
# without loads and go
set removed {}
set waiting $old_nets
while {[llength $waiting]} {
  set net [lindex $waiting 0]
  set waiting [lrange $waiting 1 end]
  if {[llength [loads_of $net]] || [llength [$net getBTerms]] || [$net getFirstOutput] eq "NULL"} continue
  set inst [[$net getFirstOutput] getInst]
  if {![regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} continue
  set input [[$inst findITerm A] getNet]
  mark_net $input
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend removed [[$iterm getInst] getName]
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  lappend removed [$inst getName]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  lappend waiting $input
}
utl::info ECO 911 "[llength $removed] cells without loads removed: $removed"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# The new flops follow read_taken in the write-back chain, in order, and
# read_taken's successor follows the last of them
set link [[$like findITerm Q] getNet]
set successors [lmap iterm [loads_of $link] {
  if {[[$iterm getMTerm] getName] eq "SCD" || [string match scan_out_buffer_* [[$iterm getInst] getName]]} { set iterm } else continue
}]
if {[llength $successors] != 1} {
  utl::error ECO 906 "read_taken has [llength $successors] scan successors on its own net"
}
set successor [lindex $successors 0]
set previous $link
foreach inst $new_flops {
  [$inst findITerm SCD] connect $previous
  set previous [[$inst findITerm Q] getNet]
}
$successor disconnect
$successor connect $previous
utl::info ECO 912 "scan: [$like getName], [join [lmap inst $new_flops { $inst getName }] {, }], [[$successor getInst] getName]"

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# The new cells start where the cell that they copy or follow stands, and
# are legalized with every other cell locked. The logic of each stage then
# moves to its flop, which the legalizer may have taken away from
# read_taken, and is legalized again.
proc legalize {names} {
  set block [ord::get_db_block]
  set free {}
  foreach name $names { dict set free $name 1 }
  set held {}
  foreach inst [$block getInsts] {
    if {[dict exists $free [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
  detailed_placement
  foreach inst $held { $inst setPlacementStatus PLACED }
  check_placement
}

legalize $new_cells
set stage_cells {}
foreach name $new_cells {
  if {![regexp {^eco3_stage([0-9])_} $name -> stage]} continue
  set inst [$block findInst $name]
  $inst setLocation {*}[[lindex $new_flops $stage] getLocation]
  lappend stage_cells $name
}
legalize $stage_cells
# Clock, reset and test enable from the nets nearest each flop's place
foreach inst $new_flops {
  foreach pin {CLK RESET_B SCE} {
    utl::info ECO 910 "[$inst getName]: $pin from [join_nearest $inst $pin $like $flops]"
  }
}
foreach name [lsort -unique $new_cells] {
  set inst [$block findInst $name]
  utl::info ECO 913 [format "%s (%s) at %.2f %.2f um" $name [[$inst getMaster] getName] \
    {*}[lmap value [$inst getLocation] { microns $value }]]
}

write_list [file rootname $block_output].removed $removed
save

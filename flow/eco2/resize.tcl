# ============================================================================
# resize.tcl : power recovery of ECO 2 on the final database of ECO 1
# ============================================================================
# Two measures, each derived from the power breakdown of release 1.1
# (design specification, section on power):
#   1. the leaf inverters of the core_clk tree, which drive a few register
#      clock pins each, get a quarter of their drive;
#   2. the data-path cells give the slack that timing leaves them as
#      smaller sizes (repair_timing -recover_power), growing only where a
#      larger cell fits in place.
# Registers, clock gates, SRAMs, the scan chains and their hold cells, the
# scan-enable tree, port buffers, tie cells and every other clock tree cell
# are kept. A resized cell keeps its origin; cells that the recovery adds
# are legalized with every other cell locked.
set timed 1
source $::env(L2P_ROOT)/flow/eco1/common.tcl
source [file join [file dirname [info script]] timing.tcl]
source [file join [file dirname [info script]] sizes.tcl]
set layout_dir [file dirname $block_output]

remove_fillers
extract_corners $layout_dir
read_modes $layout_dir
set start [timing_state "ECO 1's final layout"]
core_clk_latency "ECO 1's final layout"

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# ----------------------------------------------------------------------------
# 1. Leaf inverters of the clock trees
# ----------------------------------------------------------------------------
# A leaf is an inverter of the core_clk tree whose loads are register clock
# pins only. The tree builder sized each leaf for its load and balanced the
# leaves' delays. Each leaf gets a quarter of its drive (two sizes down,
# sg13g2_inv_2 at least), so that drive and load keep their ratio and the
# leaves' delays change together, and one size more where its slew at the
# slow corner would pass ECO2_LEAF_SLEW: the library gives a register the
# same clock-pin energy for an edge from 0.02 to 0.33 ns.
set ladder {sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16}
proc register_clock_pin {iterm} {
  expr {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^sg13g2_s?dfrbp} [[[$iterm getInst] getMaster] getName]]}
}
proc sta_pin {iterm} {
  get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
# get_property gives slews in ns
proc worst_load_slew {net} {
  set worst 0.0
  foreach iterm [loads_of $net] {
    set worst [expr {max($worst, [get_property [sta_pin $iterm] slew_max])}]
  }
  return $worst
}
set leaf_limit $::env(ECO2_LEAF_SLEW)
set leaf_size {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set step [lsearch -exact $ladder $master]
  if {$step <= 0} continue
  set out [$inst getFirstOutput]
  if {$out eq "NULL" || [$out getNet] eq "NULL" || [[$out getNet] getSigType] ne "CLOCK"} continue
  set net [$out getNet]
  # core_clk alone: the fill and write-back lanes keep their trees
  set clocks [lmap clock [get_property [get_pins "[$inst getName]/A"] clocks] { get_property $clock name }]
  if {$clocks ne "core_clk"} continue
  set sinks [loads_of $net]
  if {![llength $sinks]} continue
  set all_registers 1
  foreach iterm $sinks { if {![register_clock_pin $iterm]} { set all_registers 0; break } }
  if {!$all_registers} continue
  dict set leaf_size [$inst getName] $master
  for {set size [expr {max(0, $step - 2)}]} {$size < $step} {incr size} {
    resize $inst [lindex $ladder $size]
    if {[worst_load_slew $net] <= $leaf_limit} break
  }
  if {$size == $step} { resize $inst $master }
}

# A leaf that launches a path whose setup slack falls below ECO 1's worst,
# or below ECO2_SETUP_MARGIN where that lies lower, gets its size back,
# for up to ECO2_LEAF_ROUNDS rounds: its registers' clock then comes as
# early as before, and the capturing leaves keep their later clock, which
# gives setup slack.
set setup_floor [expr {min([lindex $start 0], $::env(ECO2_SETUP_MARGIN))}]
for {set round 1} {$round <= $::env(ECO2_LEAF_ROUNDS)} {incr round} {
  set back {}
  foreach path_end [find_timing_paths -path_delay max -slack_max $setup_floor -group_path_count 100000 \
                      -endpoint_path_count 1] {
    set leaf [driver_of "[instance_of [get_full_name [$path_end startpoint]]]/CLK"]
    if {$leaf eq "" || ![dict exists $leaf_size $leaf]} continue
    set inst [$block findInst $leaf]
    if {[[$inst getMaster] getName] ne [dict get $leaf_size $leaf]} { dict set back $leaf 1 }
  }
  if {![dict size $back]} break
  foreach leaf [dict keys $back] { resize [$block findInst $leaf] [dict get $leaf_size $leaf] }
  lassign [timing_state "leaf round $round: [dict size $back] launching leaves back to their sizes"] setup
}

set leaf_changes {}
dict for {name master} $leaf_size {
  set now [[[$block findInst $name] getMaster] getName]
  if {$now ne $master} { dict incr leaf_changes "$master -> $now" }
}
utl::info ECO 811 "[dict size $leaf_size] leaf inverters, [tcl::mathop::+ 0 {*}[dict values $leaf_changes]] resized"
dict for {change count} $leaf_changes { utl::info ECO 812 "  $change: $count" }
set after_leaves [timing_state "leaf inverters resized"]
core_clk_latency "leaf inverters resized"

# ----------------------------------------------------------------------------
# 2. Data-path cells
# ----------------------------------------------------------------------------
set kept {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} { dict set kept [$inst getName] 1 }
}
set protected 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set out [$inst getFirstOutput]
  set clock_net [expr {$out ne "NULL" && [$out getNet] ne "NULL" && [[$out getNet] getSigType] eq "CLOCK"}]
  if {[[$inst getMaster] isBlock] || $clock_net ||
      [regexp {dfrbp|slgcp|lgcp|dllrq|tie|antenna|fill|decap} $master] ||
      [regexp {^(hold|input|output|scan_en_tree|scan_in_delay|sync_delay|clkbuf|core_clk|fill_clk|wb_clk|scan_clk)} $name]} {
    $inst setDoNotTouch 1
    incr protected
  }
}
utl::info ECO 813 "$protected cells kept from the recovery"
set_dont_use $::env(DONT_USE_CELLS)

# A cell that the recovery makes wider keeps its origin only where the
# wider cell lies in its row and overlaps no other
# The recovery keeps ECO2_SETUP_MARGIN, or the slack that the leaves left
# where that is less, so that it has no path to repair. It may also make a
# cell wider where that saves power or buys slack for others.
set recovery_margin [expr {min($::env(ECO2_SETUP_MARGIN), [lindex $after_leaves 0])}]
utl::info ECO 819 [format "recovery keeps %.3f ns of setup slack" $recovery_margin]
set sizes {}
foreach inst [$block getInsts] { dict set sizes [$inst getName] [[$inst getMaster] getName] }
repair_timing -recover_power 100 -setup_margin $recovery_margin -verbose
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} { put_back $inst }
}

# A cell made wider without room to grow in place goes back to its size
index_rows
set grown 0
set crowded {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $sizes $name]} continue
  if {[[$inst getMaster] getWidth] <= [[$db findMaster [dict get $sizes $name]] getWidth]} continue
  incr grown
  if {![room_for $inst [[$inst getMaster] getWidth]]} { lappend crowded $inst }
}
foreach inst $crowded { resize $inst [dict get $sizes [$inst getName]] }
utl::info ECO 820 "$grown cells made wider by the recovery, [llength $crowded] of them back to their sizes for want of room"

# Where a path then lies under the recovery's setup slack, or under zero
# hold slack in either mode, or a pin is over its limit of slew or
# capacitance, every cell that the recovery changed on the path or at the
# net's driver gets its size back (flow/eco2/sizes.tcl), for up to
# ECO2_RECOVERY_ROUNDS rounds. The timer estimates the wires of the nets
# whose cells changed, so the routed layout is judged again in 3_settle.
set taken_back 0
for {set round 1} {$round <= $::env(ECO2_RECOVERY_ROUNDS)} {incr round} {
  lassign [cells_to_take_back $recovery_margin] back paths violators
  if {![llength $back]} break
  foreach name $back { if {[changed $name]} { incr taken_back [llength [take_back $name]] } }
  utl::info ECO 823 "recovery round $round: $paths paths short, $violators pins over their limits, [llength $back] cells back to their sizes"
}
foreach inst [$block getInsts] { $inst setDoNotTouch [dict exists $kept [$inst getName]] }
utl::info ECO 822 "$taken_back cells of the recovery taken back on paths that it left short"

# ----------------------------------------------------------------------------
# Places
# ----------------------------------------------------------------------------
# Every cell of ECO 1's layout keeps its origin; new cells are legalized
# around them.
set held {}
set added {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend added $inst
    continue
  }
  put_back $inst
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
if {[llength $added]} { detailed_placement }
foreach inst $held { $inst setPlacementStatus PLACED }

set resized 0
set moved 0
set removed 0
set kinds {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    mark_cell $inst
    continue
  }
  lassign [dict get $before $name] master x y orient
  if {[list $x $y] ne [$inst getLocation] || $orient ne [$inst getOrient]} { incr moved }
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
    dict incr kinds "$master -> [[$inst getMaster] getName]"
    mark_cell $inst
  }
}
dict for {name place} $before {
  if {[$block findInst $name] eq "NULL"} { incr removed }
}
utl::info ECO 814 "$resized cells resized, [llength $added] added, $removed removed, $moved of ECO 1's cells moved or flipped"
foreach {change count} [lrange [lsort -stride 2 -index 1 -integer -decreasing $kinds] 0 39] {
  utl::info ECO 815 "  $change: $count"
}
if {$moved} { utl::error ECO 816 "$moved cells of ECO 1's layout left their places or orientations" }
if {$removed} { utl::error ECO 817 "$removed cells were removed; the stage lists none in the frozen exceptions" }

# The masters of ECO 1 of the resized cells, which 3_settle may give back
set handle [open [file rootname $block_output].sizes w]
dict for {name entry} $before {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [[$inst getMaster] getName] ne [lindex $entry 0]} { puts $handle "$name [lindex $entry 0]" }
}
close $handle

check_placement -verbose
lassign [timing_state "data-path cells resized"] setup hold shift misses
core_clk_latency "data-path cells resized"
if {$hold < 0 || $shift < 0 || $setup < 0 || $misses} {
  report_checks -path_delay max -group_path_count 3 -digits 3
  report_checks -path_delay min -group_path_count 3 -digits 3
  write_db [file rootname $block_output]_missed.odb
  utl::error ECO 818 "the resized layout misses timing or an electrical limit at the placement's wires"
}
save

# ============================================================================
# clock_trees.tcl : core_clk trunk and fill_clk lane branches
# ============================================================================
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]

set trunk_cell  sg13g2_buf_16
set feed_cell   sg13g2_buf_16
set tap_cell    sg13g2_buf_8
set item_cell   sg13g2_buf_4
set lane_cell   sg13g2_inv_4
set trunk_pitch 900.0

# ----------------------------------------------------------------------------
# Pins and places
# ----------------------------------------------------------------------------
proc microns {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc pin_location {iterm} {
  set box [$iterm getBBox]
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Middle of the pins' bounding box
proc middle {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [pin_location $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
}

proc centroid {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [pin_location $iterm] pin_x pin_y
    set x [expr {$x + $pin_x}]
    set y [expr {$y + $pin_y}]
  }
  list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
}

# Centre of the cell at x y (um); detailed placement legalizes it
proc place_at {inst x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set master [$inst getMaster]
  $inst setLocation [expr {round($x * $dbu - [$master getWidth] / 2)}] \
    [expr {round($y * $dbu - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
}

source $::env(L2P_ROOT)/flow/netlist_edits.tcl

proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# A new buffer or inverter at x y from net in to a new net of the given name
proc new_driver {master_name name in x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set kind [expr {[string match *_inv_* $master_name] ? "inverter" : "buffer"}]
  set inst [odb::dbInst_create $block $master "${name}_$kind"]
  set out [clock_net $name]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    [$inst findITerm [$mterm getName]] connect [expr {[$mterm getIoType] eq "INPUT" ? $in : $out}]
  }
  place_at $inst $x $y
  return $out
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

proc loads_of {net} {
  lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }
}

# The clock mux behind a clock port
proc clock_mux {port} {
  set loads [loads_of [[[ord::get_db_block] findBTerm $port] getNet]]
  if {[llength $loads] != 1} {
    utl::error FLW 970 "$port drives [llength $loads] pins, expected the clock mux alone"
  }
  [lindex $loads 0] getInst
}

proc beside_port {inst port offset} {
  set box [[lindex [[[ord::get_db_block] findBTerm $port] getBPins] 0] getBBox]
  set core [[ord::get_db_block] getCoreArea]
  set x [microns [expr {min(max([$box xMin], [$core xMin]), [$core xMax])}]]
  place_at $inst [expr {$x + $offset}] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_gate {inst} {
  expr {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"}
}

# Registers whose data pin a macro output drives straight
proc readers {macro prefix} {
  set flops {}
  foreach iterm [$macro getITerms] {
    if {![$iterm isOutputSignal] || ![string match ${prefix}_DOUT* [[$iterm getMTerm] getName]]} continue
    if {[$iterm getNet] eq "NULL"} continue
    foreach load [loads_of [$iterm getNet]] {
      set clock [[$load getInst] findITerm CLK]
      if {[[$load getMTerm] getName] eq "D" && $clock ne "NULL"} { lappend flops $clock }
    }
  }
  lsort -unique $flops
}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Strips, bands and channels are read from the placed banks, so that the
# trunk follows any change of band heights.
set banks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [string match *_1P_* [$master getName]]} { lappend banks $inst }
}
set strip_rows {}
foreach bank $banks {
  dict lappend strip_rows [[$bank getBBox] yMin] $bank
}
if {[dict size $strip_rows] != 4} {
  utl::error FLW 971 "expected the banks in four strips, found [dict size $strip_rows] rows"
}
set strips {}
foreach y [lsort -integer [dict keys $strip_rows]] {
  lappend strips [lsort -real -index 0 [lmap bank [dict get $strip_rows $y] {
    set box [$bank getBBox]
    list [microns [$box xMin]] [microns [$box xMax]] [microns [$box yMin]] [microns [$box yMax]]
  }]]
}
lassign $strips strip_1 strip_2 strip_3 strip_4
proc strip_y {strip side} {
  lindex [lindex $strip 0] [expr {$side eq "bottom" ? 2 : 3}]
}
proc channels {strip} {
  set centres {}
  for {set i 1} {$i < [llength $strip]} {incr i} {
    lappend centres [expr {([lindex $strip $i-1 1] + [lindex $strip $i 0]) / 2}]
  }
  return $centres
}

set strip_x0 [tcl::mathfunc::min {*}[lmap strip $strips { lindex $strip 0 0 }]]
set strip_x1 [tcl::mathfunc::max {*}[lmap strip $strips { lindex $strip end 1 }]]
set columns [llength $strip_2]
set outline [dict create \
  strip_x0     $strip_x0 \
  strip_x1     $strip_x1 \
  band_m_y0    [strip_y $strip_2 top] \
  band_m_y1    [strip_y $strip_3 bottom] \
  b1_edge      [expr {([strip_y $strip_2 bottom] + [strip_y $strip_2 top]) / 2}] \
  b2_edge      [expr {([strip_y $strip_3 bottom] + [strip_y $strip_3 top]) / 2}] \
  columns      $columns \
  column_width [expr {($strip_x1 - $strip_x0) / $columns}] \
  b1_channels  [channels $strip_2] \
  b2_channels  [channels $strip_3]]
set trunk_y [expr {([dict get $outline band_m_y0] + [dict get $outline band_m_y1]) / 2}]

# Keep-out round the banks, from the hard blockage that holds the first one
set halo 0.0
set first [[lindex $banks 0] getBBox]
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  if {[$box xMin] <= [$first xMin] && [$box yMin] <= [$first yMin] &&
      [$box xMax] >= [$first xMax] && [$box yMax] >= [$first yMax]} {
    set halo [expr {max($halo, [microns [expr {[$first xMin] - [$box xMin]}]])}]
  }
}
utl::info FLW 972 [format "trunk at y %.1f from x %.1f, channels at x %s" $trunk_y $core_x0 \
  [join [lmap x [channels $strip_2] { format %.1f $x }] ", "]]

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------
# The west and east regions are taken in three parts each, band M in one
# part a column, and bands B1 and B2 in one part a channel, fed through it
# from band M. Hooks run inside a procedure, so the outline is passed as a
# dict.
proc region_of {outline x y} {
  dict with outline {
    set part [expr {$y < $band_m_y0 ? "south" : ($y > $band_m_y1 ? "north" : "middle")}]
    if {$x < $strip_x0} { return "west_$part" }
    if {$x > $strip_x1} { return "east_$part" }
    if {$y < $b1_edge} { return "b1_[nearest $x $b1_channels]" }
    if {$y > $b2_edge} { return "b2_[nearest $x $b2_channels]" }
    return "m_[expr {min($columns - 1, int(($x - $strip_x0) / $column_width))}]"
  }
}

proc nearest {value centres} {
  set best 0
  for {set i 1} {$i < [llength $centres]} {incr i} {
    if {abs($value - [lindex $centres $i]) < abs($value - [lindex $centres $best])} { set best $i }
  }
  return $best
}

# ----------------------------------------------------------------------------
# core_clk sinks
# ----------------------------------------------------------------------------
# Registers go on a tap of their region. Clock gates, the bank pairs and the
# core-side clock pins of the ring buffers are the items of the region's gate
# net, which the builder keeps short, so that each can be delayed on its own
# after the tree (flow/cts_repair.tcl) to meet the registers.
set core_mux [clock_mux core_clk]
beside_port $core_mux core_clk 10
set core_root [output_net $core_mux]
set registers {}
set items {}

foreach iterm [loads_of $core_root] {
  set inst [$iterm getInst]
  if {[is_gate $inst]} {
    set loads [loads_of [[$inst findITerm GCLK] getNet]]
    place_at $inst {*}[middle $loads]
    if {[llength $loads] == 1 && [[[[lindex $loads 0] getInst] getMaster] isBlock]} continue
    lappend items $iterm
  } elseif {![[$inst getMaster] isBlock]} {
    lappend registers $iterm
  }
}

# Bank pairs: an SRAM's gate and the gate of its read-capture registers hang
# on one bank net, so that the SRAM clock never lags its registers.
# flow/cts_repair.tcl sets how far it leads them.
foreach iterm [loads_of $core_root] {
  set sram_gate [$iterm getInst]
  if {![is_gate $sram_gate]} continue
  set loads [loads_of [[$sram_gate findITerm GCLK] getNet]]
  if {[llength $loads] != 1 || ![[[[lindex $loads 0] getInst] getMaster] isBlock]} continue
  set macro [[lindex $loads 0] getInst]
  set prefix [string index [[[lindex $loads 0] getMTerm] getName] 0]
  set capture_gates {}
  foreach flop_clock [readers $macro $prefix] {
    set driver [[$flop_clock getNet] getFirstOutput]
    if {$driver ne "NULL" && [is_gate [$driver getInst]]} { lappend capture_gates [$driver getInst] }
  }
  set capture_gates [lsort -unique $capture_gates]
  if {[llength $capture_gates] != 1} {
    utl::error FLW 976 "[$macro getName] has [llength $capture_gates] gates on its read-capture registers, expected one"
  }
  set capture_gate [lindex $capture_gates 0]
  set index [lsearch -exact $items [$capture_gate findITerm CLK]]
  if {$index < 0} {
    utl::error FLW 978 "[$capture_gate getName] is not clocked straight from the core_clk mux"
  }
  set name "core_clk_bank_[regsub -all {[^A-Za-z0-9]+} [$macro getName] _]"
  set bank_net [new_driver $item_cell $name $core_root {*}[pin_location [$capture_gate findITerm CLK]]]
  reconnect $iterm $bank_net
  reconnect [$capture_gate findITerm CLK] $bank_net
  $bank_net setDoNotTouch 1
  lset items $index [[[ord::get_db_block] findInst "${name}_buffer"] findITerm A]
}

# Ring buffers: the clock pin and its read-capture registers the same way,
# the registers behind a buffer of their own
foreach iterm [loads_of $core_root] {
  set macro [$iterm getInst]
  if {![[$macro getMaster] isBlock]} continue
  set prefix [string index [[$iterm getMTerm] getName] 0]
  set flops [lmap flop_clock [readers $macro $prefix] {
    if {[$flop_clock getNet] eq $core_root} { set flop_clock } else continue
  }]
  if {![llength $flops]} {
    lappend items $iterm
    continue
  }
  set name "core_clk_ring_[regsub -all {[^A-Za-z0-9]+} [$macro getName] _]"
  set ring_net [new_driver $item_cell $name $core_root {*}[pin_location $iterm]]
  reconnect $iterm $ring_net
  set capture_net [new_driver $tap_cell ${name}_capture $ring_net {*}[centroid $flops]]
  foreach flop_clock $flops {
    reconnect $flop_clock $capture_net
    set registers [lsearch -all -inline -not -exact $registers $flop_clock]
  }
  $ring_net setDoNotTouch 1
  lappend items [[[ord::get_db_block] findInst "${name}_buffer"] findITerm A]
}

set region_registers {}
foreach iterm $registers {
  dict lappend region_registers [region_of $outline {*}[pin_location $iterm]] $iterm
}
set region_items {}
foreach iterm $items {
  dict lappend region_items [region_of $outline {*}[pin_location $iterm]] $iterm
}

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------
# From the mux at the core_clk pin, east along the middle of band M, one
# buffer a pitch. The channel feeds cross the strips in the channels between
# the banks and start the taps of bands B1 and B2 at the far mouth.
set taps {}
foreach region [lsort -unique [concat [dict keys $region_registers] [dict keys $region_items]]] {
  set sinks [concat [expr {[dict exists $region_registers $region] ? [dict get $region_registers $region] : {}}] \
    [expr {[dict exists $region_items $region] ? [dict get $region_items $region] : {}}]]
  lassign [centroid $sinks] x y
  if {[string match m_* $region]} { set y $trunk_y }
  lappend taps [list $region $x $y]
}

set feeds {}
foreach band {b1 b2} strip [list $strip_2 $strip_3] side {bottom top} sign {-1 1} {
  set index 0
  foreach x [channels $strip] {
    set y [expr {[strip_y $strip $side] + $sign * ($halo + 6)}]
    dict set feeds ${band}_$index [list $x $y]
    incr index
  }
}

set trunk_end [tcl::mathfunc::max {*}[lmap tap $taps { lindex $tap 1 }]]
set segments [list [list $core_x0 [new_driver $trunk_cell core_clk_trunk_0 $core_root [expr {$core_x0 + 20}] $trunk_y]]]
set index 1
for {set x [expr {$core_x0 + $trunk_pitch}]} {$x < $trunk_end} {set x [expr {$x + $trunk_pitch}]} {
  lappend segments [list $x [new_driver $trunk_cell core_clk_trunk_$index [lindex $segments end 1] $x $trunk_y]]
  incr index
}

proc segment_at {segments x} {
  set found [lindex $segments 0 1]
  foreach segment $segments {
    if {[lindex $segment 0] <= $x} { set found [lindex $segment 1] }
  }
  return $found
}

dict for {feed location} $feeds {
  lassign $location x y
  dict set feeds $feed [new_driver $feed_cell core_clk_feed_$feed [segment_at $segments $x] $x $y]
}

set clock_nets {}
foreach tap $taps {
  lassign $tap region x y
  if {[dict exists $feeds $region]} {
    set parent [dict get $feeds $region]
    lassign [pin_location [$parent getFirstOutput]] x y
  } else {
    set parent [segment_at $segments $x]
  }
  foreach {kind sinks} [list tap $region_registers gates $region_items] {
    if {![dict exists $sinks $region]} continue
    set net [new_driver $tap_cell core_clk_${kind}_$region $parent $x $y]
    foreach iterm [dict get $sinks $region] { reconnect $iterm $net }
    lappend clock_nets [$net getName]
    utl::info FLW 973 [format "%-24s %5d sinks from %s" [$net getName] [llength [dict get $sinks $region]] [$parent getName]]
  }
}

# The kit's fanout limit holds on the trunk too
foreach net [concat [lmap segment $segments { lindex $segment 1 }] [dict values $feeds]] {
  if {[llength [loads_of $net]] > 8} {
    utl::error FLW 977 "[$net getName] drives [llength [loads_of $net]] pins, over the limit of 8: shorten trunk_pitch"
  }
}

foreach segment $segments { [lindex $segment 1] setDoNotTouch 1 }
dict for {feed net} $feeds { $net setDoNotTouch 1 }
foreach inst [$block getInsts] {
  if {[regexp {^core_clk_(trunk|feed)_.*_buffer$} [$inst getName]]} { $inst setDoNotTouch 1 }
}

# Gated nets with registers get the builder's leaves
foreach inst [$block getInsts] {
  if {![is_gate $inst]} continue
  set gated [[$inst findITerm GCLK] getNet]
  foreach load [loads_of $gated] {
    if {![[[$load getInst] getMaster] isBlock]} {
      lappend clock_nets [$gated getName]
      break
    }
  }
}
foreach inst [$block getInsts] {
  if {[string match core_clk_ring_*_capture_buffer [$inst getName]]} {
    lappend clock_nets [[output_net $inst] getName]
  }
}

# ----------------------------------------------------------------------------
# fill_clk
# ----------------------------------------------------------------------------
# The falling-edge capture flops get one inverter a byte lane, amid the
# lane's flops, behind one strong buffer at the mux by the fill_clk pin.
# Their data come from the pins through an input buffer alone, so a short
# clock path keeps data and clock within the lane window. The mux alone
# would take 0.4 ns to drive the lanes at the slow corner. The rising-edge
# loads get the tree builder's tree behind a buffer of their own.
set fill_mux [clock_mux fill_clk]
beside_port $fill_mux fill_clk -20
set fill_root [output_net $fill_mux]

# The capture flop's lane, from the port behind its data pin
proc data_port {iterm} {
  set net [$iterm getNet]
  while {![llength [$net getBTerms]]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set input ""
    foreach pin [[$driver getInst] getITerms] {
      if {[$pin isInputSignal]} { set input $pin }
    }
    if {$input eq ""} { return "" }
    set net [$input getNet]
  }
  [lindex [$net getBTerms] 0] getName
}

set lanes {}
set rising {}
foreach iterm [loads_of $fill_root] {
  set inst [$iterm getInst]
  if {![string match sg13g2_inv_* [[$inst getMaster] getName]]} {
    lappend rising $iterm
    continue
  }
  set inverted [output_net $inst]
  foreach flop_clock [loads_of $inverted] {
    set port [data_port [[$flop_clock getInst] findITerm D]]
    if {[regexp {^fill_data\[([0-9]+)\]$} $port -> bit]} {
      dict lappend lanes "lane_[expr {$bit / 8}]" $flop_clock
    } elseif {$port eq "fill_valid"} {
      dict lappend lanes valid $flop_clock
    } else {
      utl::error FLW 974 "[[$flop_clock getInst] getName] is clocked on the falling edge but fed from '$port'"
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $inverted
}

set fill_branch [new_driver $feed_cell fill_clk_root $fill_root {*}[pin_location [$fill_mux findITerm X]]]
dict for {lane flops} $lanes {
  set net [new_driver $lane_cell fill_clk_$lane $fill_branch {*}[centroid $flops]]
  foreach flop_clock $flops { reconnect $flop_clock $net }
  $net setDoNotTouch 1
  [[ord::get_db_block] findInst fill_clk_${lane}_inverter] setDoNotTouch 1
  utl::info FLW 975 "fill_clk $lane: [llength $flops] capture flops"
}

set fill_rise [new_driver $tap_cell fill_clk_rise $fill_branch {*}[pin_location [$fill_mux findITerm X]]]
foreach iterm $rising { reconnect $iterm $fill_rise }
foreach net [list $fill_root $fill_branch] { $net setDoNotTouch 1 }
[$block findInst fill_clk_root_buffer] setDoNotTouch 1
lappend clock_nets [$fill_rise getName]

# ----------------------------------------------------------------------------
# scan_clk
# ----------------------------------------------------------------------------
# scan_clk reaches the three domain muxes on a line of its own: from the scan
# pins down the west edge to the core_clk mux, then east along band M beside
# the trunk, one buffer a trunk pitch, and from its east end to the fill and
# write-back muxes. The line is kept from repair, so that flow/cts_repair.tcl
# delays each mux's branch against the others on wires that stay as built.
# The loads behind scan_clk past the buffers that repair put on it, which
# are removed, and the loads taken back to the port's net
proc scan_clk_inputs {root net} {
  set found {}
  foreach iterm [loads_of $net] {
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      set out [output_net $inst]
      lappend found {*}[scan_clk_inputs $root $out]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $out
    } else {
      if {$net ne $root} { reconnect $iterm $root }
      lappend found $iterm
    }
  }
  return $found
}

set scan_root [[$block findBTerm scan_clk] getNet]
set scan_inputs [scan_clk_inputs $scan_root $scan_root]
set scan_muxes {}
foreach port {core_clk fill_clk wb_ref_clk} {
  set mux [clock_mux $port]
  set pin [$mux findITerm A1]
  if {[lsearch -exact $scan_inputs $pin] < 0} {
    utl::error FLW 979 "scan_clk does not reach the scan input of the $port mux"
  }
  dict set scan_muxes $port $pin
}
if {[llength $scan_inputs] != 3} {
  utl::error FLW 980 "scan_clk drives [llength $scan_inputs] pins, expected the three clock muxes"
}

set scan_y [expr {$trunk_y - 6}]
set scan_pin [[lindex [[$block findBTerm scan_clk] getBPins] 0] getBBox]
set scan_line [new_driver $feed_cell scan_clk_port $scan_root [expr {$core_x0 + 10}] \
  [microns [expr {([$scan_pin yMin] + [$scan_pin yMax]) / 2}]]]
set scan_line [new_driver $feed_cell scan_clk_line_0 $scan_line [expr {$core_x0 + 30}] $scan_y]
reconnect [dict get $scan_muxes core_clk] $scan_line
set scan_nets [list scan_clk_port scan_clk_line_0]
set index 1
set scan_end [expr {[dict get $outline strip_x1] + 20}]
for {set x [expr {$core_x0 + $trunk_pitch}]} {$x < $scan_end} {set x [expr {$x + $trunk_pitch}]} {
  set scan_line [new_driver $feed_cell scan_clk_line_$index $scan_line $x $scan_y]
  lappend scan_nets scan_clk_line_$index
  incr index
}
set scan_line [new_driver $feed_cell scan_clk_line_$index $scan_line $scan_end $scan_y]
lappend scan_nets scan_clk_line_$index
foreach port {fill_clk wb_ref_clk} {
  set pin [dict get $scan_muxes $port]
  set net [new_driver $tap_cell scan_clk_$port $scan_line {*}[pin_location $pin]]
  reconnect $pin $net
  lappend scan_nets scan_clk_$port
}
$scan_root setDoNotTouch 1
foreach name $scan_nets {
  [$block findNet $name] setDoNotTouch 1
  [$block findInst ${name}_buffer] setDoNotTouch 1
}
utl::info FLW 981 "scan_clk line of [llength $scan_nets] buffers to the three clock muxes"

# ----------------------------------------------------------------------------
# Tree builder
# ----------------------------------------------------------------------------
# The builder makes leaves only on the nets it is given. The flow's tree step
# reads CTS_ARGS after this script.
lappend clock_nets [[output_net [clock_mux wb_ref_clk]] getName]
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {$clock_nets}"

# The gates moved to their registers, away from their enables, and some of
# those wires now break the slew and load limits
detailed_placement
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_design
detailed_placement

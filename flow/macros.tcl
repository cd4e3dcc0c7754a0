# ============================================================================
# macros.tcl : SRAM strips and ring buffers of l2p_top
# ============================================================================
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

set site_width 0.48
set row_height 3.78
set halo [lindex $::env(MACRO_PLACE_HALO) 0]

# ----------------------------------------------------------------------------
# Macros by kind
# ----------------------------------------------------------------------------
set banks {}
set buffers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  if {[string match *_1P_* [$master getName]]} {
    lappend banks [$inst getName]
  } else {
    lappend buffers [$inst getName]
  }
}
set banks [lsort -dictionary $banks]
if {[llength $banks] != 12 || [llength $buffers] != 2} {
  utl::error FLW 901 "expected 12 map cache banks and 2 ring buffers, found [llength $banks] and [llength $buffers]"
}

set fill_buffer [lsearch -inline -glob $buffers *fill*]
set wb_buffer   [lsearch -inline -glob $buffers *wb*]
if {$fill_buffer eq "" || $wb_buffer eq ""} {
  utl::error FLW 902 "ring buffers not told apart by name: $buffers"
}

proc snap {value grid origin} {
  expr {$origin + round(($value - $origin) / $grid) * $grid}
}

proc size_of {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

# ----------------------------------------------------------------------------
# Strips
# ----------------------------------------------------------------------------
# Four east-west strips of three banks. S1 and S4 lie on the south and north
# core edges, pins facing the core. S2 and S3 lie back to back in the middle,
# S2's pins facing south and S3's facing north, so that band B1 holds the
# pins of S1 and S2 and band B2 those of S3 and S4, each band open to the
# west and east regions. Band M is a narrow spine between S2 and S3 for the
# core_clk trunk. The middle strips do not share their rows with the ring
# buffers, so their channels are wider, for the wires between B1 and B2.
# The bands take the height that the outline leaves, in the planned ratio.
lassign [size_of [lindex $banks 0]] bank_width bank_height
lassign $::env(L2P_BAND_HEIGHTS) band_b1 band_m band_b2
set planned [expr {$band_b1 + $band_m + $band_b2}]
set scale [expr {($core_y1 - $core_y0 - 4 * $bank_height) / $planned}]
if {$scale < 0.9} {
  utl::error FLW 903 "core height [expr {$core_y1 - $core_y0}] um leaves the bands [format %.0f [expr {100 * $scale}]]% of their height"
}
set band_b1 [expr {$band_b1 * $scale}]
set band_b2 [expr {$band_b2 * $scale}]
utl::info FLW 911 [format "bands B1 %.1f, M %.1f, B2 %.1f um" $band_b1 [expr {$band_m * $scale}] $band_b2]

set strip_y [list \
  $core_y0 \
  [snap [expr {$core_y0 + $bank_height + $band_b1}] $row_height $core_y0] \
  [snap [expr {$core_y1 - 2 * $bank_height - $band_b2}] $row_height $core_y0] \
  [expr {$core_y1 - $bank_height}]]
set strip_orient {MX R0 MX R0}

set strip_x0 [snap [expr {$core_x0 + $::env(L2P_WEST_WIDTH)}] $site_width $core_x0]
set column_pitch [expr {[snap [expr {$bank_width + $::env(L2P_CHANNEL)}] $site_width 0]}]
set mid_pitch [expr {[snap [expr {$bank_width + $::env(L2P_MID_CHANNEL)}] $site_width 0]}]
set strip_pitch [list $column_pitch $mid_pitch $mid_pitch $column_pitch]

# Bank b serves word[1:0] = b mod 4, so each group of four banks spans the
# four strips, and a sequential run of lookups spreads over all of them.
set index 0
foreach name $banks {
  set strip [expr {$index % 4}]
  set column [expr {$index / 4}]
  set x [expr {$strip_x0 + $column * [lindex $strip_pitch $strip]}]
  set y [lindex $strip_y $strip]
  place_macro -macro_name $name -location [list $x $y] -orientation [lindex $strip_orient $strip] -exact
  utl::info FLW 910 "bank $name in strip S[expr {$strip + 1}] column $column at $x $y"
  incr index
}

# ----------------------------------------------------------------------------
# Ring buffers
# ----------------------------------------------------------------------------
# Flush with the east edge, pins facing the middle of the block
lassign [size_of $fill_buffer] buffer_width buffer_height
set buffer_x [expr {floor(($core_x1 - $buffer_width) * $dbu / 5) * 5 / $dbu}]
place_macro -macro_name $fill_buffer -location [list $buffer_x $core_y0] -orientation MX -exact
place_macro -macro_name $wb_buffer -location [list $buffer_x [expr {$core_y1 - $buffer_height}]] \
  -orientation R0 -exact

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus LOCKED }
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
# A hard ring round each macro keeps cells off its pins' access, and soft
# blockages keep global placement out of the channels between the banks of a
# strip, which the north-south wires and the clock taps need. Buffers that
# repair and the tree add may still go there.
proc blockage {x0 y0 x1 y1 soft} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set box [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  if {$soft} { $box setSoft }
}

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  blockage [expr {max($core_x0, double([$box xMin]) / $dbu - $halo)}] \
    [expr {max($core_y0, double([$box yMin]) / $dbu - $halo)}] \
    [expr {min($core_x1, double([$box xMax]) / $dbu + $halo)}] \
    [expr {min($core_y1, double([$box yMax]) / $dbu + $halo)}] 0
}

foreach y $strip_y pitch $strip_pitch {
  for {set column 0} {$column < 2} {incr column} {
    set x [expr {$strip_x0 + $column * $pitch + $bank_width}]
    blockage $x $y [expr {$x + $pitch - $bank_width}] [expr {$y + $bank_height}] 1
  }
}

# Band M between S2 and S3 is kept for the clock trunk, whose buffers the
# tree script places there itself
blockage $strip_x0 [expr {[lindex $strip_y 1] + $bank_height}] \
  [expr {$strip_x0 + 2 * $mid_pitch + $bank_width}] [lindex $strip_y 2] 1

# The gap between the east ends of S1 and S4 and the ring buffers
set strip_x1 [expr {$strip_x0 + 2 * $column_pitch + $bank_width}]
blockage $strip_x1 [lindex $strip_y 0] $buffer_x [expr {[lindex $strip_y 0] + $bank_height}] 1
blockage $strip_x1 [lindex $strip_y 3] $buffer_x [expr {[lindex $strip_y 3] + $bank_height}] 1

# ----------------------------------------------------------------------------
# Read capture registers
# ----------------------------------------------------------------------------
# An SRAM read takes most of the cycle, so the registers that capture DOUT are
# fenced into a strip in front of the macro's pin edge, just outside its halo.
set capture_depth 16.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set flops {}
  foreach iterm [$inst getITerms] {
    if {![string match *DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      set flop [$load getInst]
      if {[[$load getMTerm] getName] eq "D" && [string match sg13g2_sdf* [[$flop getMaster] getName]]} {
        lappend flops $flop
      }
    }
  }
  if {![llength $flops]} continue

  set box [$inst getBBox]
  set x0 [$box xMin]
  set x1 [$box xMax]
  set gap [expr {round($halo * $dbu)}]
  set depth [expr {round($capture_depth * $dbu)}]
  if {[$inst getOrient] eq "MX"} {
    set y0 [expr {[$box yMax] + $gap}]
    set y1 [expr {$y0 + $depth}]
  } else {
    set y1 [expr {[$box yMin] - $gap}]
    set y0 [expr {$y1 - $depth}]
  }
  set name "capture_[regsub -all {[^A-Za-z0-9]+} [$inst getName] _]"
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $name]
  foreach flop $flops {
    $group addInst $flop
    $region addInst $flop
  }
  utl::info FLW 912 "[llength $flops] capture registers of [$inst getName] fenced in front of its pins"
}

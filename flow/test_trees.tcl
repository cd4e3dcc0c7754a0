# ============================================================================
# test_trees.tcl : buffer trees for scan_en and scan_mode
# ============================================================================
# Both ports are held by case analysis in every mode, so timing leaves their
# buffering to chance: placement strings buffers along the loads, twenty and
# more deep. Each net is taken back to its loads and gets a tree of at most
# eight loads a net, built from the placement by halving the loads along the
# longer side of their spread. The tree's buffers are kept from later
# repair, which would string the loads out again, but its nets are not, so
# that repair puts repeaters on the long ones, which span up to half the die.
set fanout 8

proc location {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

source $::env(L2P_ROOT)/flow/netlist_edits.tcl

# The loads behind a port, past buffers and inverters, which are removed.
# Loads behind an odd number of inverters are returned apart.
proc collapse {root} {
  set loads {0 {} 1 {}}
  set level [list $root 0]
  while {[llength $level]} {
    set following {}
    foreach {net parity} $level {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
          foreach pin [$inst getITerms] {
            if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
              lappend following [$pin getNet] [expr {[string match sg13g2_inv_* $master] ? 1 - $parity : $parity}]
            }
          }
          odb::dbInst_destroy $inst
        } else {
          dict lappend loads $parity $iterm
        }
      }
      if {$net ne $root && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
      }
    }
    set level $following
  }
  return $loads
}

# Groups of at most $size loads, each a list of {iterm x y}
proc halve {loads size} {
  if {[llength $loads] <= $size} { return [list $loads] }
  set xs [lmap load $loads { lindex $load 1 }]
  set ys [lmap load $loads { lindex $load 2 }]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
  set half [expr {[llength $sorted] / 2}]
  concat [halve [lrange $sorted 0 [expr {$half - 1}]] $size] [halve [lrange $sorted $half end] $size]
}

proc build_tree {root iterms name fanout} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set loads {}
  foreach iterm $iterms {
    reconnect $iterm $root
    lappend loads [list $iterm {*}[location $iterm]]
  }
  set level 0
  set buffers 0
  while {[llength $loads] > $fanout} {
    set master [$db findMaster [expr {$level == 0 ? "sg13g2_buf_2" : "sg13g2_buf_8"}]]
    set next {}
    set group 0
    foreach members [halve $loads $fanout] {
      set net [odb::dbNet_create $block "${name}_tree_${level}_$group"]
      set buffer [odb::dbInst_create $block $master "${name}_tree_${level}_${group}_buffer"]
      set x 0
      set y 0
      foreach member $members {
        lassign $member iterm member_x member_y
        reconnect $iterm $net
        incr x $member_x
        incr y $member_y
      }
      [$buffer findITerm X] connect $net
      [$buffer findITerm A] connect $root
      $buffer setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
      $buffer setPlacementStatus PLACED
      $buffer setDoNotTouch 1
      lappend next [list [$buffer findITerm A] {*}[location [$buffer findITerm A]]]
      incr group
      incr buffers
    }
    set loads $next
    incr level
  }
  utl::info FLW 950 "$name: [llength $iterms] loads, $buffers buffers in $level levels"
}

foreach port {scan_en scan_mode} {
  set block [ord::get_db_block]
  set root [[$block findBTerm $port] getNet]
  set loads [collapse $root]
  build_tree $root [dict get $loads 0] $port $fanout

  if {[llength [dict get $loads 1]]} {
    set inverted [odb::dbNet_create $block "${port}_inverted"]
    set inverter [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_inv_2] "${port}_inverter"]
    [$inverter findITerm A] connect $root
    [$inverter findITerm Y] connect $inverted
    $inverter setLocation {*}[location [lindex [dict get $loads 1] 0]]
    $inverter setPlacementStatus PLACED
    build_tree $inverted [dict get $loads 1] "${port}_inverted" $fanout
    $inverter setDoNotTouch 1
  }
}

# Nets that the removed buffers left empty
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
  }
}

# ----------------------------------------------------------------------------
# Shift-mode hold delays
# ----------------------------------------------------------------------------
# In the shift mode every domain runs on scan_clk, and paths that are false
# for hold in the functional mode are timed: from scan_in to each chain's
# first flop, whose tester window opens at the mean clock arrival, and into
# the first stage of each synchronizer, from a register of another domain
# or from a reset pin through the synchronizer's bypass. Their data paths
# are a wire long, while the domains' clocks differ by tens of picoseconds
# between corners however they are balanced: sign-off found -0.015 ns from
# scan_in and the flow's own timing -0.07 ns into the fill reset
# synchronizer and -0.03 ns into the commit pointer's (run 08, fast
# corner). A delay cell goes in front of each such pin, behind the buffers
# and inverters that placement put on the way, and is kept from repair,
# which would remove it as a buffer. The functional mode bounds these paths
# by set_max_delay at a core period, which the cell leaves met.
set delay [[ord::get_db] findMaster sg13g2_dlygate4sd2_1]

proc delay_in_front {load delay name} {
  set block [ord::get_db_block]
  set cell [odb::dbInst_create $block $delay $name]
  set out [odb::dbNet_create $block ${name}_net]
  set in [$load getNet]
  reconnect $load $out
  [$cell findITerm A] connect $in
  [$cell findITerm X] connect $out
  $cell setLocation {*}[location $load]
  $cell setPlacementStatus PLACED
  $cell setDoNotTouch 1
}

set delayed 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} continue
  set net [$bterm getNet]
  set load ""
  while {$load eq ""} {
    set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    if {[llength $loads] != 1} {
      utl::error FLW 951 "[$bterm getName] reaches [llength $loads] loads, expected one chain"
    }
    set inst [[lindex $loads 0] getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
      set net [[$inst getFirstOutput] getNet]
    } else {
      set load [lindex $loads 0]
    }
  }
  if {[[$load getMTerm] getName] ne "SCD"} {
    utl::error FLW 952 "[$bterm getName] reaches [[$load getInst] getName]/[[$load getMTerm] getName], not a scan input"
  }
  delay_in_front $load $delay scan_in_delay_$chain
  incr delayed
}

set synchronizers 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {\.meta\$} [$inst getName]] || ![string match sg13g2_*df* [[$inst getMaster] getName]]} continue
  set data [$inst findITerm D]
  if {$data eq "NULL" || [$data getNet] eq "NULL"} {
    utl::error FLW 954 "synchronizer stage [$inst getName] has no data pin"
  }
  delay_in_front $data $delay sync_delay_[incr synchronizers]
}
if {!$synchronizers} {
  utl::error FLW 955 "no synchronizer first stage found by its name"
}
utl::info FLW 953 "$delayed scan_in delay cells, $synchronizers in front of synchronizers"

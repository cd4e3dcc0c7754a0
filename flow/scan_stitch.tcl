# ============================================================================
# scan_stitch.tcl : scan chains by clock domain and location
# ============================================================================
set block [ord::get_db_block]
set db [ord::get_db]

# Chains: 14 on core_clk, then one each on fill_clk and wb_ref_clk, which
# take scan_in and scan_out in that order
set domains [list core_clk $::env(L2P_CHAINS_CORE) fill_clk 1 wb_ref_clk 1]

# ----------------------------------------------------------------------------
# Scan flops by domain and edge
# ----------------------------------------------------------------------------
proc scan_flops {cells} {
  set flops {}
  foreach cell $cells {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} { lappend flops $inst }
  }
  return $flops
}

set total 0
dict for {clock count} $domains {
  set rising($clock)  [scan_flops [all_registers -rise_clock $clock -edge_triggered -cells]]
  set falling($clock) [scan_flops [all_registers -fall_clock $clock -edge_triggered -cells]]
  incr total [expr {[llength $rising($clock)] + [llength $falling($clock)]}]
}
set all_flops 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} { incr all_flops }
}
if {$total != $all_flops} {
  utl::error FLW 940 "$all_flops scan flops, but only $total of them in a clock domain"
}

# ----------------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------------
# A serpentine over 60 um bands, west to east and back, keeps neighbours in a
# chain close.
proc serpentine {flops} {
  set band [expr {60 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

# The second stage of a synchronizer follows its first stage, so that the
# first stage feeds nothing but the second, and no chain ends on it.
proc follow_synchronizers {order} {
  set stage {}
  foreach inst $order {
    if {![string match *.meta* [$inst getName]]} continue
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
      if {[[$iterm getMTerm] getName] eq "D"} { dict set stage $inst [$iterm getInst] }
    }
  }
  set second [dict values $stage]
  set result {}
  foreach inst $order {
    if {$inst in $second} continue
    lappend result $inst
    if {[dict exists $stage $inst]} { lappend result [dict get $stage $inst] }
  }
  return $result
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
proc port_net {name} {
  [[ord::get_db_block] findBTerm $name] getNet
}

# The RTL ties scan_out low: free the port's net of that driver.
proc free_port_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $iterm disconnect
      set used 0
      foreach other [$driver getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { set used 1 }
      }
      if {!$used} { odb::dbInst_destroy $driver }
    }
  }
}

set buffer [$db findMaster sg13g2_buf_2]
set chain 0
set report {}
dict for {clock count} $domains {
  # Falling-edge flops lead their chain, so the one change of edge in it is
  # from falling to rising, which loses no bit.
  set order [concat [follow_synchronizers [serpentine $falling($clock)]] \
                    [follow_synchronizers [serpentine $rising($clock)]]]
  set length [expr {int(ceil(double([llength $order]) / $count))}]
  set start 0
  for {set part 0} {$part < $count} {incr part} {
    set end [expr {$part == $count - 1 ? [llength $order] : min([llength $order], $start + $length)}]
    if {$end < [llength $order] && [string match *.meta* [[lindex $order [expr {$end - 1}]] getName]]} {
      incr end
    }
    set flops [lrange $order $start [expr {$end - 1}]]
    set start $end
    set previous [port_net "scan_in\[$chain\]"]
    foreach inst $flops {
      [$inst findITerm SCD] connect $previous
      set previous [[$inst findITerm Q] getNet]
    }

    set out_net [port_net "scan_out\[$chain\]"]
    free_port_net $out_net
    set last [lindex $flops end]
    set out_buffer [odb::dbInst_create $block $buffer "scan_out_buffer_$chain"]
    [$out_buffer findITerm A] connect $previous
    [$out_buffer findITerm X] connect $out_net
    $out_buffer setLocation {*}[$last getLocation]
    $out_buffer setPlacementStatus PLACED

    lappend report "chain $chain: $clock, [llength $flops] flops, [[lindex $flops 0] getName] to [$last getName]"
    incr chain
  }
}
foreach line $report { utl::info FLW 941 $line }

# Tie cells left without a load
foreach inst [$block getInsts] {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
  set loads 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal]} { incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}] }
  }
  if {!$loads} { odb::dbInst_destroy $inst }
}

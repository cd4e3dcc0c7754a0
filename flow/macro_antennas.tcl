# ============================================================================
# macro_antennas.tcl : diodes at the SRAM pins before global routing
# ============================================================================
# The SRAMs' LEF has no antenna values, so the router's check passes long
# wires into their inputs and out of their outputs that break the rule in the
# GDS. A diode goes beside each macro input and beside each gate that a macro
# drives. Clock pins, nets from tie cells and nets held from repair are left
# out.
set block [ord::get_db_block]
set ::diode_master [[ord::get_db] findMaster sg13g2_antennanp]

proc skipped_net {net} {
  if {$net eq "NULL" || [$net isSpecial] || [$net isDoNotTouch]} { return 1 }
  if {[$net getSigType] in {POWER GROUND CLOCK}} { return 1 }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc add_diode {net x y region} {
  set block [ord::get_db_block]
  set name "macro_antenna_$::macro_diodes"
  set diode [odb::dbInst_create $block $::diode_master $name]
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  if {$region ne "NULL"} {
    $region addInst $diode
    foreach group [$region getGroups] { $group addInst $diode }
  }
  incr ::macro_diodes
}

set ::macro_diodes 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[skipped_net $net]} continue
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [string match *CLK* [[$iterm getMTerm] getName]]} continue
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      add_diode $net [$box xMin] [$box yMin] NULL
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set gate [$load getInst]
        if {[[$gate getMaster] isBlock]} continue
        lassign [$gate getLocation] x y
        add_diode $net $x $y [$gate getRegion]
      }
    }
  }
}
utl::info FLW 960 "$::macro_diodes diodes at the SRAM pins"

global_connect
detailed_placement
check_placement -verbose

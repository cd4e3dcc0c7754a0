# ============================================================================
# cts_repair.tcl : tree balance and timing repair against the built clock tree
# ============================================================================
# ----------------------------------------------------------------------------
# core_clk balance
# ----------------------------------------------------------------------------
# The tree builder makes the leaves of each tap of the trunk and of each
# gated net on its own (flow/clock_trees.tcl), and balances none of them
# against the others. Each tap, and each item of the gate nets, is delayed
# by pairs of inverters in front of it until its registers meet the latest
# of them. Pairs keep the rise and fall delays alike, which a chain of
# buffers does not.
proc loads_of {net} {
  lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }
}

# Register and macro clock pins below a net, through buffers, inverters and
# clock gates
proc sinks_below {net} {
  set found {}
  foreach iterm [loads_of $net] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || ![regexp {^sg13g2_(buf|inv|slgcp)_} [[$inst getMaster] getName]]} {
      lappend found $iterm
      continue
    }
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} { lappend found {*}[sinks_below [$pin getNet]] }
    }
  }
  return $found
}

# The first loads below a gate net that are not the builder's cells
proc items_below {net} {
  set found {}
  foreach iterm [loads_of $net] {
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]] && ![string match core_clk_* [$inst getName]]} {
      lappend found {*}[items_below [[$inst getFirstOutput] getNet]]
    } else {
      lappend found $iterm
    }
  }
  return $found
}

proc sta_pin {iterm} {
  get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Late arrival at the pins, both edges
proc mean_arrival {iterms} {
  set times {}
  foreach iterm $iterms {
    foreach edge {rise fall} {
      set time [get_property [sta_pin $iterm] arrival_max_$edge]
      if {$time ne ""} { lappend times $time }
    }
  }
  if {![llength $times]} { return "" }
  expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

# The inverters are named PREFIX_N and their output nets PREFIX_N_net, since
# a netlist keeps instances and nets in one name space
proc delay_pin {iterm pairs cell {prefix core_clk_delay}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set inst [$iterm getInst]
  set net [$iterm getNet]
  set kept [list [$inst isDoNotTouch] [$net isDoNotTouch]]
  set first $net
  $inst setDoNotTouch 0
  $net setDoNotTouch 0
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  for {set i 0} {$i < 2 * $pairs} {incr i} {
    set name "${prefix}_[incr ::clock_delay_count]"
    set inverter [odb::dbInst_create $block $master $name]
    set out [odb::dbNet_create $block ${name}_net]
    $out setSigType CLOCK
    [$inverter findITerm A] connect $net
    [$inverter findITerm Y] connect $out
    $inverter setLocation $x $y
    $inverter setPlacementStatus PLACED
    $inverter setDoNotTouch 1
    $iterm disconnect
    $iterm connect $out
    set net $out
  }
  $inst setDoNotTouch [lindex $kept 0]
  $first setDoNotTouch [lindex $kept 1]
}

# Groups: the pin to delay and the registers that it moves
set block [ord::get_db_block]
set groups {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[string match core_clk_tap_* $name]} {
    lappend groups [list [[[$net getFirstOutput] getInst] findITerm A] [sinks_below $net]]
  } elseif {[string match core_clk_gates_* $name]} {
    foreach item [items_below $net] {
      set inst [$item getInst]
      if {[[$inst getMaster] isBlock]} {
        lappend groups [list $item [list $item]]
        continue
      }
      set registers [lmap pin [sinks_below [[$inst getFirstOutput] getNet]] {
        if {[[[$pin getInst] getMaster] isBlock]} continue
        set pin
      }]
      lappend groups [list $item $registers]
    }
  }
}
if {![llength $groups]} {
  utl::error FLW 990 "no core_clk taps found: the trunk of flow/clock_trees.tcl is missing"
}

# Each round delays every group short of the latest by whole pairs, at the
# delay a pair gave that group in the round before. The new cells are
# legalized before each measure, since legalizing moves them by up to 40 um.
set pair_cell  sg13g2_inv_2
set first_step 0.15
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_delay_count 0
set means [lmap group $groups { mean_arrival [lindex $group 1] }]
set steps [lmap group $groups { set first_step }]
set typical $first_step
for {set round 0} {$round < 4} {incr round} {
  set target [tcl::mathfunc::max {*}[lsearch -all -inline -not $means ""]]
  set added 0
  set counts {}
  foreach group $groups mean $means step $steps {
    set count [expr {$mean eq "" ? 0 : int(($target - $mean) / $step)}]
    if {$count > 0} {
      delay_pin [lindex $group 0] $count $pair_cell
      incr added $count
    }
    lappend counts $count
  }
  if {!$added} break
  detailed_placement
  estimate_parasitics -placement
  set after [lmap group $groups { mean_arrival [lindex $group 1] }]
  set measured {}
  foreach mean $means new $after count $counts {
    if {$count > 0} { lappend measured [expr {($new - $mean) / $count}] }
  }
  set typical [lindex [lsort -real $measured] [expr {[llength $measured] / 2}]]
  set steps [lmap mean $means new $after count $counts {
    expr {$count > 2 ? ($new - $mean) / $count : $typical}
  }]
  set means $after
  utl::info FLW 991 [format "balance round %d: %d inverter pairs of %.3f ns, groups %.3f to %.3f ns" \
    $round $added $typical [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means]]
}

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------
# Each SRAM clock pin shares its gate level with its read-capture registers
# and so leads them by their leaf tree. It is delayed to lead them by
# sram_lead alone: the read takes most of the cycle and keeps the lead,
# while the addresses and data get back the rest.
set sram_lead 0.20
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach clock [$inst getITerms] {
    if {![string match *_CLK [[$clock getMTerm] getName]] || [$clock getNet] eq "NULL"} continue
    set clocks [lmap found [get_property [sta_pin $clock] clocks] { get_property $found name }]
    if {"core_clk" ni $clocks} continue
    set prefix [string index [[$clock getMTerm] getName] 0]
    set readers {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || ![string match ${prefix}_DOUT* [[$iterm getMTerm] getName]]} continue
      if {[$iterm getNet] eq "NULL"} continue
      foreach load [loads_of [$iterm getNet]] {
        set flop_clock [[$load getInst] findITerm CLK]
        if {[[$load getMTerm] getName] eq "D" && $flop_clock ne "NULL"} { lappend readers $flop_clock }
      }
    }
    if {![llength $readers]} continue
    set short [expr {[mean_arrival $readers] - $sram_lead - [mean_arrival [list $clock]]}]
    set pairs [expr {int($short / $typical + 0.5)}]
    if {$pairs > 0} { delay_pin $clock $pairs $pair_cell }
  }
}
detailed_placement
estimate_parasitics -placement
utl::info FLW 992 "$::clock_delay_count delay inverters on core_clk"

# ----------------------------------------------------------------------------
# scan_clk at the domain muxes
# ----------------------------------------------------------------------------
# In shift mode scan_clk passes each domain's clock mux, and the domain's own
# tree adds its insertion behind it: about 2.6 ns for core_clk, under 1 ns
# for fill_clk and wb_ref_clk, while scan_clk reaches the east muxes about
# 1.3 ns after the west one. The port registers must meet near their mean
# arrival, and the paths between domains, such as the pointer synchronizers
# and the write-back outputs, need hold. So the scan_clk input of each mux
# is delayed until its domain's registers meet the latest domain.
#
# A domain's shift-mode arrival is measured with a probe clock on the
# scan_clk port and the muxes switched to it for the measure, while the
# functional constraints stay loaded.
proc domain_mux {port} {
  foreach iterm [loads_of [[[ord::get_db_block] findBTerm $port] getNet]] {
    if {[[$iterm getMTerm] getName] eq "A0"} { return [$iterm getInst] }
  }
  utl::error FLW 993 "$port reaches no clock mux"
}

# Insertion at a register: the earlier of its rise and fall arrivals, which
# is the edge that follows the clock's own rise, through a falling-edge
# branch too
proc mean_insertion {iterms} {
  set times {}
  foreach iterm $iterms {
    set rise [get_property [sta_pin $iterm] arrival_max_rise]
    set fall [get_property [sta_pin $iterm] arrival_max_fall]
    if {$rise ne "" && $fall ne ""} { lappend times [expr {min($rise, $fall)}] }
  }
  if {![llength $times]} { return "" }
  expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

create_clock -name l2p_scan_probe -period 40 [get_ports scan_clk]
set_propagated_clock [get_clocks l2p_scan_probe]
set_case_analysis 1 [get_ports scan_mode]
set shift_arrivals {}
foreach port {core_clk fill_clk wb_ref_clk} {
  set mux [domain_mux $port]
  set registers [lmap pin [sinks_below [[$mux findITerm X] getNet]] {
    if {[[[$pin getInst] getMaster] isBlock]} continue
    set pin
  }]
  set arrival [mean_insertion $registers]
  if {$arrival eq ""} {
    utl::error FLW 994 "scan_clk reaches none of the registers behind the $port mux"
  }
  dict set shift_arrivals $port [list [$mux findITerm A1] $arrival]
}
set_case_analysis 0 [get_ports scan_mode]
delete_clock [get_clocks l2p_scan_probe]

set latest [tcl::mathfunc::max {*}[lmap {port entry} $shift_arrivals { lindex $entry 1 }]]
dict for {port entry} $shift_arrivals {
  lassign $entry scan_pin arrival
  set pairs [expr {int(($latest - $arrival) / $typical + 0.5)}]
  if {$pairs > 0} { delay_pin $scan_pin $pairs $pair_cell scan_clk_delay }
  utl::info FLW 995 [format "scan_clk to the %s registers %.3f ns, latest %.3f ns: %d inverter pairs" \
    $port $arrival $latest $pairs]
}
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Constraints against the tree
# ----------------------------------------------------------------------------
# Port delays count from the mean arrival at the registers, which the
# constraints find only once the tree is built and balanced.
set ::clock_tree_built 1
read_sdc $::env(L2P_FUNC_SDC)

# ----------------------------------------------------------------------------
# Forwarded write-back clock
# ----------------------------------------------------------------------------
# The data leave through clock-to-output and a port buffer, 0.54 to 0.68 ns at
# the slow corner, against 0.32 ns of the wrapper's delay cell. A second delay
# cell and a port buffer behind it put wb_clk_out amid the data's window at
# both corners. The wrapper's cell is freed for the one edit, and the new
# cells are kept from repair.
set delay_cell [[ord::get_db_block] findInst u_wb_engine.u_clock_out.u_cell]
$delay_cell setDoNotTouch 0
set port_buffer [insert_buffer -net wb_clk_out -buffer_cell sg13g2_buf_8 \
  -buffer_name wb_clk_out_port -net_name wb_clk_out_port]
set delay_net [get_full_name [get_nets -of_objects [get_pins u_wb_engine.u_clock_out.u_cell/X]]]
set second_delay [insert_buffer -net $delay_net -buffer_cell sg13g2_dlygate4sd2_1 \
  -buffer_name wb_clk_out_delay -net_name wb_clk_out_delay]
$delay_cell setDoNotTouch 1
set_dont_touch [list $port_buffer $second_delay]
foreach pin {u_wb_engine.u_clock_out.u_cell/X wb_clk_out_delay*/X wb_clk_out_port*/X} {
  set_dont_touch [get_nets -of_objects [get_pins $pin]]
}

estimate_parasitics -placement

report_clock_skew
report_worst_slack -max
report_worst_slack -min

# Setup and hold at both corners
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end

# ============================================================================
# place_repair.tcl : wire and setup repair on the placed design, ideal clocks
# ============================================================================
# Every signal port keeps the buffer that the flow put on it: the net
# between the port and its buffer is held, so that no later repair removes
# the buffer and leaves the port on logic. Clock ports and the test ports,
# which have trees of their own, are left out.
#
# The buffer stands at its pin. Global placement drew 314 of them more than
# 100 um towards their loads, up to 1.9 mm into the die, where the held net
# could take no repeater and no antenna repair (run 09).
set block [ord::get_db_block]
set core [$block getCoreArea]
set held 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" ||
      [$bterm getName] in {core_clk fill_clk wb_ref_clk scan_clk scan_en scan_mode}} continue
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} continue
  set buffer [[lindex $iterms 0] getInst]
  set master [$buffer getMaster]
  if {![string match sg13g2_buf_* [$master getName]]} continue
  $net setDoNotTouch 1
  incr held

  set pin [$bterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2 - [$master getWidth] / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2 - [$master getHeight] / 2}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
}
utl::info FLW 940 "$held port nets held with their buffers, which stand at their pins"
detailed_placement

# Long wires behind small drivers, which repair left alone while their slack
# held, lost up to 1.7 ns a stage at sign-off's maximum RC once routed
# (run 07). Wires are cut at 600 um, and slew and load keep 20% in hand.
estimate_parasitics -placement
repair_design -max_wire_length 600 -slew_margin 20 -cap_margin 20

repair_timing -setup -repair_tns 100 -setup_margin $::env(L2P_SETUP_MARGIN) -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -format end

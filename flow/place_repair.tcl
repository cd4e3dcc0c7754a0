# ============================================================================
# place_repair.tcl : wire and setup repair on the placed design, ideal clocks
# ============================================================================
# Every signal port keeps the buffer that the flow put on it: the net
# between the port and its buffer is held, so that no later repair removes
# the buffer and leaves the port on logic. Clock ports and the test ports,
# which have trees of their own, are left out.
set held 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" ||
      [$bterm getName] in {core_clk fill_clk wb_ref_clk scan_clk scan_en scan_mode}} continue
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} continue
  if {![string match sg13g2_buf_* [[[[lindex $iterms 0] getInst] getMaster] getName]]} continue
  $net setDoNotTouch 1
  incr held
}
utl::info FLW 940 "$held port nets held with their buffers"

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

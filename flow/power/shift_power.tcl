# ============================================================================
# shift_power.tcl : power in scan shift, from the shift simulation's activity
# ============================================================================
# An estimate: the final database at sign-off's power corner (typical
# libraries) with the kit's extraction at its nominal rules, and the
# activity of the scan shift simulation of the final netlist
# (tests/scan/l2p_scan_tb.sv, all chains shifting at scan_clk's 40 ns), which
# runs the cells without delays, so that glitches are not counted.
source [file join [file dirname [info script]] typical.tcl]
read_sdc $::env(L2P_ROOT)/constraints/l2p_shift.sdc
set_propagated_clock [all_clocks]
sta::redirect_string_begin
read_vcd -scope $::env(L2P_VCD_SCOPE) $::env(L2P_VCD)
set told [sta::redirect_string_end]
puts $told
if {![regexp {Annotated ([0-9]+) pin activities} $told -> annotated]} {
  puts "SHIFT POWER FAIL: the dump's annotation was not read"
  exit 1
}
# Every cell pin with a net should have its activity from the dump
set pins [llength [get_pins -hierarchical *]]
if {$annotated < 0.9 * $pins} {
  puts "SHIFT POWER FAIL: $annotated of $pins pins annotated from the dump"
  exit 1
}
report_power
set total [total_power_mw "SHIFT POWER"]
puts [format "SHIFT POWER estimate: %.3f mW at scan_clk's 40 ns, typical corner" $total]

# ============================================================================
# cts_repair.tcl : timing repair against the built clock tree
# ============================================================================
# Port delays count from the mean arrival at the registers, which the
# constraints find only once the tree is built and the clocks propagated.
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

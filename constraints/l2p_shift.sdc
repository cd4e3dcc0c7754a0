# ============================================================================
# l2p_shift.sdc : scan shift mode constraints of l2p_top
# ============================================================================
source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 1.200 [get_clocks scan_clk]
set_clock_uncertainty -hold  0.050 [get_clocks scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Shift mode: every clock mux passes scan_clk, and the reset synchronizers
# follow their pins, which the tester holds inactive.
set_case_analysis 1 [get_ports scan_mode]
# Shift mode: scan flops take SCD, and clock gates are held open.
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Environment
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# scan_clk: scan ports (west)
# ----------------------------------------------------------------------------
set scan_outside [at_mean_arrival scan_clk]
set_input_delay  {*}$scan_outside -max 10.0 [get_ports {scan_in[*]}]
set_input_delay  {*}$scan_outside -min  0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$scan_outside -max 10.0 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_outside -min  0.0 [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------------
# scan_clk: functional ports
# ----------------------------------------------------------------------------
# The tester drives and strobes every other port on scan_clk too. The resets
# reach the flops through the synchronizer bypass in this mode.
set tester_inputs [get_ports {cmd_valid cmd_type[*] cmd_lane_valid[*] cmd_data[*]
                              fill_data[*] fill_valid core_rst_n fill_rst_n wb_rst_n}]
set tester_outputs [get_ports {cmd_ready disp_* wb_data[*] wb_valid wb_clk_out}]
set_input_delay  {*}$scan_outside -max 10.0 $tester_inputs
set_input_delay  {*}$scan_outside -min  0.0 $tester_inputs
set_output_delay {*}$scan_outside -max 10.0 $tester_outputs
set_output_delay {*}$scan_outside -min  0.0 $tester_outputs

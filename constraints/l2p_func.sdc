# ============================================================================
# l2p_func.sdc : functional mode constraints of l2p_top
# ============================================================================
source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name core_clk   -period 7.692 [get_ports core_clk]
create_clock -name fill_clk   -period 10.0  [get_ports fill_clk]
create_clock -name wb_ref_clk -period 10.0  [get_ports wb_ref_clk]

# Forwarded write-back clock, taken at the output pin
create_generated_clock -name wb_clk_out -source [get_ports wb_ref_clk] -divide_by 1 \
  -combinational [get_ports wb_clk_out]

set_clock_uncertainty -setup 0.231 [get_clocks core_clk]
set_clock_uncertainty -hold  0.050 [get_clocks core_clk]
set_clock_uncertainty -setup 0.300 [get_clocks {fill_clk wb_ref_clk wb_clk_out}]
set_clock_uncertainty -hold  0.050 [get_clocks {fill_clk wb_ref_clk wb_clk_out}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Functional mode: the clock muxes pass the functional clocks.
set_case_analysis 0 [get_ports scan_mode]
# Functional mode: scan flops take D, and clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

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
# core_clk: command block (west) and read dispatcher (east)
# ----------------------------------------------------------------------------
set core_outside [at_mean_arrival core_clk]
set cmd_inputs [get_ports {cmd_valid cmd_type[*] cmd_lane_valid[*] cmd_data[*]}]
set disp_outputs [get_ports {disp_valid[*] disp_tag[*] disp_ppa[*] disp_status[*]
                             disp_fetch_valid disp_fetch_segment[*]}]

set_input_delay  {*}$core_outside -max 3.5 $cmd_inputs
set_input_delay  {*}$core_outside -min 0.0 $cmd_inputs
set_output_delay {*}$core_outside -max 3.8 [get_ports cmd_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports cmd_ready]
set_output_delay {*}$core_outside -max 3.1 $disp_outputs
set_output_delay {*}$core_outside -min 0.0 $disp_outputs

# ----------------------------------------------------------------------------
# fill_clk: flash PHY fill (east)
# ----------------------------------------------------------------------------
# Edge-aligned at the pins, each bit within 0.6 ns of the rising edge; the
# falling-edge capture flops see half a period.
set fill_inputs [get_ports {fill_data[*] fill_valid}]
set_input_delay -clock fill_clk -max  0.6 $fill_inputs
set_input_delay -clock fill_clk -min -0.6 $fill_inputs

# ----------------------------------------------------------------------------
# wb_clk_out: flash PHY write-back (east)
# ----------------------------------------------------------------------------
set wb_outputs [get_ports {wb_data[*] wb_valid}]
set_output_delay -clock wb_clk_out -max -0.5 $wb_outputs
set_output_delay -clock wb_clk_out -min  0.5 $wb_outputs

# Data and forwarded clock leave on the same wb_ref_clk edge, so setup is
# checked against that edge and not the next one.
set_multicycle_path 0 -setup -to $wb_outputs
# Hold is checked against the same edge too, so data may lead wb_clk_out by
# the hold window.
set_multicycle_path -1 -hold -to $wb_outputs

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------
# The chains hold still in this mode and the shift constraints time them.
# Bound the scan pins' wires to one core period all the same, so that no
# path from or to them goes untimed.
set_max_delay 7.692 -ignore_clock_latency -from [get_ports {scan_in[*]}]
# Hold has no meaning for a pin that holds still.
set_false_path -hold -from [get_ports {scan_in[*]}]
# The same bound for the chain ends.
set_max_delay 7.692 -ignore_clock_latency -to [get_ports {scan_out[*]}]
# Hold has no meaning for a pin that holds still.
set_false_path -hold -to [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
set reset_inputs [get_ports {core_rst_n fill_rst_n wb_rst_n}]
# The reset pins are asynchronous and reach only the first stage of their
# reset synchronizers. Bound the wire to one core period.
set_max_delay 7.692 -ignore_clock_latency -from $reset_inputs
# Hold has no meaning for an asynchronous edge.
set_false_path -hold -from $reset_inputs

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------
proc sync_first_stages {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -data_pins] {
    if {[string match {*.meta*/D} [get_full_name $pin]]} { lappend pins $pin }
  }
  return $pins
}
set core_sync_first [sync_first_stages core_clk]
set side_sync_first [concat [sync_first_stages fill_clk] [sync_first_stages wb_ref_clk]]

# Gray-coded ring pointers cross into the first stage of two-flop
# synchronizers. Bound each bit at the shorter period of the two clocks, so
# that the bits of a pointer stay within one capture cycle of each other.
set_max_delay 7.692 -ignore_clock_latency -from [get_clocks {fill_clk wb_ref_clk}] -to $core_sync_first
# Hold has no meaning between unrelated clocks.
set_false_path -hold -from [get_clocks {fill_clk wb_ref_clk}] -to $core_sync_first
# The same bound for pointers from the core into the PHY-side domains.
set_max_delay 7.692 -ignore_clock_latency -from [get_clocks core_clk] -to $side_sync_first
# Hold has no meaning between unrelated clocks.
set_false_path -hold -from [get_clocks core_clk] -to $side_sync_first

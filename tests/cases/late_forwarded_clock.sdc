# ============================================================================
# late_forwarded_clock.sdc : functional constraints, wb_clk_out 2 ns late
# ============================================================================
source constraints/l2p_func.sdc

set_clock_latency 2.0 [get_clocks wb_clk_out]

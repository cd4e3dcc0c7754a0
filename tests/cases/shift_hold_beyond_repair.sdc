# ============================================================================
# shift_hold_beyond_repair.sdc : shift mode with hold out of repair's reach
# ============================================================================
source $::env(L2P_ROOT)/constraints/l2p_shift.sdc

# Every port path misses hold by about 1 ns, and no cell or net may change
set_clock_uncertainty -hold 1.0 [get_clocks scan_clk]
set_dont_touch [get_cells *]
set_dont_touch [get_nets *]

# ============================================================================
# route.mk : routing settings of l2p_top
# ============================================================================
# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------
# Layer adjustments are set in flow/route_layers.tcl, after placement, so
# that the placer keeps the floorplan's.
export PRE_GLOBAL_ROUTE_TCL = $(L2P_ROOT)/flow/route_layers.tcl

# Antenna repair after global routing
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# ----------------------------------------------------------------------------
# Detailed routing and fill
# ----------------------------------------------------------------------------
# Plain fill cells: the kit's decap cells break M1.b
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# Global routing may end with a few hundred gcell edges over, in the
# channels of the middle strips, which detailed routing resolves
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion

# Detailed routing is bounded, so that a route that does not converge stops
export DETAILED_ROUTE_END_ITERATION = 24

# Antennas left after detailed routing are repaired with diodes, each round
# followed by another detailed route
export MAX_REPAIR_ANTENNAS_ITER_DRT = 2

# ----------------------------------------------------------------------------
# Timing repair of the routed layout
# ----------------------------------------------------------------------------
# The fill step repairs setup and hold against the routed wires, extracted
# with the kit's rules and scaled to sign-off's corners (flow/eco.tcl)
export POST_DENSITY_FILL_TCL = $(L2P_ROOT)/flow/eco.tcl
export L2P_RCX_RULES        = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
export L2P_ECO_SETUP_MARGIN = 0.15
export L2P_ECO_HOLD_MARGIN  = 0.05
export L2P_SHIFT_SDC        = $(L2P_ROOT)/constraints/l2p_shift.sdc
export L2P_ECO_SHIFT_HOLD_MARGIN = 0.0
export L2P_ECO_ROUNDS       = 4
# The fill step clears the routing settings, so the ECO takes its own copies
export L2P_ECO_ROUTE_ITERATIONS = $(DETAILED_ROUTE_END_ITERATION)
export L2P_ECO_ANTENNA_ROUNDS   = $(MAX_REPAIR_ANTENNAS_ITER_DRT)
export L2P_ECO_FILL_CELLS       = $(FILL_CELLS)


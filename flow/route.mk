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

# The first full pass routes with the congestion that the floorplan leaves,
# so that the detailed router and sign-off show where it lies
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
export DETAILED_ROUTE_END_ITERATION = 5

# Antennas are repaired after global routing only, since each round after
# detailed routing routes the whole block again
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

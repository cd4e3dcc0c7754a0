# ============================================================================
# clock.mk : clock tree settings of l2p_top
# ============================================================================
# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# CTS_ARGS replaces the stock flags, so the fanout limit of 8 is repeated as a
# cluster size. The skew bound leaves 0.1 ns of the 0.6 ns target to routing.
# Clock nets keep the default rule, since repair after the tree is known to
# stop on ruled clock nets (ODB-0445).
export CTS_ARGS = -sink_clustering_size 8 -max_skew 0.5 -apply_ndr none

# Timing is repaired in flow/cts_repair.tcl, after the constraints are read
# again against the built tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(L2P_ROOT)/flow/cts_repair.tcl

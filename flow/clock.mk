# ============================================================================
# clock.mk : clock tree settings of l2p_top
# ============================================================================
# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The trunk along band M, its taps and the fill_clk lane inverters are built
# before the tree (flow/clock_trees.tcl), which adds the tap and gate nets to
# CTS_ARGS as -clk_nets. CTS_ARGS replaces the stock flags, so the fanout
# limit of 8 is repeated as a cluster size. The taps are balanced against
# each other after the tree (flow/cts_repair.tcl), so the builder's skew
# bound is 0, which also keeps repair from reshaping the balanced tree.
# Clock nets keep the default rule, since repair after the tree is known to
# stop on ruled clock nets (ODB-0445).
export PRE_CTS_TCL = $(L2P_ROOT)/flow/clock_trees.tcl
export CTS_ARGS = -sink_clustering_size 8 -max_skew 0 -apply_ndr none

# Timing is repaired in flow/cts_repair.tcl, after the constraints are read
# again against the built tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(L2P_ROOT)/flow/cts_repair.tcl

# ============================================================================
# place_repair.tcl : setup repair on the placed design, ideal clocks
# ============================================================================
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -setup_margin $::env(L2P_SETUP_MARGIN) -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -format end

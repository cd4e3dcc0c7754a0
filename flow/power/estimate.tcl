# ============================================================================
# estimate.tcl : power of a database by the timer's groups, for comparison
# ============================================================================
# The typical corner of sign-off's power check, the database's own
# extraction at the kit's nominal rules, and a sign-off run's workload
# activity (flow/power/activity.py). The timer's figures differ from
# sign-off's (registers read about 26 mW lower on release 1.1, run 15), so
# only differences between databases estimated alike are used.
source [file join [file dirname [info script]] typical.tcl]
read_sdc $::env(L2P_ROOT)/constraints/l2p_func.sdc
set_propagated_clock [all_clocks]
source $::env(L2P_ACTIVITY)
report_power
set total [total_power_mw "ESTIMATE"]
puts [format "ESTIMATE %s: %.3f mW" $::env(L2P_DB) $total]

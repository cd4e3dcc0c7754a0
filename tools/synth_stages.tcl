# ============================================================================
# synth_stages.tcl : the synthesis run again, keeping its stages
# ============================================================================
# Arguments: FILE_LIST SDC NETLIST STAT THREADS STAGES

# The flow's own script runs unchanged, with -stages added to its synthesize,
# so that the stages guide the equivalence check of the same netlist.
set stages [lindex $argv 5]
set argv [lrange $argv 0 4]

rename synthesize synthesize_flow
proc synthesize {args} {
  synthesize_flow -stages $::stages {*}$args
}

source [file join [file dirname [info script]] synth.tcl]

# ============================================================================
# load.tcl : one corner of a layout database for the reports
# ============================================================================
set platform $::env(PLATFORM_DIR)
set corner $::env(L2P_CORNER)
set run_name $::env(L2P_RUN)
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}

# Libraries of the corner
# One corner is loaded at a time, so that a generated clock takes its latency
# from the same corner as the data.
switch $corner {
  slow { set stdcell_lib sg13g2_stdcell_slow_1p08V_125C.lib; set sram_corner slow_1p08V_125C }
  fast { set stdcell_lib sg13g2_stdcell_fast_1p32V_m40C.lib; set sram_corner fast_1p32V_m55C }
  default { error "unknown corner $corner" }
}
define_corners $corner
read_liberty $platform/lib/$stdcell_lib
foreach macro $macros {
  read_liberty $sram_lib/${macro}_$sram_corner.lib
}

# Database
read_db $::env(L2P_DB)

# Parasitics
# The flow's own wire values and via resistances, for the estimates and
# the extraction
source [file join [file dirname [info script]] .. layer_rc.tcl]
set parasitics $::env(L2P_PARASITICS)
switch -glob $parasitics {
  placement { estimate_parasitics -placement }
  global    { estimate_parasitics -global_routing }
  extracted -
  scaled:*  {
    # Extracted with the kit's rules, and read back from a SPEF so that the
    # coupling capacitance counts as at sign-off, with the capacitance
    # scaled to sign-off's corner for scaled:FILE
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
    if {$parasitics eq "extracted"} {
      set spef [file join [file dirname $::env(L2P_DB)] l2p_report_$corner]
      set scale 1.0
    } else {
      set spef [string range $parasitics 7 end]
      set scale [dict get {slow 1.12 fast 0.88} $corner]
    }
    write_spef $spef.$corner.nominal
    exec python3 [file join [file dirname [info script]] .. scale_spef.py] $scale $spef.$corner.nominal $spef.$corner
    read_spef $spef.$corner
  }
  spef:*    { read_spef [string range $parasitics 5 end] }
  default   { error "unknown parasitics $parasitics" }
}

# Constraints
# Read after the parasitics, so that the port budgets follow the clock
# arrivals of the wires
set ::clock_tree_built [expr {$::env(L2P_CLOCKS) eq "propagated"}]
read_sdc $::env(L2P_SDC)

# Figures
set failures 0
set figures {}

set missed {}

proc figure {name value limit passed} {
  global failures figures corner missed
  if {!$passed} {
    incr failures
    if {[string is double -strict $value]} { lappend missed $value }
  }
  lappend figures [format "%-34s %-6s %10s %12s  %s" $name $corner $value $limit [expr {$passed ? "pass" : "FAIL"}]]
}

# Copy of the report, where L2P_REPORT_FILE names a file
if {[info exists ::env(L2P_REPORT_FILE)]} {
  source [file join [file dirname [info script]] .. handoff report_file.tcl]
}

proc begin_report {title} {
  global run_name corner parasitics
  puts "== $title"
  puts "run: $run_name"
  puts "database: $::env(L2P_DB)"
  puts "corner: $corner, clocks: $::env(L2P_CLOCKS), parasitics: $parasitics"
  puts ""
}

# A miss stays open, and the report passes, only where signoff/pending
# lists it under the report's key (L2P_PENDING_KEY) with the missed figures.
# A figure that could not be read always fails.
proc pending_row {} {
  if {![info exists ::env(L2P_PENDING_KEY)]} { return "" }
  set path [file join [file dirname [info script]] .. .. signoff pending]
  if {[info exists ::env(L2P_PENDING_FILE)]} { set path $::env(L2P_PENDING_FILE) }
  set handle [open $path]
  set text [read $handle]
  close $handle
  foreach line [split $text \n] {
    if {[lindex $line 0] eq $::env(L2P_PENDING_KEY)} { return $line }
  }
  return ""
}

proc finish {} {
  global failures figures missed
  puts ""
  puts [format "%-34s %-6s %10s %12s  %s" figure corner value limit result]
  foreach line $figures { puts $line }
  if {$failures} {
    set row [pending_row]
    set listed [expr {$row ne "" && [llength $missed] == $failures}]
    foreach value $missed {
      if {[string first $value $row] < 0} { set listed 0 }
    }
    if {$listed} {
      puts "REPORT OPEN: $failures figures miss their targets, listed in signoff/pending under $::env(L2P_PENDING_KEY)"
      return
    }
    puts "REPORT FAIL: $failures figures miss their targets or could not be read"
    exit 1
  }
  puts "REPORT PASS"
}

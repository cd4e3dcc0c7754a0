# ============================================================================
# keep_cells.tcl : hold the wrappers' own cells as instantiated
# ============================================================================
# Buffer removal would otherwise take the delay cell of the forwarded clock,
# and repair would resize the clock muxes and gates. The wrappers name their
# one cell u_cell.
set kept 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match *.u_cell [$inst getName]]} {
    $inst setDoNotTouch 1
    incr kept
  }
}
utl::info FLW 920 "$kept wrapper cells kept as instantiated"

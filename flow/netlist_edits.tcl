# ============================================================================
# netlist_edits.tcl : database edits shared by the tree scripts
# ============================================================================
# The wrappers' kept cells are freed for the one change of net
proc reconnect {iterm net} {
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $kept
}

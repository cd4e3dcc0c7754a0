# ============================================================================
# floorplan.tcl : outline check and scan flop swap after the floorplan
# ============================================================================
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Starting utilization
# ----------------------------------------------------------------------------
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
utl::info FLW 930 [format "core %.0f um2, cells %.0f um2, macros %.0f um2, utilization %.1f%% against %s%%" \
  $core_area $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / $core_area}] \
  $::env(L2P_START_UTILIZATION)]

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
# Scan flops go in now, ahead of the power grid, after which the kit's scan
# replacement is known to crash.
source $::env(L2P_ROOT)/flow/scan_swap.tcl

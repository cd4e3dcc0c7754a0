# ============================================================================
# changes.tcl : cells and routed nets of a database, for flow/eco1/changes.py
# ============================================================================
# Writes ECO1_TABLE with the database units per micron, a line for each cell (name, master, location,
# status) and each signal net with wires (name, routed length and box, in
# database units).
read_db $::env(ECO1_DB)
set block [ord::get_db_block]
set handle [open $::env(ECO1_TABLE) w]
puts $handle [list units [$block getDbUnitsPerMicron]]
foreach inst [$block getInsts] {
  puts $handle [list cell [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set box [$wire getBBox]
  set extent [expr {$box eq "NULL" ? {} : [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]}]
  puts $handle [list net [$net getName] [$wire getLength] {*}$extent]
}
close $handle

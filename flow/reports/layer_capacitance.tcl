# ============================================================================
# layer_capacitance.tcl : routed length per layer and extracted capacitance
# ============================================================================
source [file join [file dirname [info script]] load.tcl]
begin_report "Routed length per layer against extracted capacitance"

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set scene [sta::cmd_scene]
set layers {Metal2 Metal3 Metal4 Metal5}

# One line a signal net of 100 um or more: length on each layer in um, vias,
# and the wire capacitance in F
set table [open $::env(L2P_TABLE) w]
puts $table "# net_length_um [join $layers " "] vias wire_capacitance_f"
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
set nets 0
foreach db_net [$block getNets] {
  if {[$db_net getSigType] ne "SIGNAL"} continue
  set wire [$db_net getWire]
  if {$wire eq "NULL" || [$wire getLength] < 100 * $micron} continue
  set net [get_nets -quiet [$db_net getName]]
  if {$net eq ""} continue

  set lengths {}
  set vias 0
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      incr vias
      continue
    }
    dict incr lengths [[$shape getTechLayer] getName] [expr {max([$shape getDX], [$shape getDY])}]
  }
  set row [list [expr {[$wire getLength] / double($micron)}]]
  foreach layer $layers {
    lappend row [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] / double($micron) : 0}]
  }
  lappend row $vias [$net wire_capacitance $scene max]
  puts $table [join $row " "]
  incr nets
}
close $table

figure "nets of 100 um or more" $nets "> 1000" [expr {$nets > 1000}]
finish

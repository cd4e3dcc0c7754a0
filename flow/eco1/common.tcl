# ============================================================================
# common.tcl : database and lists shared by the ECO steps
# ============================================================================
# Each step reads the database of the step before, with two lists beside
# it: the cells that the ECO added (NAME.cells) and the nets whose pins
# changed since the last route (NAME.nets).
set block_input  $::env(ECO1_INPUT)
set block_output $::env(ECO1_OUTPUT)

proc read_list {path} {
  if {![file exists $path]} { return {} }
  set handle [open $path]
  set items [split [string trim [read $handle]] "\n"]
  close $handle
  lsearch -all -inline -not -exact $items ""
}

proc write_list {path items} {
  set handle [open $path w]
  foreach item [lsort -unique $items] { puts $handle $item }
  close $handle
}

proc mark_net {net} {
  global changed_nets
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend changed_nets [$net getName] }
}

proc mark_cell {inst} {
  global new_cells
  lappend new_cells [$inst getName]
  foreach iterm [$inst getITerms] { mark_net [$iterm getNet] }
}

proc save {} {
  global block_output new_cells changed_nets
  set stem [file rootname $block_output]
  set block [ord::get_db_block]
  write_list $stem.cells [lmap name $new_cells { if {[$block findInst $name] ne "NULL"} { set name } else continue }]
  write_list $stem.nets [lmap name $changed_nets { if {[$block findNet $name] ne "NULL"} { set name } else continue }]
  write_db $block_output
}

proc microns {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# Input pins on a net, diodes aside
proc loads_of {net} {
  lmap iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} { set iterm } else continue
  }
}

# Violations in the router's report of its last iteration
proc route_violations {report} {
  if {![file exists $report]} { return 0 }
  set handle [open $report]
  set count [regexp -all -line {^violation type} [read $handle]]
  close $handle
  return $count
}

# Nets named at the markers of the router's report
proc violation_nets {report} {
  set handle [open $report]
  set names {}
  foreach line [split [read $handle] "\n"] {
    if {![regexp {^\s*srcs:(.*)$} $line - sources]} continue
    foreach source [split [string trim $sources]] {
      if {[string match net:* $source]} { lappend names [string range $source 4 end] }
    }
  }
  close $handle
  lsort -unique $names
}

# Detailed routing of what changed. A call that ends with violations left
# is followed by up to four more, each going on from the wires of the last,
# as the router's own message advises. From the third on, the nets at the
# markers first lose their wires and get new global routes: in run 13's
# trials two markers stood through three calls of 64 rounds.
proc route_details {report} {
  set block [ord::get_db_block]
  for {set call 1} {$call <= 5} {incr call} {
    detailed_route -output_drc $report -droute_end_iter $::env(ECO1_ROUTE_ITERATIONS) -verbose 1
    set markers [route_violations $report]
    utl::info ECO 404 "detailed route call $call ends with $markers violations"
    if {!$markers || $call == 5} break
    if {$call >= 2} {
      global_route -start_incremental
      set count 0
      foreach name [violation_nets $report] {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        incr count
      }
      global_route -end_incremental
      utl::info ECO 405 "$count nets at the markers routed again from new global routes"
    }
  }
  return $markers
}

# Repair works on the ECO's cells alone: every other cell is kept, as are
# the cells in kept and every net that reaches no cell in new (both dicts
# keyed by name). Returns the nets so kept, for free_release.
proc keep_release {new kept} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    $inst setDoNotTouch [expr {![dict exists $new $name] || [dict exists $kept $name]}]
  }
  set kept_nets {}
  foreach net [$block getNets] {
    if {[$net isDoNotTouch] || [$net isSpecial]} continue
    set reaches 0
    foreach iterm [$net getITerms] {
      if {[dict exists $new [[$iterm getInst] getName]]} {
        set reaches 1
        break
      }
    }
    if {$reaches} continue
    $net setDoNotTouch 1
    lappend kept_nets $net
  }
  return $kept_nets
}

# Cells keep their own marks again, and the nets that keep_release kept are
# free
proc free_release {kept kept_nets} {
  foreach inst [[ord::get_db_block] getInsts] { $inst setDoNotTouch [dict exists $kept [$inst getName]] }
  foreach net $kept_nets { $net setDoNotTouch 0 }
}

# Libraries of both corners, for the steps that time the layout
proc load_corners {} {
  set platform $::env(PLATFORM_DIR)
  set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
  define_corners slow fast
  read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
  foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
    read_liberty -corner slow $sram_lib/${macro}_slow_1p08V_125C.lib
    read_liberty -corner fast $sram_lib/${macro}_fast_1p32V_m55C.lib
  }
}

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------
# A step that times the layout sets timed before it sources this file, so
# that the libraries come before the database.
if {[info exists timed] && $timed} { load_corners }
read_db $block_input
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set stem [file rootname $block_input]
set new_cells [read_list $stem.cells]
set changed_nets [read_list $stem.nets]

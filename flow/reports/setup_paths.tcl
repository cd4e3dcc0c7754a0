# ============================================================================
# setup_paths.tcl : worst setup paths by unit, wire and layer
# ============================================================================
source [file join [file dirname [info script]] load.tcl]
begin_report "Worst setup paths by class"

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set count [expr {[info exists ::env(L2P_PATH_COUNT)] ? $::env(L2P_PATH_COUNT) : 10}]

# Unit of an instance: its first level of hierarchy, or the top's own cells
proc unit_of {name} {
  set first [lindex [split [string map {"\\" ""} $name] .] 0]
  if {[string match u_* $first]} { return $first }
  return top
}

# Cells that repair put in carry the repair's names, not the netlist's
proc added_by_repair {name} {
  return [regexp {^(rebuffer|remap|split|clone|gate_clone|hold|wire|max_length|max_cap|max_slew|fanout|place|input|output|load_slew|eco)[0-9_]} $name]
}

# Routed length of a net on each layer, in um
proc layer_lengths {net} {
  global micron
  set lengths {}
  set wire [$net getWire]
  if {$wire eq "NULL"} { return $lengths }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} continue
    set length [expr {max([$shape getDX], [$shape getDY]) / double($micron)}]
    dict incr lengths [[$shape getTechLayer] getName] [expr {int(round($length))}]
  }
  return $lengths
}

puts [format "%-3s %8s  %-16s %-16s %7s %11s %5s %5s  %s" # slack launch capture wire_um x_span_um cells added layers_um]
set number 0
# The worst of every path group, then the worst of those
set path_ends [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
set path_ends [lsort -command {apply {{a b} { expr {[$a slack] < [$b slack] ? -1 : 1} }}} $path_ends]
foreach path_end [lrange $path_ends 0 [expr {$count - 1}]] {
  incr number
  set path [$path_end path]
  set launch [get_full_name [$path_end startpoint]]
  set capture [get_full_name [$path_end endpoint]]
  set cells 0
  set added 0
  set wire 0
  set layers {}
  set seen {}
  set passed_launch 0
  set xs {}
  # The pins run from the endpoint back to the startpoint and on into the
  # clock tree, which is left out
  foreach pin [$path pins] {
    if {$passed_launch} break
    set passed_launch [expr {[get_full_name $pin] eq $launch}]
    set instance [$pin instance]
    if {$instance ne "NULL" && [$pin is_driver]} {
      set name [get_full_name $instance]
      incr cells
      if {[added_by_repair $name]} { incr added }
      set db_instance [$block findInst $name]
      if {$db_instance ne "NULL"} { lappend xs [expr {[lindex [$db_instance getLocation] 0] / double($micron)}] }
    }
    set net [$pin net]
    if {$net eq "NULL"} continue
    set net_name [get_full_name $net]
    if {[dict exists $seen $net_name]} continue
    dict set seen $net_name 1
    set db_net [$block findNet $net_name]
    if {$db_net eq "NULL"} continue
    dict for {layer length} [layer_lengths $db_net] {
      dict incr layers $layer $length
      incr wire $length
    }
  }
  set layer_text [join [lmap {layer length} [lsort -stride 2 -index 0 $layers] { format "%s:%d" $layer $length }] " "]
  set span [expr {[llength $xs] ? [format "%.0f-%.0f" [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]] : "-"}]
  puts [format "%-3d %8.3f  %-16s %-16s %7d %11s %5d %5d  %s" $number [expr {[$path_end slack] * 1e9}] \
    [unit_of $launch] [unit_of $capture] $wire $span $cells $added $layer_text]
  puts [format "    %s -> %s" $launch $capture]
}
figure "setup paths listed" $number "$count" [expr {$number > 0}]
finish

# ============================================================================
# clock.tcl : core_clk leaves of ECO 3 within the insertion target
# ============================================================================
# The insertion target of core_clk holds with the constraints' late
# derate. While the latest register clock pin is past ECO3_INSERTION, a
# cell on its clock path grows a size in place. Release 1.2's leaves are a
# quarter of release 1.1's drive (ECO 2), and its latest sinks hang on a
# few leaves and on the delay chains that balance the taps.
set timed 1
source $::env(L2P_ROOT)/flow/eco1/common.tcl
source $::env(L2P_ROOT)/flow/eco2/timing.tcl
source $::env(L2P_ROOT)/flow/eco2/sizes.tcl

set folder [file dirname $block_output]
extract_corners $folder
read_modes $folder
timing_state "routed edit"
core_clk_latency "routed edit"
index_rows

set limit $::env(ECO3_INSERTION)
# The latest core_clk sink on either edge, with the derates, as {ns pin}
# from the timer's latency report
proc latest_sink {} {
  sta::redirect_string_begin
  report_clock_latency -clock core_clk -digits 3
  set text [sta::redirect_string_end]
  set latest {}
  foreach line [split $text \n] {
    if {![regexp {^\s{8,}(-?[0-9.]+) network latency (\S+)$} $line -> value pin]} continue
    if {![llength $latest] || $value > [lindex $latest 0]} { set latest [list $value $pin] }
  }
  if {![llength $latest]} { utl::error ECO 936 "no latest core_clk sink read" }
  return $latest
}

# Cells on the clock path of a register pin, from its leaf up to the tap:
# inverters and buffers, the delay chains that balance the taps included
proc clock_path {pin} {
  set cells {}
  set name [driver_of $pin]
  while {$name ne "" && [llength $cells] < 16} {
    set inst [[ord::get_db_block] findInst $name]
    if {![regexp {^sg13g2_(inv|buf)_[0-9]+$} [[$inst getMaster] getName]]} break
    lappend cells $inst
    set name [driver_of "$name/A"]
  }
  return $cells
}

# One size up, where it fits in place, or one size down
proc next_size {inst step} {
  if {![regexp {^(sg13g2_(?:inv|buf))_([0-9]+)$} [[$inst getMaster] getName] -> kind size]} { return "" }
  set size [expr {$step > 0 ? $size * 2 : $size / 2}]
  set master [[ord::get_db] findMaster ${kind}_$size]
  if {$size < 1 || $master eq "NULL"} { return "" }
  if {$step > 0 && ![room_for $inst [$master getWidth]]} { return "" }
  $master getName
}

# Trials on the latest sink's path, from its leaf up: each cell one size
# up, and each of its neighbours on the same input net one size down,
# which lightens their common driver. The first trial that brings the
# latest sink of the whole tree earlier, or makes another sink, no later,
# the latest, is kept and the others are undone, since a larger cell loads
# its driver and may delay its neighbours more than itself.
proc trials {pin} {
  set list {}
  foreach inst [clock_path $pin] {
    lappend list [list $inst 1]
    foreach iterm [loads_of [[$inst findITerm A] getNet]] {
      set other [$iterm getInst]
      if {$other ne $inst && [regexp {^sg13g2_(inv|buf)_} [[$other getMaster] getName]]} { lappend list [list $other -1] }
    }
  }
  return $list
}

set grown {}
for {set round 1} {$round <= 24} {incr round} {
  lassign [latest_sink] value pin
  if {$value <= $limit} break
  set kept ""
  foreach trial [trials $pin] {
    lassign $trial inst step
    set master [next_size $inst $step]
    if {$master eq ""} continue
    set old [[$inst getMaster] getName]
    resize $inst $master
    lassign [latest_sink] now now_pin
    if {$now < $value - 0.0001 || ($now_pin ne $pin && $now <= $value)} {
      set kept $inst
      break
    }
    resize $inst $old
  }
  if {$kept eq ""} { utl::error ECO 930 [format "no cell on the clock path of %s brings it earlier than %.3f ns" $pin $value] }
  foreach iterm [$kept getITerms] { mark_net [$iterm getNet] }
  lappend grown [$kept getName]
  utl::info ECO 935 [format "round %d: %s at %.3f ns, %s resized to %s, latest sink now %.3f ns" $round $pin $value \
    [$kept getName] [[$kept getMaster] getName] [lindex [latest_sink] 0]]
  index_rows
}
if {[lindex [latest_sink] 0] > $limit} { utl::error ECO 933 "the latest core_clk sink is still past $limit ns" }
write_list [file rootname $block_output].resized [lsort -unique $grown]
timing_state "grown leaves, before their route"
core_clk_latency "grown leaves, before their route"

# The grown leaves' nets are routed again, as ECO 2 routes its resized cells
route_layers
utl::info ECO 934 "[route_nets [nets_of [lsort -unique $grown]]] nets routed again"
set changed_nets {}
save

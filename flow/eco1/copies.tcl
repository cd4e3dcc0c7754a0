# ============================================================================
# copies.tcl : whole copies of unchanged cones, after the ECO's placement
# ============================================================================
# The patched synthesis built some cones whose function did not change from
# other gates than the release's (eco/l2p_eco1_whole.txt). Their whole
# copies replace the release's gates one for one in function, so they are
# added once the ECO's own cells are placed and repaired, and stand where
# their pins gather, with every other cell locked. The placement and the
# clock and scan step before them then do not depend on them.
source [file join [file dirname [info script]] common.tcl]

set before {}
foreach name $new_cells { dict set before $name 1 }
set cone_file $::env(ECO1_COPIES)
source [file join [file dirname [info script]] cone_list.tcl]

set new_insts {}
foreach name [lsort -unique $new_cells] {
  if {[dict exists $before $name]} continue
  set inst [$block findInst $name]
  if {$inst ne "NULL"} { lappend new_insts $inst }
}
foreach name $removed {
  if {[dict exists $before $name]} { utl::error ECO 351 "$name, a cell of the ECO, was swept out" }
}
set is_new {}
foreach inst $new_insts { dict set is_new $inst 1 }
set places {}
source [file join [file dirname [info script]] settle.tcl]
settle {}
put_at_places
set unplaced [llength [lmap inst $new_insts { if {[dict exists $places $inst]} continue; set inst }]]
if {$unplaced} { utl::error ECO 352 "$unplaced cells of whole copies connect to nothing placed" }

# Legalization with every other cell locked
set held [lock_others]
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
check_placement

utl::info ECO 350 [format "%d cells of whole copies placed, %.1f um at most from their start places; %d release cells removed" \
  [llength $new_insts] [largest_move] [llength $removed]]
save

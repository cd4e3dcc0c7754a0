# ============================================================================
# cone_list.tcl : a cone list applied to the database
# ============================================================================
# Sourced by cones.tcl and copies.tcl after common.tcl, with cone_file set
# to the list: new registers and gates, changed inputs, points of change,
# removed registers, and the gates left without loads swept out. The cells
# that it removes are listed in NAME.removed beside the step's database.

# Scan twins, as flow/scan_swap.tcl swaps them
set twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

# Nets named in the cone list
proc cone_net {reference} {
  set block [ord::get_db_block]
  lassign $reference kind name pin
  switch $kind {
    new {
      set net [$block findNet $name]
      if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
      return $net
    }
    pin {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} { utl::error ECO 101 "cone input $name is not in the database" }
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} { utl::error ECO 102 "cone input $name has no pin $pin" }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "eco1_[regsub -all {[^A-Za-z0-9]+} $name _]_$pin"]
        $iterm connect $net
        mark_net $net
      }
      return $net
    }
    port {
      # An input port reaches the core through its buffer
      set net [[$block findBTerm $name] getNet]
      set loads [loads_of $net]
      if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        return [[output_iterm [[lindex $loads 0] getInst]] getNet]
      }
      return $net
    }
  }
  utl::error ECO 103 "unknown cone input $reference"
}

proc attach {iterm net} {
  mark_net [$iterm getNet]
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  $iterm connect $net
  mark_net $net
}

set handle [open $cone_file]
set cone_lines [split [read $handle] "\n"]
close $handle

# ----------------------------------------------------------------------------
# New registers and gates
# ----------------------------------------------------------------------------
set registers {}
set gates 0
foreach line $cone_lines {
  switch [lindex $line 0] {
    register {
      lassign $line - name master
      if {![dict exists $twins $master]} { utl::error ECO 104 "$name: $master has no scan twin" }
      set name [string map {[ \\[ ] \\]} $name]
      set inst [odb::dbInst_create $block [$db findMaster [dict get $twins $master]] $name]
      set q_net [odb::dbNet_create $block [regsub {\$_[A-Z0-9_]+_$} $name ""]]
      if {$q_net eq "NULL"} { set q_net [odb::dbNet_create $block "${name}_q"] }
      [$inst findITerm Q] connect $q_net
      lappend registers $inst
      mark_cell $inst
    }
    gate {
      set name [lindex $line 1]
      set inst [odb::dbInst_create $block [$db findMaster [lindex $line 2]] $name]
      if {$inst eq "NULL"} { utl::error ECO 105 "cannot create $name ([lindex $line 2])" }
      foreach {pin reference} [lrange $line 3 end] {
        [$inst findITerm $pin] connect [cone_net $reference]
      }
      mark_cell $inst
      incr gates
    }
  }
}

# ----------------------------------------------------------------------------
# Changed inputs
# ----------------------------------------------------------------------------
set reconnected 0
foreach line $cone_lines {
  if {[lindex $line 0] ne "connect"} continue
  lassign $line - name pin reference
  set net [cone_net $reference]
  if {$name eq "port"} {
    # An output port keeps its buffer, which takes the new value
    set port_net [[$block findBTerm $pin] getNet]
    set driver [$port_net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      utl::error ECO 106 "output $pin has no buffer to take its new value"
    }
    attach [[$driver getInst] findITerm A] $net
  } else {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { utl::error ECO 107 "$name is not in the database" }
    attach [$inst findITerm $pin] $net
  }
  incr reconnected
}

# ----------------------------------------------------------------------------
# Points of change
# ----------------------------------------------------------------------------
# The loads of a release gate move to the patched net, with the buffers and
# diodes that repair and antenna repair gave them. The new cells that read
# the old value, through a buffer of their own, stay on the old net.
set replaced 0
set added {}
foreach name $new_cells { dict set added $name 1 }
foreach line $cone_lines {
  if {[lindex $line 0] ne "replace"} continue
  lassign $line - name pin reference
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { utl::error ECO 108 "$name is not in the database" }
  set old_net [[$inst findITerm $pin] getNet]
  set net [cone_net $reference]
  foreach iterm [$old_net getITerms] {
    if {[$iterm getInst] eq $inst || [dict exists $added [[$iterm getInst] getName]]} continue
    $iterm disconnect
    $iterm connect $net
  }
  foreach bterm [$old_net getBTerms] {
    $bterm disconnect
    $bterm connect $net
  }
  mark_net $old_net
  mark_net $net
  incr replaced
}

# ----------------------------------------------------------------------------
# Buffers left alone on a release net
# ----------------------------------------------------------------------------
# Where the ECO took every other load of a release net, as at a register
# whose data input now comes through a new multiplexer, the buffer at the
# net would only add its delay: its loads go to the net itself.
set merged 0
foreach inst [$block getInsts] {
  if {![string match eco1_tap_* [$inst getName]]} continue
  set input [[$inst findITerm A] getNet]
  if {[llength [loads_of $input]] != 1 || [llength [$input getBTerms]]} continue
  set output [[$inst findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  mark_net $input
  incr merged
}
utl::info ECO 112 "$merged buffers at release nets that had no other load taken out"

# ----------------------------------------------------------------------------
# Removed registers
# ----------------------------------------------------------------------------
# A register that the patch removes leaves its scan chain: the next link
# takes its scan input.
set removed {}
foreach line $cone_lines {
  if {[lindex $line 0] ne "removed"} continue
  set inst [$block findInst [lindex $line 1]]
  set scan_in [[$inst findITerm SCD] getNet]
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {[$iterm isInputSignal] && ([[$iterm getMTerm] getName] eq "SCD" ||
        [string match scan_out_buffer_* [[$iterm getInst] getName]])} {
      attach $iterm $scan_in
    }
  }
  foreach iterm [$inst getITerms] { mark_net [$iterm getNet] }
  lappend removed [$inst getName]
  odb::dbInst_destroy $inst
}

# ----------------------------------------------------------------------------
# Gates left without loads
# ----------------------------------------------------------------------------
# Flops, macros, clock gates, tie cells that still drive, clock tree and
# test tree cells stay. A diode goes with the net that it guards.
proc removable {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [$inst isDoNotTouch]} { return 0 }
  if {[regexp {^sg13g2_(s?df|dl|slgcp|lgcp|antenna|fill|decap)} $name]} { return 0 }
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[$net getSigType] eq "CLOCK" || [$net isDoNotTouch]} { return 0 }
    if {[llength [loads_of $net]] || [llength [$net getBTerms]]} { return 0 }
    incr outputs
  }
  return $outputs
}

set candidates {}
foreach name $changed_nets {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} { lappend candidates [[[$net getFirstOutput] getInst] getName] }
}
while {[llength $candidates]} {
  set following {}
  foreach name [lsort -unique $candidates] {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![removable $inst]} continue
    lappend removed [$inst getName]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      if {[$iterm isOutputSignal]} {
        foreach diode [$net getITerms] {
          if {[$diode getInst] ne $inst} {
            lappend removed [[$diode getInst] getName]
            odb::dbInst_destroy [$diode getInst]
          }
        }
        odb::dbNet_destroy $net
      } else {
        mark_net $net
        set driver [$net getFirstOutput]
        if {$driver ne "NULL"} { lappend following [[$driver getInst] getName] }
      }
    }
    odb::dbInst_destroy $inst
  }
  set candidates $following
}

utl::info ECO 110 "[llength $registers] registers and $gates gates added, $replaced nets taken over, $reconnected inputs reconnected"
utl::info ECO 111 "[llength $removed] cells removed"
write_list [file rootname $block_output].removed $removed

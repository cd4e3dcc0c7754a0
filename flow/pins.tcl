# ============================================================================
# pins.tcl : pin sides and order by interface
# ============================================================================
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set height [expr {double([$die yMax]) / $dbu}]
set middle [expr {$height / 2}]

# Names of the ports that match any pattern, bus bits in ascending order
proc ports_of {args} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $args {
      if {[string match $pattern $name]} { lappend names $name; break }
    }
  }
  lsort -dictionary $names
}

proc bits {name from to} {
  set names {}
  for {set index $from} {$index <= $to} {incr index} { lappend names "$name\[$index\]" }
  return $names
}

proc region {edge from to} {
  format "%s:%.2f-%.2f" $edge $from $to
}

# ----------------------------------------------------------------------------
# West: command block and test
# ----------------------------------------------------------------------------
# core_clk enters at mid-height, where the trunk along band M starts
set_io_pin_constraint -pin_names core_clk -region [region left [expr {$middle - 4}] [expr {$middle + 4}]]

set_io_pin_constraint -pin_names [ports_of cmd_* core_rst_n] \
  -region [region left 40 [expr {$height - 300}]]

set_io_pin_constraint -pin_names [ports_of scan_*] \
  -region [region left [expr {$height - 280}] [expr {$height - 40}]]

# ----------------------------------------------------------------------------
# East: flash PHY fill
# ----------------------------------------------------------------------------
# In front of the fill capture logic, north of the fill buffer at the
# south-east corner, with fill_clk amid the data lanes
set fill_pins [concat [bits fill_data 0 15] fill_valid fill_clk fill_rst_n [bits fill_data 16 31]]
set_io_pin_constraint -pin_names $fill_pins -group -order
set_io_pin_constraint -pin_names $fill_pins -region [region right 250 450]

# ----------------------------------------------------------------------------
# East: read dispatcher
# ----------------------------------------------------------------------------
set_io_pin_constraint -pin_names [ports_of disp_*] \
  -region [region right 500 [expr {$height - 500}]]

# ----------------------------------------------------------------------------
# East: flash PHY write-back
# ----------------------------------------------------------------------------
# In front of the output registers, south of the write-back buffer at the
# north-east corner, with both clocks amid the data lanes
set wb_pins [concat [bits wb_data 0 15] wb_valid wb_ref_clk wb_clk_out wb_rst_n [bits wb_data 16 31]]
set_io_pin_constraint -pin_names $wb_pins -group -order
set_io_pin_constraint -pin_names $wb_pins -region [region right [expr {$height - 450}] [expr {$height - 250}]]

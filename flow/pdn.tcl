# ============================================================================
# pdn.tcl : power grid of l2p_top and its SRAMs
# ============================================================================

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS!$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# The rails rise straight to TopMetal1, since Metal5 runs parallel to them.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2

add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6 -spacing 35.6
add_pdn_stripe -grid core -layer TopMetal2 -width 2.2 -pitch 75.6 -offset 13.6 -spacing 35.6 \
  -extend_to_boundary

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------
# The SRAMs bring their supplies up as vertical Metal4 pins (VDD!, VDDARRAY!,
# VSS!). Metal5 straps cross them every 30.24 um, which puts a VDD strap
# over the short periphery VDD! pins, and take about 15% of the Metal5 tracks
# over the strips.
set sram_cells {}
foreach master [[ord::get_db] getLibs] {
  foreach cell [$master getMasters] {
    if {[$cell getType] eq "BLOCK"} { lappend sram_cells [$cell getName] }
  }
}

define_pdn_grid -name sram -macro -cells $sram_cells -voltage_domains CORE -halo 2.0 \
  -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 1.8 -pitch 30.24 -offset 6.0 -spacing 13.32
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

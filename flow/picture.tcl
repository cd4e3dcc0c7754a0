# ============================================================================
# picture.tcl : image of the placed or routed layout
# ============================================================================
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_lef $sram/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
read_def $::env(L2P_DEF)

# Placed: macros and the density of the placed cells, since the grid's wires
# would hide them and single cells are below a pixel at this size. Routed:
# the signal wiring on Metal2 to Metal5 over the macros.
set options {}
if {[info exists ::env(L2P_ROUTED)]} {
  foreach control {"Nets/Power" "Nets/Ground" "Layers/TopMetal1" "Layers/TopMetal2" "Layers/Metal1"} {
    lappend options -display_option [list $control false]
  }
} else {
  foreach control {"Nets/Power" "Nets/Ground" "Nets/Signal" "Nets/Clock" "Layers/*"} {
    lappend options -display_option [list $control false]
  }
  lappend options -display_option [list "Heat Maps/Placement Density" true]
}
save_image -resolution 6.0 {*}$options $::env(L2P_IMAGE)

# ============================================================================
# synth.tcl : gatesyn synthesis of l2p_top at the slow corner
# ============================================================================
# Arguments: FILE_LIST SDC NETLIST STAT THREADS

lassign $argv file_list sdc_file netlist stat_file threads

set platform $::env(PLATFORM_DIR)
set sram_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}

set_thread_count $threads

# Libraries
# The standard cells come first, since the first file sets the units.
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
  read_liberty $sram_lib/${macro}_slow_1p08V_125C.lib
}

# Without the LEF the wire load model of the library is used, which overestimates a die of this size.
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef $sram_lef/$macro.lef
}

# Cells kept out of the mapping
# Scan flops are swapped in after the floorplan, and delay and clock-gate cells stand
# only where the wrappers instantiate them.
set_dont_use {
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
  sg13g2_sdf* sg13g2_dlygate* sg13g2_dl* sg13g2_antennanp
}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Registers
# Registers keep the source's names and values, so that equivalence against the RTL
# pairs them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Design
set files {}
set handle [open $file_list]
foreach line [split [read $handle] \n] {
  set line [string trim $line]
  if {$line ne "" && ![string match #* $line]} { lappend files $line }
}
close $handle
read_slang -top l2p_top {*}$files
link_design l2p_top

# Constraints of the functional mode
read_sdc -read_dir /opt/signoff $sdc_file

# Clock gates
# The wrappers' own cells stay as written, also a clock gate whose enable is constant.
set_dont_touch [get_cells -hierarchical *.u_cell]

synthesize
report_results
report_cell_usage > $stat_file
write_netlist $netlist

# ============================================================================
# unit_cells.tcl : gatesyn cell count of each unit of l2p_top
# ============================================================================
# Arguments: FILE_LIST SDC REPORT THREADS

# The flow's own script runs unchanged, with the units' borders kept, and
# the count of each unit takes the place of the netlist.
lassign $argv file_list sdc_file report_file threads
set argv [list $file_list $sdc_file $report_file.v $report_file.stat $threads]

# Unit borders
# The units' modules keep their borders and everything below them is flattened.
# set_keep_hierarchy -all -across optimizes over the borders as the flat run does,
# but leaves the logic it merges across them in the top, about 17,000 cells.
rename link_design link_design_flow
proc link_design {args} {
  set_keep_hierarchy l2p_cmd_port l2p_request_ctrl l2p_tag_array l2p_stream_detect \
    l2p_map_cache l2p_fill_engine l2p_wb_engine l2p_disp_port l2p_config
  link_design_flow {*}$args
}

# Cells of each unit
# Below a kept instance the flattened names join with a dot, so a name with
# no further slash belongs to that instance alone.
rename write_netlist write_netlist_flow
proc write_netlist {args} {
  set units {
    {Command port}               {u_cmd_port}
    {Segment tag array}          {u_request_ctrl/u_tag_array}
    {In-flight miss table}       {u_request_ctrl}
    {Sequential-run detector}    {u_stream_detect}
    {Map cache}                  {u_map_cache}
    {Fill and write-back engine} {u_fill_engine u_wb_engine}
    {Dispatcher port, registers} {u_disp_port u_config}
    {Top level}                  {}
  }

  set report [open $::report_file w]
  puts $report [format "%-28s %-30s %8s" unit instances cells]
  set total 0
  foreach {unit instances} $units {
    if {$instances eq ""} {
      set cells [llength [get_cells -regexp {[^/]+}]]
    } else {
      set cells 0
      foreach instance $instances {
        incr cells [llength [get_cells -regexp "$instance/\[^/\]+"]]
      }
    }
    puts $report [format "%-28s %-30s %8d" $unit [join $instances] $cells]
    incr total $cells
  }
  set netlist_cells [llength [get_cells *]]
  puts $report [format "%-28s %-30s %8d" Total "" $total]
  puts $report [format "%-28s %-30s %8d" "Cells of the netlist" "" $netlist_cells]
  close $report
  if {$total != $netlist_cells} {
    error "the units hold $total cells and the netlist $netlist_cells"
  }
}

source [file join [file dirname [info script]] synth.tcl]

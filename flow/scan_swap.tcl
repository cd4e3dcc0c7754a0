# ============================================================================
# scan_swap.tcl : every flop becomes its scan twin
# ============================================================================
# The scan twins have two pins more (SCD, SCE), so the master can't be swapped
# in place: each flop is rebuilt under its own name with its connections.
set block [ord::get_db_block]
set db [ord::get_db]
set twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
set scan_enable [[$block findBTerm scan_en] getNet]

set flops {}
foreach inst [$block getInsts] {
  if {[dict exists $twins [[$inst getMaster] getName]]} { lappend flops $inst }
}

set swapped 0
foreach inst $flops {
  set name [$inst getName]
  set twin [$db findMaster [dict get $twins [[$inst getMaster] getName]]]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} { lappend pins [[$iterm getMTerm] getName] $net }
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $pins {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable
  incr swapped
}
utl::info FLW 931 "$swapped flops swapped for scan flops"

set unknown {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_d*r* $master] && ![string match sg13g2_dlygate* $master]} {
    lappend unknown "[$inst getName] ($master)"
  }
}
if {[llength $unknown]} {
  utl::error FLW 932 "flops without a scan twin: [lrange $unknown 0 9]"
}

# Exceptions on the old flops' pins went with them: read the constraints again
read_sdc $::env(L2P_FUNC_SDC)

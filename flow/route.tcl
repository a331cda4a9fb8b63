# ============================================================================
# route.tcl
# Detailed routing and fill on the repaired global route
# ============================================================================

source flow/open.tcl
read_corner_views
read_db $out_dir/5_1_groute.odb
set ::clock_tree_built 1
read_constraints func
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Global route again, where the incremental reroute after repair failed
# ----------------------------------------------------------------------------
set reroute [odb::dbBoolProperty_find $block obr_reroute]
if {$reroute ne "NULL"} {
  source flow/route_layers.tcl
  set overflow [route_globally $out_dir/route_congestion_reroute.rpt]
  if {$overflow != 0} {
    write_db $out_dir/5_1_groute_overflow.odb
    error "global route of the repaired placement left $overflow overflows (see route_congestion_reroute.rpt)"
  }
  odb::dbProperty_destroy $reroute
  set_parasitics
  estimate_parasitics -global_routing
  set report $out_dir/reroute_timing.txt
  report_checks -path_delay max -group_path_count 5 -scenes slow -digits 1 \
    -fields {slew cap fanout} > $report
  report_checks -path_delay min -group_path_count 5 -scenes fast -digits 1 >> $report
  write_flow_summary $out_dir/reroute_report.txt [list route_overflow $overflow]
}

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Fill goes in ahead of the router, which then keeps clear of the decap
# cells' metal. Each row takes the implant of its cells, so every flavour
# of fill is offered.
set fill_masters {}
foreach suffix {L R SL} {
  lappend fill_masters {*}[regsub -all {_L\M} $fill_cells _$suffix]
}
filler_placement $fill_masters
global_connect
check_placement -verbose
check_supply_pins

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
# The router writes its violations every fourth pass, so that a run stopped
# for not converging still shows where they lie (level_bank-13 had none).
# ROUTE_PASSES caps the passes of a trial run, whose database then keeps
# its violations for the later stages to be judged on.
set route_passes 64
if {[info exists ::env(ROUTE_PASSES)]} {
  set route_passes $::env(ROUTE_PASSES)
}
detailed_route \
  -output_drc $out_dir/route_drc.rpt \
  -drc_report_iter_step 4 \
  -droute_end_iter $route_passes \
  -verbose 1

write_db $out_dir/5_route.odb

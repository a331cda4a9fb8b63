# ============================================================================
# groute.tcl
# Global routing and repair on global-route parasitics
# ============================================================================

source flow/open.tcl
read_corner_views
read_db $out_dir/4_cts.odb
set ::clock_tree_built 1
read_constraints func
constrain_for_repair
set_parasitics
set_dont_use $dont_use_cells
unset_dont_use $hold_cells

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
source flow/route_layers.tcl

# The tree's root nets carry a double-spacing rule. Where overflow cannot
# be cleared, the global router drops these rules one net at a time, ten
# passes each, which held the top for 45 minutes; without them it took two.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
utl::teeStringBegin
set route_iterations 10
if {[info exists global_route_iterations]} {
  set route_iterations $global_route_iterations
}
global_route -congestion_iterations $route_iterations -allow_congestion \
  -congestion_report_file $out_dir/route_congestion.rpt -verbose
set route_log [utl::teeStringEnd]

# Repair and detailed routing on an overflowing global route take hours
# and cannot end clean, so the stage stops here with the routed database.
set overflow [route_overflow $route_log]
if {$overflow != 0} {
  write_db $out_dir/5_1_groute_overflow.odb
  error "global route left $overflow overflows (see route_congestion.rpt)"
}

# ----------------------------------------------------------------------------
# Repair on global-route parasitics
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Each global_route call sets its own congestion rule and passes (50 by
# default), and repair reroutes its changed nets after every repeater. At
# the top, whose channels beside the bank leave the global route no margin,
# a reroute that met overflow stopped the stage (GRT-0232), and allowed to
# overflow it spent all 50 passes at every repeater, so design repair had
# not left its first iteration after 20 minutes. The top's reroutes during
# repair therefore allow overflow and take two passes, and the final
# reroute must clear it.
set repair_route_flags {}
if {[llength $partition_masters]} {
  set repair_route_flags {-allow_congestion -congestion_iterations 2}
}
proc repair_all {} {
  global setup_margin hold_margin
  repair_design
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100
  repair_timing -hold -setup_margin 0 -hold_margin $hold_margin \
    -max_buffer_percent 30
}

# The router's incremental update of the repaired nets can stop with
# GRT-0228, a usage count that wraps below zero: on the bank at the reroute
# after 329 hold buffers (level_bank-11), on the top in the first pass of
# setup repair (obr_engine-09). Repair then goes on from where it stopped on
# placement parasitics, which take no router update, the repaired placement
# is kept with a mark, and the route stage routes it again from scratch in
# a session of its own. The post-route ECO repairs what placement
# parasitics missed.
set block [ord::get_db_block]
global_route -start_incremental {*}$repair_route_flags
set reroute_failed [catch repair_all reroute_error]
if {$reroute_failed} {
  puts "repair on incremental routes stopped: $reroute_error"
  estimate_parasitics -placement
  repair_all
}
detailed_placement -max_displacement {1000 300}

utl::teeStringBegin
if {!$reroute_failed} {
  set reroute_failed [catch {
    global_route -end_incremental -allow_congestion -verbose \
      -congestion_report_file $out_dir/route_congestion_repair.rpt
  } reroute_error]
}
set route_log [utl::teeStringEnd]
if {$reroute_failed} {
  puts "incremental reroute after repair failed: $reroute_error"
  odb::dbBoolProperty_create $block obr_reroute 1
  set overflow "not measured: incremental routing failed ($reroute_error)"
  estimate_parasitics -placement
} else {
  set overflow [route_overflow $route_log]
  if {$overflow != 0} {
    write_db $out_dir/5_1_groute_overflow.odb
    error "global route after repair left $overflow overflows (see route_congestion_repair.rpt)"
  }
  estimate_parasitics -global_routing
}
set report $out_dir/groute_timing.txt
report_checks -path_delay max -group_path_count 5 -scenes slow -digits 1 \
  -fields {slew cap fanout} > $report
report_checks -path_delay min -group_path_count 5 -scenes fast -digits 1 >> $report
write_flow_summary $out_dir/groute_report.txt [list route_overflow $overflow]
write_db $out_dir/5_1_groute.odb


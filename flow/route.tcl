# ============================================================================
# route.tcl
# Global routing, repair on routed estimates, detailed routing, fill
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
# M2 and M3 carry the cell pins and the rails, so the global router leaves
# more of them to the detailed router. At 0.45 and 0.30 the bank's global
# route still overflowed after 13 extra passes. A level may set its own.
if {![info exists route_adjustments]} {
  set route_adjustments {M2 0.30 M3 0.20 M4 0.15 M5 0.15 M6 0.15 M7 0.15}
}
if {![info exists route_congestion_iterations]} {
  set route_congestion_iterations 10
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $clock_min_layer-$max_routing_layer
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# The tree's root nets carry a double-spacing rule. Where overflow cannot
# be cleared, the global router drops these rules one net at a time, ten
# passes each, which held the top for 45 minutes; without them it took two.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
global_route -congestion_iterations $route_congestion_iterations -allow_congestion \
  -congestion_report_file $out_dir/route_congestion.rpt -verbose

# ----------------------------------------------------------------------------
# Repair on global-route parasitics
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair on global-route parasitics reroutes its changed nets after every
# repeater. At the top, whose channels beside the bank leave the global
# route no margin, the first reroute met overflow and stopped the stage
# (GRT-0232), and allowed to overflow, each reroute passed over the whole
# grid, so that design repair had not left its first iteration after 20
# minutes. The top is therefore repaired on placement parasitics and routed
# again, and wires that the route lengthens are left to the ECO stage,
# which repairs on extracted parasitics.
set reroute [expr {[llength $partition_masters] > 0}]
if {$reroute} {
  estimate_parasitics -placement
} else {
  global_route -start_incremental
}
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -setup_margin 0 -hold_margin $hold_margin \
  -max_buffer_percent 30
detailed_placement -max_displacement {1000 300}
utl::teeStringBegin
if {$reroute} {
  global_route -congestion_iterations $route_congestion_iterations -allow_congestion -verbose \
    -congestion_report_file $out_dir/route_congestion_repair.rpt
} else {
  global_route -end_incremental -verbose -congestion_report_file $out_dir/route_congestion_repair.rpt
}
set route_log [utl::teeStringEnd]
set overflow "not reported"
foreach line [split $route_log "\n"] {
  if {[regexp {^Total\s+[0-9]+\s+[0-9]+\s+[0-9.]+%\s+[0-9]+\s+/\s+[0-9]+\s+/\s+([0-9]+)} $line -> total]} {
    set overflow $total
  }
}

estimate_parasitics -global_routing
set report $out_dir/groute_timing.txt
report_checks -path_delay max -group_path_count 5 -scenes slow -digits 1 \
  -fields {slew cap fanout} > $report
report_checks -path_delay min -group_path_count 5 -scenes fast -digits 1 >> $report
write_flow_summary $out_dir/groute_report.txt [list route_overflow $overflow]
write_db $out_dir/5_1_groute.odb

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
detailed_route \
  -output_drc $out_dir/route_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1

write_db $out_dir/5_route.odb

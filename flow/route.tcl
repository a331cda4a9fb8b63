# ============================================================================
# route.tcl
# Global routing, repair on routed estimates, detailed routing, fill
# ============================================================================

source flow/open.tcl
if {[file exists flow/levels/$level/route_settings.tcl]} {
  source flow/levels/$level/route_settings.tcl
}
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
# route still overflowed after 13 extra passes.
set route_adjustments {M2 0.30 M3 0.20 M4 0.15 M5 0.15 M6 0.15 M7 0.15}
if {[info exists route_adjustment_overrides]} {
  set route_adjustments [dict merge $route_adjustments $route_adjustment_overrides]
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $clock_min_layer-$max_routing_layer
foreach {layer adjustment} $route_adjustments {
  if {[info exists macro_route_layers] && $layer in $macro_route_layers} {
    continue
  }
  set_global_routing_layer_adjustment $layer $adjustment
}

# Over a memory, a layer that the memory leaves free carries only straps
# and wires passing over it, which need none of the room that the detailed
# router wants among cell pins. A level that lists such layers in
# macro_route_layers keeps their adjustment only where no macro stands.
if {[info exists macro_route_layers]} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set halo [expr {round($macro_halo * [$block getDbUnitsPerMicron])}]
  set macro_boxes {}
  set xs [list [$core xMin] [$core xMax]]
  set ys [list [$core yMin] [$core yMax]]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      set x0 [expr {max([$box xMin] - $halo, [$core xMin])}]
      set y0 [expr {max([$box yMin] - $halo, [$core yMin])}]
      set x1 [expr {min([$box xMax] + $halo, [$core xMax])}]
      set y1 [expr {min([$box yMax] + $halo, [$core yMax])}]
      lappend macro_boxes [list $x0 $y0 $x1 $y1]
      lappend xs $x0 $x1
      lappend ys $y0 $y1
    }
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]

  # Free grid cells are merged into columns, since the router misreads its
  # capacity under many small regions (M5 came out 66 times too large).
  set free_boxes {}
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set x0 [lindex $xs $i]
    set x1 [lindex $xs [expr {$i + 1}]]
    set run_start ""
    for {set j 0} {$j < [llength $ys]} {incr j} {
      set covered 1
      if {$j < [llength $ys] - 1} {
        set y0 [lindex $ys $j]
        set y1 [lindex $ys [expr {$j + 1}]]
        set covered 0
        foreach box $macro_boxes {
          lassign $box bx0 by0 bx1 by1
          if {$bx0 <= $x0 && $x1 <= $bx1 && $by0 <= $y0 && $y1 <= $by1} {
            set covered 1
            break
          }
        }
      }
      if {!$covered && $run_start eq ""} {
        set run_start [lindex $ys $j]
      } elseif {$covered && $run_start ne ""} {
        lappend free_boxes [list $x0 $run_start $x1 [lindex $ys $j]]
        set run_start ""
      }
    }
  }
  foreach box $free_boxes {
    lassign $box x0 y0 x1 y1
    foreach layer $macro_route_layers {
      set_global_routing_region_adjustment \
        [list [microns $x0] [microns $y0] [microns $x1] [microns $y1]] \
        -layer $layer -adjustment [dict get $route_adjustments $layer]
    }
  }
  set free_boxes [llength $free_boxes]
  puts "route adjustments of $macro_route_layers kept on $free_boxes boxes clear of macros"
}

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
set overflow -1
foreach line [split $route_log "\n"] {
  if {[regexp {^Total\s+[0-9]+\s+[0-9]+\s+[0-9.]+%\s+[0-9]+\s+/\s+[0-9]+\s+/\s+([0-9]+)} $line -> total]} {
    set overflow $total
  }
}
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
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -setup_margin 0 -hold_margin $hold_margin \
  -max_buffer_percent 30
detailed_placement -max_displacement {1000 300}
global_route -end_incremental -congestion_report_file $out_dir/route_congestion_repair.rpt

estimate_parasitics -global_routing
set report $out_dir/groute_timing.txt
report_checks -path_delay max -group_path_count 5 -scenes slow -digits 1 \
  -fields {slew cap fanout} > $report
report_checks -path_delay min -group_path_count 5 -scenes fast -digits 1 >> $report
write_flow_summary $out_dir/groute_report.txt {}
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

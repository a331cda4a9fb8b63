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

# A level's route settings may ask repair_design for headroom on slew and
# capacitance, where the detailed route loads drivers more than the global
# route's estimate.
if {![info exists repair_slew_margin]} {
  set repair_slew_margin 0
}
if {![info exists repair_cap_margin]} {
  set repair_cap_margin 0
}

# A level whose global route cannot be updated during repair (GRT-0228
# at the bank even outside the incremental mode, level_bank-13) sets
# repair_parasitics to placement. Its repairs then run on placement
# parasitics, and the route stage routes the repaired placement from
# scratch.
if {[info exists repair_parasitics] && $repair_parasitics eq "placement"} {
  estimate_parasitics -placement
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
  detailed_placement -max_displacement {1000 300}
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100
  repair_timing -hold -setup_margin 0 -hold_margin $hold_margin \
    -max_buffer_percent 30
  detailed_placement -max_displacement {1000 300}
  odb::dbBoolProperty_create [ord::get_db_block] obr_reroute 1
  set report $out_dir/groute_timing.txt
  report_checks -path_delay max -group_path_count 5 -scenes slow -digits 1 \
    -fields {slew cap fanout} > $report
  report_checks -path_delay min -group_path_count 5 -scenes fast -digits 1 >> $report
  write_flow_summary $out_dir/groute_report.txt \
    [list route_overflow "not measured: repaired on placement parasitics"]
  write_db $out_dir/5_1_groute.odb
  exit
}

set overflow [route_globally $out_dir/route_congestion.rpt]

# Repair and detailed routing on an overflowing global route take hours
# and cannot end clean, so the stage stops here with the routed database.
# A level may carry a few overflows of this first route into repair
# (first_route_overflow in its route settings), since the final reroute,
# with a route from scratch behind it, must still clear every one.
set overflow_carried 0
if {[info exists first_route_overflow]} {
  set overflow_carried $first_route_overflow
}
if {$overflow > $overflow_carried} {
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
# default). At the top, whose channels beside the bank leave the global
# route no margin, a reroute that met overflow stopped the stage
# (GRT-0232), and one allowed to overflow spent all 50 passes on every
# reroute. The top's intermediate reroute therefore allows overflow and
# takes two passes, and the final reroute, with the level's passes, must
# clear it.
set repair_route_flags {}
if {[llength $partition_masters]} {
  set repair_route_flags {-allow_congestion -congestion_iterations 2}
}

# Hold repair buffers a driver's net for all of its loads, and gives up on
# an endpoint where another load of that net has no setup slack to spare
# (RSZ-0064). The bank's g_bank[9] chip enable stayed at -48.8 ps at its SI
# pin that way, behind a crossbar data register. Each endpoint still short
# of the margin takes delay cells in front of its own pin.
proc repair_hold_pins {margin} {
  global hold_cells
  set cell [lindex [get_lib_cells */[lindex $hold_cells end]] 0]
  set inserted 0
  for {set round 1} {$round <= 4} {incr round} {
    set pins {}
    foreach path_end [find_timing_paths -path_delay min -group_path_count 200 \
                        -endpoint_path_count 1 -slack_max $margin] {
      set pin [$path_end pin]
      if {[get_property $pin direction] eq "input" && ![get_property $pin is_port]} {
        lappend pins $pin
      }
    }
    if {![llength $pins]} {
      break
    }
    foreach pin $pins {
      set net [get_full_name [get_nets -of_objects $pin]]
      insert_buffer -buffer_cell $cell -net $net -load_pins [list $pin] \
        -buffer_name hold_pin_$inserted -net_name hold_pin_net_$inserted
      incr inserted
    }
  }
  puts "hold pins: $inserted delay cells"
}

# Repairs run on the parasitics of the last global route, and the router's
# incremental mode only follows the legalisation after each of them. With
# the repairs inside that mode, the journal restores of rejected moves
# wrapped an edge's usage below zero (GRT-0228) at the bank
# (level_bank-11, level_bank-13) and the top (obr_engine-09, obr_engine-10).
proc repair_step {step} {
  global setup_margin hold_margin repair_route_flags out_dir
  global repair_slew_margin repair_cap_margin
  switch $step {
    design {
      repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
    }
    timing {
      repair_timing -setup -setup_margin $setup_margin -repair_tns 100
      repair_timing -hold -setup_margin 0 -hold_margin $hold_margin \
        -max_buffer_percent 30
      repair_hold_pins $hold_margin
    }
    reroute -
    final {
      set flags $repair_route_flags
      if {$step eq "final"} {
        set flags [list -congestion_iterations [route_iterations]]
      }
      global_route -start_incremental {*}$flags
      detailed_placement -max_displacement {1000 300}
      utl::teeStringBegin
      set failed [catch {
        global_route -end_incremental -allow_congestion -verbose \
          -congestion_report_file $out_dir/route_congestion_repair.rpt
      } error]
      set log [utl::teeStringEnd]
      if {$failed} {
        error $error
      }
      estimate_parasitics -global_routing
      return [route_overflow $log]
    }
  }
  return 0
}

# Where an incremental update fails all the same, repair goes on from
# where it stopped on placement parasitics, which take no router update,
# the repaired placement is kept with a mark, and the route stage routes
# it again from scratch in a session of its own. The post-route ECO
# repairs what placement parasitics missed.
set block [ord::get_db_block]
set reroute_failed 0
foreach step {design reroute timing final} {
  if {$reroute_failed} {
    if {$step in {reroute final}} {
      detailed_placement -max_displacement {1000 300}
    } else {
      repair_step $step
    }
    continue
  }
  if {[catch {set overflow [repair_step $step]} reroute_error]} {
    puts "incremental routing failed in the $step step: $reroute_error"
    set reroute_failed 1
    estimate_parasitics -placement
    if {$step in {design timing}} {
      repair_step $step
    }
  }
}

# The incremental reroute keeps the routes of untouched nets. At the top,
# the overflow that the two-pass reroute after design repair left in the
# channels beside the bank (19, one track each) stayed through the final
# reroute (obr_engine-10), so the repaired placement is then routed again
# from scratch, as the first global route was.
if {!$reroute_failed && $overflow != 0} {
  puts "incremental reroute left $overflow overflows, routing again from scratch"
  set overflow [route_globally $out_dir/route_congestion_repair.rpt]
  estimate_parasitics -global_routing
}

if {$reroute_failed} {
  odb::dbBoolProperty_create $block obr_reroute 1
  set overflow "not measured: incremental routing failed ($reroute_error)"
} elseif {$overflow != 0} {
  write_db $out_dir/5_1_groute_overflow.odb
  error "global route after repair left $overflow overflows (see route_congestion_repair.rpt)"
}
set report $out_dir/groute_timing.txt
report_checks -path_delay max -group_path_count 5 -scenes slow -digits 1 \
  -fields {slew cap fanout} > $report
report_checks -path_delay min -group_path_count 5 -scenes fast -digits 1 >> $report
write_flow_summary $out_dir/groute_report.txt [list route_overflow $overflow]
write_db $out_dir/5_1_groute.odb

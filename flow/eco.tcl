# ============================================================================
# eco.tcl
# Timing repair on the routed database
# ============================================================================

source flow/open.tcl
if {![file exists $out_dir/5_route.odb]} {
  error "no routed database $out_dir/5_route.odb to repair"
}
read_corner_views
read_db $out_dir/5_route.odb
set start [clock seconds]
set block [ord::get_db_block]

# Extraction reorders every wire and drops the router's patches, so each
# database is extracted in a session of its own.
proc read_extracted {database spef} {
  global rc_rules
  set script [file rootname $spef]_extract.tcl
  set log [file rootname $spef]_extract.log
  set handle [open $script w]
  puts $handle "read_db $database\nextract_parasitics -ext_model_file $rc_rules\nwrite_spef $spef"
  close $handle
  if {[catch {exec openroad -no_init -exit $script > $log 2>@1}]} {
    error "extraction of $database failed, see $log"
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# The threshold flavours share one layout, so a swap between them needs no
# new wiring.
proc footprint {inst} {
  regsub {_(L|R|SL)$} [[$inst getMaster] getName] {}
}

proc unroute {net} {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

proc net_pins {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$iterm getName] [$inst getLocation] [$inst getOrient] [footprint $inst]]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return $nets
}

proc slack_figure {min_max} {
  format "%.1f ps (TNS %.1f)" [sta::time_sta_ui [sta::worst_slack_cmd $min_max]] \
    [sta::time_sta_ui [sta::total_negative_slack_cmd $min_max]]
}

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------
read_extracted $out_dir/5_route.odb $out_dir/5_2_eco_route.spef
set ::clock_tree_built 1
read_constraints func
constrain_for_repair
set_parasitics
set_dont_use $dont_use_cells
unset_dont_use $hold_cells

if {[info exists ::env(ECO_HOLD_MARGIN)]} {
  set hold_margin $::env(ECO_HOLD_MARGIN)
}
set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
set slew_before [sta::max_slew_violation_count]
set summary [list setup_before [slack_figure max] hold_before [slack_figure min] \
  hold_margin "$hold_margin ps" slew_misses_before $slew_before]

# Hold counts as missed below its margin, because flat timing at the top
# reads a few picoseconds worse than the block alone.
if {$setup_before >= 0 && $hold_before >= $hold_margin && $slew_before == 0} {
  file copy -force $out_dir/5_route.odb $out_dir/5_2_eco.odb
  file mtime $out_dir/5_2_eco.odb [clock seconds]
  write_flow_summary $out_dir/eco_report.txt [concat $summary {eco "nothing to repair, 5_route.odb copied"}]
  exit
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
remove_fillers

# The incremental route takes the route stage's adjustments, so that the
# patch is not routed into room that the stage kept for the detailed router.
source flow/route_layers.tcl
global_route -start_incremental
set pins_before [net_pins $block]
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [footprint $inst]
}

# A large net that the extracted wires put over its slew limit is split
# first, since the route stage judged it on estimates. Buffer removal is
# barred, so that the patch only adds and resizes cells.
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal
repair_timing -hold -setup_margin 0 -hold_margin $hold_margin -max_buffer_percent 30

set removed {}
dict for {name cell} $cells_before {
  if {[$block findInst $name] eq "NULL"} {
    lappend removed $name
  }
}
if {[llength $removed]} {
  error "repair removed [llength $removed] cells: [lrange $removed 0 9]"
}

# Cells that kept their footprint are locked, so that legalization moves
# only new and resized cells and the rest keep their wires.
set locked {}
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    incr added
  } elseif {[dict get $cells_before $name] ne [footprint $inst]} {
    incr resized
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement {1000 300}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Routing of changed nets
# ----------------------------------------------------------------------------
set rerouted {}
dict for {name pins} [net_pins $block] {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    unroute [$block findNet $name]
    lappend rerouted $name
  }
}
global_route -end_incremental -congestion_report_file $out_dir/eco_congestion.rpt

set fill_masters {}
foreach suffix {L R SL} {
  lappend fill_masters {*}[regsub -all {_L\M} $fill_cells _$suffix]
}
filler_placement $fill_masters
global_connect
check_placement -verbose
check_supply_pins

# The router can stop on a pin of an untouched net whose access points all
# lie outside its window (DRT-1231). The nets of the pins named lose their
# wires and the router runs again, and on a second failure every signal net
# is routed afresh from its guides.
file delete -force $out_dir/eco_drc.rpt
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $out_dir/eco_drc.rpt -droute_end_iter 64 -verbose 1} message]
  set pins [regexp -all -inline {Pin (\S+) does not have access point} [utl::teeStringEnd]]
  if {!$failed} {
    break
  } elseif {$attempt == 3 || ![llength $pins]} {
    error "detailed_route failed in run $attempt: $message"
  }
  set nets {}
  foreach {line pin} $pins {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL"} {
      error "detailed_route names pin $pin, which is not in the database"
    }
    lappend nets [$iterm getNet]
  }
  if {$attempt > 1} {
    set nets [$block getNets]
  }
  foreach net $nets {
    if {![$net isSpecial]} {
      unroute $net
      lappend rerouted [$net getName]
    }
  }
}

write_db $out_dir/5_2_eco.odb

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
read_extracted $out_dir/5_2_eco.odb $out_dir/5_2_eco.spef
set drc_count 0
if {[file exists $out_dir/eco_drc.rpt]} {
  set drc_count [regexp -all -line {^\s*violation type} [exec cat $out_dir/eco_drc.rpt]]
}
lappend summary setup_after [slack_figure max] hold_after [slack_figure min] \
  slew_misses_after [sta::max_slew_violation_count] cells_added $added cells_resized $resized nets_rerouted [llength [lsort -unique $rerouted]] \
  router_violations $drc_count router_runs $attempt \
  eco_minutes [format "%.1f" [expr {([clock seconds] - $start) / 60.0}]]
write_flow_summary $out_dir/eco_report.txt $summary

# A patch that leaves router violations or failing paths is kept under
# another name, so that make does not take it for a finished stage.
set problems {}
if {$drc_count} {
  lappend problems "$drc_count router violations (eco_drc.rpt)"
}
if {[sta::worst_slack_cmd max] < 0 || [sta::worst_slack_cmd min] < 0} {
  lappend problems "failing paths (eco_report.txt)"
}
if {[llength $problems]} {
  file rename -force $out_dir/5_2_eco.odb $out_dir/5_2_eco_failed.odb
  error "ECO left [join $problems { and }], database kept as 5_2_eco_failed.odb"
}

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

# Nets named in a router report, and the boxes of its violations
proc report_violations {report} {
  set violations {}
  if {![file exists $report]} {
    return $violations
  }
  set nets {}
  foreach line [split [exec cat $report] "\n"] {
    if {[regexp {srcs:(.*)} $line -> sources]} {
      set nets {}
      foreach {match name} [regexp -all -inline {net:(\S+)} $sources] {
        lappend nets $name
      }
    } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
      lappend violations [list $nets [list $x0 $y0 $x1 $y1]]
    }
  }
  return $violations
}

# Cells on the data part of the given paths, clock paths left out
proc path_cells {path_ends} {
  set cells {}
  foreach path_end $path_ends {
    foreach pin [[$path_end path] pins] {
      if {[get_property $pin is_register_clock]} {
        break
      }
      # A port has no cell, and get_cells takes it for a net that is not
      # there ("Empty command name" on the bank's input paths).
      if {[get_property $pin is_port]} {
        continue
      }
      foreach inst [get_cells -quiet -of_objects $pin] {
        dict set cells [get_full_name $inst] $inst
      }
    }
  }
  return $cells
}

proc drives_clock {inst} {
  foreach iterm [[sta::sta_to_db_inst $inst] getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# Cells on the data part of each path with less than the margin of setup
# slack move one threshold flavour faster a pass (RVT to LVT to SLVT), until
# no path is short of the margin or no cell is left to swap. The resizer's
# own swap move is not used: it reports each swap to the global router,
# which holds no routes in this session, and crashed there (signal 11 in
# GlobalRouter::addDirtyNet). Clock tree cells and the launching clock
# path are left alone, and a swap keeps the footprint, so no wire changes.
proc swap_thresholds {block margin max_passes} {
  set faster {R L L SL}
  for {set pass 1} {$pass <= $max_passes} {incr pass} {
    set candidates [path_cells [find_timing_paths -path_delay max -group_path_count 100000 \
                                  -endpoint_path_count 1 -slack_max $margin -sort_by_slack]]
    set count 0
    dict for {name inst} $candidates {
      if {![regexp {^(.*)_(R|L)$} [get_property $inst ref_name] -> base flavour]} {
        continue
      }
      set lib_cell [get_lib_cells -quiet */${base}_[dict get $faster $flavour]]
      if {[drives_clock $inst] || ![llength $lib_cell]} {
        continue
      }
      replace_cell $inst [lindex $lib_cell 0]
      incr count
    }
    puts "threshold pass $pass: [dict size $candidates] cells on short paths, $count swapped, setup [slack_figure max]"
    if {$count == 0 || [sta::time_sta_ui [sta::worst_slack_cmd max]] >= $margin} {
      break
    }
  }
}

# Cells on the data part of each path short of the hold target move one
# threshold flavour slower a pass (SLVT to LVT to RVT), where every path
# through the cell keeps the setup margin and 50 ps more for the slower
# cell. Only hold that the tree stage's repair met and the routed wires
# took away is left to this pass, at the top a port or partition input a
# few picoseconds short at a late-clocked register. The stage aims at 0:
# aimed at the 15 ps margin, 226 swaps on the routed top left the worst
# endpoint at +0.1 ps, against +1.1 ps with six.
proc slow_hold_paths {block hold_target setup_keep max_passes} {
  set slower {SL L L R}
  for {set pass 1} {$pass <= $max_passes} {incr pass} {
    set candidates [path_cells [find_timing_paths -path_delay min -group_path_count 1000 \
                                  -endpoint_path_count 1 -slack_max $hold_target]]
    set count 0
    dict for {name inst} $candidates {
      if {![regexp {^(.*)_(SL|L)$} [get_property $inst ref_name] -> base flavour]} {
        continue
      }
      set keeps_setup [expr {![drives_clock $inst]}]
      foreach pin [get_pins -of_objects $inst -filter "direction==output"] {
        set slack [get_property $pin slack_max]
        if {$slack ne "INF" && $slack < $setup_keep + 50} {
          set keeps_setup 0
        }
      }
      set lib_cell [get_lib_cells -quiet */${base}_[dict get $slower $flavour]]
      if {!$keeps_setup || ![llength $lib_cell]} {
        continue
      }
      # A swap that lowers the worst setup slack below the margin is taken
      # back. Without this check one swap read -1,122.8 ps of setup on the
      # routed top, with 822 cells slower.
      set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
      set original [get_lib_cells */[get_property $inst ref_name]]
      replace_cell $inst [lindex $lib_cell 0]
      set setup_after [sta::time_sta_ui [sta::worst_slack_cmd max]]
      if {$setup_after < min($setup_before, $setup_keep)} {
        replace_cell $inst [lindex $original 0]
        continue
      }
      incr count
    }
    puts "hold pass $pass: [dict size $candidates] cells on short paths, $count swapped, hold [slack_figure min], setup [slack_figure max]"
    if {$count == 0 || [sta::time_sta_ui [sta::worst_slack_cmd min]] >= $hold_target} {
      break
    }
  }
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
set route_violations [report_violations $out_dir/route_drc.rpt]
set summary [list setup_before [slack_figure max] hold_before [slack_figure min] \
  hold_margin "$hold_margin ps" slew_misses_before $slew_before \
  route_violations_before [llength $route_violations]]

# Hold counts as missed below its margin, because flat timing at the top
# reads a few picoseconds worse than the block alone.
if {$setup_before >= 0 && $hold_before >= $hold_margin && $slew_before == 0 && ![llength $route_violations]} {
  file copy -force $out_dir/5_route.odb $out_dir/5_2_eco.odb
  file mtime $out_dir/5_2_eco.odb [clock seconds]
  write_flow_summary $out_dir/eco_report.txt [concat $summary {eco "nothing to repair, 5_route.odb copied"}]
  exit
}

# ----------------------------------------------------------------------------
# Threshold-only patch
# ----------------------------------------------------------------------------
# A level's eco_settings.tcl may set eco_moves to vt. The patch then only
# swaps cells between threshold flavours, which share one layout, so every
# wire stays as routed and the router does not run. A full patch on the
# bank rerouted the whole partition from its guides (level_bank-21), which
# took longer than a session.
set eco_moves full
if {[file exists flow/levels/$level/eco_settings.tcl]} {
  source flow/levels/$level/eco_settings.tcl
}
if {$eco_moves eq "vt"} {
  set masters_before {}
  foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
  }
  swap_thresholds $block $setup_margin 12
  slow_hold_paths $block 0 $setup_margin 4
  set swapped 0
  set swapped_to {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters_before $name]} {
      error "threshold patch added cell $name"
    }
    set before [dict get $masters_before $name]
    set after [[$inst getMaster] getName]
    if {$before ne $after} {
      if {[regsub {_(L|R|SL)$} $before {}] ne [footprint $inst]} {
        error "threshold patch changed the footprint of $name ($before to $after)"
      }
      incr swapped
      regexp {_(L|R|SL)$} $after -> flavour
      dict incr swapped_to $flavour
    }
  }
  if {[llength [$block getInsts]] != [dict size $masters_before]} {
    error "threshold patch removed cells"
  }
  write_db $out_dir/5_2_eco.odb
  # The wires are those of the extraction read above.
  lappend summary eco "threshold flavours only, no routing" setup_after [slack_figure max] \
    hold_after [slack_figure min] slew_misses_after [sta::max_slew_violation_count] \
    cells_swapped $swapped swapped_to $swapped_to \
    eco_minutes [format "%.1f" [expr {([clock seconds] - $start) / 60.0}]]
  write_flow_summary $out_dir/eco_report.txt $summary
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

# Sign-off asks for a buffer between every port and the logic behind it, and
# a scan flop's SI pin counts as logic. A scan input that meets a flop
# directly, as scan_in[9] did in level_bank-20, where hold repair had put a
# buffer on every other chain's input, gets one here; stitching gives each
# chain a port buffer of its own in later builds.
set scan_ports_buffered 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || ![string match {scan_in*} [$bterm getName]]} {
    continue
  }
  set meets_flop 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      set meets_flop 1
    }
  }
  if {$meets_flop} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    insert_buffer -net [$net getName] -buffer_cell $buffer_cell \
      -location [list [microns [$box xMin]] [microns [$box yMin]]] -buffer_name scan_in_eco_buffer_$scan_ports_buffered -net_name scan_in_eco_net_$scan_ports_buffered
    incr scan_ports_buffered
  }
}
lappend summary scan_ports_buffered $scan_ports_buffered

# A large net that the extracted wires put over its slew limit is split
# first, since the route stage judged it on estimates. Buffer removal is
# barred, so that the patch only adds and resizes cells. Repair keeps 5% of
# headroom, since it left two scan-enable pins of sort_lane-15 at 320.1 ps
# against the 320 ps limit at FF.
repair_design -slew_margin 5 -cap_margin 5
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
# Violations that the route stage's last passes could not clear lie where
# one spot's wiring is stuck. Every signal net of a cell within a micron of
# such a violation, and every net that it names, is routed afresh.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set reach $dbu
set bucket [expr {10 * $dbu}]
set cells_by_bucket {}
if {[llength $route_violations]} {
  foreach inst [$block getInsts] {
    set cell [$inst getBBox]
    for {set bx [expr {[$cell xMin] / $bucket}]} {$bx <= [$cell xMax] / $bucket} {incr bx} {
      for {set by [expr {[$cell yMin] / $bucket}]} {$by <= [$cell yMax] / $bucket} {incr by} {
        dict lappend cells_by_bucket "$bx,$by" $inst
      }
    }
  }
}
set cleared {}
foreach violation $route_violations {
  lassign $violation names box
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend cleared $net
    }
  }
  lassign [lmap value $box {expr {round($value * $dbu)}}] x0 y0 x1 y1
  set x0 [expr {$x0 - $reach}]
  set y0 [expr {$y0 - $reach}]
  set x1 [expr {$x1 + $reach}]
  set y1 [expr {$y1 + $reach}]
  set nearby {}
  for {set bx [expr {$x0 / $bucket}]} {$bx <= $x1 / $bucket} {incr bx} {
    for {set by [expr {$y0 / $bucket}]} {$by <= $y1 / $bucket} {incr by} {
      if {[dict exists $cells_by_bucket "$bx,$by"]} {
        lappend nearby {*}[dict get $cells_by_bucket "$bx,$by"]
      }
    }
  }
  foreach inst [lsort -unique $nearby] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set cell [$inst getBBox]
    if {[$cell xMax] < $x0 || [$cell xMin] > $x1 || [$cell yMax] < $y0 || [$cell yMin] > $y1} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend cleared $net
      }
    }
  }
}
foreach net [lsort -unique $cleared] {
  unroute $net
  lappend rerouted [$net getName]
}
set cleared_nets [llength [lsort -unique $cleared]]

global_route -end_incremental -congestion_report_file $out_dir/eco_congestion.rpt

set fill_masters {}
foreach suffix {L R SL} {
  lappend fill_masters {*}[regsub -all {_L\M} $fill_cells _$suffix]
}
filler_placement $fill_masters
global_connect
check_placement -verbose
check_supply_pins

# ECO_PASSES caps the router's passes of a trial run, as ROUTE_PASSES does
# in the route stage; a patch that keeps violations is not taken as finished.
set eco_passes 64
if {[info exists ::env(ECO_PASSES)]} {
  set eco_passes $::env(ECO_PASSES)
}

# The router can stop on a pin of an untouched net whose access points all
# lie outside its window (DRT-1231). The nets of the pins named lose their
# wires and the router runs again, and on a second failure every signal net
# is routed afresh from its guides.
file delete -force $out_dir/eco_drc.rpt
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $out_dir/eco_drc.rpt -drc_report_iter_step 4 \
    -droute_end_iter $eco_passes -verbose 1} message]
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
  nets_cleared_of_violations $cleared_nets router_violations $drc_count router_runs $attempt \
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

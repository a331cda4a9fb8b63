# ============================================================================
# place.tcl
# Repair, detailed placement and placement reports
# ============================================================================

source flow/open.tcl
read_views
read_db $out_dir/3_1_gplace.odb
read_constraints func
set_parasitics
set_dont_use $dont_use_cells

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Placement blockages kept the top's logic out of its channels and margins
# during global placement only. Repeaters may stand there.
foreach blockage [[ord::get_db_block] getBlockages] {
  odb::dbBlockage_destroy $blockage
}

estimate_parasitics -placement

# A level may route nets around its partitions before repair
# (flow/levels/LEVEL/crossings.tcl).
if {[file exists flow/levels/$level/crossings.tcl]} {
  source flow/levels/$level/crossings.tcl
  estimate_parasitics -placement
}
# Every switching port needs a buffer or a register behind it. An input
# that also feeds logic takes a buffer before all of its loads, since the
# consumer's address bits met the bank-select XNOR directly (level_bank-16).
set port_buffer_cell BUFx2_ASAP7_75t_R
set clock_nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_nets [[[ord::get_db_block] findBTerm [get_full_name $source]] getNet]
  }
}
set ports_buffered 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"
      || $net eq "NULL" || $net in $clock_nets} {
    continue
  }
  set meets_logic 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$master isBlock] && ![string match {*DFF*} [$master getName]]
        && ![regexp {^(SDF|DHL|DLL|ICG|BUF|HB)} [$master getName]]} {
      set meets_logic 1
    }
  }
  if {$meets_logic} {
    insert_buffer -net [$net getName] -buffer_cell $port_buffer_cell \
      -buffer_name input_buffer_$ports_buffered -net_name input_net_$ports_buffered
    incr ports_buffered
  }
}
puts "input ports buffered: $ports_buffered"

repair_design
repair_timing -setup -setup_margin 0 -repair_tns 100

# Repair can leave a port register of the top over a partition, more than
# 100 rows from the nearest free row, so the search window is widened.
detailed_placement -max_displacement {1000 300}
optimize_mirroring
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check_macros
check_supply_pins
check_grid
check_constraints
write_db $out_dir/3_place.odb

# ----------------------------------------------------------------------------
# Timing at the slow corner
# ----------------------------------------------------------------------------
estimate_parasitics -placement
set report $out_dir/place_timing.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report
set setup_wns [sta::worst_slack_cmd max]
set setup_tns [sta::total_negative_slack_cmd max]
set hold_wns  [sta::worst_slack_cmd min]

# ----------------------------------------------------------------------------
# Area and threshold flavours
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set cells 0
set cell_area 0.0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[string match *_SL [$master getName]]} {
    incr slvt_cells
  }
}
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + ([microns [$master getWidth]] + 2 * $macro_halo) \
                                      * ([microns [$master getHeight]] + 2 * $macro_halo)}]
  }
}
set core [$block getCoreArea]
set free_area [expr {[microns [$core dx]] * [microns [$core dy]] - $macro_area}]

# ----------------------------------------------------------------------------
# Congestion estimate
# ----------------------------------------------------------------------------
utl::teeStringBegin
global_route -allow_congestion -congestion_iterations 20 \
  -congestion_report_file $out_dir/place_congestion.rpt -verbose
set route_log [utl::teeStringEnd]
set overflow 0
foreach line [split $route_log "\n"] {
  if {[regexp {^Total\s+[0-9]+\s+[0-9]+\s+[0-9.]+%\s+[0-9]+\s+/\s+[0-9]+\s+/\s+([0-9]+)} $line -> total]} {
    set overflow $total
  }
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
set handle [open $out_dir/place_report.txt w]
puts $handle [format "%-20s %s"     level $level]
puts $handle [format "%-20s %.1f ps" setup_wns [sta::time_sta_ui $setup_wns]]
puts $handle [format "%-20s %.1f ps" setup_tns [sta::time_sta_ui $setup_tns]]
puts $handle [format "%-20s %.1f ps" hold_wns  [sta::time_sta_ui $hold_wns]]
puts $handle [format "%-20s %d"     cells $cells]
puts $handle [format "%-20s %.1f um2" cell_area $cell_area]
puts $handle [format "%-20s %.1f %%" utilization [expr {100.0 * $cell_area / $free_area}]]
puts $handle [format "%-20s %.1f %%" slvt_share [expr {100.0 * $slvt_cells / $cells}]]
puts $handle [format "%-20s %d"     route_overflow $overflow]
close $handle
puts [exec cat $out_dir/place_report.txt]

if {100.0 * $slvt_cells / $cells > $slvt_limit_pct} {
  error "SLVT share is over $slvt_limit_pct%"
}

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
write_def $out_dir/3_place.def
# KLayout looks for a relative LEF path from the DEF's folder.
set lef_files [concat $tech_lef $cell_lefs $macro_lefs]
foreach master $partition_masters {
  lappend lef_files [file normalize $flow_root/$master/$master.lef]
}
exec klayout -zz -r flow/layout_image.py \
  -rd def_file=$out_dir/3_place.def \
  -rd png_file=$out_dir/3_place.png \
  -rd width=1200 -rd height=[expr {int(1200 * [$core dy] / [$core dx])}] \
  -rd lef_files=$lef_files

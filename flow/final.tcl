# ============================================================================
# final.tcl
# Final database, netlist, parasitics and timing reports
# ============================================================================

source flow/open.tcl
read_corner_views
# A scripted ECO on the routed database takes the place of the route stage's.
if {[info exists ::env(ROUTED_DB)]} {
  read_db $::env(ROUTED_DB)
} else {
  read_db $out_dir/5_route.odb
}

# ----------------------------------------------------------------------------
# Database, DEF and netlist
# ----------------------------------------------------------------------------
# Both are written ahead of extraction, which drops the router's patches.
write_db $out_dir/6_final.odb
write_def $out_dir/6_final.def
set physical_cells $tap_cell
foreach suffix {L R SL} {
  lappend physical_cells {*}[regsub -all {_L\M} $fill_cells _$suffix]
}
write_verilog -remove_cells $physical_cells $out_dir/6_final.v

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# The kit has one set of extraction rules, which serves every corner.
extract_parasitics -ext_model_file $rc_rules
write_spef $out_dir/6_final.spef
foreach corner {slow typical fast} {
  file copy -force $out_dir/6_final.spef $out_dir/6_final_$corner.spef
}
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/6_final.spef
}

# ----------------------------------------------------------------------------
# Timing of both modes
# ----------------------------------------------------------------------------
# A mode read after another keeps the first one's port delays and
# exceptions, so each mode is timed in a session of its own.
set summary {}
foreach mode {func shift} {
  set script $out_dir/6_final_timing_$mode.tcl
  set handle [open $script w]
  puts $handle [join [list \
    "source flow/open.tcl" \
    "read_corner_views" \
    "read_db $out_dir/6_final.odb" \
    "foreach corner {slow fast} { read_spef -corner \$corner $out_dir/6_final.spef }" \
    "set ::clock_tree_built 1" \
    "read_constraints $mode" \
    "write_sdc -no_timestamp $out_dir/6_final_$mode.sdc" \
    "report_checks -path_delay max -group_path_count 5 -scenes slow -digits 1 -fields {slew cap fanout} > $out_dir/final_timing_$mode.txt" \
    "report_checks -path_delay min -group_path_count 5 -scenes fast -digits 1 >> $out_dir/final_timing_$mode.txt" \
    "report_clock_skew -digits 1 >> $out_dir/final_timing_$mode.txt" \
    "puts \"slacks \[sta::time_sta_ui \[sta::worst_slack_cmd max\]\] \[sta::time_sta_ui \[sta::total_negative_slack_cmd max\]\] \[sta::time_sta_ui \[sta::worst_slack_cmd min\]\] \[sta::time_sta_ui \[sta::total_negative_slack_cmd min\]\]\""] "\n"]
  close $handle
  set output [exec openroad -no_init -exit -log $out_dir/6_final_timing_$mode.log $script 2>@1]
  if {![regexp -line {^slacks (\S+) (\S+) (\S+) (\S+)$} $output -> setup setup_tns hold hold_tns]} {
    error "timing of mode $mode gave no slacks, see $out_dir/6_final_timing_$mode.log"
  }
  lappend summary ${mode}_setup [format "%.1f ps (TNS %.1f)" $setup $setup_tns]
  lappend summary ${mode}_hold [format "%.1f ps (TNS %.1f)" $hold $hold_tns]
}

# The summary's own slacks are the functional mode's.
set ::clock_tree_built 1
read_constraints func

set drc_count 0
if {[file exists $out_dir/route_drc.rpt]} {
  set drc_count [regexp -all -line {^\s*violation type} [exec cat $out_dir/route_drc.rpt]]
}
lappend summary router_violations $drc_count
write_flow_summary $out_dir/final_report.txt $summary

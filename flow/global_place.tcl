# ============================================================================
# global_place.tcl
# Timing-driven global placement and spare groups
# ============================================================================

source flow/open.tcl
read_views
read_db $out_dir/2_floorplan.odb
read_constraints func
set_parasitics
set_dont_use $dont_use_cells

# ----------------------------------------------------------------------------
# Placement without pins, then pins, then placement with them
# ----------------------------------------------------------------------------
global_placement -skip_io -density $place_density
source flow/levels/$level/pins.tcl

repair_tie_fanout -separation 2 [get_lib_pins */$tie_low_cell/L]
repair_tie_fanout -separation 2 [get_lib_pins */$tie_high_cell/H]

# The placer's trial repairs are dropped, so that this database holds the
# synthesized netlist and its spares only. A level that sets
# place_routability also has cells inflated where the placer's congestion
# estimate runs high.
set place_options {}
if {[info exists place_routability] && $place_routability} {
  lappend place_options -routability_driven
}
global_placement -timing_driven {*}$place_options -keep_resize_below_overflow 0 \
  -density $place_density

# ----------------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------------
source flow/spares.tcl
check_supply_pins
check_macros

# ----------------------------------------------------------------------------
# Checks and results
# ----------------------------------------------------------------------------
check_constraints
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $out_dir/gplace_timing.txt
report_tns -digits 1 >> $out_dir/gplace_timing.txt
puts [exec cat $out_dir/gplace_timing.txt]

write_db $out_dir/3_1_gplace.odb

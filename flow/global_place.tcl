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
# Port registers at their pins
# ----------------------------------------------------------------------------
# A level may name input ports whose registers must stand at the pin
# (pin_register_ports in its config.tcl): every flop whose D pin is on the
# port's net moves to the core point nearest the pin, and detailed placement
# spreads them from there.
if {[info exists pin_register_ports]} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  foreach port $pin_register_ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "pin_register_ports: no connected port $port"
    }
    set pin [$bterm getBBox]
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax])}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax])}]
    set moved 0
    foreach iterm [[$bterm getNet] getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "D" && [[$inst getMaster] isSequential]} {
        set width [[$inst getMaster] getWidth]
        set height [[$inst getMaster] getHeight]
        $inst setLocation [expr {min($x, [$core xMax] - $width)}] [expr {min($y, [$core yMax] - $height)}]
        incr moved
      }
    }
    if {$moved == 0} {
      error "pin_register_ports: no register on $port"
    }
    puts "port registers moved to the pin of $port: $moved"
  }
}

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

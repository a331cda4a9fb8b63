# ============================================================================
# cts.tcl
# Scan stitching, clock trees and post-tree repair
# ============================================================================

source flow/open.tcl
if {[file exists flow/levels/$level/cts_settings.tcl]} {
  source flow/levels/$level/cts_settings.tcl
}
read_corner_views
read_db $out_dir/3_place.odb
read_constraints func
set_parasitics
set_dont_use $dont_use_cells

# ----------------------------------------------------------------------------
# Memory clock pins
# ----------------------------------------------------------------------------
# The tree builder would give the memories a macro tree of their own, clocked
# well apart from their pin flops. They are taken off the clock here and hung
# on the register tree once it is built.
set memory_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] in $partition_masters} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[string match *clk $pin] && [$iterm getNet] ne "NULL"} {
      lappend memory_clocks $inst $pin [$iterm getNet]
      $iterm disconnect
    }
  }
}

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------
source flow/clock_gates.tcl
clone_clock_gates $clock_gate_cell $clock_gate_sinks $clock_gate_span
estimate_parasitics -placement
repair_design
detailed_placement -max_displacement {1000 300}

# ----------------------------------------------------------------------------
# Partition clock pins
# ----------------------------------------------------------------------------
source flow/partition_clocks.tcl
set partitions [detach_partition_clocks]

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Placement repair may have buffered the clock net as a long wire. Those
# buffers are taken out, so that the tree starts at the port.
proc port_buffers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm getIoType] eq "INPUT" && [string match BUF* [[$inst getMaster] getName]]} {
      lappend found [$inst getName]
    }
  }
  return $found
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

set clock_nets {}
foreach port [lsort -unique $clock_ports] {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  for {set pass 0} {$pass < 10} {incr pass} {
    set found [port_buffers $net]
    if {![llength $found]} {
      break
    }
    remove_buffers {*}$found
    set net [[[ord::get_db_block] findBTerm $port] getNet]
  }
  lappend clock_nets [$net getName]
}

# A top's main clock is split into trunks, one for each free region.
set trunks {}
if {[llength $partition_masters]} {
  source flow/clock_trunks.tcl
  set main_net [[[ord::get_db_block] findBTerm $clock_port] getNet]
  set root_net [build_clock_root $main_net $clock_root_buffer]
  set trunks [build_clock_trunks $root_net $clock_root_buffer]
  set tree_nets [lmap trunk [dict values $trunks] {[lindex $trunk 1] getName}]
  foreach net $clock_nets {
    if {$net ne [$main_net getName]} {
      lappend tree_nets $net
    }
  }
  set clock_nets $tree_nets
}

# Only the ungated nets get a tree. Each clock gate drives its own few
# pins, which keeps the gates at the leaves, level with the registers that
# launch their enables.
clock_tree_synthesis \
  -clk_nets $clock_nets \
  -root_buf $clock_root_buffer \
  -buf_list $clock_buffers \
  -sink_clustering_enable \
  -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -balance_levels \
  -repair_clock_nets

# A memory clock pin joins the tree on the nearest ungated net above the leaf
# that clocks its pin flops, one stage or more ahead of them, which gives the
# memory inputs hold margin and costs only the short read-capture paths. The
# buffer that drives it takes the root's size for the memory's pin load.
proc clock_net_above {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        if {[string match ICG* $master] && [[$input getMTerm] getName] ne "CLK"} {
          continue
        }
        return [$input getNet]
      }
    }
  }
  return NULL
}

# The pin flops drive the memory through their output inverter and, after
# repair, a buffer or two, so single-input cells are passed on the way back.
proc driving_flop {net depth} {
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} {
      continue
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential]} {
      return $inst
    }
    set inputs {}
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend inputs [$input getNet]
      }
    }
    if {$depth > 0 && [llength $inputs] == 1} {
      return [driving_flop [lindex $inputs 0] [expr {$depth - 1}]]
    }
  }
  return NULL
}

proc pin_flop_clock {memory} {
  set counts {}
  foreach iterm [$memory getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set flop [driving_flop $net 4]
    if {$flop ne "NULL"} {
      dict incr counts [[[$flop findITerm CLK] getNet] getName]
    }
  }
  if {![dict size $counts]} {
    return NULL
  }
  set leaf [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
  return [[ord::get_db_block] findNet $leaf]
}

set memory_report {}
foreach {memory pin original} $memory_clocks {
  set leaf [pin_flop_clock $memory]
  if {$leaf eq "NULL"} {
    error "[$memory getName] has no pin flops to take its clock from"
  }
  set net [clock_net_above $leaf]
  while {$net ne "NULL"} {
    set driver_master ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver_master [[[$iterm getInst] getMaster] getName]
      }
    }
    if {![string match ICG* $driver_master]} {
      break
    }
    set net [clock_net_above $net]
  }
  if {$net eq "NULL"} {
    set net $original
  }
  [$memory findITerm $pin] connect $net
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match BUF* [[$driver getMaster] getName]]} {
      $driver swapMaster [[ord::get_db] findMaster $clock_root_buffer]
    }
  }
  lappend memory_report "[$memory getName]/$pin on [$net getName] (pin flops on [$leaf getName])"
}

# ----------------------------------------------------------------------------
# Clock repeaters of the tree stage's own
# ----------------------------------------------------------------------------
# A repeater on the clock net above, at the point given in database units,
# that drives the given clock pins through a net of its own.
proc add_clock_repeater {above buffer_name net_name x y pins} {
  global clock_repeater
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_repeater] $buffer_name]
  set net [odb::dbNet_create $block $net_name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $above
  [$buffer findITerm Y] connect $net
  foreach pin $pins {
    $pin disconnect
    $pin connect $net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# ----------------------------------------------------------------------------
# Early launch
# ----------------------------------------------------------------------------
# A level may name registers whose launch paths are its worst while their
# own inputs have time to spare (early_clock_registers). Each takes its clock
# one stage up the register tree, ahead of its leaf buffer, through a
# repeater of its own beside it, and hold repair below mends the short paths
# that it launches. Hung on the upper net itself, the bank's four head_valid
# registers took that net's long wire and 170.4 ps of clock slew at TT
# (level_bank-26).
set early_report {}
set early_buffers 0
if {[info exists early_clock_registers]} {
  foreach pattern $early_clock_registers {
    set moved 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {![string match $pattern [string map {\\ {}} [$inst getName]]]} {
        continue
      }
      set clock_pin [$inst findITerm CLK]
      set leaf [$clock_pin getNet]
      set leaf_driver [[[$leaf getFirstDriverInst] getMaster] getName]
      set above [clock_net_above $leaf]
      if {$above eq "NULL" || [string match ICG* $leaf_driver]} {
        error "[$inst getName] has no ungated clock stage above [$leaf getName]"
      }
      set box [$inst getBBox]
      set buffer [add_clock_repeater $above early_clock_$early_buffers early_clock_net_$early_buffers \
                    [$box xMin] [$box yMin] [list $clock_pin]]
      incr early_buffers
      lappend early_report "[$inst getName] from [$leaf getName] to [$above getName] through [$buffer getName]"
      incr moved
    }
    if {!$moved} {
      error "early_clock_registers: $pattern matches no register"
    }
  }
}

# ----------------------------------------------------------------------------
# Register leaves
# ----------------------------------------------------------------------------
# The nets of the tree's leaf buffers that clock registers, with the point of
# each buffer's output.
proc register_leaves {} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf_leaf_* [$inst getName]]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      set net [$output getNet]
      set clocks_register 0
      foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && [$master isSequential] && ![string match ICG* [$master getName]]} {
          set clocks_register 1
          break
        }
      }
      if {$clocks_register} {
        lassign [$output getAvgXY] found x y
        lappend leaves [list $net $x $y]
      }
    }
  }
  return $leaves
}

proc nearest_leaf {leaves x y} {
  set best {}
  set best_distance 1e18
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  list [lindex $best 0] $best_distance
}

# A register (not a memory, whose clock pin hangs a stage early on purpose)
# that the clustering put more than a cluster diameter from its leaf buffer
# moves to the nearest register leaf, where that is less than
# half as far. At the top, one leaf at x = 109 um drove ten spare flops and
# three registers from x = 10 to 250 um, 171 ps of clock slew at TT
# (obr_engine-27), while other leaves of the north strip stood beside them.
set leaves [register_leaves]
set far_limit [expr {$clock_cluster_diameter * [[ord::get_db_block] getDbUnitsPerMicron]}]
set far_report {}
foreach leaf $leaves {
  lassign $leaf net leaf_x leaf_y
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {![$iterm isInputSignal] || ![$master isSequential] || [$master isBlock]
        || [string match ICG* [$master getName]]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance <= $far_limit} {
      continue
    }
    lassign [nearest_leaf $leaves $x $y] nearest nearest_distance
    if {$nearest ne $net && $nearest_distance < $distance / 2} {
      $iterm disconnect
      $iterm connect $nearest
      lappend far_report [format "%s from %s (%.1f um) to %s (%.1f um)" [$inst getName] [$net getName] \
        [microns $distance] [$nearest getName] [microns $nearest_distance]]
    }
  }
}

# Registers still farther than that, with no leaf near them (spare flops
# alone in the pockets, 10 of them on one leaf over 117 um in the north
# strip of obr_engine-30's first tree), take a repeater of their own for
# each cluster diameter of them. It stands at their centre on the net
# above their leaf, so that they keep the leaf's stage of the tree.
set far_buffers 0
foreach leaf $leaves {
  lassign $leaf net leaf_x leaf_y
  set far {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$iterm isInputSignal] || ![$master isSequential] || [$master isBlock]
        || [string match ICG* [$master getName]]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {abs($leaf_x - $x) + abs($leaf_y - $y) > $far_limit} {
      lappend far [list $iterm $x $y]
    }
  }
  set above [clock_net_above $net]
  if {$above eq "NULL"} {
    set above $net
  }
  while {[llength $far]} {
    lassign [lindex $far 0] first first_x first_y
    set group {}
    set rest {}
    foreach sink $far {
      lassign $sink iterm x y
      if {abs($first_x - $x) + abs($first_y - $y) <= $far_limit} {
        lappend group $sink
      } else {
        lappend rest $sink
      }
    }
    set far $rest
    set sum_x 0
    set sum_y 0
    foreach sink $group {
      incr sum_x [lindex $sink 1]
      incr sum_y [lindex $sink 2]
    }
    set buffer [add_clock_repeater $above far_clock_$far_buffers far_clock_net_$far_buffers \
                  [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}] \
                  [lmap sink $group {lindex $sink 0}]]
    lappend far_report "[llength $group] far from [$net getName] on [$buffer getName], driven from [$above getName]"
    incr far_buffers
  }
}
puts "far registers moved: [llength $far_report]; far clock repeaters: $far_buffers"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Chains are stitched on the built tree, so that they can follow its leaves.
source flow/scan_stitch.tcl
stitch_scan_chains $out_dir/scan_chains.txt

# ----------------------------------------------------------------------------
# Buffers at ports that meet only flops or partition pins
# ----------------------------------------------------------------------------
# Sign-off wants a buffer or pad at every port that switches, and counts a
# scan flop's input mux and a partition's pin as logic. The placement stage
# buffers only inputs that meet logic, so a level names the rest in
# flop_buffered_ports (the top's resets meet a synchronizer's SDFH, and the
# partitions' scan ports run straight to the partitions, obr_engine-20b).
# Each buffer stands at its port and is legalized with the repair below.
if {[info exists flop_buffered_ports]} {
  set block [ord::get_db_block]
  set port_buffer [[ord::get_db] findMaster $buffer_cell]
  set flop_ports_buffered 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {$net eq "NULL" || ![llength [lmap pattern $flop_buffered_ports {expr {[string match $pattern $name] ? 1 : [continue]}}]]} {
      continue
    }
    set others [lmap iterm [$net getITerms] {expr {[string match BUF* [[[$iterm getInst] getMaster] getName]] ? [continue] : $iterm}}]
    if {[llength $others] < [$net getITermCount]} {
      continue
    }
    set buffer [odb::dbInst_create $block $port_buffer port_buffer_$flop_ports_buffered]
    if {[$bterm getIoType] eq "INPUT"} {
      set new_net [odb::dbNet_create $block port_net_$flop_ports_buffered]
      foreach iterm $others {
        $iterm disconnect
        $iterm connect $new_net
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $new_net
    } else {
      # The port keeps a net of its own name. Left on the inner net, the
      # name made a netlist in which the port and the buffer's input were
      # one wire (assign scan_out[11] = scan_out[11]).
      $net rename port_net_$flop_ports_buffered
      set new_net [odb::dbNet_create $block $name]
      $bterm disconnect
      $bterm connect $new_net
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $new_net
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    incr flop_ports_buffered
  }
  puts "ports buffered ahead of flops and partitions: $flop_ports_buffered"
}

# ----------------------------------------------------------------------------
# Repair with the built tree
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
read_constraints func
set trunk_report {}
if {[dict size $trunks]} {
  set trunk_report [balance_clock_trunks $trunks $clock_repeater]
}
set partition_report {}
if {[llength $partitions]} {
  set partition_report [attach_partition_clocks $partitions $clock_repeater $root_net]
}
constrain_for_repair
estimate_parasitics -placement
unset_dont_use $hold_cells

repair_timing -setup -setup_margin $setup_margin -repair_tns 100

# Hold repair takes one cell for the whole design, and a buffer gives about
# 12 ps at FF. Where a level sets hold_first_pass, a first pass offers only
# the largest delay cell, about 30 ps, so that an SRAM input takes two cells
# where it took five buffers. The second pass offers every hold cell for the
# endpoints where setup left no room for the large one.
if {[info exists hold_first_pass] && $hold_first_pass} {
  set small_hold_cells [get_lib_cells {*/BUF* */HB1xp67* */HB2xp67* */HB3xp67*}]
  set_dont_use $small_hold_cells
  repair_timing -hold -setup_margin 0 -hold_margin $hold_margin \
    -max_buffer_percent 30
  unset_dont_use $small_hold_cells
  set_dont_use $dont_use_cells
  unset_dont_use $hold_cells
}
repair_timing -hold -setup_margin 0 -hold_margin $hold_margin \
  -max_buffer_percent 30
detailed_placement -max_displacement {1000 300}
optimize_mirroring
global_connect
check_placement -verbose
check_supply_pins
read_constraints func
check_constraints
write_db $out_dir/4_cts.odb

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
set report $out_dir/cts_timing.txt
report_checks -path_delay max -group_path_count 5 -scenes slow -digits 1 \
  -fields {slew cap fanout} > $report
report_checks -path_delay min -group_path_count 5 -scenes fast -digits 1 >> $report
report_clock_skew -digits 1 >> $report
write_flow_summary $out_dir/cts_report.txt [list memory_clocks [join $memory_report "\n  "] \
  early_clocks [join $early_report "\n  "] \
  far_registers [join $far_report "\n  "] \
  clock_trunks [join $trunk_report "\n  "] partition_clocks [join $partition_report "\n  "]]

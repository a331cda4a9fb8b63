# ============================================================================
# crossings.tcl
# Decoder placement and nets across the bank
# ============================================================================

# No horizontal layer crosses the bank, because the partitions block M2 to
# M6 and the top's M7 runs north-south. Long-wire repair puts its buffers on
# the straight line between two pins, and legalization moves those over the
# bank into the nearest channel, so a chain between the two sides hops from
# one channel to the other at mid-height, out of the global router's reach.
# Each net that joins both sides with a pin deep in the middle band therefore
# takes a repeater at the foot of that pin's channel first, and repair then
# buffers a leg along the channel and a leg along a strip.

set block [ord::get_db_block]
set bank  [[lindex [instances_of level_bank] 0] getBBox]

# Pins nearer a strip than this, such as those in the pockets beside the
# lanes, already route through it.
set crossing_depth    20.0
set crossing_repeater BUFx4f_ASAP7_75t_L

set bank_west  [microns [$bank xMin]]
set bank_east  [microns [$bank xMax]]
set deep_low   [expr {[microns [$bank yMin]] - $macro_halo + $crossing_depth}]
set deep_high  [expr {[microns [$bank yMax]] + $macro_halo - $crossing_depth}]
set centre_y   [expr {([microns [$bank yMin]] + [microns [$bank yMax]]) / 2}]
set strip_y [dict create \
  south [expr {([microns [[$block getCoreArea] yMin]] + [microns [$bank yMin]] - $macro_halo) / 2}] \
  north [expr {([microns [[$block getCoreArea] yMax]] + [microns [$bank yMax]] + $macro_halo) / 2}]]

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

# ----------------------------------------------------------------------------
# Decoder and busy bits in the south strip
# ----------------------------------------------------------------------------
# The decoder's record decisions read the busy and stall bits of each
# record's slot, and a header that goes sets its slot's busy bit. Placed
# freely, the lookups and the busy registers sat in the north strip beside
# the stall, so the beat register's path to the record-valid registers
# crossed the die four times (obr_engine-11). The busy registers, and every
# cell between two decoder or busy registers, that stand north of the
# bank's centre are moved to the south strip. Only the stall bits then
# cross, once, from their registers.
proc is_register {inst} {
  set master [$inst getMaster]
  expr {[$master isBlock] || [regexp {^(DFF|SDF|ICG|DHL|DLL)} [$master getName]]}
}

# Combinational cells reached from the registers through loads or drivers
proc logic_cone {registers direction} {
  set reached [dict create]
  set frontier $registers
  while {[llength $frontier]} {
    set next {}
    foreach inst $frontier {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set output [$iterm isOutputSignal]
        if {($direction eq "forward") != $output} continue
        foreach other [$net getITerms] {
          set cell [$other getInst]
          if {[$other isOutputSignal] == $output || [is_register $cell]
              || [dict exists $reached [$cell getName]]} continue
          dict set reached [$cell getName] $cell
          lappend next $cell
        }
      }
    }
    set frontier $next
  }
  return $reached
}

set decoder_registers [lmap inst [$block getInsts] {
  expr {[regexp {^(u_decoder\.|rec_valid\\?\[|rec_data\\?\[|busy\\?\[)} [$inst getName]]
        && [is_register $inst] ? $inst : [continue]}
}]
# A cell aims at the mean x of the cells that it connects to in the south,
# since at its own x the cells piled up under the bank's south-east corner
# and a net from the north took the west channel around the bank.
proc south_target {inst} {
  global centre_y
  set xs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      set box [[$other getInst] getBBox]
      if {[$other getInst] ne $inst && [microns [$box yMin]] < $centre_y} {
        lappend xs [microns [$box xMin]]
      }
    }
  }
  if {![llength $xs]} {
    return [microns [[$inst getBBox] xMin]]
  }
  expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}
}

set backward [logic_cone $decoder_registers backward]
set units [$block getDbUnitsPerMicron]
set to_move {}
dict for {name inst} [logic_cone $decoder_registers forward] {
  if {[dict exists $backward $name] && [microns [[$inst getBBox] yMin]] > $centre_y} {
    lappend to_move $inst
  }
}
foreach inst $decoder_registers {
  if {[microns [[$inst getBBox] yMin]] > $centre_y} {
    lappend to_move $inst
  }
}
set targets [lmap inst $to_move {list $inst [south_target $inst]}]

# The moved cells are spread over the pockets under the lanes and the strip
# below them, nearest first to their targets, in bins of 5.4 um by 8 rows
# filled to at most south_fill with the cells that global placement left
# there. Dropped on one row at their targets, they packed the strip under
# lane 2 to 88% of its area before the repairs (obr_engine-22), where the
# detailed router's violations stood in obr_engine-19.
set south_fill  0.55
set bin_width   5.4
set bin_height  [expr {8 * $row_height}]
set core        [$block getCoreArea]
set lanes       [lmap inst [instances_of sort_lane] {$inst getBBox}]
set macros      [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getBBox] : [continue]}}]
set strip_top   [expr {[microns [$bank yMin]] - $macro_halo}]
set pocket_top  [expr {[tcl::mathfunc::min {*}[lmap box $lanes {microns [$box yMin]}]] - $macro_halo}]
set area_west   [tcl::mathfunc::min {*}[lmap box $lanes {microns [$box xMin]}]]
set area_east   [tcl::mathfunc::max {*}[lmap box $lanes {microns [$box xMax]}]]
set core_bottom [microns [$core yMin]]
set bins {}
for {set row 0} {$core_bottom + ($row + 1) * $bin_height <= $pocket_top + 0.01} {incr row} {
  for {set column 0} {$area_west + ($column + 1) * $bin_width <= $area_east + 0.01} {incr column} {
    set x [expr {$area_west + $column * $bin_width}]
    set y [expr {$core_bottom + $row * $bin_height}]
    set free 1
    foreach box $macros {
      if {$x < [microns [$box xMax]] + $macro_halo && $x + $bin_width > [microns [$box xMin]] - $macro_halo
          && $y < [microns [$box yMax]] + $macro_halo && $y + $bin_height > [microns [$box yMin]] - $macro_halo} {
        set free 0
      }
    }
    # Only the pockets under the lanes and the strip below them take cells.
    # The strip under the bank and the channels' mouths carry the south's
    # east-west wires and the turns into the channels, which overflowed at
    # the bank's south-east corner with decoder cells under it
    # (obr_engine-23).
    if {$free} {
      set free 0
      foreach box $lanes {
        if {$x >= [microns [$box xMin]] && $x + $bin_width <= [microns [$box xMax]]} {
          set free 1
        }
      }
    }
    if {$free} {
      dict set bins [list $column $row] [expr {$south_fill * $bin_width * $bin_height}]
    }
  }
}
set moving [dict create]
foreach inst $to_move {
  dict set moving [$inst getName] 1
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [dict exists $moving [$inst getName]]} continue
  set box [$inst getBBox]
  set key [list [expr {int(floor(([microns [$box xMin]] - $area_west) / $bin_width))}] \
               [expr {int(floor(([microns [$box yMin]] - $core_bottom) / $bin_height))}]]
  if {[dict exists $bins $key]} {
    dict set bins $key [expr {[dict get $bins $key] - [microns [$box getDX]] * [microns [$box getDY]]}]
  }
}
set south_row [dict get $strip_y south]
set moved 0
foreach target [lsort -real -index 1 $targets] {
  lassign $target inst x
  set box [$inst getBBox]
  set area [expr {[microns [$box getDX]] * [microns [$box getDY]]}]
  set best {}
  set best_cost Inf
  dict for {key room} $bins {
    if {$room < $area} continue
    lassign $key column row
    set bx [expr {$area_west + $column * $bin_width}]
    set by [expr {$core_bottom + $row * $bin_height}]
    set cost [expr {abs($bx + $bin_width / 2 - $x) + abs($by + $bin_height / 2 - $south_row)}]
    if {$cost < $best_cost} {
      set best $key
      set best_cost $cost
    }
  }
  if {![llength $best]} {
    error "decoder: no room in the south strip for [$inst getName]"
  }
  lassign $best column row
  set bx [expr {$area_west + $column * $bin_width}]
  set by [expr {$core_bottom + $row * $bin_height}]
  set room [dict get $bins $best]
  set used [expr {$south_fill * $bin_width * $bin_height - $room}]
  set offset [expr {fmod($used / $bin_height, $bin_width - [microns [$box getDX]])}]
  $inst setLocation [expr {round(($bx + max(0.0, $offset)) * $units)}] \
    [expr {round(($by + $row_height * (int($used / 0.35) % 8)) * $units)}]
  dict set bins $best [expr {$room - $area}]
  incr moved
}
puts "decoder: $moved cells moved to the pockets under the lanes"

# ----------------------------------------------------------------------------
# Pins of a net
# ----------------------------------------------------------------------------
# {name x y side deep driver} for every pin and port of the net
proc crossing_pins {net} {
  global bank_west bank_east deep_low deep_high
  set pins {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend pins [list [$iterm getName] [microns $x] [microns $y] [$iterm isOutputSignal]]
  }
  foreach bterm [$net getBTerms] {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    lappend pins [list [$bterm getName] [microns [$box xCenter]] [microns [$box yCenter]] \
      [expr {[$bterm getIoType] eq "INPUT"}]]
  }
  lmap pin $pins {
    lassign $pin name x y driver
    set side [expr {$x < $bank_west + 0.5 ? "west" : ($x > $bank_east - 0.5 ? "east" : "middle")}]
    list $name $x $y $side [expr {$y > $deep_low && $y < $deep_high}] $driver
  }
}

# Foot of a side's channel in the strip nearer to the driver and the loads
# together, below or above a group of pins
proc channel_foot {pins side driver_y loads} {
  global bank_west bank_east strip_y macro_halo centre_y
  set x [expr {[tcl::mathop::+ {*}[lmap pin $pins {lindex $pin 1}]] / [llength $pins]}]
  if {$side eq "west"} {
    set x [expr {min($x, $bank_west - $macro_halo - 0.5)}]
  } else {
    set x [expr {max($x, $bank_east + $macro_halo + 0.5)}]
  }
  set loads_y [expr {[tcl::mathop::+ {*}[lmap pin $loads {lindex $pin 2}]] / [llength $loads]}]
  list $x [dict get $strip_y [expr {$driver_y + $loads_y < 2 * $centre_y ? "south" : "north"}]]
}

proc add_crossing_repeater {net loads point} {
  global crossing_repeater crossings
  set names [lmap pin $loads {lindex $pin 0}]
  insert_buffer -buffer_cell $crossing_repeater -net [$net getName] -load_pins $names \
    -location $point -buffer_name strip_repeater -net_name strip_repeater_net
  incr crossings
}

# ----------------------------------------------------------------------------
# Repeaters
# ----------------------------------------------------------------------------
# A deep driver sends the other side through the foot of its own channel.
# Deep loads of a driver elsewhere are fed from the foot of their channel.
# A repeater's new net can need one more, so the nets are walked again.
set crossings 0
set steered {}
for {set pass 0} {$pass < 3} {incr pass} {
  set added $crossings
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getName] in $clock_ports} {
      continue
    }
    set pins [crossing_pins $net]
    set sides [lsort -unique [lmap pin $pins {lindex $pin 3}]]
    set driver [lsearch -inline -exact -index 5 $pins 1]
    if {"west" ni $sides || "east" ni $sides || ![llength $driver]
        || ![llength [lsearch -all -exact -index 4 $pins 1]]} {
      continue
    }

    # A net held constant in this mode (scan_en) is left alone, because scan
    # stitching expects every SE pin on the port's own net.
    set load [lsearch -inline -exact -index 5 $pins 0]
    if {[$block findITerm [lindex $load 0]] ne "NULL"
        && [sta::pin_sim_logic_value [get_pins [lindex $load 0]]] in {0 1}} {
      continue
    }
    lassign $driver name x driver_y side deep
    set before $crossings
    if {$deep && $side ne "middle"} {
      set loads [lmap pin $pins {expr {[lindex $pin 3] ne $side && ![lindex $pin 5] ? $pin : [continue]}}]
      add_crossing_repeater $net $loads [channel_foot [list $driver] $side $driver_y $loads]
    } else {
      foreach load_side {west east} {
        set loads [lmap pin $pins {
          lassign $pin name x y pin_side pin_deep pin_driver
          expr {$pin_side eq $load_side && $pin_side ne $side && $pin_deep && !$pin_driver ? $pin : [continue]}
        }]
        if {[llength $loads]} {
          add_crossing_repeater $net $loads [channel_foot $loads $load_side $driver_y $loads]
        }
      }
    }
    if {$crossings > $before} {
      lappend steered [$net getName]
    }
  }
  if {$crossings == $added} {
    break
  }
}
puts [format "crossings: %d repeaters in the strips on %d nets across the bank" \
  $crossings [llength [lsort -unique $steered]]]

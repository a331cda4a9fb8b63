# ============================================================================
# clock_trunks.tcl
# Clock trunks to the free regions of a top level
# ============================================================================

# The partitions cover the middle of the top, so a tree over all its sinks
# puts its branch points in the nearest channel and reaches the far ends of
# the strips through long leaf wires. The sinks are split instead into the
# regions that the partitions leave free, each region gets its own tree
# under a trunk buffer, and the trunks are then delayed until every region
# arrives with the latest one.

# Free regions as {name x0 y0 x1 y1} in um: the strips north and south of
# the partitions, and the margins and channels beside them.
proc free_regions {} {
  global partition_masters
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $partition_masters} {
      set box [$inst getBBox]
      lappend boxes [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    }
  }
  set south [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
  set north [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
  set lowest_top [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 3}]]
  set highest_bottom [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 1}]]
  set width [microns [$die xMax]]
  set height [microns [$die yMax]]

  # Columns between the partitions' x extents
  set edges [lsort -real -unique [concat 0.0 $width {*}[lmap box $boxes {list [lindex $box 0] [lindex $box 2]}]]]
  set regions [list [list south 0.0 0.0 $width $highest_bottom] [list north 0.0 $lowest_top $width $height]]
  set column 0
  foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
    set middle [expr {($left + $right) / 2.0}]
    set covered 0
    foreach box $boxes {
      if {$middle > [lindex $box 0] && $middle < [lindex $box 2]} {
        set covered 1
      }
    }
    if {!$covered} {
      lappend regions [list column[incr column] $left $highest_bottom $right $lowest_top]
    }
  }
  return $regions
}

proc region_of {x y regions} {
  foreach region $regions {
    lassign $region name x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return $name
    }
  }
  set best ""
  set best_distance 1e12
  foreach region $regions {
    lassign $region name x0 y0 x1 y1
    set dx [expr {max(0.0, $x0 - $x, $x - $x1)}]
    set dy [expr {max(0.0, $y0 - $y, $y - $y1)}]
    if {$dx + $dy < $best_distance} {
      set best $name
      set best_distance [expr {$dx + $dy}]
    }
  }
  return $best
}

# Splits the port net's sinks by region under one trunk buffer each, placed
# at the region's sink centroid. Returns {region net ...}.
proc build_clock_trunks {port_net buffer_cell} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_cell]
  set regions [free_regions]
  set sinks {}
  foreach iterm [$port_net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    dict lappend sinks [region_of [microns $x] [microns $y] $regions] $iterm
  }

  set trunks {}
  dict for {region pins} $sinks {
    set sum_x 0
    set sum_y 0
    foreach iterm $pins {
      lassign [$iterm getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
    }
    set buffer [odb::dbInst_create $block $master clock_trunk_$region]
    set net [odb::dbNet_create $block clock_trunk_${region}_net]
    $net setSigType CLOCK
    foreach iterm $pins {
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]
    $buffer setPlacementStatus PLACED
    dict set trunks $region [list $buffer $net [llength $pins]]
  }
  return $trunks
}

# Mean slow-corner clock arrival in ps over the register clock pins of one
# trunk's tree.
proc trunk_arrival {net} {
  set total 0.0
  set count 0
  set nets [list $net]
  while {[llength $nets]} {
    set next {}
    foreach each $nets {
      foreach iterm [$each getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isSequential] && ![string match ICG* [$master getName]]} {
          set total [expr {$total + [pin_clock_arrival [$inst getName]/[[$iterm getMTerm] getName]]}]
          incr count
        } else {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  if {!$count} {
    return ""
  }
  expr {$total / $count}
}

# Feeds each trunk from the port through repeaters placed on the way to it,
# until its registers arrive within a repeater's delay of the latest trunk.
proc balance_clock_trunks {trunks port_net buffer_cell delay_cell} {
  set block [ord::get_db_block]
  set port [lindex [$port_net getBTerms] 0]
  set port_box [[lindex [$port getBPins] 0] getBBox]
  set port_x [$port_box xCenter]
  set port_y [$port_box yCenter]
  set report {}

  # Repeaters toward each trunk, one for every 60 um of distance
  dict for {region trunk} $trunks {
    lassign $trunk buffer net
    set input [$buffer findITerm A]
    lassign [$input getAvgXY] found x y
    set stages [expr {int((abs($x - $port_x) + abs($y - $port_y)) / 60000.0)}]
    for {set stage 1} {$stage <= $stages} {incr stage} {
      set share [expr {double($stage) / ($stages + 1)}]
      insert_buffer -buffer_cell $buffer_cell -net [[$input getNet] getName] -load_pins [list [$buffer getName]/A] \
        -location [list [microns [expr {round($port_x + $share * ($x - $port_x))}]] \
                        [microns [expr {round($port_y + $share * ($y - $port_y))}]]] \
        -buffer_name clock_spine_${region}_$stage -net_name clock_spine_${region}_net$stage
    }
  }
  estimate_parasitics -placement

  # Delay to the latest trunk
  set arrivals {}
  dict for {region trunk} $trunks {
    dict set arrivals $region [trunk_arrival [lindex $trunk 1]]
  }
  set target [tcl::mathfunc::max {*}[dict values $arrivals]]
  dict for {region trunk} $trunks {
    lassign $trunk buffer net count
    set input [$buffer findITerm A]
    lassign [$input getAvgXY] found x y
    set added 0
    while {[dict get $arrivals $region] < $target - 10.0 && $added < 16} {
      incr added
      insert_buffer -buffer_cell $delay_cell -net [[$input getNet] getName] -load_pins [list [$buffer getName]/A] \
        -location [list [microns $x] [microns [expr {$y + 1080 * $added}]]] \
        -buffer_name clock_trunk_${region}_delay$added -net_name clock_trunk_${region}_delay_net$added
      estimate_parasitics -placement
      dict set arrivals $region [trunk_arrival $net]
    }
    lappend report [format "%s: %d sinks, %.1f ps with %d delay buffers, target %.1f ps" \
      $region $count [dict get $arrivals $region] $added $target]
  }
  return $report
}

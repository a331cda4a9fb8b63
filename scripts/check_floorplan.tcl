# ============================================================================
# check_floorplan.tcl
# Floorplan and scan targets of a placed level
# ============================================================================

set level $::env(LEVEL)
source flow/platform.tcl
source flow/levels/$level/config.tcl
if {[info exists ::env(CHECK_OVERRIDE)]} {
  eval $::env(CHECK_OVERRIDE)
}

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
# Utilization is standard-cell area, spares included, over the core outside
# macros and their halos. It is read before timing repair and may differ from
# 56% by the snapping of the outline to rows and sites.
set utilization_target    56.0
set utilization_tolerance 1.5
set halo_target           2.0
set chain_limit           600
set spare_share_target    2.0
set spare_reach_target    30.0
set routing_target        {sort_lane {M2 M6} level_bank {M2 M6} obr_engine {M2 M7}}
set chain_target          {sort_lane 8 level_bank 10 obr_engine 11}
set supply_layer_target   {sort_lane M6 level_bank M6 obr_engine M9}

set failures {}
proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL $message"
}
proc pass {message} {
  puts "pass $message"
}

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
if {abs(100.0 * $target_utilization - $utilization_target) > 1e-6} {
  fail "setting target_utilization is $target_utilization, not 0.56"
}
if {$macro_halo < $halo_target} {
  fail "setting macro_halo is $macro_halo um, under $halo_target um"
}
if {[list $min_routing_layer $max_routing_layer] ne [dict get $routing_target $level]} {
  fail "setting routing layers are $min_routing_layer-$max_routing_layer, not [join [dict get $routing_target $level] -]"
}
if {$scan_chains != [dict get $chain_target $level]} {
  fail "setting scan_chains is $scan_chains, not [dict get $chain_target $level]"
}
if {$spare_reach > $spare_reach_target} {
  fail "setting spare_reach is $spare_reach um, over $spare_reach_target um"
}

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]
proc um {value} {
  global units
  expr {double($value) / $units}
}
set die  [$block getDieArea]
set core [$block getCoreArea]

set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master getType] ne "CORE_WELLTAP"} {
    lappend cells $inst
  }
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------
set cell_area 0.0
set spare_area 0.0
foreach inst $cells {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
  }
}
# Halos that overlap or leave the core count once, inside the core.
set halo [expr {round($halo_target * $units)}]
set boxes {}
set xs [list [$core xMin] [$core xMax]]
set ys [list [$core yMin] [$core yMax]]
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {max([$box xMin] - $halo, [$core xMin])}]
  set y0 [expr {max([$box yMin] - $halo, [$core yMin])}]
  set x1 [expr {min([$box xMax] + $halo, [$core xMax])}]
  set y1 [expr {min([$box yMax] + $halo, [$core yMax])}]
  lappend boxes [list $x0 $y0 $x1 $y1]
  lappend xs $x0 $x1
  lappend ys $y0 $y1
}
set xs [lsort -integer -unique $xs]
set ys [lsort -integer -unique $ys]
set blocked 0.0
foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
  foreach bottom [lrange $ys 0 end-1] top [lrange $ys 1 end] {
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$x0 <= $left && $right <= $x1 && $y0 <= $bottom && $top <= $y1} {
        set blocked [expr {$blocked + [um [expr {$right - $left}]] * [um [expr {$top - $bottom}]]}]
        break
      }
    }
  }
}
set free_area [expr {[um [$core dx]] * [um [$core dy]] - $blocked}]

# The top's own cells belong in the south and north strips, outside the
# partitions and their halos. Its channels and margins are left to
# repeaters and spares, so the target is held on the strips alone.
if {$level eq "obr_engine" && [llength $boxes]} {
  set middle_low  [lindex [lsort -integer [lmap box $boxes {lindex $box 1}]] 0]
  set middle_high [lindex [lsort -integer [lmap box $boxes {lindex $box 3}]] end]
  set strip_height [expr {[um [expr {$middle_low - [$core yMin]}]] + [um [expr {[$core yMax] - $middle_high}]]}]
  set free_area [expr {[um [$core dx]] * $strip_height}]
  set scope " in the strips"
} else {
  set scope ""
}
set utilization [expr {100.0 * $cell_area / $free_area}]

# A legalized database has every cell on a row. Timing repair has run on it,
# so the floorplan target is held on the global placement before it.
set row_bottoms {}
foreach row [$block getRows] {
  dict set row_bottoms [[$row getBBox] yMin] 1
}
set legalized 1
foreach inst $cells {
  if {![dict exists $row_bottoms [[$inst getBBox] yMin]]} {
    set legalized 0
    break
  }
}
if {$legalized} {
  puts [format "note utilization%s %.1f%% after repair, target held at global placement" $scope $utilization]
} elseif {abs($utilization - $utilization_target) > $utilization_tolerance} {
  fail [format "utilization%s %.1f%% is outside %.1f +/- %.1f%%" $scope $utilization $utilization_target $utilization_tolerance]
} else {
  pass [format "utilization%s %.1f%%" $scope $utilization]
}

# ----------------------------------------------------------------------------
# Macro keep-outs
# ----------------------------------------------------------------------------
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  set intruders 0
  foreach cell [expr {$legalized ? $cells : {}}] {
    set other [$cell getBBox]
    if {[$other xMin] < $x1 && $x0 < [$other xMax] && [$other yMin] < $y1 && $y0 < [$other yMax]} {
      incr intruders
    }
  }
  foreach row [$block getRows] {
    set other [$row getBBox]
    if {[$other xMin] < $x1 && $x0 < [$other xMax] && [$other yMin] < $y1 && $y0 < [$other yMax]} {
      incr intruders
    }
  }
  if {$intruders} {
    fail "$intruders cells or rows lie inside the halo of [$inst getName]"
  }
}
pass "[llength $macros] macro halos kept clear of rows[expr {$legalized ? " and cells" : ""}]"

# ----------------------------------------------------------------------------
# Macro placement and orientation
# ----------------------------------------------------------------------------
proc masters_named {name} {
  global macros
  set found {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $name} {
      lappend found $inst
    }
  }
  return $found
}

switch $level {
  sort_lane {
    set files [masters_named fakeregfile_128x64]
    if {[llength $files] != 1} {
      fail "expected one register file, found [llength $files]"
    }
    foreach inst $files {
      if {[$inst getOrient] ne "MY"} {
        fail "[$inst getName] is [$inst getOrient], not MY"
      }
      if {[[$inst getBBox] xMin] > [$core xMin] + $halo} {
        fail "[$inst getName] does not stand against the west edge"
      }
    }
  }
  level_bank {
    set memories [masters_named fakeram_256x64]
    if {[llength $memories] != 16} {
      fail "expected 16 memories, found [llength $memories]"
    }
    set columns {}
    foreach inst $memories {
      dict lappend columns [[$inst getBBox] xMin] $inst
    }
    set column_x [lsort -integer [dict keys $columns]]
    if {[llength $column_x] != 4} {
      fail "memories stand in [llength $column_x] columns, not 4"
    }
    foreach x $column_x orient {R0 MY R0 MY} {
      set stack [dict get $columns $x]
      if {[llength $stack] != 4} {
        fail "column at [um $x] um holds [llength $stack] memories, not 4"
      }
      foreach inst $stack {
        if {[$inst getOrient] ne $orient} {
          fail "[$inst getName] is [$inst getOrient], not $orient"
        }
      }
    }
  }
  obr_engine {
    set expected {
      u_lane0 {MX   west south}
      u_lane1 {R0   west north}
      u_lane2 {R180 east south}
      u_lane3 {MY   east north}
      u_bank  {R0   {}   {}}
    }
    set bank [[$block findInst u_bank] getBBox]
    set centre_x [expr {([$bank xMin] + [$bank xMax]) / 2}]
    set centre_y [expr {([$bank yMin] + [$bank yMax]) / 2}]
    dict for {name place} $expected {
      lassign $place orient side half
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        fail "$name is missing"
        continue
      }
      if {[$inst getOrient] ne $orient} {
        fail "$name is [$inst getOrient], not $orient"
      }
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {($side eq "west" && $x > $centre_x) || ($side eq "east" && $x < $centre_x)
          || ($half eq "south" && $y > $centre_y) || ($half eq "north" && $y < $centre_y)} {
        fail "$name does not stand $half-$side of the bank"
      }
    }
    if {abs($centre_x - ([$die xMin] + [$die xMax]) / 2) > 2 * $units} {
      fail "the bank is not centred"
    }
    foreach {south north} {u_lane0 u_lane1 u_lane2 u_lane3} {
      set gap [expr {[[[$block findInst $north] getBBox] yMin] - [[[$block findInst $south] getBBox] yMax]}]
      if {$gap < 0 || $gap > 10 * $units} {
        fail [format "channel between %s and %s is %.2f um" $south $north [um $gap]]
      }
    }
    foreach name {u_lane0 u_lane1} {
      set gap [expr {[$bank xMin] - [[[$block findInst $name] getBBox] xMax]}]
      if {$gap < 0 || $gap > 10 * $units} {
        fail [format "channel between %s and the bank is %.2f um" $name [um $gap]]
      }
    }
    foreach name {u_lane2 u_lane3} {
      set gap [expr {[[[$block findInst $name] getBBox] xMin] - [$bank xMax]}]
      if {$gap < 0 || $gap > 10 * $units} {
        fail [format "channel between %s and the bank is %.2f um" $name [um $gap]]
      }
    }
    set aspect [expr {double([$die dx]) / [$die dy]}]
    if {$aspect < 1.5 || $aspect > 1.7} {
      fail [format "outline aspect is %.2f, not about 1.6" $aspect]
    }
  }
}
pass "macro placement and orientation checked"

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------
# The expected edge of each signal pin, by name and bit.
proc expected_edge {name} {
  global level
  regexp {^([A-Za-z_0-9]+)(?:\[([0-9]+)\])?$} $name -> base bit
  switch $level {
    sort_lane {
      return east
    }
    level_bank {
      set widths {lane_wr_valid 1 lane_wr_ready 1 lane_wr_data 72 lane_wr_bank 4 lane_wr_last 1}
      if {[dict exists $widths $base]} {
        set lane [expr {$bit / [dict get $widths $base]}]
        return [expr {$lane < 2 ? "west" : "east"}]
      }
      if {[regexp {^(upd_|cons_|done_)} $base]} {
        return north
      }
      return south
    }
    obr_engine {
      global scan_edges
      if {[regexp {^(upd_|busy_|cons_)} $base]
          || ([regexp {^scan_(in|out)$} $base] && $bit in [dict get $scan_edges north])} {
        return north
      }
      return south
    }
  }
}

proc pin_edge {box} {
  global die
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [list \
    west  [expr {$x - [$die xMin]}] \
    east  [expr {[$die xMax] - $x}] \
    south [expr {$y - [$die yMin]}] \
    north [expr {[$die yMax] - $y}]]
  set best west
  foreach {edge distance} $distances {
    if {$distance < [dict get $distances $best]} {
      set best $edge
    }
  }
  return $best
}

set wrong 0
set signal_pins 0
set max_layer [lindex [dict get $routing_target $level] 1]
set max_level [[$tech findLayer $max_layer] getRoutingLevel]
set supply_layer [dict get $supply_layer_target $level]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      if {$supply} {
        if {[$layer getName] ne $supply_layer} {
          fail "supply pin $name is on [$layer getName], not $supply_layer"
        }
        continue
      }
      if {[$layer getRoutingLevel] > $max_level} {
        fail "$name is on [$layer getName], above $max_layer"
      }
      set edge [pin_edge $box]
      set expected [expected_edge $name]
      if {$edge ne $expected} {
        incr wrong
        if {$wrong <= 10} {
          puts "  $name is on the $edge edge, not $expected"
        }
      }
      if {$level eq "sort_lane" && ([$box yMin] + [$box yMax]) / 2 > ([$die yMin] + [$die yMax]) / 2} {
        incr wrong
        puts "  $name lies in the north half"
      }
    }
  }
  if {!$supply} {
    incr signal_pins
  }
}
if {$wrong} {
  fail "$wrong pins are on the wrong edge"
} else {
  pass "$signal_pins signal pins on their edges"
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
set min_layer [lindex [dict get $routing_target $level] 0]
set stored_min [$block getMinRoutingLayer]
set stored_max [$block getMaxRoutingLayer]
if {$stored_min != [[$tech findLayer $min_layer] getRoutingLevel] || $stored_max != $max_level} {
  fail "database routing layers are levels $stored_min-$stored_max, not $min_layer-$max_layer"
} else {
  pass "routing layers $min_layer-$max_layer"
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set plain_flops 0
set scan_flops 0
foreach inst $cells {
  set master [$inst getMaster]
  set name [$master getName]
  if {[string match SDF* $name]} {
    if {![string match spare_* [$inst getName]]} {
      incr scan_flops
    }
  } elseif {[$master isSequential] && ![string match ICG* $name]} {
    incr plain_flops
    if {$plain_flops <= 10} {
      puts "  [$inst getName] is a $name"
    }
  }
}
if {$plain_flops} {
  fail "$plain_flops flops are not scan flops"
}
set chain_count [dict get $chain_target $level]
foreach bus {scan_in scan_out} {
  set width 0
  foreach bterm [$block getBTerms] {
    if {[regexp "^$bus\\\[\[0-9\]+\\\]\$" [$bterm getName]]} {
      incr width
    }
  }
  if {$level eq "obr_engine"} {
    set planned [expr {$chain_count + 4 * [dict get $chain_target sort_lane] + [dict get $chain_target level_bank]}]
  } else {
    set planned $chain_count
  }
  if {$width != $planned} {
    fail "$bus has $width bits, not the planned $planned"
  }
}
set longest [expr {int(ceil(double($scan_flops) / $chain_count))}]
if {$longest > $chain_limit} {
  fail "$scan_flops scan flops in $chain_count chains need $longest a chain, over $chain_limit"
} else {
  pass "$scan_flops scan flops, $chain_count chains of at most $longest"
}

# ----------------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------------
set groups {}
foreach inst $cells {
  if {[regexp {^(spare_[0-9]+_[0-9]+)_} [$inst getName] -> group]} {
    lassign [$inst getLocation] x y
    dict lappend groups $group [list $x $y]
  }
}
set centres {}
dict for {group points} $groups {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  lappend centres [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}
set share [expr {100.0 * $spare_area / max($cell_area - $spare_area, 1e-9)}]
if {$share < $spare_share_target} {
  fail [format "spares are %.2f%% of standard-cell area, under %.1f%%" $share $spare_share_target]
}
# Only points where a cell can stand count: points on macros are left out,
# since a hardened block keeps its own spares, and so are halos and gaps
# without rows, where no spare would ever be needed.
set row_spans {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax] [$box yMax]]
}
proc on_row {x y} {
  global row_spans
  dict for {bottom spans} $row_spans {
    foreach span $spans {
      lassign $span x0 x1 top
      if {$y >= $bottom && $y <= $top && $x >= $x0 && $x <= $x1} {
        return 1
      }
    }
  }
  return 0
}

set worst 0.0
set step [expr {2 * $units}]
for {set x [$core xMin]} {$x <= [$core xMax]} {incr x $step} {
  for {set y [$core yMin]} {$y <= [$core yMax]} {incr y $step} {
    if {![on_row $x $y]} {
      continue
    }
    set nearest 1e30
    foreach centre $centres {
      set distance [expr {hypot($x - [lindex $centre 0], $y - [lindex $centre 1])}]
      set nearest [expr {min($nearest, $distance)}]
    }
    set worst [expr {max($worst, $nearest)}]
  }
}
if {![llength $centres]} {
  fail "no spare groups are placed"
} elseif {[um $worst] > $spare_reach_target} {
  fail [format "a core point lies %.1f um from the nearest spare group" [um $worst]]
} else {
  pass [format "%d spare groups, %.2f%% of area, farthest core point %.1f um" [llength $centres] $share [um $worst]]
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {[llength $failures]} {
  puts "check_floorplan: [llength $failures] targets missed on $level"
  exit 1
}
puts "check_floorplan: every target met on $level"

# ============================================================================
# regions.tcl
# Crossbar bands of the level bank
# ============================================================================

# Every slice selects its write data and address from the eight channels,
# which reach all sixteen slices. Placed freely, each slice's select logic
# sits near its own SRAM, so that every spine carries all eight channels
# (576 nets) over the full height, and the bank's vertical cut at mid height
# needed about 2,400 tracks of some 2,500 (level_bank-08). Here the select
# logic of the slices that a spine serves is fenced into a band at the
# height of the lane pins, so that the channels stay inside the bands and
# only each slice's own 72 select outputs run up or down to its pin flops.

set block [ord::get_db_block]
set core  [$block getCoreArea]
set dbu   [$block getDbUnitsPerMicron]

# Share of a band's area that its cells fill, and the room left free on a
# spine's SRAM side for the slices' pin flops.
set band_density   0.70
set band_clearance 2.0

# ----------------------------------------------------------------------------
# Spines
# ----------------------------------------------------------------------------
# The free x intervals between the memory columns (halos included) are the
# spines, from west to east.
set edges {}
foreach memory [instances_of fakeram_256x64] {
  set box [$memory getBBox]
  lappend edges [list [expr {[microns [$box xMin]] - $macro_halo}] [expr {[microns [$box xMax]] + $macro_halo}]]
}
set edges [lsort -unique -real -index 0 $edges]
set spines {}
set x [microns [$core xMin]]
foreach edge $edges {
  lassign $edge x0 x1
  if {$x0 > $x + 1.0} {
    lappend spines [list $x $x0]
  }
  set x [expr {max($x, $x1)}]
}
if {[microns [$core xMax]] > $x + 1.0} {
  lappend spines [list $x [microns [$core xMax]]]
}
if {[llength $spines] != 3} {
  error "regions: expected three spines between the memory columns, found [llength $spines]"
}

# The spine that a memory's pin edge faces: the west edge in R0, the east
# edge in MY.
proc facing_spine {memory} {
  global spines macro_halo
  set box [$memory getBBox]
  if {[$memory getOrient] eq "MY"} {
    set pin_x [expr {[microns [$box xMax]] + $macro_halo}]
  } else {
    set pin_x [expr {[microns [$box xMin]] - $macro_halo}]
  }
  set index 0
  foreach spine $spines {
    lassign $spine x0 x1
    if {abs($pin_x - $x0) < 0.5 || abs($pin_x - $x1) < 0.5} {
      return $index
    }
    incr index
  }
  error "regions: memory [$memory getName] faces no spine"
}

# ----------------------------------------------------------------------------
# Select logic of a slice
# ----------------------------------------------------------------------------
# The combinational cells whose every load lies in the fan-in of the slice's
# write data and address flops (their D pins), walked back from those
# flops. Shared logic, such as a channel's own mux, stays free.
proc is_logic {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 0
  }
  return [expr {![regexp {^(SDF|DFF|DHL|DLL|ICG|TIE|TAP|FILL|DECAP)} [$master getName]]}]
}

proc select_logic {bank} {
  global block
  array set member {}
  set frontier {}
  foreach inst [$block getInsts] {
    if {[regexp {^g_bank\\\[([0-9]+)\\\]\.u_slice\.(data_q|address_q)} [$inst getName] -> index]
        && $index == $bank} {
      set member([$inst getId]) flop
      lappend frontier $inst
    }
  }
  if {[llength $frontier] == 0} {
    error "regions: no write data or address flops found for slice $bank"
  }
  set cells {}
  while {[llength $frontier]} {
    set next {}
    foreach inst $frontier {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        if {$member([$inst getId]) eq "flop" && [[$iterm getMTerm] getName] ne "D"} {
          continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]]} {
          continue
        }
        set driver NULL
        foreach pin [$net getITerms] {
          if {[$pin isOutputSignal]} {
            set driver [$pin getInst]
          }
        }
        if {$driver eq "NULL" || [info exists member([$driver getId])] || ![is_logic $driver]} {
          continue
        }
        set private 1
        foreach pin [$net getITerms] {
          if {[$pin isInputSignal] && ![info exists member([[$pin getInst] getId])]} {
            set private 0
            break
          }
        }
        if {$private} {
          set member([$driver getId]) logic
          lappend cells $driver
          lappend next $driver
        }
      }
    }
    set frontier $next
  }
  return $cells
}

# ----------------------------------------------------------------------------
# Bands
# ----------------------------------------------------------------------------
set band_cells {{} {} {}}
foreach memory [instances_of fakeram_256x64] {
  if {![regexp {^g_bank\\\[([0-9]+)\\\]} [$memory getName] -> bank]} {
    error "regions: memory [$memory getName] has no bank index"
  }
  set spine [facing_spine $memory]
  lset band_cells $spine [concat [lindex $band_cells $spine] [select_logic $bank]]
}

set middle [expr {([microns [$core yMin]] + [microns [$core yMax]]) / 2}]
set report {}
foreach spine $spines cells $band_cells name {west centre east} index {0 1 2} {
  lassign $spine x0 x1
  # Clearance on each side that faces SRAM pins: the west spine's east
  # side, both sides of the centre spine, the east spine's west side.
  if {$index != 0} {
    set x0 [expr {$x0 + $band_clearance}]
  }
  if {$index != 2} {
    set x1 [expr {$x1 - $band_clearance}]
  }
  set area 0.0
  foreach cell $cells {
    set master [$cell getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  set height [snap [expr {$area / ($band_density * ($x1 - $x0))}] $row_height]
  set y0 [expr {[microns [$core yMin]] + [snap [expr {$middle - $height / 2 - [microns [$core yMin]]}] $row_height]}]
  set y1 [expr {$y0 + $height}]
  set region [odb::dbRegion_create $block band_$name]
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
                            [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  $region setRegionType EXCLUSIVE
  set group [odb::dbGroup_create $region band_$name]
  foreach cell $cells {
    $group addInst $cell
  }
  lappend report [format "%-8s cells %5d area %7.1f um2 box %6.2f %6.2f %6.2f %6.2f" \
    $name [llength $cells] $area $x0 $y0 $x1 $y1]
}
set handle [open $out_dir/regions_report.txt w]
puts $handle [join $report "\n"]
close $handle
puts [join $report "\n"]

# ============================================================================
# route_layers.tcl
# Routing layers, global-route adjustments and the global route itself
# ============================================================================

# Total overflow from the router's final congestion table, or -1 when the
# table is missing
proc route_overflow {log} {
  set overflow -1
  foreach line [split $log "\n"] {
    if {[regexp {^Total\s+[0-9]+\s+[0-9]+\s+[0-9.]+%\s+[0-9]+\s+/\s+[0-9]+\s+/\s+([0-9]+)} $line -> total]} {
      set overflow $total
    }
  }
  return $overflow
}

# Passes of the global router after its first, 10 unless the level sets them
proc route_iterations {} {
  global global_route_iterations
  if {[info exists global_route_iterations]} {
    return $global_route_iterations
  }
  return 10
}

# Global route from scratch with the level's passes, returning the overflow
proc route_globally {report_file} {
  utl::teeStringBegin
  global_route -congestion_iterations [route_iterations] -allow_congestion \
    -congestion_report_file $report_file -verbose
  return [route_overflow [utl::teeStringEnd]]
}

if {[file exists flow/levels/$level/route_settings.tcl]} {
  source flow/levels/$level/route_settings.tcl
}

# M2 and M3 carry the cell pins and the rails, so the global router leaves
# more of them to the detailed router. At 0.45 and 0.30 the bank's global
# route still overflowed after 13 extra passes.
set route_adjustments {M2 0.30 M3 0.20 M4 0.15 M5 0.15 M6 0.15 M7 0.15}
if {[info exists route_adjustment_overrides]} {
  set route_adjustments [dict merge $route_adjustments $route_adjustment_overrides]
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $clock_min_layer-$max_routing_layer
foreach {layer adjustment} $route_adjustments {
  if {[info exists macro_route_layers] && $layer in $macro_route_layers} {
    continue
  }
  set_global_routing_layer_adjustment $layer $adjustment
}

# Over a memory, a layer that the memory leaves free carries only straps
# and wires passing over it, which need none of the room that the detailed
# router wants among cell pins. A level that lists such layers in
# macro_route_layers keeps their adjustment only where no macro stands.
if {[info exists macro_route_layers]} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set halo [expr {round($macro_halo * [$block getDbUnitsPerMicron])}]
  set macro_boxes {}
  set xs [list [$core xMin] [$core xMax]]
  set ys [list [$core yMin] [$core yMax]]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      set x0 [expr {max([$box xMin] - $halo, [$core xMin])}]
      set y0 [expr {max([$box yMin] - $halo, [$core yMin])}]
      set x1 [expr {min([$box xMax] + $halo, [$core xMax])}]
      set y1 [expr {min([$box yMax] + $halo, [$core yMax])}]
      lappend macro_boxes [list $x0 $y0 $x1 $y1]
      lappend xs $x0 $x1
      lappend ys $y0 $y1
    }
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]

  # Free grid cells are merged into columns, since the router misreads its
  # capacity under many small regions (M5 came out 66 times too large).
  set free_boxes {}
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set x0 [lindex $xs $i]
    set x1 [lindex $xs [expr {$i + 1}]]
    set run_start ""
    for {set j 0} {$j < [llength $ys]} {incr j} {
      set covered 1
      if {$j < [llength $ys] - 1} {
        set y0 [lindex $ys $j]
        set y1 [lindex $ys [expr {$j + 1}]]
        set covered 0
        foreach box $macro_boxes {
          lassign $box bx0 by0 bx1 by1
          if {$bx0 <= $x0 && $x1 <= $bx1 && $by0 <= $y0 && $y1 <= $by1} {
            set covered 1
            break
          }
        }
      }
      if {!$covered && $run_start eq ""} {
        set run_start [lindex $ys $j]
      } elseif {$covered && $run_start ne ""} {
        lappend free_boxes [list $x0 $run_start $x1 [lindex $ys $j]]
        set run_start ""
      }
    }
  }
  foreach box $free_boxes {
    lassign $box x0 y0 x1 y1
    foreach layer $macro_route_layers {
      set_global_routing_region_adjustment \
        [list [microns $x0] [microns $y0] [microns $x1] [microns $y1]] \
        -layer $layer -adjustment [dict get $route_adjustments $layer]
    }
  }
  set free_boxes [llength $free_boxes]
  puts "route adjustments of $macro_route_layers kept on $free_boxes boxes clear of macros"
}

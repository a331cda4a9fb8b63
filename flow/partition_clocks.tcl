# ============================================================================
# partition_clocks.tcl
# Partition clock pins timed to the top's mean register clock
# ============================================================================

# A partition's view carries its own tree's insertion delay. The tree
# builder balances the block's pin with the top's registers, so the
# partition's registers would run that insertion late. The pins are
# taken off the clock before the tree is built and each is then fed from
# the clock root through a repeater chain, so that its registers see the
# top's mean register clock.

proc partition_insertion {master} {
  global flow_root
  set handle [open $flow_root/$master/${master}_slow.lib]
  set text [read $handle]
  close $handle
  set values {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set pattern "timing_type : $type;\\s*cell_rise\\(scalar\\)\\s*.\\s*values\\(.(\[0-9.\]+)"
    if {![regexp $pattern $text -> value]} {
      error "$master view has no $type"
    }
    lappend values $value
  }
  expr {([lindex $values 0] + [lindex $values 1]) / 2.0}
}

# Latest clock arrival at a pin at the slow corner, in ps.
proc pin_clock_arrival {name} {
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins $name] vertices] 0]
  set latest ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ slow \S+ \S+ \^ \(clock prop} [$path tag]]} {
      set time [sta::time_sta_ui [$path arrival]]
      if {$latest eq "" || $time > $latest} {
        set latest $time
      }
    }
  }
  $paths finish
  if {$latest eq ""} {
    error "$name has no propagated clock"
  }
  return $latest
}

proc detach_partition_clocks {} {
  global partition_masters clock_port
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $partition_masters} {
      [$inst findITerm $clock_port] disconnect
      lappend detached $inst
    }
  }
  return $detached
}

# Every pin takes its first repeater halfway along its path before the
# mean is taken, so that the load on the source net, and with it every
# register clock of the top, is final when the targets are set. Pins that
# wait on the source net slow the others' measured arrival.
proc attach_partition_clocks {partitions buffer_cell source_net} {
  global clock_port
  set source [driver_point $source_net]
  foreach inst $partitions {
    [$inst findITerm $clock_port] connect $source_net
  }
  estimate_parasitics -placement
  set paths {}
  foreach inst $partitions {
    set name [$inst getName]
    lassign [[$inst findITerm $clock_port] getAvgXY] found pin_x pin_y
    set path [clock_path $source [list [microns $pin_x] [microns $pin_y]]]
    dict set paths $name $path
    insert_buffer -buffer_cell $buffer_cell -net [$source_net getName] -load_pins [list $name/$clock_port] \
      -location [path_point $path 0.5] -buffer_name ${name}_clock_repeater1 -net_name ${name}_clock1
    estimate_parasitics -placement
  }
  set mean [mean_clock_arrival $clock_port slow]
  set report {}

  foreach inst $partitions {
    set name [$inst getName]
    set pin $name/$clock_port
    set target [expr {$mean - [partition_insertion [[$inst getMaster] getName]]}]
    set arrival [pin_clock_arrival $pin]
    set count 1
    while {$arrival < $target - 10.0 && $count < 24} {
      incr count
      set net [[$inst findITerm $clock_port] getNet]
      insert_buffer -buffer_cell $buffer_cell -net [$net getName] -load_pins [list $pin] \
        -location [path_point [dict get $paths $name] [expr {1.0 - 1.0 / ($count + 1)}]] \
        -buffer_name ${name}_clock_repeater$count -net_name ${name}_clock$count
      estimate_parasitics -placement
      set arrival [pin_clock_arrival $pin]
    }
    lappend report [format "%s: insertion %.1f ps, pin %.1f ps with %d repeaters, target %.1f ps" \
      $name [partition_insertion [[$inst getMaster] getName]] $arrival $count $target]
  }
  return $report
}

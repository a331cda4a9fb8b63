# ============================================================================
# scan_stitch.tcl
# Scan chains stitched by placement
# ============================================================================

# Follows a clock pin back through clock gates, buffers and inverters to the
# input port that drives it. An inverted clock gets ".fall" on its name.
proc scan_clock_root {iterm} {
  set net [$iterm getNet]
  set inverted [string match SDFL* [[[$iterm getInst] getMaster] getName]]
  while {$net ne "NULL"} {
    set port [$net get1stBTerm]
    if {$port ne "NULL" && [$port getIoType] eq "INPUT"} {
      return [$port getName][expr {$inverted ? ".fall" : ""}]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(ICG|BUF|HB|INV)} [set master [[[$driver getInst] getMaster] getName]]]} {
      break
    }
    set inverted [expr {$inverted ^ [string match INV* $master]}]
    set net [[[$driver getInst] findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]] getNet]
  }
  error "scan: the clock of [[$iterm getInst] getName] reaches no input port through clock gates and buffers"
}

# Position in um along the scan pin edge and depth from it.
proc scan_position {object edge} {
  set die [[ord::get_db_block] getDieArea]
  set box [$object getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set units [[ord::get_db_block] getDbUnitsPerMicron].0
  switch $edge {
    south { list [expr {$x / $units}] [expr {($y - [$die yMin]) / $units}] }
    north { list [expr {$x / $units}] [expr {([$die yMax] - $y) / $units}] }
    west  { list [expr {$y / $units}] [expr {($x - [$die xMin]) / $units}] }
    east  { list [expr {$y / $units}] [expr {([$die xMax] - $x) / $units}] }
  }
}

# Orders {inst along depth} in bands of depth as wide as the points spread
# along the edge, turning at the end of each band.
proc scan_serpentine {points outward} {
  set alongs [lmap point $points {lindex $point 1}]
  set pitch [expr {max(2.0, [tcl::mathfunc::max 0 {*}$alongs] - [tcl::mathfunc::min 1e9 {*}$alongs])}]
  set keyed [lmap point $points {
    lassign $point inst along depth
    set band [expr {($outward ? 1 : -1) * int($depth / $pitch)}]
    list $inst $band [expr {$band % 2 ? -$along : $along}]
  }]
  lmap point [lsort -integer -index 1 [lsort -real -index 2 $keyed]] {lindex $point 0}
}

# Orders the flops of one leaf from the one nearest the previous flop, each
# time to the nearest flop left.
proc scan_walk {members previous} {
  set order {}
  set left $members
  if {$previous eq ""} {
    set previous [lindex $left 0]
  }
  while {[llength $left]} {
    lassign [scan_position $previous south] x0 y0
    set best -1
    set best_distance 1e12
    set index 0
    foreach inst $left {
      lassign [scan_position $inst south] x1 y1
      set distance [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set previous [lindex $left $best]
    lappend order $previous
    set left [lreplace $left $best $best]
  }
  return $order
}

# Each clock gets the chains that its flops need, and every spare port goes
# to the clock whose chains are longest at the time.
proc scan_chain_counts {domains ports} {
  global max_chain_length
  set counts [dict map {clock flops} $domains {expr {max(1, int(ceil([llength $flops] / double($max_chain_length))))}}]
  for {set total [tcl::mathop::+ {*}[dict values $counts]]} {$total < $ports} {incr total} {
    set longest [lindex [lsort -real -decreasing -stride 2 -index 1 \
      [dict map {clock count} $counts {expr {[llength [dict get $domains $clock]] / double($count)}}]] 0]
    dict incr counts $longest
  }
  if {$total > $ports} {
    error "scan: [dict keys $domains] need $total chains, over the $ports ports"
  }
  return $counts
}

# Flops of a level whose scan ports stand on more than one edge
# (scan_edges), split by the edge whose ports their chains use. A clock
# named in scan_clock_bits goes to the edge of its own bits, and every other
# flop to the nearest edge. Where an edge has too few ports for its flops,
# the ones nearest another edge move there. Chains are cut at whole clock
# leaves, so an edge is filled to 97% of its ports' capacity. Returns
# {edge domains counts ...}.
proc scan_edge_plans {domains edge_bits pinned} {
  global max_chain_length
  set split {}
  dict for {clock flops} $domains {
    if {[dict exists $pinned $clock]} {
      set bit [lindex [dict get $pinned $clock] 0]
      set edge [lindex [dict keys [dict filter $edge_bits script {edge bits} {expr {$bit in $bits}}]] 0]
      dict set split $edge $clock $flops
      continue
    }
    foreach inst $flops {
      set depths [concat {*}[lmap edge [dict keys $edge_bits] {list $edge [lindex [scan_position $inst $edge] 1]}]]
      set nearest [lindex [lsort -real -stride 2 -index 1 $depths] 0]
      dict update split $nearest members {
        dict lappend members $clock $inst
      }
    }
  }

  # Ports left on each edge for the clocks that are not pinned
  set free {}
  dict for {edge bits} $edge_bits {
    set taken 0
    dict for {clock clock_bits} $pinned {
      incr taken [llength [lmap bit $clock_bits {expr {$bit in $bits ? $bit : [continue]}}]]
    }
    dict set free $edge [expr {[llength $bits] - $taken}]
    if {![dict exists $split $edge]} {
      dict set split $edge {}
    }
  }

  # Surplus to the edge with most room
  dict for {edge bits} $edge_bits {
    set domain [dict filter [dict get $split $edge] script {clock flops} {expr {![dict exists $pinned $clock]}}]
    dict for {clock flops} $domain {
      set others 0
      dict for {other other_flops} $domain {
        if {$other ne $clock} {
          incr others [expr {int(ceil([llength $other_flops] / double($max_chain_length)))}]
        }
      }
      set keep [expr {int(0.97 * ([dict get $free $edge] - $others) * $max_chain_length)}]
      if {[llength $flops] <= $keep} {
        continue
      }
      set target ""
      set room 0
      dict for {other ports} $free {
        set held [expr {[dict exists $split $other $clock] ? [llength [dict get $split $other $clock]] : 0}]
        if {$other ne $edge && $ports * $max_chain_length - $held > $room} {
          set target $other
          set room [expr {$ports * $max_chain_length - $held}]
        }
      }
      set surplus [expr {[llength $flops] - $keep}]
      if {$target eq "" || $surplus > $room} {
        error "scan: the $edge edge has [llength $flops] $clock flops for [dict get $free $edge] ports, and no edge takes the rest"
      }

      # The flops that move are those round the one nearest the other edge,
      # so that they stay together and few chains leave their strip.
      set seed [lindex [lsort -real -index 1 [lmap inst $flops {list $inst [lindex [scan_position $inst $target] 1]}]] 0 0]
      lassign [scan_position $seed south] seed_x seed_y
      set ranked [lsort -real -index 1 [lmap inst $flops {
        lassign [scan_position $inst south] x y
        list $inst [expr {abs($x - $seed_x) + abs($y - $seed_y)}]
      }]]
      dict set split $edge $clock [lmap item [lrange $ranked $surplus end] {lindex $item 0}]
      dict update split $target members {
        dict lappend members $clock {*}[lmap item [lrange $ranked 0 [expr {$surplus - 1}]] {lindex $item 0}]
      }
      puts "scan: $surplus $clock flops of the $edge edge join the chains of the $target edge"
    }
  }

  set plans {}
  dict for {edge bits} $edge_bits {
    set domain [dict get $split $edge]
    set unpinned [dict filter $domain script {clock flops} {expr {![dict exists $pinned $clock]}}]
    if {[dict size $unpinned]} {
      set counts [scan_chain_counts $unpinned [dict get $free $edge]]
    } elseif {[dict get $free $edge]} {
      error "scan: the $edge edge has [dict get $free $edge] ports and no flops for them"
    } else {
      set counts {}
    }
    dict for {clock clock_bits} $pinned {
      if {[dict exists $domain $clock]} {
        dict set counts $clock [llength $clock_bits]
        if {[llength [dict get $domain $clock]] > [llength $clock_bits] * $max_chain_length} {
          error "scan: $clock has more flops than its [llength $clock_bits] chains hold"
        }
      }
    }
    lappend plans $edge $domain $counts
  }
  return $plans
}

proc stitch_scan_chains {report_file} {
  global scan_chains max_chain_length buffer_cell
  set block [ord::get_db_block]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set first_stage {*.stage1_q*}

  # Scan flops by clock
  # Unused spare flops have SE tied low and stay out of the chains.
  set domains {}
  set spares 0
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    } elseif {[string match spare_* [$inst getName]]} {
      incr spares
    } elseif {[[$inst findITerm SE] getNet] ne $scan_enable} {
      error "scan: the SE pin of [$inst getName] is not on scan_en"
    } else {
      dict lappend domains [scan_clock_root [$inst findITerm CLK]] $inst
    }
  }

  # Scan pin edges and chains per clock
  set pins {}
  for {set bit 0} {$bit < $scan_chains} {incr bit} {
    lappend pins $bit [$block findBTerm "scan_in\[$bit\]"]
  }
  set pinned {}
  if {[info exists ::scan_edges]} {
    set edge_bits $::scan_edges
    if {[info exists ::scan_clock_bits]} {
      set pinned $::scan_clock_bits
    }
    dict for {edge bits} $edge_bits {
      foreach bit $bits {
        set depths [concat {*}[lmap side {south north west east} {
          list $side [lindex [scan_position [dict get $pins $bit] $side] 1]}]]
        if {[lindex [lsort -real -stride 2 -index 1 $depths] 0] ne $edge} {
          error "scan: scan_in\[$bit\] does not stand on the $edge edge"
        }
      }
    }
    set plans [scan_edge_plans $domains $edge_bits $pinned]
  } else {
    set counts [scan_chain_counts $domains $scan_chains]
    set depths [concat {*}[lmap edge {south north west east} {
      list $edge [tcl::mathop::+ {*}[lmap {bit pin} $pins {lindex [scan_position $pin $edge] 1}]]}]]
    set edge [lindex [lsort -real -stride 2 -index 1 $depths] 0]
    set edge_bits [list $edge [dict keys $pins]]
    set plans [list $edge $domains $counts]
  }

  # Leaf groups
  # Flops on one leaf clock net are kept together, so that a chain crosses
  # from one leaf to another only once for each group. A hop between leaves
  # sees their skew, which hold repair would otherwise pay in buffers.
  set chains {}
  foreach {edge edge_domains counts} $plans {
    dict for {clock flops} $edge_domains {
      set leaves {}
      foreach inst $flops {
        dict lappend leaves [[$inst findITerm CLK] getNet] $inst
      }
      set groups {}
      dict for {leaf members} $leaves {
        set along 0.0
        set depth 0.0
        foreach inst $members {
          lassign [scan_position $inst $edge] x y
          set along [expr {$along + $x}]
          set depth [expr {$depth + $y}]
        }
        set size [llength $members]
        lappend groups [list $members [expr {$along / $size}] [expr {$depth / $size}]]
      }
      set groups [lsort -real -index 1 $groups]

      # Strips and order
      # Strips stand on the scan pin edge, and a chain runs out along one half
      # of its strip and back along the other, so that both ends lie at the
      # pins. Groups are cut at the strip's share of the flops.
      set strips [expr {int([dict get $counts $clock])}]
      set total [llength $flops]
      set strip_groups [lrepeat $strips {}]
      set taken 0
      foreach group $groups {
        set size [llength [lindex $group 0]]
        set strip [expr {min($strips - 1, int(($taken + $size / 2.0) * $strips / $total))}]
        lset strip_groups $strip [concat [lindex $strip_groups $strip] [list $group]]
        incr taken $size
      }
      foreach members $strip_groups {
        if {![llength $members]} {
          error "scan: a chain of clock $clock got no flops"
        }
        set size [tcl::mathop::+ {*}[lmap group $members {llength [lindex $group 0]}]]
        set halves {{} {}}
        set taken 0
        foreach group $members {
          set half [expr {$taken + [llength [lindex $group 0]] / 2.0 < $size / 2.0 ? 0 : 1}]
          lset halves $half [concat [lindex $halves $half] [list $group]]
          incr taken [llength [lindex $group 0]]
        }
        set order {}
        set previous {}
        foreach half {0 1} {
          set index 0
          set points [lmap group [lindex $halves $half] {
            list [incr index] [lindex $group 1] [lindex $group 2]
          }]
          foreach index [scan_serpentine $points [expr {!$half}]] {
            foreach inst [scan_walk [lindex [lindex $halves $half] [expr {$index - 1}] 0] $previous] {
              lappend order $inst
              set previous $inst
            }
          }
        }

        # A synchronizer's first stage (stage1_q of sync_2ff) can go metastable
        # in capture, so the last flop of the order that is not one ends the
        # chain.
        set last [llength $order]
        while {[incr last -1] > 0 && [string match $first_stage [[lindex $order $last] getName]]} {}
        set order [concat [lreplace $order $last $last] [lrange $order $last $last]]
        set along [expr {[tcl::mathop::+ {*}[lmap group $members {lindex $group 1}]] / [llength $members]}]
        lappend chains [list $along $clock $order $edge]
      }
    }
  }

  # Ports
  # On each edge the chains take the ports in order along it, except that a
  # clock named in scan_clock_bits takes its own bits.
  set assignment {}
  dict for {edge bits} $edge_bits {
    set free_bits [lmap bit $bits {expr {$bit in [concat {*}[dict values $pinned]] ? [continue] : $bit}}]
    set free_bits [lmap pin [lsort -real -index 1 [lmap bit $free_bits {
      list $bit [lindex [scan_position [dict get $pins $bit] $edge] 0]}]] {lindex $pin 0}]
    set pinned_bits $pinned
    foreach chain [lsort -real -index 0 [lsearch -all -inline -exact -index 3 $chains $edge]] {
      set clock [lindex $chain 1]
      if {[dict exists $pinned_bits $clock]} {
        set bit [lindex [dict get $pinned_bits $clock] 0]
        dict set pinned_bits $clock [lrange [dict get $pinned_bits $clock] 1 end]
      } else {
        set free_bits [lassign $free_bits bit]
      }
      lappend assignment $bit $chain
    }
  }

  # Rewiring
  # The tie that held a scan output low goes once it drives nothing. The
  # last QN net also drives logic, so each scan output takes a buffer.
  # Sign-off counts a flop's SI pin as logic, so each scan input takes a
  # buffer at its port too (scan_in[9] met a flop directly in level_bank-20).
  set port_buffer [[ord::get_db] findMaster $buffer_cell]
  foreach {bit chain} $assignment {
    set port [$block findBTerm "scan_in\[$bit\]"]
    set buffer [odb::dbInst_create $block $port_buffer scan_in_buffer_$bit]
    set net [odb::dbNet_create $block scan_in_net_$bit]
    [$buffer findITerm A] connect [$port getNet]
    [$buffer findITerm Y] connect $net
    set box [[lindex [$port getBPins] 0] getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    foreach inst [lindex $chain 2] {
      [$inst findITerm SI] disconnect
      [$inst findITerm SI] connect $net
      set net [[$inst findITerm QN] getNet]
    }
    set port [$block findBTerm "scan_out\[$bit\]"]
    set tied [$port getNet]
    set buffer [odb::dbInst_create $block $port_buffer scan_out_buffer_$bit]
    set output [odb::dbNet_create $block scan_out_net_$bit]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $port disconnect
    $port connect $output
    set box [[lindex [$port getBPins] 0] getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    set tie [$tied getFirstDriverInst]
    if {$tie ne "NULL" && [$tied getITermCount] == 1 && [$tied getBTermCount] == 0
        && [string match TIE* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tied
    }
    dict set stitched $bit $chain
  }

  # Check from the pins
  set handle [open $report_file w]
  puts $handle "# [join [dict keys $edge_bits] { and }] edge[expr {[dict size $edge_bits] > 1 ? "s" : ""}], $spares spare flops outside the chains"
  set traced 0
  foreach bit [lsort -integer [dict keys $stitched]] {
    lassign [dict get $stitched $bit] along clock order
    set net [[$block findBTerm "scan_in\[$bit\]"] getNet]
    set buffer [$block findInst scan_in_buffer_$bit]
    if {$buffer eq "NULL" || [[$buffer findITerm A] getNet] ne $net} {
      error "scan: scan_in\[$bit\] has no port buffer"
    }
    set net [[$buffer findITerm Y] getNet]
    set path {}
    set wire 0.0
    while {[llength $path] <= $max_chain_length} {
      set sinks [lmap pin [$net getITerms] {expr {[[$pin getMTerm] getName] eq "SI" ? [$pin getInst] : [continue]}}]
      if {[llength $sinks] != 1} {
        break
      } elseif {[llength $path]} {
        lassign [concat [scan_position [lindex $path end] south] [scan_position $sinks south]] x0 y0 x1 y1
        set wire [expr {$wire + abs($x1 - $x0) + abs($y1 - $y0)}]
      }
      lappend path $sinks
      set net [[$sinks findITerm QN] getNet]
    }
    if {[llength $path] > $max_chain_length} {
      error "scan: chain $bit holds more than $max_chain_length flops"
    } elseif {$path ne $order || [[[$block findBTerm "scan_out\[$bit\]"] getNet] getFirstDriverInst] eq "NULL"
              || [[[[[$block findBTerm "scan_out\[$bit\]"] getNet] getFirstDriverInst] findITerm A] getNet] ne $net} {
      error "scan: chain $bit does not run from scan_in\[$bit\] through its [llength $order] flops to scan_out\[$bit\]"
    } elseif {[string match $first_stage [[lindex $path end] getName]]} {
      error "scan: chain $bit ends on the synchronizer stage [[lindex $path end] getName]"
    } elseif {[llength [lsort -unique [lmap inst $path {scan_clock_root [$inst findITerm CLK]}]]] > 1} {
      error "scan: chain $bit mixes clocks"
    }
    incr traced [llength $path]
    puts [format "scan chain %2d  %-8s %4d flops  %7.1f um" $bit $clock [llength $path] $wire]
    puts $handle [format "chain %d clock %s length %d wire_um %.1f" $bit $clock [llength $path] $wire]
    puts $handle "  [join [lmap inst $path {$inst getName}] "\n  "]"
  }
  close $handle
  set expected [tcl::mathop::+ {*}[lmap {clock flops} $domains {llength $flops}]]
  if {$traced != $expected} {
    error "scan: [expr {$expected - $traced}] scan flops are outside every chain"
  }
}

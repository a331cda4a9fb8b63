# ============================================================================
# flat_timing.tcl
# Flat timing and clock arrivals across the hierarchy
# ============================================================================

cd [file dirname [file dirname [file normalize [info script]]]]
suppress_msg 1212
sta::set_thread_count 1

set level     [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "obr_engine"}]
set mode      $::env(MODE)
set corner    $::env(CORNER)
set flow_root [expr {[info exists ::env(FLAT_ROOT)] ? $::env(FLAT_ROOT) : "build/flow"}]
set out_dir   $::env(OUT_DIR)
set report    [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "timing"}]
file mkdir $out_dir

source flow/platform.tcl

# Partition copies at the top, as instantiated in rtl/top/obr_engine.sv
set partition_copies {u_lane0 sort_lane u_lane1 sort_lane u_lane2 sort_lane u_lane3 sort_lane u_bank level_bank}
if {$level eq "obr_engine"} {
  set levels {sort_lane level_bank obr_engine}
} else {
  set levels [list $level]
  set partition_copies {}
}

set failures {}
proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL $message"
}

# Each level's final netlist and SPEF, unless named in the environment
proc level_file {level kind} {
  global flow_root corner
  if {[info exists ::env(${kind}_$level)]} {
    return $::env(${kind}_$level)
  }
  if {$kind eq "NETLIST"} {
    return $flow_root/$level/6_final.v
  }
  return $flow_root/$level/6_final_$corner.spef
}

# Runs a reader and fails on an error or any warning it prints.
proc read_checked {label command} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $command} message]
  set log [sta::redirect_string_end]
  if {$failed} {
    fail "$label: $message"
    return 0
  }
  set warnings [regexp -all -inline -line {^(?:Warning|Error).*$} $log]
  if {[llength $warnings]} {
    fail "$label: [llength $warnings] warnings, first: [lindex $warnings 0]"
    foreach line [lrange $warnings 0 9] {
      puts "  $line"
    }
    return 0
  }
  return 1
}

proc finish {} {
  global failures out_dir level mode corner
  set handle [open $out_dir/failures.txt w]
  foreach message $failures {
    puts $handle $message
  }
  close $handle
  if {[llength $failures]} {
    puts "flat_timing: [llength $failures] failures on $level $mode $corner"
    exit 1
  }
  puts "flat_timing: $level $mode $corner passed"
  exit 0
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
set sdc constraints/$level.$mode.sdc
set libraries [concat [corner_libs $corner] $macro_libs]
set netlists {}
set spefs {}
foreach name $levels {
  lappend netlists [level_file $name NETLIST]
  lappend spefs $name [level_file $name SPEF]
}
foreach path [concat $libraries $netlists [dict values $spefs] $sdc] {
  if {![file readable $path]} {
    fail "missing input $path"
  }
}
if {[llength $failures]} {
  finish
}

# A SPEF of another level would still annotate the nets whose names match,
# so its design name is checked before it is read.
dict for {name path} $spefs {
  set handle [open $path]
  set header [read $handle 2000]
  close $handle
  set design "no named design"
  regexp {\*DESIGN\s+"([^"]*)"} $header -> design
  if {$design ne $name} {
    fail "$path is the SPEF of $design, not $name"
  }
}

# ----------------------------------------------------------------------------
# Libraries and netlists
# ----------------------------------------------------------------------------
# The partitions are read as netlists, never as their timing views.
foreach library $libraries {
  read_checked "read_liberty $library" [list read_liberty $library]
}
foreach netlist $netlists {
  read_checked "read_verilog $netlist" [list read_verilog $netlist]
}

sta::redirect_string_begin
set linked [expr {![catch {link_design $level} message]}]
sta::redirect_string_end
if {!$linked} {
  fail "link_design $level: $message"
  finish
}

# Tap and filler cells have no Liberty view and become empty black boxes,
# so only a black box with a connected pin counts as unlinked.

set unlinked {}
set physical 0
foreach cell [get_cells -hierarchical *] {
  if {![$cell is_leaf] || [$cell liberty_cell] ne "NULL"} {
    continue
  }
  set connected 0
  foreach pin [get_pins -quiet -of_objects $cell] {
    if {[$pin net] ne "NULL"} {
      set connected 1
      break
    }
  }
  if {$connected} {
    lappend unlinked "[get_full_name $cell] ([get_property $cell ref_name])"
  } else {
    incr physical
  }
}
if {[llength $unlinked]} {
  fail "[llength $unlinked] instances are not linked, first: [lrange $unlinked 0 4]"
}
puts "linked $level: [llength [get_cells -hierarchical *]] instances, $physical without a view and unconnected"

foreach {copy master} $partition_copies {
  set cell [get_cells -quiet $copy]
  if {![llength $cell]} {
    fail "$copy is missing from the $level netlist"
  } elseif {[$cell is_leaf] || [get_property $cell ref_name] ne $master} {
    fail "$copy is not linked to the $master netlist"
  }
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# The top's SPEF must be read first. A partition's nets are then joined to
# the top's nets at the partition pins, and read the other way round the
# wire beyond the pin is lost without a warning.
read_checked "read_spef [dict get $spefs $level]" [list read_spef [dict get $spefs $level]]
foreach {copy master} $partition_copies {
  set path [dict get $spefs $master]
  read_checked "read_spef -path $copy $path" [list read_spef -path $copy $path]
}

# A driver without a load needs no parasitics, such as a spare cell's
# output.
proc has_load {name} {
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    set port [get_ports -quiet $name]
    if {![llength $port]} {
      return 1
    }
    set pin [sta::get_port_pin $port]
  }
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      if {[[$edges next] role] eq "wire"} {
        $edges finish
        return 1
      }
    }
    $edges finish
  }
  return 0
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
set floating 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  if {[has_load $name]} {
    lappend unannotated $name
  } else {
    incr floating
  }
}
if {[llength $unannotated]} {
  fail "[llength $unannotated] loaded nets are not or only partly annotated, first: [lrange $unannotated 0 4]"
}
puts "annotation: [llength $unannotated] loaded drivers unannotated, $floating without a load"

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# A partition on its own is read as its timing views are written, with an
# input slew in place of the driving cell, so that its insertion delay is
# counted from its clock pin as the top sees it.
set ::clock_tree_built 1
if {$level ne "obr_engine"} {
  set ::timing_view 1
}
read_checked "read_sdc $sdc" [list read_sdc $sdc]

# The memories have typical views only. The partitions' own constraints
# derate their delays and their setup and hold checks by 10%, and the
# top's constraints, which time them here, have no such lines.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells -quiet {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells -quiet {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -early 1.10 -cell_check [get_lib_cells -quiet {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -late  1.10 -cell_check [get_lib_cells -quiet {*/fakeram_256x64 */fakeregfile_128x64}]

# OpenSTA disables the rising CLK to GCLK arc of an ICG whose SE is held at
# 1, which leaves every gated register unclocked in shift mode. Those SE
# pins are held at 0 instead, so that the gates pass the clock as enabled
# gates do, while every flop keeps its scan enable at 1.
set gate_enables {}
foreach pin [get_pins -quiet -hierarchical */SE] {
  if {[string match ICG* [get_property [$pin instance] ref_name]] && [sta::pin_sim_logic_value $pin] eq "1"} {
    lappend gate_enables $pin
  }
}
if {[llength $gate_enables]} {
  suppress_msg 1521
  set_case_analysis 0 $gate_enables
  sta::pin_sim_logic_value [lindex $gate_enables 0]
  unsuppress_msg 1521
  puts "shift: [llength $gate_enables] clock gate SE pins held at 0"
}

sta::redirect_string_begin
check_setup -verbose
set setup_log [string trim [sta::redirect_string_end]]
if {$setup_log ne ""} {
  fail "check_setup: [lindex [split $setup_log \n] 0]"
  puts $setup_log
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------
set setup_wns  [worst_slack -max]
set setup_tns  [total_negative_slack -max]
set setup_viol [sta::endpoint_violation_count max]
set hold_wns   [worst_slack -min]
set hold_tns   [total_negative_slack -min]
set hold_viol  [sta::endpoint_violation_count min]

if {$report eq "timing"} {
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap input_pins} -digits 1 > $out_dir/setup_paths.rpt
  report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap input_pins} -digits 1 > $out_dir/hold_paths.rpt
  if {$setup_wns < 0} {
    fail "setup WNS [format %.1f $setup_wns] ps at $setup_viol endpoints"
  }
  if {$hold_wns < 0} {
    fail "hold WNS [format %.1f $hold_wns] ps at $hold_viol endpoints"
  }
}

# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------
# {clock {early late}} of the propagated clock edges at one pin, from the
# edge of the clock at its source
proc arrivals {pin edge} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    set paths [$vertex path_iterator $edge $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock mark]} {
        continue
      }
      set source_edge [expr {$mark eq "^" ? "rise" : "fall"}]
      set time [expr {[$path arrival] - [[sta::find_clock $clock] time $source_edge]}]
      set index [expr {$side eq "min" ? 0 : 1}]
      if {![dict exists $found $clock]} {
        dict set found $clock [list $time $time]
      }
      set old [lindex [dict get $found $clock] $index]
      set pick [expr {$side eq "min" ? min($old, $time) : max($old, $time)}]
      dict set found $clock [lreplace [dict get $found $clock] $index $index $pick]
    }
    $paths finish
  }
  return $found
}

# Clock pins of a sequential cell, with the edge that clocks it. A pin
# counts when it launches data or anchors a setup check, which takes in
# the register file's write clock that all_registers leaves out.
proc clock_pins {cell} {
  set found {}
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set vertex [lindex [$pin vertices] 0]
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] in {"Reg Clk to Q" setup}} {
        lappend found $pin [[lindex [$edge timing_arcs] 0] from_edge_name]
        break
      }
    }
    $edges finish
  }
  return $found
}

# Each sink takes the midpoint of its early and late arrival, so that the
# symmetric derates cancel.
set sinks {}
set unclocked {}
foreach cell [all_registers -cells] {
  set name [get_full_name $cell]
  set group [lindex [split $name /] 0]
  if {![dict exists $partition_copies $group] || $group eq $name} {
    set group $level
  }
  set kind [expr {[string match fake* [get_property $cell ref_name]] ? "sram" : "flop"}]
  foreach {pin edge} [clock_pins $cell] {
    set found [arrivals $pin $edge]
    if {![dict size $found]} {
      lappend unclocked [get_full_name $pin]
      continue
    }
    dict for {clock times} $found {
      lassign $times early late
      dict lappend sinks [list $clock $group $kind] [expr {1e12 * ($early + $late) / 2}]
    }
  }
}
if {[llength $unclocked]} {
  fail "[llength $unclocked] register clock pins have no propagated clock, first: [lrange $unclocked 0 4]"
}

proc statistics {values} {
  set sorted [lsort -real $values]
  set total [tcl::mathop::+ {*}$values]
  set low [lindex $sorted 0]
  set high [lindex $sorted end]
  list [llength $values] $low [expr {$total / [llength $values]}] $high [expr {$high - $low}]
}

set groups [concat $level [dict keys $partition_copies]]
set lines [list [format "%-9s %-11s %-5s %6s %8s %8s %8s %8s" clock level sinks count min mean max skew]]
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  set totals {partitions {} all {}}
  foreach group $groups {
    foreach kind {flop sram} {
      set key [list $clock $group $kind]
      if {![dict exists $sinks $key]} {
        continue
      }
      set values [dict get $sinks $key]
      dict lappend totals all {*}$values
      if {$group ne $level} {
        dict lappend totals partitions {*}$values
      }
      lassign [statistics $values] count low mean high skew
      lappend lines [format "%-9s %-11s %-5s %6d %8.1f %8.1f %8.1f %8.1f" $clock $group $kind $count $low $mean $high $skew]
    }
  }
  dict for {group values} $totals {
    if {[llength $values]} {
      lassign [statistics $values] count low mean high skew
      lappend lines [format "%-9s %-11s %-5s %6d %8.1f %8.1f %8.1f %8.1f" $clock $group all $count $low $mean $high $skew]
    }
  }
}
set handle [open $out_dir/clock_arrival.txt w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
set handle [open $out_dir/summary.txt w]
puts $handle [format "%s %s %s %.1f %.1f %d %.1f %.1f %d %d" $level $mode $corner \
  $setup_wns $setup_tns $setup_viol $hold_wns $hold_tns $hold_viol [llength $failures]]
close $handle
finish

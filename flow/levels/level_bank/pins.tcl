# ============================================================================
# pins.tcl
# Pin placement of the level bank
# ============================================================================

# Lanes 0 and 1 enter from the west and lanes 2 and 3 from the east, each
# beside the die's centre line where the lane's own pins face it: the
# south lanes 0 (MX) and 2 (R180) below it, the north lanes 1 (R0) and
# 3 (MY) above it. With lanes 2 and 3 swapped, their write buses crossed
# in the top's east channel. The updater, consumer and done ports leave
# north, and clock, reset and scan come from the south strip.
# With pin_freeze set (config.tcl), every signal pin goes where the frozen
# view has it, and the rules below, which placed that view, are not used.
if {[info exists pin_freeze]} {
  source $pin_freeze
  place_frozen_pins
  return
}

set die [[ord::get_db_block] getDieArea]
set middle [expr {[microns [$die yMax]] / 2}]
set reach 45.0

proc lane_pins {lane} {
  set names {}
  foreach {base width} {lane_wr_valid 1 lane_wr_ready 1 lane_wr_data 72 lane_wr_bank 4 lane_wr_last 1} {
    for {set bit [expr {$lane * $width}]} {$bit < ($lane + 1) * $width} {incr bit} {
      lappend names "$base\[$bit\]"
    }
  }
  return $names
}

set_io_pin_constraint -region "left:[expr {$middle - $reach}]-$middle" -pin_names [lane_pins 0]
set_io_pin_constraint -region "left:$middle-[expr {$middle + $reach}]" -pin_names [lane_pins 1]
set_io_pin_constraint -region "right:[expr {$middle - $reach}]-$middle" -pin_names [lane_pins 2]
set_io_pin_constraint -region "right:$middle-[expr {$middle + $reach}]" -pin_names [lane_pins 3]
# Both read returns leave north, bit by bit across the width of the core,
# each consumer bit beside the updater's. Left to the pin placer they
# gathered over 12 um at the centre, and their 2,048 mux inputs filled the
# north band there with 880 of the detailed router's 1,126 violations after
# its 16th pass (level_bank-14). The updater's requests keep the west end
# and the other north ports the east end, where the placer had put them.
set die_east [microns [$die xMax]]
set return_west 10.0
set return_east [expr {$die_east - 8.4}]
set return_step [expr {($return_east - $return_west) / 64}]
for {set bit 0} {$bit < 64} {incr bit} {
  set west [expr {$return_west + $bit * $return_step}]
  set_io_pin_constraint -region [format "top:%.3f-%.3f" $west [expr {$west + $return_step}]] \
    -pin_names [list "cons_rsp_data\[$bit\]" "upd_rsp_data\[$bit\]"]
}
set returns [concat [ports_matching cons_rsp_data*] [ports_matching upd_rsp_data*]]
set requests [ports_matching upd_req_*]
set north_ports [concat [ports_matching upd_*] [ports_matching cons_*] [ports_matching done_*]]
set_io_pin_constraint -region "top:0-$return_west" -pin_names $requests
set_io_pin_constraint -region [format "top:%.3f-%.3f" $return_east $die_east] \
  -pin_names [lmap port $north_ports {expr {$port in $returns || $port in $requests ? [continue] : $port}}]
set_io_pin_constraint -region "bottom:*" \
  -pin_names [concat [ports_matching core_*] [ports_matching scan_*]]
place_pins -hor_layers $pin_layers_h -ver_layers $pin_layers_v

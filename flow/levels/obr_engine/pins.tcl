# ============================================================================
# pins.tcl
# Pin placement of the top level
# ============================================================================

# Snapshot ingress, register port, clocks, resets and scan leave south.
# Updater, busy mask and consumer ports leave north, with the ports of the
# top's chains in the north strip (scan_edges). The east and west edges abut
# neighbours and carry no pins.
set north_scan {}
foreach bit [dict get $scan_edges north] {
  lappend north_scan "scan_in\[$bit\]" "scan_out\[$bit\]"
}
set south_scan [lmap port [ports_matching scan_*] {expr {$port in $north_scan ? [continue] : $port}}]
set_io_pin_constraint -region "bottom:*" \
  -pin_names [concat [ports_matching snap_*] [ports_matching reg_*] \
                     [ports_matching core_*] $south_scan]
set_io_pin_constraint -region "top:*" \
  -pin_names [concat [ports_matching upd_*] [ports_matching busy_*] [ports_matching cons_*] $north_scan]
place_pins -hor_layers $pin_layers_h -ver_layers $pin_layers_v

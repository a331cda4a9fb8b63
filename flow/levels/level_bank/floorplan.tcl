# ============================================================================
# floorplan.tcl
# Outline and memory columns of the level bank
# ============================================================================

set memories [instances_of fakeram_256x64]
set memory_master [[lindex $memories 0] getMaster]
set memory_width  [microns [$memory_master getWidth]]
set memory_height [microns [$memory_master getHeight]]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# Four memories stand in each column, halos touching, from the south edge of
# the core. The north band above them holds the read return and the port
# registers. Two pairs of columns stand back to back, and the three spines
# between and beside them take the rest of the area.
set gap           [expr {2 * $macro_halo}]
set stack_height  [expr {4 * $memory_height + 3 * $gap}]
set core_height   [snap [expr {$stack_height + $macro_halo + $north_band}] $row_height]
set pair_width    [expr {2 * $memory_width + $gap + 2 * $macro_halo}]
set pair_area     [expr {2 * $pair_width * ($stack_height + $macro_halo)}]
set spine_width   [expr {($free_area + $pair_area) / $core_height - 2 * $pair_width}]
set core_width    [snap [expr {2 * $pair_width + $spine_width}] $site_width]
# A frozen view fixes the outline (config.tcl, pin_freeze).
if {[info exists pin_freeze]} {
  source $pin_freeze
  set core_width [expr {$frozen_die_width - 2 * $core_margin}]
  if {abs($core_height + 2 * $core_margin - $frozen_die_height) > 0.001} {
    error "frozen die height $frozen_die_height um against [expr {$core_height + 2 * $core_margin}] um"
  }
}
set spine_width   [expr {$core_width - 2 * $pair_width}]

set die_width     [expr {$core_width + 2 * $core_margin}]
set die_height    [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site_name \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
                   [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Memory columns
# ----------------------------------------------------------------------------
# Pins sit on the west edge of a memory in R0. From west to east: west spine,
# a column in R0, a column in MY, centre spine, a column in R0, a column in
# MY, east spine. Banks fill the columns in index order from the south.
lassign $spine_shares west_share centre_share east_share
set west_spine   [expr {$spine_width * $west_share}]
set centre_spine [expr {$spine_width * $centre_share}]
set column_x [list \
  [expr {$core_margin + $west_spine + $macro_halo}] \
  [expr {$core_margin + $west_spine + $macro_halo + $memory_width + $gap}] \
  [expr {$core_margin + $west_spine + $pair_width + $centre_spine + $macro_halo}] \
  [expr {$core_margin + $west_spine + $pair_width + $centre_spine + $macro_halo + $memory_width + $gap}]]
set column_orient {R0 MY R0 MY}

set index 0
foreach memory [sort_by_index $memories] {
  set column [expr {$index / 4}]
  set level [expr {$index % 4}]
  set x [snap [lindex $column_x $column] $site_width]
  set y [expr {$core_margin + $level * ($memory_height + $gap)}]
  place_macro -macro_name [$memory getName] \
    -location [list $x $y] \
    -orientation [lindex $column_orient $column]
  incr index
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
source flow/levels/level_bank/pins.tcl

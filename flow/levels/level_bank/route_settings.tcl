# ============================================================================
# route_settings.tcl
# Route stage settings of the level bank
# ============================================================================

# M6 carries no cell pins, so the detailed router needs no room kept on it,
# and region adjustments on M6 were misread by the global router as on M5.
# With M6 at 0 the tree stage's global route fell from 1,444 to 217
# overflows in ten extra passes and to 88 in thirty (level_bank-11).
#
# M5, the only vertical layer over the memories, is left whole everywhere.
# Its adjustment by region in the spines broke every update of the global
# route during repair (GRT-0228), and without the regions a session of
# level_bank-13 routed with no overflow in 30 passes and repaired on the
# global route's parasitics.
#
# M2 to M4 had kept less room than the other levels (0.25, 0.15 and 0.05)
# while the north band was 10 um tall. With the 16 um band the global route
# clears at the common 0.30, 0.20 and 0.15 as well (level_bank-14), which
# leaves the detailed router the room that it lacked among the cell pins.
set route_adjustment_overrides {M5 0.0 M6 0.0}
set global_route_iterations    30

# With the read returns spread along the north edge, the first global route
# left 19 overflows in four cells of the gap between the memory rows at
# 92 um, beside the pins of bank 6 and over bank 14 (level_bank-15). So few
# are carried into repair, whose final reroute must clear them.
set first_route_overflow 25

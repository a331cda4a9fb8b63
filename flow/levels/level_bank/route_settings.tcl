# ============================================================================
# route_settings.tcl
# Route stage settings of the level bank
# ============================================================================

# M6 carries no cell pins, so the detailed router needs no room kept on it,
# and region adjustments on M6 were misread by the global router as on M5.
# With M6 at 0 the tree stage's global route fell from 1,444 to 217
# overflows in ten extra passes and to 88 in thirty (level_bank-11). Those
# 88 edges were one track over, at the necks where the centre spine meets
# the north band (M2, M4) and in the spines at mid height (M3, M5), so M2
# and M3 keep a little less room.
#
# With the east pins swapped to face lanes 2 and 3 (level_bank-12), the
# same 30 passes left 137 overflows, 112 edges one or two tracks over and
# nearly all horizontal (M2 11, M4 44, M6 47), in the north band where the
# centre spine meets it (x 40 to 80 um, y 160 to 195 um). M4 carries no
# cell pins and was 39% used, so it keeps only 0.05 for the detailed
# router.
#
# With the north band at 16 um the first global route cleared. M5, the
# only vertical layer over the memories, is left whole everywhere: its
# adjustment by region in the spines broke every update of the global
# route during repair (GRT-0228), and without the regions a session of
# level_bank-13 routed with no overflow in 30 passes (M5 54% used) and
# repaired on the global route's parasitics.
set route_adjustment_overrides {M2 0.25 M3 0.15 M4 0.05 M5 0.0 M6 0.0}
set global_route_iterations    30

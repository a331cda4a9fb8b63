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
set route_adjustment_overrides {M2 0.25 M3 0.15 M6 0.0}
set global_route_iterations    30

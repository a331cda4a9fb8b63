# ============================================================================
# route_settings.tcl
# Route stage settings of the level bank
# ============================================================================

# M6 carries no cell pins, so the detailed router needs no room kept on it,
# and region adjustments on M6 were misread by the global router as on M5.
# With M6 at 0 the tree stage's global route fell from 1,444 to 217
# overflows in ten extra passes (level_bank-11).
set route_adjustment_overrides {M6 0.0}
set global_route_iterations    30

# ============================================================================
# route_settings.tcl
# Route stage settings of the top level
# ============================================================================

# The channels hold wires and repeaters only, and the top's M4 to M7 carry
# no cell pins, so none of M5 and M7 and little of M3, M4 and M6 is kept
# back for the detailed router. At the partitions' 0.20 and 0.15 the east
# channel, where the write buses of lanes 2 and 3 cross, overflowed on M5
# and M7. The north strip over the bank is 13 um tall and carries every
# east-west net of the north, and at 0.15 on M4 and M6 its west end, under
# the stripes and strap vias at x 120.5, overflowed by one track in a few
# cells after repair.
set route_adjustment_overrides {M3 0.05 M4 0.05 M5 0.0 M6 0.05 M7 0.0}
set global_route_iterations    50

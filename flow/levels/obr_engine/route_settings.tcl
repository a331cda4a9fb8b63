# ============================================================================
# route_settings.tcl
# Route stage settings of the top level
# ============================================================================

# The channels hold wires and repeaters only, and the top's M5 and M7 carry
# no cell pins, so none of M5 and M7 and little of M3 is kept back for the
# detailed router. At the partitions' 0.20 and 0.15 the east channel, where
# the write buses of lanes 2 and 3 cross, overflowed on M5 and M7.
set route_adjustment_overrides {M3 0.05 M5 0.0 M7 0.0}
set global_route_iterations    50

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

# Repair before routing aims 40% under the slew limit and 25% under the
# capacitance limit. The extraction reads about 1.7 times the estimated
# wire capacitance on the top's long nets: the single inverters from the
# south pockets to the lanes' record inputs (118 um) went from 354 ps of
# slew on the estimate to 577 ps on the routed top, and the routed top had
# 547 slew misses at SS against 105 found before routing (obr_engine-27).
set repair_slew_margin 40
set repair_cap_margin  25

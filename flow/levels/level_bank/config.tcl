# ============================================================================
# config.tcl
# Flow settings of the level_bank partition
# ============================================================================

set design_name      level_bank
set clock_port       core_clk
set clock_period     1000

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
set rtl_files        {rtl/obr_pkg.sv rtl/common/*.sv rtl/level_bank/*.sv}
set blackbox_modules {}
set scan_chains      10
set max_chain_length 600

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
set target_utilization 0.56
set spare_share        0.025
set macro_halo         2.0
set core_margin        1.08
# The read return of the inner columns turns west and east out of the centre
# spine into this band, and at 10 um its horizontal tracks ran one or two
# short there (level_bank-12), so it is 16 um.
set north_band         16.0
# The centre spine serves the pins of eight memories and the crossbar, and
# the outer spines four memories each. With the read returns spread along
# the north edge and shares of 0.25, 0.5 and 0.25, the first global route
# left 19 vertical overflows in the centre spine at the middle memory gap
# (level_bank-15), and the detailed router's leftovers stood there too
# (level_bank-19). At 0.22, 0.56 and 0.22 the centre spine is 18.1 um
# wide, against 16.2, and the first global route clears in 11 passes
# (level_bank-20).
set spine_shares       {0.22 0.56 0.22}
set supply_pin_layer   M6
set pdn_script         flow/pdn_partition.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_density      0.65

# The centre spine's top, beside the inner columns' top memories, and its
# middle at the lane pins' height hold the global route's overflow
# (level_bank-10), so cells are spread where the estimate is crowded.
set place_routability  1

# Groups whose cell centre falls on a memory move to a spine, so the grid is
# finer than the 42 um that an open core allows.
set spare_pitch        30.0

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------
# The SRAM inputs need about 50 ps of hold each, which the large delay
# cell gives in two steps. The lane's small hops do not take it (its
# setup fell from +57.0 to +3.0 ps).
set hold_first_pass  1

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
set min_routing_layer  M2
set max_routing_layer  M6
set pin_layers_h       {M4}
set pin_layers_v       {M5}

# M5 is the only vertical layer over the memories. Its adjustment was kept
# by region in the spines only (level_bank-10), but every update of the
# global route during repair then stopped with GRT-0228, while a session
# without the regions and with M5 at 0 everywhere routed with no overflow
# in a third of the time and repaired on its parasitics (level_bank-13), so
# M5 takes one adjustment over the whole block (route_settings.tcl).

# ----------------------------------------------------------------------------
# Hardened blocks placed at this level
# ----------------------------------------------------------------------------
set partition_masters  {}

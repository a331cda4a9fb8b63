# ============================================================================
# config.tcl
# Flow settings of the sort_lane partition
# ============================================================================

set design_name      sort_lane
set clock_port       core_clk
set clock_period     1000

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
set rtl_files        {rtl/obr_pkg.sv rtl/common/*.sv rtl/sort_lane/*.sv}
set blackbox_modules {}
set scan_chains      8
set max_chain_length 600

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
set target_utilization 0.56
set spare_share        0.025
set aspect_ratio       1.0
set macro_halo         2.0
set core_margin        1.08
set pin_edge           east
set supply_pin_layer   M6
set pdn_script         flow/pdn_partition.tcl

# The two-by-two grid of the 42 um rule left the bottom edge's middle
# 30.1 um from a group once the memory's groups had moved (sort_lane-15),
# so the lane takes the finer grid of the bank.
set spare_pitch        30.0

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_density      0.65

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
set min_routing_layer  M2
set max_routing_layer  M6
set pin_layers_h       {M4}
set pin_layers_v       {M5}

# ----------------------------------------------------------------------------
# Hardened blocks placed at this level
# ----------------------------------------------------------------------------
set partition_masters  {}

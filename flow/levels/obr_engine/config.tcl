# ============================================================================
# config.tcl
# Flow settings of the obr_engine top level
# ============================================================================

set design_name      obr_engine
set clock_port       core_clk
set clock_period     1000

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# The partitions are hardened, so the top maps only its own logic.
set rtl_files        {rtl/obr_pkg.sv rtl/common/*.sv rtl/sort_lane/*.sv rtl/level_bank/*.sv rtl/top/*.sv}
set blackbox_modules {sort_lane level_bank}
set scan_chains      11
set max_chain_length 600

# The north strip holds about 4,100 of the 5,500 core_clk flops (the stall's
# hold buffer), and every chain stays in one strip with its ports on that
# strip's edge, so that no hop crosses the bank. The north takes seven chains
# and the south three (bits 0, 1 and 10, for about 1,400 flops), beside the
# reg_clk chain on bit 9.
set scan_edges       {south {0 1 9 10} north {2 3 4 5 6 7 8}}
set scan_clock_bits  {reg_clk 9}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
set target_utilization 0.56
set spare_share        0.025
set macro_halo         2.0
set core_margin        1.08
set aspect_ratio       1.6
set minimum_lane_gap   4.32
set minimum_margin     5.4
set supply_pin_layer   M9
set pdn_script         flow/levels/obr_engine/pdn.tcl

# place_macro moves a partition by up to a track pitch to put its pins on
# tracks, so the channels are drawn 0.1 um inside the limit of 10 um.
set channel_width      9.9

# The hold buffer of the per-key stall puts about 3,700 of the top's 5,000
# flops in the north strip, so the north strip takes most of the strip
# area. At 70% the south strip was 7 um tall, and with the bank at 200 um
# the east-west traffic under the bank's south-east corner overflowed
# there by one or two tracks on M2, M4 and M6 (195 overflows, 167 with
# routability-driven placement, obr_engine-11), so it takes 62%.
set north_share        0.62

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_density      0.65

# Most grid cells fall on a partition and get no group. On a 20 um grid
# every cell with free area holds a group, so no free point is more than
# 20 x 1.41 = 28.3 um from one, and each group needs one copy only.
set spare_pitch        20.0

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------
set hold_first_pass  1

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
set min_routing_layer  M2
set max_routing_layer  M7
set pin_layers_h       {M4 M6}
set pin_layers_v       {M5 M7}

# ----------------------------------------------------------------------------
# Hardened blocks placed at this level
# ----------------------------------------------------------------------------
set partition_masters  {sort_lane level_bank}

# The partitions' scan outputs have no timing arcs until their chains are
# stitched, so these top ports are not yet reached by a timed path.
set unstitched_ports   {scan_out*}

# Ports that meet only flops or partition pins, which the tree stage buffers
# at the port: the resets meet their synchronizers' first stages, and the
# partitions' scan bits run from port to partition pin.
set flop_buffered_ports {core_rst_n reg_rst_n scan_in* scan_out*}

# ============================================================================
# cts_settings.tcl
# Clock tree stage settings of the level bank
# ============================================================================

# Each lane queue's head_valid selects the arbitration and data of all 16
# slices, and launched the 172 worst setup paths (-150.5 ps, level_bank-24)
# from late leaves of the register tree, while its own input had 240 to
# 566 ps to spare. It takes its clock one stage earlier.
set early_clock_registers {{g_lane\[?\].u_queue.head_valid*}}

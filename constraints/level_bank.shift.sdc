# ============================================================================
# level_bank.shift.sdc
# Scan shift mode constraints of the level bank
# ============================================================================

source flow/levels/level_bank/budgets.tcl

# ----------------------------------------------------------------------------
# core_clk
# ----------------------------------------------------------------------------
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks core_clk]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Scan enable is held high, so every flop takes its scan input and every
# clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The memories have a typical view only, so their margin is doubled.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]
# Its setup and hold checks take the same 10%: the late factor raises the
# setup requirement and an early factor above 1 raises the hold
# requirement, so that both are 50 x 1.1 = 55 ps at every memory input.
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_check [get_lib_cells */fakeram_256x64]

# ----------------------------------------------------------------------------
# Drive and load
# ----------------------------------------------------------------------------
set scan_inputs     [get_ports scan_in*]
set scan_outputs    [get_ports scan_out*]
set data_inputs     [get_ports {core_rst_n lane_wr_valid* lane_wr_data* lane_wr_bank* lane_wr_last* upd_req_valid upd_req_write upd_req_addr* upd_req_wdata* cons_req_*}]
set data_outputs    [get_ports {lane_wr_ready* done_* upd_req_ready upd_done upd_rsp_* cons_rsp_*}]
set driven_ports [concat [get_ports core_clk] $scan_inputs $data_inputs]

# A timing view is written with an input slew in place of the driving
# cell, because write_timing_model would count the cell into every arc.
if {[info exists ::timing_view] && $::timing_view} {
  set_input_transition $partition_input_slew $driven_ports
} else {
  set_driving_cell -lib_cell $partition_driver $driven_ports
}
set_load $partition_output_load [concat $scan_outputs $data_outputs]

# ----------------------------------------------------------------------------
# Port budgets on core_clk
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Scan chains from and to the top's pins
set_input_delay {*}$outside -max $partition_scan_delay $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $partition_scan_delay $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs

# Lane, updater and consumer ports keep their functional budgets
set_input_delay {*}$outside -max $partition_input_delay $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max $partition_output_delay $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs

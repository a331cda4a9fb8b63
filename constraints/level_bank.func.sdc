# ============================================================================
# level_bank.func.sdc
# Functional mode constraints of the level bank
# ============================================================================

source flow/levels/level_bank/budgets.tcl

# ----------------------------------------------------------------------------
# core_clk
# ----------------------------------------------------------------------------
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks core_clk]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Scan enable is held low so that the scan flops and clock gates act as in
# operation.
set_case_analysis 0 [get_ports scan_en]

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
set lane_inputs     [get_ports {lane_wr_valid* lane_wr_data* lane_wr_bank* lane_wr_last*}]
set lane_outputs    [get_ports {lane_wr_ready* done_*}]
set port_inputs     [get_ports {core_rst_n scan_in* upd_req_valid upd_req_write upd_req_addr* upd_req_wdata* cons_req_*}]
set port_outputs    [get_ports {scan_out* upd_req_ready upd_done upd_rsp_* cons_rsp_*}]
set driven_ports [concat [get_ports core_clk] $lane_inputs $port_inputs]

# A timing view is written with an input slew in place of the driving
# cell, because write_timing_model would count the cell into every arc.
if {[info exists ::timing_view] && $::timing_view} {
  set_input_transition $partition_input_slew $driven_ports
} else {
  set_driving_cell -lib_cell $partition_driver $driven_ports
}
set_load $partition_output_load [concat $lane_outputs $port_outputs]

# ----------------------------------------------------------------------------
# Port budgets on core_clk
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Level writes from the lanes and their stops
set_input_delay {*}$outside -max $partition_input_delay $lane_inputs
set_input_delay {*}$outside -min 0 $lane_inputs
set_output_delay {*}$outside -max $partition_output_delay $lane_outputs
set_output_delay {*}$outside -min 0 $lane_outputs

# Reset, scan, updater and consumer ports of the top's north strip
set_input_delay {*}$outside -max $partition_input_delay $port_inputs
set_input_delay {*}$outside -min 0 $port_inputs

# Every scan_in port drives only the SI pin of a chain's first flop, which
# the held scan enable leaves unused in this mode; the shift mode times its
# setup on the 10 ns shift clock. Setup from these ports is therefore not
# timed here. Hold stays timed. The chains are stitched after placement, so
# on the synthesized netlist the ports drive nothing and there is no path
# to except.
if {[llength [get_pins -quiet -of_objects [get_nets -quiet scan_in*]]] > 0} {
  set_false_path -setup -from [get_ports scan_in*]
}
set_output_delay {*}$outside -max $partition_output_delay $port_outputs
set_output_delay {*}$outside -min 0 $port_outputs

# ============================================================================
# obr_engine.func.sdc
# Functional mode constraints of the top level
# ============================================================================

source flow/levels/obr_engine/budgets.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [get_clocks {core_clk reg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk reg_clk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks {core_clk reg_clk}]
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

# ----------------------------------------------------------------------------
# Drive and load
# ----------------------------------------------------------------------------
set snap_inputs      [get_ports {snap_valid snap_data*}]
set snap_outputs     [get_ports snap_ready]
set update_inputs    [get_ports {upd_valid upd_write upd_addr* upd_wdata*}]
set update_outputs   [get_ports {upd_ready upd_rvalid upd_raddr* upd_rdata* busy_mask*}]
set consumer_inputs  [get_ports {cons_valid cons_addr*}]
set consumer_outputs [get_ports {cons_rvalid cons_rdata*}]
set register_inputs  [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
# Chain 9 is the reg_clk chain (scan_clock_bits in the level's flow
# settings), so its ports are timed against reg_clk.
set register_scan_bit 9
set scan_inputs  {}
set scan_outputs {}
for {set bit 0} {$bit < [llength [get_ports scan_in*]]} {incr bit} {
  if {$bit != $register_scan_bit} {
    lappend scan_inputs  {*}[get_ports "scan_in\[$bit\]"]
    lappend scan_outputs {*}[get_ports "scan_out\[$bit\]"]
  }
}
set register_scan_inputs  [get_ports "scan_in\[$register_scan_bit\]"]
set register_scan_outputs [get_ports "scan_out\[$register_scan_bit\]"]

set_driving_cell -lib_cell $port_driver [all_inputs]
set_load $port_load [all_outputs]
set_load $consumer_load $consumer_outputs

# ----------------------------------------------------------------------------
# core_clk ports
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

# Snapshot ingress
set_input_delay {*}$core_outside -max $snap_delay $snap_inputs
set_input_delay {*}$core_outside -min 0 $snap_inputs
set_output_delay {*}$core_outside -max $snap_delay $snap_outputs
set_output_delay {*}$core_outside -min 0 $snap_outputs

# Updater port and busy mask
set_input_delay {*}$core_outside -max $update_delay $update_inputs
set_input_delay {*}$core_outside -min 0 $update_inputs
set_output_delay {*}$core_outside -max $update_delay $update_outputs
set_output_delay {*}$core_outside -min 0 $update_outputs

# Consumer read port
set_input_delay {*}$core_outside -max $consumer_delay $consumer_inputs
set_input_delay {*}$core_outside -min 0 $consumer_inputs
set_output_delay {*}$core_outside -max $consumer_delay $consumer_outputs
set_output_delay {*}$core_outside -min 0 $consumer_outputs

# Scan chains carry data only in shift mode, which times them. Their inputs
# reach scan inputs only, which the held scan enable leaves untimed here.
set_input_delay {*}$core_outside -max $scan_delay $scan_inputs
set_input_delay {*}$core_outside -min 0 $scan_inputs

# Every scan_in port drives only the SI pin of a chain's first flop, which
# the held scan enable leaves unused in this mode. A partition's view still
# carries its scan_in pin's setup check for shift mode, so setup from these
# ports is not timed here. Hold stays timed.
set_false_path -setup -from $scan_inputs

# The last flop of each chain is a functional flop, so scan_out keeps the
# top's functional output budget.
set_output_delay {*}$core_outside -max $scan_output_delay $scan_outputs
set_output_delay {*}$core_outside -min 0 $scan_outputs

# ----------------------------------------------------------------------------
# reg_clk ports
# ----------------------------------------------------------------------------
set register_outside [at_mean_arrival reg_clk]
set_input_delay {*}$register_outside -max $register_delay $register_inputs
set_input_delay {*}$register_outside -min 0 $register_inputs
set_output_delay {*}$register_outside -max $register_delay $register_outputs
set_output_delay {*}$register_outside -min 0 $register_outputs

# The reg_clk chain's ports, as the core_clk chains' above
set_input_delay {*}$register_outside -max $scan_delay $register_scan_inputs
set_input_delay {*}$register_outside -min 0 $register_scan_inputs
set_false_path -setup -from $register_scan_inputs
set_output_delay {*}$register_outside -max $scan_output_delay $register_scan_outputs
set_output_delay {*}$register_outside -min 0 $register_scan_outputs

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------
# Each reset is synchronized by two flops in its own domain, so only its
# wire to the first stage is bounded, and the hold check of that stage is
# meaningless. The input delay of 0 gives the bound a start.
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_input_delay {*}$register_outside 0 [get_ports reg_rst_n]
set_max_delay -ignore_clock_latency $crossing_bound -from [get_ports {core_rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]

# ----------------------------------------------------------------------------
# Crossings between core_clk and reg_clk
# ----------------------------------------------------------------------------
# The request and acknowledge cross through two-flop synchronizers, and the
# address, data and read words they qualify are held stable while they
# cross, so each path is bounded instead of timed between unrelated edges.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]

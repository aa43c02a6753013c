# hydroid_rxtl, scan shift mode

# Clocks
# Every clock shifts at 25 MHz.
create_clock -name core_clk -period 40.0 [get_ports core_clk]
foreach lane {0 1 2 3} {
  create_clock -name rx_clk$lane -period 40.0 [get_ports rx_clk$lane]
}
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]

set_clock_uncertainty -setup 0.24 [get_clocks {core_clk rx_clk*}]
set_clock_uncertainty -setup 1.0 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Test mode
# Shift enable held on
set_case_analysis 1 [get_ports scan_en]
# Scan mode held on, resets bypassed
set_case_analysis 1 [get_ports scan_mode]

# Resets held released while the chains shift, so that every flop takes its scan input
set_case_analysis 1 [get_ports {core_rst_n rx_rst_n* ring_rst_n}]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

source /opt/signoff/sdc.tcl

# Ports, 16 ns each way
# Chains 0 to 7 shift on core_clk, 8 to 11 on rx_clk0 to rx_clk3 and 12 on ring_clk, and every other
# port is timed against the clock of the logic behind it.
set outside [at_mean_arrival core_clk]
set inputs [get_ports {axi_* cpl_* dll_* scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]} -filter "direction == input"]
set outputs [get_ports {axi_* cpl_* dll_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]} -filter "direction == output"]
set_input_delay {*}$outside -max 16.0 $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max 16.0 $outputs
set_output_delay {*}$outside -min 0.0 $outputs

foreach lane {0 1 2 3} {
  set outside [at_mean_arrival rx_clk$lane]
  set chain [expr {8 + $lane}]
  set inputs [get_ports "pipe_rx${lane}_* scan_in\[$chain\]"]
  set outputs [get_ports "scan_out\[$chain\]"]
  set_input_delay {*}$outside -max 16.0 $inputs
  set_input_delay {*}$outside -min 0.0 $inputs
  set_output_delay {*}$outside -max 16.0 $outputs
  set_output_delay {*}$outside -min 0.0 $outputs
}

set outside [at_mean_arrival ring_clk]
set inputs [get_ports {ring_in_* scan_in[12]}]
set outputs [get_ports {ring_out_* scan_out[12]}]
set_input_delay {*}$outside -max 16.0 $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max 16.0 $outputs
set_output_delay {*}$outside -min 0.0 $outputs

# Crossings
# Chains stay inside one clock, so only the functional crossings remain. They keep the bounds of the
# functional mode: a delay limit and no hold check between unrelated clocks.
foreach lane {0 1 2 3} {
  set launch [get_cells u_lane$lane.wr_ptr_gray*]
  set capture [get_pins u_lane$lane.u_wr_ptr_sync.stage1*/D]
  # Write pointer into core_clk, bounded
  set_max_delay 6.0 -ignore_clock_latency -from $launch -to $capture
  # Write pointer, no hold check
  set_false_path -hold -from $launch -to $capture

  set launch [get_cells u_lane$lane.rd_ptr_gray*]
  set capture [get_pins u_lane$lane.u_rd_ptr_sync.stage1*/D]
  # Read pointer into rx_clk, bounded
  set_max_delay 6.0 -ignore_clock_latency -from $launch -to $capture
  # Read pointer, no hold check
  set_false_path -hold -from $launch -to $capture
}

set capture [get_pins {
  u_lane*.u_rd_hold_sync.stage1*/D
  u_lane*.u_wr_state_sync.stage1*/D
  u_lane*.u_wr_flag_sync.stage1*/D
  u_ring.u_core_sync.stage1*/D
  u_regs.u_ring_sync.stage1*/D
}]
# Synchronizer first stages, bounded
set_max_delay 6.0 -ignore_clock_latency -to $capture
# Synchronizer first stages, no hold check
set_false_path -hold -to $capture

foreach lane {0 1 2 3} {
  set launch [get_cells u_lane$lane.g_word*.word*]
  # Elastic buffer words into core_clk, bounded
  set_max_delay 6.0 -ignore_clock_latency -from $launch -to [get_clocks core_clk]
  # Elastic buffer words, no hold check
  set_false_path -hold -from $launch -to [get_clocks core_clk]
}

set launch [get_cells {u_ring.ring_req_write* u_ring.ring_req_addr* u_ring.ring_req_wdata*}]
# Ring request into core_clk, bounded
set_max_delay 6.0 -ignore_clock_latency -from $launch -to [get_clocks core_clk]
# Ring request, no hold check
set_false_path -hold -from $launch -to [get_clocks core_clk]

set launch [get_cells {u_regs.ring_ack_rdata* u_regs.ring_ack_status*}]
# Register answer into ring_clk, bounded
set_max_delay 6.0 -ignore_clock_latency -from $launch -to [get_clocks ring_clk]
# Register answer, no hold check
set_false_path -hold -from $launch -to [get_clocks ring_clk]

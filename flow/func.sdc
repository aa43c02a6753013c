# hydroid_rxtl, functional mode

# Clocks
create_clock -name core_clk -period 8.0 [get_ports core_clk]
foreach lane {0 1 2 3} {
  create_clock -name rx_clk$lane -period 8.0 [get_ports rx_clk$lane]
}
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]

set_clock_uncertainty -setup 0.24 [get_clocks {core_clk rx_clk*}]
set_clock_uncertainty -setup 1.0 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Test mode
# Scan is off in this mode, and outside test the chip holds the scan inputs low; their only loads
# are the scan inputs of the first flop of each chain. The layout flow sets SCAN_PORTS_FREE and
# leaves the test ports open, so that the shift paths get their hold repair along with the
# functional ones and the wide test nets get buffer trees.
if {![info exists ::env(SCAN_PORTS_FREE)]} {
  # Test ports held off in the functional mode
  set_case_analysis 0 [get_ports {scan_mode scan_en scan_in*}]
}

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_load 0.010 [get_ports {cpl_* dll_*} -filter "direction == output"]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

source /opt/signoff/sdc.tcl

# PIPE receive, west
# The PHY sits beside the lanes, so its data window counts from the rx_clk pin.
foreach lane {0 1 2 3} {
  set inputs [get_ports pipe_rx${lane}_*]
  set_input_delay -clock rx_clk$lane -max 3.2 $inputs
  set_input_delay -clock rx_clk$lane -min 1.0 $inputs
}

# AXI4 subordinate, north
set outside [at_mean_arrival core_clk]
set inputs [get_ports axi_* -filter "direction == input"]
set outputs [get_ports axi_* -filter "direction == output"]
set_input_delay {*}$outside -max 4.0 $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max 4.0 $outputs
set_output_delay {*}$outside -min 0.0 $outputs

# Completions and link-layer reports, east
set inputs [get_ports {cpl_* dll_*} -filter "direction == input"]
set outputs [get_ports {cpl_* dll_*} -filter "direction == output"]
set_input_delay {*}$outside -max 4.4 $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max 3.6 $outputs
set_output_delay {*}$outside -min 0.0 $outputs

# Register ring, south
set outside [at_mean_arrival ring_clk]
set inputs [get_ports ring_in_*]
set outputs [get_ports ring_out_*]
set_input_delay {*}$outside -max 16.0 $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max 16.0 $outputs
set_output_delay {*}$outside -min 0.0 $outputs

# Resets
# Each reset port asserts asynchronously and is released through its own synchronizer. The bound keeps
# the release well inside one cycle of the synchronizer, and a hold check has no meaning there. It
# names the synchronizers' reset pins, since with scan_mode open the layout flow also sees the
# shift bypass behind them, which has no bound in this mode.
set resets [get_ports {core_rst_n rx_rst_n* ring_rst_n}]
set synchronizers [get_pins {u_core_reset.stage*/RESET_B u_lane*.u_rx_reset.stage*/RESET_B u_ring.u_reset.stage*/RESET_B}]
# Reset ports into their synchronizers, bounded
set_max_delay 6.0 -ignore_clock_latency -from $resets -to $synchronizers
# Reset ports, no hold check
set_false_path -hold -from $resets -to $synchronizers

# Gray pointer buses
# Each lane's write pointer enters core_clk and its read pointer enters rx_clk as a Gray code. The bound
# limits the delay of each bus, and hold has no meaning between unrelated clocks.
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

# Other synchronizers
# Restart handshakes, lane error flags and ring toggles each enter a two-flop synchronizer. Only the
# first stage sees the other clock, so the bound and the missing hold check stop there.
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

# Held data
# These words are written in one clock and read in the other only after a synchronized pointer or
# toggle says that they are stable. The bound keeps their delay below the synchronizer's two cycles.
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

# Scan inputs in the layout flow
# With the test ports open, the scan inputs carry no input delay in this mode, so the shift mode's
# hold check from each scan input to the first flop of its chain went unrepaired (run 11: -0.022 ns at
# fast from scan_in[0]). The layout flow gives them the shift mode's earliest arrival, against the
# chain's clock, so that hold repair covers them; no setup is checked on them here.
if {[info exists ::env(SCAN_PORTS_FREE)]} {
  foreach {first last clock} {0 7 core_clk 8 8 rx_clk0 9 9 rx_clk1 10 10 rx_clk2 11 11 rx_clk3 12 12 ring_clk} {
    for {set chain $first} {$chain <= $last} {incr chain} {
      set_input_delay {*}[at_mean_arrival $clock] -min 0.0 [get_ports "scan_in\[$chain\]"]
    }
  }
}

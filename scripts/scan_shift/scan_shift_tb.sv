// Scan shift through every chain of the stitched netlist
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 13;
  localparam int MARGIN = 64;
  localparam int WINDOW = 64;

  // Clocks, all at 25 MHz, each in a phase of its own
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [3:0] rx_clk = '0;

  always #20.0 core_clk = !core_clk;

  initial begin
    #7.0;
    forever #20.0 ring_clk = !ring_clk;
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_clock
    initial begin
      #(2.0 + 3.0 * lane);
      forever #20.0 rx_clk[lane] = !rx_clk[lane];
    end
  end

  // Chains 0 to 7 shift on core_clk, 8 to 11 on the lane clocks and 12 on ring_clk
  logic [CHAINS-1:0] chain_clock;
  assign chain_clock = {ring_clk, rx_clk, {8{core_clk}}};

  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // Resets released, shift enable and scan mode on, other inputs at 0
  hydroid_rxtl dut (
    .rx_clk0           (rx_clk[0]),
    .rx_rst_n0         (1'b1),
    .pipe_rx0_data     (32'd0),
    .pipe_rx0_datak    (4'd0),
    .pipe_rx0_valid    (1'b0),
    .pipe_rx0_status   (3'd0),
    .pipe_rx0_elecidle (1'b0),
    .rx_clk1           (rx_clk[1]),
    .rx_rst_n1         (1'b1),
    .pipe_rx1_data     (32'd0),
    .pipe_rx1_datak    (4'd0),
    .pipe_rx1_valid    (1'b0),
    .pipe_rx1_status   (3'd0),
    .pipe_rx1_elecidle (1'b0),
    .rx_clk2           (rx_clk[2]),
    .rx_rst_n2         (1'b1),
    .pipe_rx2_data     (32'd0),
    .pipe_rx2_datak    (4'd0),
    .pipe_rx2_valid    (1'b0),
    .pipe_rx2_status   (3'd0),
    .pipe_rx2_elecidle (1'b0),
    .rx_clk3           (rx_clk[3]),
    .rx_rst_n3         (1'b1),
    .pipe_rx3_data     (32'd0),
    .pipe_rx3_datak    (4'd0),
    .pipe_rx3_valid    (1'b0),
    .pipe_rx3_status   (3'd0),
    .pipe_rx3_elecidle (1'b0),
    .core_clk          (core_clk),
    .core_rst_n        (1'b1),
    .axi_awvalid       (1'b0),
    .axi_awready       (),
    .axi_awid          (2'd0),
    .axi_awaddr        (16'd0),
    .axi_awlen         (8'd0),
    .axi_awsize        (3'd0),
    .axi_awburst       (2'd0),
    .axi_wvalid        (1'b0),
    .axi_wready        (),
    .axi_wdata         (128'd0),
    .axi_wstrb         (16'd0),
    .axi_wlast         (1'b0),
    .axi_bvalid        (),
    .axi_bready        (1'b0),
    .axi_bid           (),
    .axi_bresp         (),
    .axi_arvalid       (1'b0),
    .axi_arready       (),
    .axi_arid          (2'd0),
    .axi_araddr        (16'd0),
    .axi_arlen         (8'd0),
    .axi_arsize        (3'd0),
    .axi_arburst       (2'd0),
    .axi_rvalid        (),
    .axi_rready        (1'b0),
    .axi_rid           (),
    .axi_rdata         (),
    .axi_rresp         (),
    .axi_rlast         (),
    .cpl_valid         (),
    .cpl_ready         (1'b0),
    .cpl_data          (),
    .cpl_sop           (),
    .cpl_eop           (),
    .cpl_keep          (),
    .dll_seq_valid     (),
    .dll_seq_num       (),
    .dll_seq_status    (),
    .dll_dllp_valid    (),
    .dll_dllp_data     (),
    .dll_credit_ph     (),
    .dll_credit_pd     (),
    .dll_credit_nph    (),
    .dll_credit_npd    (),
    .ring_clk          (ring_clk),
    .ring_rst_n        (1'b1),
    .ring_in_valid     (1'b0),
    .ring_in_data      (8'd0),
    .ring_out_valid    (),
    .ring_out_data     (),
    .scan_en           (1'b1),
    .scan_mode         (1'b1),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // Chain lengths from the netlist, one plusarg a chain (+chain7=1180)
  int length [CHAINS];
  bit [CHAINS-1:0] done = '0;
  bit [CHAINS-1:0] passed = '0;

  function automatic int plusarg_length(int chain);
    int value;
    value = 0;
    if (!$value$plusargs($sformatf("chain%0d=%%d", chain), value)) begin
      value = 0;
    end
    return value;
  endfunction

  // Each chain shifts its own pattern from an LFSR. The bit driven before the nth rising edge must
  // leave scan_out after the (n + length)th, so the first match also measures the length.
  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    bit pattern [];
    bit seen [];

    initial begin
      int total;
      int errors;
      int measured;
      logic [15:0] lfsr;

      length[chain] = plusarg_length(chain);
      total = 2 * length[chain] + MARGIN;
      pattern = new[total];
      seen = new[total];
      lfsr = 16'hace1 ^ 16'(chain * 16'h1357);
      for (int i = 0; i < total; i++) begin
        pattern[i] = lfsr[0];
        lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
      end

      // Shift
      scan_in[chain] = pattern[0];
      for (int n = 1; n < total; n++) begin
        @(negedge chain_clock[chain]);
        seen[n] = scan_out[chain];
        scan_in[chain] = pattern[n];
      end

      // Pattern out unchanged after exactly the chain's length
      errors = 0;
      if (length[chain] > 0) begin
        for (int n = length[chain]; n < total; n++) begin
          if (seen[n] !== pattern[n - length[chain]]) begin
            errors++;
          end
        end
      end
      measured = -1;
      for (int delay = 1; delay + WINDOW < total && measured < 0; delay++) begin
        bit match;
        match = 1'b1;
        for (int i = 0; i < WINDOW; i++) begin
          if (seen[delay + i] !== pattern[i]) begin
            match = 1'b0;
          end
        end
        if (match) begin
          measured = delay;
        end
      end
      passed[chain] = length[chain] > 0 && errors == 0 && measured == length[chain];
      $display("SCAN chain %0d: length %0d, measured %0d, %0d bits wrong, %s", chain, length[chain], measured, errors,
               passed[chain] ? "pass" : "FAIL");
      done[chain] = 1'b1;
    end
  end

  // Verdict
  initial begin
    wait (&done);
    if (&passed) begin
      $display("SCAN PASS: %0d chains", CHAINS);
      $finish;
    end
    $fatal(1, "SCAN FAIL: chains %b (bit k set where chain k passed)", passed);
  end

endmodule

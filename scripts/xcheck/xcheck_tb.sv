// Four-state check: no control output is unknown once reset has acted
`timescale 1ns/1ps

module xcheck_tb;

  localparam int RESET_CYCLES = 16;
  localparam int RUN_CYCLES = 400;

  // Clocks
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [3:0] rx_clk = '0;

  always #4.0 core_clk = !core_clk;
  always #20.0 ring_clk = !ring_clk;

  // Lane clocks start at different phases of the core clock
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_clock
    initial begin
      #(1.1 + 1.7 * lane);
      forever #4.0 rx_clk[lane] = !rx_clk[lane];
    end
  end

  // Resets
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic [3:0] rx_rst_n = '0;

  initial begin
    repeat (RESET_CYCLES) @(posedge core_clk);
    core_rst_n = 1'b1;
  end

  initial begin
    repeat (RESET_CYCLES) @(posedge ring_clk);
    ring_rst_n = 1'b1;
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_reset
    initial begin
      repeat (RESET_CYCLES) @(posedge rx_clk[lane]);
      rx_rst_n[lane] = 1'b1;
    end
  end

  // Outputs
  logic         axi_awready;
  logic         axi_wready;
  logic         axi_bvalid;
  logic [1:0]   axi_bid;
  logic [1:0]   axi_bresp;
  logic         axi_arready;
  logic         axi_rvalid;
  logic [1:0]   axi_rid;
  logic [127:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;
  logic         cpl_valid;
  logic [127:0] cpl_data;
  logic         cpl_sop;
  logic         cpl_eop;
  logic [3:0]   cpl_keep;
  logic         dll_seq_valid;
  logic [11:0]  dll_seq_num;
  logic [2:0]   dll_seq_status;
  logic         dll_dllp_valid;
  logic [31:0]  dll_dllp_data;
  logic         dll_credit_ph;
  logic [4:0]   dll_credit_pd;
  logic         dll_credit_nph;
  logic         dll_credit_npd;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;
  logic [12:0]  scan_out;

  // Inputs idle at 0, ready inputs at 1
  hydroid_rxtl dut (
    .rx_clk0           (rx_clk[0]),
    .rx_rst_n0         (rx_rst_n[0]),
    .pipe_rx0_data     (32'd0),
    .pipe_rx0_datak    (4'd0),
    .pipe_rx0_valid    (1'b0),
    .pipe_rx0_status   (3'd0),
    .pipe_rx0_elecidle (1'b0),
    .rx_clk1           (rx_clk[1]),
    .rx_rst_n1         (rx_rst_n[1]),
    .pipe_rx1_data     (32'd0),
    .pipe_rx1_datak    (4'd0),
    .pipe_rx1_valid    (1'b0),
    .pipe_rx1_status   (3'd0),
    .pipe_rx1_elecidle (1'b0),
    .rx_clk2           (rx_clk[2]),
    .rx_rst_n2         (rx_rst_n[2]),
    .pipe_rx2_data     (32'd0),
    .pipe_rx2_datak    (4'd0),
    .pipe_rx2_valid    (1'b0),
    .pipe_rx2_status   (3'd0),
    .pipe_rx2_elecidle (1'b0),
    .rx_clk3           (rx_clk[3]),
    .rx_rst_n3         (rx_rst_n[3]),
    .pipe_rx3_data     (32'd0),
    .pipe_rx3_datak    (4'd0),
    .pipe_rx3_valid    (1'b0),
    .pipe_rx3_status   (3'd0),
    .pipe_rx3_elecidle (1'b0),
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .axi_awvalid       (1'b0),
    .axi_awready       (axi_awready),
    .axi_awid          (2'd0),
    .axi_awaddr        (16'd0),
    .axi_awlen         (8'd0),
    .axi_awsize        (3'd0),
    .axi_awburst       (2'd0),
    .axi_wvalid        (1'b0),
    .axi_wready        (axi_wready),
    .axi_wdata         (128'd0),
    .axi_wstrb         (16'd0),
    .axi_wlast         (1'b0),
    .axi_bvalid        (axi_bvalid),
    .axi_bready        (1'b1),
    .axi_bid           (axi_bid),
    .axi_bresp         (axi_bresp),
    .axi_arvalid       (1'b0),
    .axi_arready       (axi_arready),
    .axi_arid          (2'd0),
    .axi_araddr        (16'd0),
    .axi_arlen         (8'd0),
    .axi_arsize        (3'd0),
    .axi_arburst       (2'd0),
    .axi_rvalid        (axi_rvalid),
    .axi_rready        (1'b1),
    .axi_rid           (axi_rid),
    .axi_rdata         (axi_rdata),
    .axi_rresp         (axi_rresp),
    .axi_rlast         (axi_rlast),
    .cpl_valid         (cpl_valid),
    .cpl_ready         (1'b1),
    .cpl_data          (cpl_data),
    .cpl_sop           (cpl_sop),
    .cpl_eop           (cpl_eop),
    .cpl_keep          (cpl_keep),
    .dll_seq_valid     (dll_seq_valid),
    .dll_seq_num       (dll_seq_num),
    .dll_seq_status    (dll_seq_status),
    .dll_dllp_valid    (dll_dllp_valid),
    .dll_dllp_data     (dll_dllp_data),
    .dll_credit_ph     (dll_credit_ph),
    .dll_credit_pd     (dll_credit_pd),
    .dll_credit_nph    (dll_credit_nph),
    .dll_credit_npd    (dll_credit_npd),
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_rst_n),
    .ring_in_valid     (1'b0),
    .ring_in_data      (8'd0),
    .ring_out_valid    (ring_out_valid),
    .ring_out_data     (ring_out_data),
    .scan_en           (1'b0),
    .scan_mode         (1'b0),
    .scan_in           (13'd0),
    .scan_out          (scan_out)
  );

  // Checks
  // Each output is judged once the reset of its own clock has been released, and its payload only while
  // its valid is high. The sample point is the falling edge of core_clk, away from every rising edge.
  int failures = 0;
  int samples = 0;
  string first_failure = "";

  task automatic judge(input string name, input logic [127:0] value, input int width, input bit armed);
    logic [127:0] mask;
    mask = (width == 128) ? '1 : ((128'd1 << width) - 1);
    if (!armed) return;
    samples++;
    if ($isunknown(value & mask)) begin
      failures++;
      if (failures <= 20) begin
        $display("XCHECK %0.1f ns: %s is %0h", $realtime, name, value & mask);
      end
      if (first_failure == "") first_failure = name;
    end
  endtask

  always @(negedge core_clk) begin
    bit core;
    bit ring;
    core = core_rst_n;
    ring = ring_rst_n;

    judge("axi_awready", axi_awready, 1, core);
    judge("axi_wready", axi_wready, 1, core);
    judge("axi_bvalid", axi_bvalid, 1, core);
    judge("axi_arready", axi_arready, 1, core);
    judge("axi_rvalid", axi_rvalid, 1, core);
    judge("axi_rlast", axi_rlast, 1, core && axi_rvalid === 1'b1);
    judge("axi_bid", axi_bid, 2, core && axi_bvalid === 1'b1);
    judge("axi_bresp", axi_bresp, 2, core && axi_bvalid === 1'b1);
    judge("axi_rid", axi_rid, 2, core && axi_rvalid === 1'b1);
    judge("axi_rresp", axi_rresp, 2, core && axi_rvalid === 1'b1);
    judge("cpl_valid", cpl_valid, 1, core);
    judge("cpl_sop", cpl_sop, 1, core);
    judge("cpl_eop", cpl_eop, 1, core);
    judge("cpl_keep", cpl_keep, 4, core && cpl_valid === 1'b1);
    judge("dll_seq_valid", dll_seq_valid, 1, core);
    judge("dll_seq_num", dll_seq_num, 12, core);
    judge("dll_seq_status", dll_seq_status, 3, core);
    judge("dll_dllp_valid", dll_dllp_valid, 1, core);
    judge("dll_dllp_data", dll_dllp_data, 32, core);
    judge("dll_credit_ph", dll_credit_ph, 1, core);
    judge("dll_credit_pd", dll_credit_pd, 5, core);
    judge("dll_credit_nph", dll_credit_nph, 1, core);
    judge("dll_credit_npd", dll_credit_npd, 1, core);
    judge("ring_out_valid", ring_out_valid, 1, ring);
    judge("ring_out_data", ring_out_data, 8, ring && ring_out_valid === 1'b1);
    judge("scan_out", scan_out, 13, 1'b1);
  end

  // Run and verdict
  initial begin
    wait (core_rst_n && ring_rst_n && (&rx_rst_n));
    repeat (RUN_CYCLES) @(posedge core_clk);
    if (samples == 0) begin
      $error("XCHECK FAIL: no output was sampled");
    end else if (failures != 0) begin
      $error("XCHECK FAIL: %0d unknown samples, first on %s", failures, first_failure);
    end else begin
      $display("XCHECK PASS: %0d samples over %0d cycles after reset", samples, RUN_CYCLES);
    end
    $finish;
  end

endmodule

// Register ring node.
// Frames of eight bytes are received whole, then either passed on with the hop count lowered or, at hop 0,
// turned into one register access in the core clock domain through a toggle handshake with held data.
// The frame then leaves with the read data and a status, one byte a cycle. While the core is in reset the
// node answers busy and starts no access.
module ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        scan_mode,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_req_toggle,
  output logic        ring_req_write,
  output logic [15:0] ring_req_addr,
  output logic [31:0] ring_req_wdata,
  input  logic        ring_ack_toggle,
  input  logic [31:0] ring_ack_rdata,
  input  logic [1:0]  ring_ack_status,
  input  logic        core_in_reset,
  output logic        ring_in_reset
);

  localparam logic [7:0] STATUS_BUSY = 8'd1;

  // Frame bytes, first received in [63:56]
  localparam int HOP_MSB = 62;
  localparam int HOP_LSB = 56;

  // Ring reset
  logic arst_n;
  logic srst_n;

  reset_sync u_reset (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .scan_mode (scan_mode),
    .arst_n    (arst_n),
    .srst_n    (srst_n)
  );

  always_ff @(posedge ring_clk or negedge arst_n) begin
    if (!arst_n) begin
      ring_in_reset <= 1'b1;
    end else begin
      ring_in_reset <= 1'b0;
    end
  end

  // Core side state
  // These synchronizers are never reset, so that the handshake flop below can follow the core while
  // only the ring is in reset.
  logic ack_seen;
  logic core_reset_seen;

  sync_cell #(.WIDTH(2)) u_core_sync (
    .clk   (ring_clk),
    .rst_n (1'b1),
    .d     ({ring_ack_toggle, core_in_reset}),
    .q     ({ack_seen, core_reset_seen})
  );

  // Receive
  logic [2:0]  receive_count;
  logic [55:0] receive_frame;
  logic        frame_received;

  assign frame_received = ring_in_valid && (receive_count == 3'd7);

  always_ff @(posedge ring_clk or negedge arst_n) begin
    if (!arst_n) begin
      receive_count <= 3'd0;
    end else if (ring_in_valid) begin
      receive_count <= receive_count + 3'd1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_in_valid) begin
      receive_frame <= {receive_frame[47:0], ring_in_data};
    end
  end

  // Work stage
  typedef enum logic [1:0] {
    WORK_EMPTY,
    WORK_START,
    WORK_WAIT,
    WORK_READY
  } work_state_t;

  work_state_t work_state;
  logic [63:0] work_frame;
  logic        work_take;
  logic        take_access;
  logic        handshake_idle;
  logic        access_start;
  logic        access_done;
  logic        answer_busy;
  logic        send_load;

  assign work_take = frame_received && (work_state == WORK_EMPTY || send_load);
  assign take_access = (receive_frame[HOP_MSB-8:HOP_LSB-8] == 7'd0);

  assign handshake_idle = (ring_req_toggle == ack_seen);
  assign access_start = srst_n && (work_state == WORK_START) && handshake_idle && !core_reset_seen;
  assign access_done = (work_state == WORK_WAIT) && handshake_idle;
  assign answer_busy = (work_state == WORK_START) && core_reset_seen;

  // The work state takes the synchronous reset, because it enables the held request. An asynchronous
  // change there could load new address or data under a request that the core has not yet taken.
  always_ff @(posedge ring_clk) begin
    if (!srst_n) begin
      work_state <= WORK_EMPTY;
    end else if (work_take) begin
      work_state <= take_access ? WORK_START : WORK_READY;
    end else if (answer_busy || access_done) begin
      work_state <= WORK_READY;
    end else if (access_start) begin
      work_state <= WORK_WAIT;
    end else if (send_load) begin
      work_state <= WORK_EMPTY;
    end
  end

  // Every frame leaves with its hop count lowered, so an answered frame leaves with hop 127 and is not
  // taken again by the next node.
  always_ff @(posedge ring_clk) begin
    if (work_take) begin
      work_frame <= {receive_frame[55:0], ring_in_data};
      work_frame[HOP_MSB:HOP_LSB] <= receive_frame[HOP_MSB-8:HOP_LSB-8] - 7'd1;
    end else if (answer_busy) begin
      work_frame[7:0] <= STATUS_BUSY;
    end else if (access_done) begin
      if (!work_frame[63]) begin
        work_frame[39:8] <= ring_ack_rdata;
      end
      work_frame[7:0] <= {6'd0, ring_ack_status};
    end
  end

  // A frame that completes while the work stage still holds the previous one is lost. It cannot happen
  // while every access completes within a frame time.
  assert property (@(posedge ring_clk) disable iff (!srst_n)
                   frame_received |-> work_take);

  // Request toggle and held request
  // In reset the toggle follows the acknowledge, so that release shows no edge. With the core in reset
  // as well, both toggles clear.
  always_ff @(posedge ring_clk) begin
    if (!srst_n) begin
      ring_req_toggle <= core_reset_seen ? 1'b0 : ack_seen;
    end else if (access_start) begin
      ring_req_toggle <= !ring_req_toggle;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (access_start) begin
      ring_req_write <= work_frame[63];
      ring_req_addr <= work_frame[55:40];
      ring_req_wdata <= work_frame[39:8];
    end
  end

  // Send
  logic [2:0]  send_count;
  logic [63:0] send_frame;

  assign send_load = (work_state == WORK_READY) && (!ring_out_valid || send_count == 3'd7);

  always_ff @(posedge ring_clk or negedge arst_n) begin
    if (!arst_n) begin
      ring_out_valid <= 1'b0;
      send_count <= 3'd0;
    end else if (send_load) begin
      ring_out_valid <= 1'b1;
      send_count <= 3'd0;
    end else if (ring_out_valid) begin
      ring_out_valid <= (send_count != 3'd7);
      send_count <= send_count + 3'd1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (send_load) begin
      send_frame <= work_frame;
    end else begin
      send_frame <= {send_frame[55:0], 8'd0};
    end
  end

  assign ring_out_data = send_frame[63:56];

endmodule

// DLLP CRC check and the four-entry queue in front of the DLLP port
module tlp_framer_dllp (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  dllp_valid,
  input  logic [47:0] dllp_first,
  input  logic [47:0] dllp_second,
  output logic        dll_dllp_valid,
  output logic [31:0] dll_dllp_data,
  output logic        count_bad_dllp,
  output logic        count_bad_dllp_pair,
  output logic        count_dllp_overflow
);

  // DLLP CRC of the PCI Express Base Specification, Revision 2.1, section 3.4.1 (Data Link Layer Packet Rules):
  // polynomial 100Bh, seed FFFFh, bit 0 of each byte first, and the remainder complemented and bit-reversed per
  // byte in DLLP bytes 4 and 5
  localparam logic [15:0] DLLP_POLY = 16'h100B;

  typedef logic [15:0][31:0] matrix_t;

  function automatic logic [15:0] dllp_feed(input logic [15:0] state, input logic [31:0] bytes);
    logic [15:0] next;
    logic        feedback;
    next = state;
    for (int n = 0; n < 4; n++) begin
      for (int i = 0; i < 8; i++) begin
        feedback = next[15] ^ bytes[24-8*n+i];
        next = {next[14:0], 1'b0} ^ (feedback ? DLLP_POLY : 16'h0);
      end
    end
    return next;
  endfunction

  function automatic matrix_t data_matrix();
    matrix_t     matrix;
    logic [15:0] column;
    for (int b = 0; b < 32; b++) begin
      column = dllp_feed(16'h0, 32'h1 << b);
      for (int o = 0; o < 16; o++) begin
        matrix[o][b] = column[o];
      end
    end
    return matrix;
  endfunction

  // Complement and per-byte bit reversal, as the CRC stands on the wire
  function automatic logic [15:0] wire_order(input logic [15:0] remainder);
    logic [15:0] value;
    for (int n = 0; n < 2; n++) begin
      for (int i = 0; i < 8; i++) begin
        value[8-8*n+i] = !remainder[15-8*n-i];
      end
    end
    return value;
  endfunction

  localparam matrix_t DATA_MATRIX = data_matrix();
  localparam logic [15:0] SEED_EFFECT = dllp_feed(16'hFFFF, 32'h0);

  function automatic logic crc_matches(input logic [47:0] dllp);
    logic [15:0] remainder;
    for (int o = 0; o < 16; o++) begin
      remainder[o] = SEED_EFFECT[o] ^ (^(DATA_MATRIX[o] & dllp[47:16]));
    end
    return wire_order(remainder) == dllp[15:0];
  endfunction

  // Queue, entry 0 is the output register
  localparam int QUEUE_DEPTH = 4;

  logic        queue_valid [QUEUE_DEPTH];
  logic [31:0] queue_data [QUEUE_DEPTH];
  logic [1:0]  good;
  logic [1:0]  push;
  logic [2:0]  remaining;
  logic [1:0]  accept;
  logic [2:0]  second_slot;

  always_comb begin
    good[0] = crc_matches(dllp_first);
    good[1] = crc_matches(dllp_second);
    push = dllp_valid & good;
    remaining = 3'd0;
    for (int i = 1; i < QUEUE_DEPTH; i++) begin
      if (queue_valid[i]) begin
        remaining = remaining + 3'd1;
      end
    end
    // Entry 0 leaves every cycle, so the first push always finds room
    accept[0] = push[0];
    second_slot = remaining + {2'd0, accept[0]};
    accept[1] = push[1] && (second_slot < 3'(QUEUE_DEPTH));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        queue_valid[i] <= 1'b0;
      end
      count_bad_dllp <= 1'b0;
      count_bad_dllp_pair <= 1'b0;
      count_dllp_overflow <= 1'b0;
    end else begin
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        if (i < QUEUE_DEPTH - 1 && queue_valid[(i+1)%QUEUE_DEPTH]) begin
          queue_valid[i] <= 1'b1;
        end else if (accept[0] && 3'(i) == remaining) begin
          queue_valid[i] <= 1'b1;
        end else if (accept[1] && 3'(i) == second_slot) begin
          queue_valid[i] <= 1'b1;
        end else begin
          queue_valid[i] <= 1'b0;
        end
      end
      count_bad_dllp <= |(dllp_valid & ~good);
      count_bad_dllp_pair <= &(dllp_valid & ~good);
      count_dllp_overflow <= |(push & ~accept);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (i < QUEUE_DEPTH - 1 && queue_valid[(i+1)%QUEUE_DEPTH]) begin
        queue_data[i] <= queue_data[(i+1)%QUEUE_DEPTH];
      end else if (accept[0] && 3'(i) == remaining) begin
        queue_data[i] <= dllp_first[47:16];
      end else begin
        queue_data[i] <= dllp_second[47:16];
      end
    end
  end

  assign dll_dllp_valid = queue_valid[0];
  assign dll_dllp_data = queue_data[0];

endmodule

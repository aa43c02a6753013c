// Elastic buffer of one lane, from the PHY's recovered clock into core_clk.
// The write side packs the symbols into whole words and drops the second SKP of a SKP ordered set while
// the buffer runs above half. The read side repeats the first SKP of a SKP ordered set while the buffer
// runs below half. Both pointers cross as Gray codes, and a reset on either side restarts both sides
// through a handshake before any word is written again.
module rx_lane (
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic [31:0] pipe_data,
  input  logic [3:0]  pipe_datak,
  input  logic        pipe_valid,
  input  logic [2:0]  pipe_status,
  input  logic        pipe_elecidle,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  output logic [35:0] lane_word,
  output logic        lane_word_valid,
  output logic        lane_in_reset,
  output logic        lane_idle,
  output logic        lane_overflow,
  output logic        lane_underflow,
  output logic        lane_decode_error
);

  localparam logic [8:0] COM = 9'h1bc;
  localparam logic [8:0] SKP = 9'h11c;
  localparam logic [8:0] ERROR_SYMBOL = 9'h100;

  // Fill levels in symbols, each as seen from its own side. A side sees the other pointer two to three
  // words late, so the write side's view runs about ten symbols above the true fill and the read side's
  // about ten below. The true fill then settles between about 30 and 36 symbols.
  localparam logic [6:0] DROP_LEVEL = 7'd45;
  localparam logic [6:0] INSERT_LEVEL = 7'd20;
  localparam logic [4:0] PRIME_WORDS = 5'd6;

  function automatic logic [4:0] binary_to_gray(input logic [4:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [4:0] gray_to_binary(input logic [4:0] gray);
    logic [4:0] binary;
    binary[4] = gray[4];
    binary[3] = binary[4] ^ gray[3];
    binary[2] = binary[3] ^ gray[2];
    binary[1] = binary[2] ^ gray[1];
    binary[0] = binary[1] ^ gray[0];
    return binary;
  endfunction

  // Buffer words, written on rx_clk, read on core_clk
  logic [35:0] buffer [0:15];

  // Signals crossing between the clocks
  logic [4:0] wr_ptr_gray;
  logic [4:0] rd_ptr_gray;
  logic       wr_hold;
  logic       wr_ack;
  logic       rd_hold;
  logic       wr_overflow_toggle;
  logic       in_valid;

  // Write side reset
  logic rx_arst_n;

  reset_sync u_rx_reset (
    .clk       (rx_clk),
    .rst_n_in  (rx_rst_n),
    .scan_mode (scan_mode),
    .arst_n    (rx_arst_n),
    .srst_n    ()
  );

  // PIPE input register
  // Once the PHY has delivered a word, a word without valid outside electrical idle is written as
  // four error symbols. The lane then keeps its symbol count, and the deskew stage sees the damage.
  logic [35:0] in_word;
  logic        in_error;

  assign in_error = (pipe_status == 3'b100) || (pipe_status == 3'b111) || !pipe_valid;

  always_ff @(posedge rx_clk or negedge rx_arst_n) begin
    if (!rx_arst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= !pipe_elecidle && (pipe_valid || in_valid);
    end
  end

  always_ff @(posedge rx_clk) begin
    for (int j = 0; j < 4; j++) begin
      in_word[9*j +: 9] <= in_error ? ERROR_SYMBOL : {pipe_datak[j], pipe_data[8*j +: 8]};
    end
  end

  // Restart handshake, write side
  // The pair (wr_hold, wr_ack) steps through running (0,0), restart wanted (1,0), zeroed and waiting
  // (1,1) and started (0,1). Every step changes one bit, so the pair crosses as a plain bus.
  logic rd_hold_seen;

  sync_cell #(.WIDTH(1)) u_rd_hold_sync (
    .clk   (rx_clk),
    .rst_n (rx_arst_n),
    .d     (rd_hold),
    .q     (rd_hold_seen)
  );

  always_ff @(posedge rx_clk or negedge rx_arst_n) begin
    if (!rx_arst_n) begin
      wr_hold <= 1'b1;
      wr_ack <= 1'b0;
    end else if (rd_hold_seen) begin
      wr_hold <= 1'b1;
      wr_ack <= wr_hold || wr_ack;
    end else begin
      wr_hold <= wr_hold && !wr_ack;
      wr_ack <= wr_ack && wr_hold;
    end
  end

  // Read pointer into rx_clk
  logic [4:0] rd_ptr_seen_gray;
  logic [4:0] rd_ptr_seen;

  sync_cell #(.WIDTH(5)) u_rd_ptr_sync (
    .clk   (rx_clk),
    .rst_n (rx_arst_n),
    .d     (rd_ptr_gray),
    .q     (rd_ptr_seen_gray)
  );

  assign rd_ptr_seen = gray_to_binary(rd_ptr_seen_gray);

  // Write side state
  // The Gray register is the only copy of each pointer, so that synthesis cannot merge its top bit
  // with a binary twin and leave the crossing without its named launch register.
  logic [4:0]  wr_ptr;
  logic [26:0] wr_residue;
  logic [1:0]  wr_residue_count;
  logic        wr_last_com;
  logic        wr_last_first_skp;

  assign wr_ptr = gray_to_binary(wr_ptr_gray);

  // SKP ordered sets in the input word
  logic [3:0] in_com;
  logic [3:0] in_skp;
  logic [3:0] in_first_skp;
  logic [3:0] in_second_skp;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      in_com[j] = in_word[9*j +: 9] == COM;
      in_skp[j] = in_word[9*j +: 9] == SKP;
    end
    in_first_skp[0] = in_skp[0] && wr_last_com;
    in_second_skp[0] = in_skp[0] && wr_last_first_skp;
    for (int j = 1; j < 4; j++) begin
      in_first_skp[j] = in_skp[j] && in_com[j-1];
      in_second_skp[j] = in_skp[j] && in_first_skp[j-1];
    end
  end

  // Drop decision
  // The second SKP is dropped rather than the first, so a SKP ordered set never loses its last SKP
  // and stays recognizable to the deskew stage.
  logic [4:0] wr_fill;
  logic [6:0] wr_level;
  logic       drop_wanted;
  logic [3:0] drop;

  assign wr_fill = wr_ptr - rd_ptr_seen;
  assign wr_level = {wr_fill, 2'b00} + 7'(wr_residue_count);
  assign drop_wanted = in_valid && !wr_hold && (wr_level >= DROP_LEVEL);

  always_comb begin
    drop = '0;
    for (int j = 3; j >= 0; j--) begin
      if (in_second_skp[j]) begin
        drop = '0;
        drop[j] = drop_wanted;
      end
    end
  end

  // Write packer
  logic [35:0] in_packed;
  logic [2:0]  in_count;
  logic [62:0] wr_merged;
  logic [2:0]  wr_total;
  logic        wr_word_ready;
  logic        wr_full;
  logic        wr_write;

  always_comb begin
    in_packed = in_word;
    for (int j = 0; j < 3; j++) begin
      if (drop[j]) begin
        for (int i = j; i < 3; i++) begin
          in_packed[9*i +: 9] = in_word[9*(i+1) +: 9];
        end
      end
    end
    if (|drop) begin
      in_packed[35:27] = '0;
    end
    if (!in_valid) begin
      in_packed = '0;
    end
  end

  assign in_count = !in_valid ? 3'd0 : (|drop ? 3'd3 : 3'd4);
  assign wr_merged = {36'b0, wr_residue} | ({27'b0, in_packed} << (9 * wr_residue_count));
  assign wr_total = 3'(wr_residue_count) + in_count;
  assign wr_word_ready = wr_total[2];
  assign wr_full = wr_fill[4];
  assign wr_write = wr_word_ready && !wr_full && !wr_hold;

  always_ff @(posedge rx_clk or negedge rx_arst_n) begin
    if (!rx_arst_n) begin
      wr_ptr_gray <= '0;
      wr_residue <= '0;
      wr_residue_count <= '0;
      wr_last_com <= 1'b0;
      wr_last_first_skp <= 1'b0;
      wr_overflow_toggle <= 1'b0;
    end else if (wr_hold) begin
      wr_ptr_gray <= '0;
      wr_residue <= '0;
      wr_residue_count <= '0;
      wr_last_com <= 1'b0;
      wr_last_first_skp <= 1'b0;
    end else begin
      if (wr_write) begin
        wr_ptr_gray <= binary_to_gray(wr_ptr + 5'd1);
      end
      if (wr_word_ready) begin
        wr_residue <= wr_merged[62:36];
        wr_residue_count <= wr_total[1:0];
      end else begin
        wr_residue <= wr_merged[26:0];
        wr_residue_count <= wr_total[1:0];
      end
      if (in_valid) begin
        wr_last_com <= in_com[3];
        wr_last_first_skp <= in_first_skp[3];
      end
      // A full buffer loses the word, and the toggle reports it to the read side
      if (wr_word_ready && wr_full) begin
        wr_overflow_toggle <= !wr_overflow_toggle;
      end
    end
  end

  // Buffer words, each on a gated clock
  // In scan the gates are held open by scan_mode, so the words shift like any other register.
  for (genvar i = 0; i < 16; i++) begin : g_word
    logic word_clk;

    clock_gate u_word_gate (
      .clk     (rx_clk),
      .enable  (wr_write && (wr_ptr[3:0] == 4'(i))),
      .scan_en (scan_mode),
      .gclk    (word_clk)
    );

    logic [35:0] word;

    always_ff @(posedge word_clk) begin
      word <= wr_merged[35:0];
    end

    assign buffer[i] = word;
  end

  // Write side into core_clk
  // These synchronizers take no reset. They follow the write side through a core reset, and the
  // handshake waits for a fresh answer from the write side before it trusts them.
  logic [4:0] wr_ptr_seen_gray;
  logic [4:0] wr_ptr_seen;
  logic       wr_hold_seen;
  logic       wr_ack_seen;
  logic       overflow_toggle_seen;
  logic       receiving_seen;

  sync_cell #(.WIDTH(5)) u_wr_ptr_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (wr_ptr_gray),
    .q     (wr_ptr_seen_gray)
  );

  sync_cell #(.WIDTH(2)) u_wr_state_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     ({wr_ack, wr_hold}),
    .q     ({wr_ack_seen, wr_hold_seen})
  );

  sync_cell #(.WIDTH(2)) u_wr_flag_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     ({in_valid, wr_overflow_toggle}),
    .q     ({receiving_seen, overflow_toggle_seen})
  );

  assign wr_ptr_seen = gray_to_binary(wr_ptr_seen_gray);

  // Restart handshake, read side
  // rd_hold alone means the pointers are cleared and the write side is asked to clear its own.
  // rd_restart stays up until the write side reports that it has started again.
  logic rd_restart;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_hold <= 1'b1;
      rd_restart <= 1'b1;
    end else if (!rd_restart) begin
      if (wr_hold_seen) begin
        rd_hold <= 1'b1;
        rd_restart <= 1'b1;
      end
    end else if (rd_hold) begin
      if (wr_hold_seen && wr_ack_seen) begin
        rd_hold <= 1'b0;
      end
    end else if (!wr_hold_seen) begin
      rd_restart <= 1'b0;
    end else if (!wr_ack_seen) begin
      // The write side was reset again while we waited, so ask once more
      rd_hold <= 1'b1;
    end
  end

  assign lane_in_reset = rd_restart;

  // Read side state
  logic [4:0]  rd_ptr;
  logic [35:0] rd_residue;
  logic [2:0]  rd_residue_count;
  logic        rd_last_com;
  logic        rd_primed;

  assign rd_ptr = gray_to_binary(rd_ptr_gray);

  // SKP ordered sets in the word at the read pointer
  logic [35:0] rd_word;
  logic [3:0]  rd_com;
  logic [3:0]  rd_first_skp;

  assign rd_word = buffer[rd_ptr[3:0]];

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      rd_com[j] = rd_word[9*j +: 9] == COM;
    end
    rd_first_skp[0] = (rd_word[8:0] == SKP) && rd_last_com;
    for (int j = 1; j < 4; j++) begin
      rd_first_skp[j] = (rd_word[9*j +: 9] == SKP) && rd_com[j-1];
    end
  end

  // Insert decision
  logic [4:0] rd_fill;
  logic [6:0] rd_level;
  logic       insert_wanted;
  logic [3:0] insert;

  assign rd_fill = wr_ptr_seen - rd_ptr;
  assign rd_level = {rd_fill, 2'b00} + 7'(rd_residue_count);
  assign insert_wanted = rd_level < INSERT_LEVEL;

  always_comb begin
    insert = '0;
    for (int j = 3; j >= 0; j--) begin
      if (rd_first_skp[j]) begin
        insert = '0;
        insert[j] = insert_wanted;
      end
    end
  end

  // Read packer
  logic [44:0] rd_expanded;
  logic [71:0] rd_merged;
  logic        rd_need_word;
  logic        rd_empty;
  logic        rd_read;
  logic        rd_out_valid;
  logic [35:0] rd_out_word;
  logic        rd_underflow;

  always_comb begin
    rd_expanded = {9'b0, rd_word};
    for (int j = 0; j < 4; j++) begin
      if (insert[j]) begin
        for (int i = j + 1; i < 5; i++) begin
          rd_expanded[9*i +: 9] = rd_word[9*(i-1) +: 9];
        end
      end
    end
  end

  assign rd_merged = {36'b0, rd_residue} | ({27'b0, rd_expanded} << (9 * rd_residue_count));
  assign rd_need_word = !rd_residue_count[2];
  assign rd_empty = rd_fill == 5'd0;
  assign rd_read = !rd_restart && rd_primed && rd_need_word && !rd_empty;
  assign rd_out_valid = !rd_restart && rd_primed && !(rd_need_word && rd_empty);
  assign rd_out_word = rd_need_word ? rd_merged[35:0] : rd_residue;
  assign rd_underflow = !rd_restart && rd_primed && rd_need_word && rd_empty;

  always_ff @(posedge clk) begin
    if (!rst_n || rd_restart) begin
      rd_ptr_gray <= '0;
      rd_residue <= '0;
      rd_residue_count <= '0;
      rd_last_com <= 1'b0;
      rd_primed <= 1'b0;
      lane_word_valid <= 1'b0;
    end else begin
      if (rd_read) begin
        rd_ptr_gray <= binary_to_gray(rd_ptr + 5'd1);
        rd_residue <= rd_merged[71:36];
        rd_residue_count <= rd_residue_count + 3'(|insert);
        rd_last_com <= rd_com[3];
      end else if (rd_out_valid) begin
        rd_residue <= '0;
        rd_residue_count <= '0;
      end
      if (!rd_primed) begin
        rd_primed <= rd_fill >= PRIME_WORDS;
      end else if (rd_underflow) begin
        rd_primed <= 1'b0;
      end
      lane_word_valid <= rd_out_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_out_valid) begin
      lane_word <= rd_out_word;
    end
  end

  // Decode errors, counted as four error symbols each
  logic [1:0] error_phase;
  logic [2:0] error_count;
  logic [2:0] error_sum;

  always_comb begin
    error_count = '0;
    for (int j = 0; j < 4; j++) begin
      if (lane_word[9*j +: 9] == ERROR_SYMBOL) begin
        error_count = error_count + 3'd1;
      end
    end
  end

  assign error_sum = 3'(error_phase) + error_count;

  always_ff @(posedge clk) begin
    if (!rst_n || rd_restart) begin
      error_phase <= '0;
      lane_decode_error <= 1'b0;
    end else if (lane_word_valid) begin
      error_phase <= error_sum[1:0];
      lane_decode_error <= error_sum[2];
    end else begin
      lane_decode_error <= 1'b0;
    end
  end

  // Overflow and underflow reports
  // The overflow edge waits one cycle, so that the toggle's jump at a write-side reset is masked by
  // the hold flag that crosses beside it. An empty buffer while the PHY delivers nothing (electrical
  // idle, or no valid data) is not reported as an underflow.
  logic overflow_toggle_last;
  logic overflow_edge;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overflow_toggle_last <= 1'b0;
      overflow_edge <= 1'b0;
      lane_overflow <= 1'b0;
      lane_underflow <= 1'b0;
    end else begin
      overflow_toggle_last <= overflow_toggle_seen;
      overflow_edge <= overflow_toggle_seen ^ overflow_toggle_last;
      lane_overflow <= overflow_edge && !rd_restart && !wr_hold_seen;
      lane_underflow <= rd_underflow && receiving_seen;
    end
  end

  // Electrical idle, once the buffer has run dry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_idle <= 1'b0;
    end else begin
      lane_idle <= !rd_primed && !receiving_seen;
    end
  end

endmodule

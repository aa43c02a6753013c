// Posted write queue. Each TLP streams into a free slot of 17 lines and is released to the banks only
// when its eop line carries the commit, or else the slot is taken back. Released slots drain in order
// through a registered head line, and a slot's credits return and the committed count advances when
// its last line is granted. A TLP that starts while both slots are held is never written.
module write_queue (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,

  input  logic           wr_valid,
  input  logic           wr_sop,
  input  logic           wr_eop,
  input  logic [10:0]    wr_line,
  input  logic [127:0]   wr_data,
  input  logic [15:0]    wr_be,
  input  logic           wr_commit,
  input  logic [4:0]     wr_credit_data,
  input  logic           wr_credit_valid,

  output logic           bank_wreq_valid,
  output logic [10:0]    bank_wreq_line,
  output logic [127:0]   bank_wreq_data,
  output logic [15:0]    bank_wreq_be,
  input  logic           bank_wreq_grant,

  output logic [3:0]     committed,
  output logic           dll_credit_ph,
  output logic [4:0]     dll_credit_pd,
  output logic           count_queue_overflow
);

  localparam int SLOT_LINES = 17;

  // Line store, data and byte enables, not reset
  logic [1:0][SLOT_LINES-1:0][143:0] store;

  // Slot state
  logic [1:0]  ready;
  logic [10:0] slot_line [2];
  logic [4:0]  slot_lines [2];
  logic [4:0]  slot_credits [2];
  logic [3:0]  slot_trailing [2];
  logic        head_slot;
  logic        tail_slot;

  // Fill side
  logic        storing;
  logic [4:0]  fill_index;
  logic        starting;
  logic        store_now;
  logic [4:0]  line_index;
  logic        write_line;
  logic        ending;
  logic        release_slot;
  logic        overflow_commit;
  logic        immediate_credit;

  assign starting = wr_valid & wr_sop;
  assign store_now = starting ? ~ready[tail_slot] : storing;
  assign line_index = starting ? 5'd0 : fill_index;

  // An eop line with no byte enabled only closes the TLP
  assign write_line = wr_valid & store_now & ~(wr_eop & (wr_be == 16'h0000)) & (line_index < 5'(SLOT_LINES));
  assign ending = wr_valid & wr_eop;
  assign release_slot = ending & store_now & wr_commit;
  assign overflow_commit = ending & ~store_now & wr_commit;
  assign immediate_credit = ending & wr_credit_valid & ~release_slot;

  // One clock gate per line stands in for 144 enable multiplexers
  for (genvar s = 0; s < 2; s++) begin : g_slot
    for (genvar i = 0; i < SLOT_LINES; i++) begin : g_line
      logic line_clock;
      logic [143:0] line_store;

      clock_gate u_gate (
        .clk     (clk),
        .enable  (write_line && tail_slot == s && line_index == i),
        .scan_en (scan_en),
        .gclk    (line_clock)
      );

      always_ff @(posedge line_clock) begin
        line_store <= {wr_be, wr_data};
      end

      assign store[s][i] = line_store;
    end
  end

  always_ff @(posedge clk) begin
    if (starting && store_now) begin
      slot_line[tail_slot] <= wr_line;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      storing <= 1'b0;
      fill_index <= 5'd0;
    end else if (ending) begin
      storing <= 1'b0;
    end else if (wr_valid) begin
      storing <= store_now;
      fill_index <= line_index + 5'(write_line);
    end
  end

  // Drain side
  logic        head_free;
  logic        head_more;
  logic        head_load;
  logic        slot_done;
  logic [4:0]  drain_index;

  assign head_free = ~bank_wreq_valid | bank_wreq_grant;
  assign head_more = ready[head_slot] & (drain_index < slot_lines[head_slot]);
  assign head_load = head_free & head_more;
  assign slot_done = head_free & ready[head_slot] & (drain_index == slot_lines[head_slot]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_wreq_valid <= 1'b0;
      drain_index <= 5'd0;
    end else begin
      if (head_free) begin
        bank_wreq_valid <= head_more;
      end
      if (slot_done) begin
        drain_index <= 5'd0;
      end else if (head_load) begin
        drain_index <= drain_index + 5'd1;
      end
    end
  end

  logic [143:0] head_line;

  always_comb begin
    head_line = '0;
    for (int i = 0; i < SLOT_LINES; i++) begin
      if (drain_index == 5'(i)) begin
        head_line = store[head_slot][i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      bank_wreq_line <= slot_line[head_slot] + {6'd0, drain_index};
      bank_wreq_data <= head_line[127:0];
      bank_wreq_be <= head_line[143:128];
    end
  end

  // Slot order. An overflowed commit counts behind the youngest slot still held, so that the
  // committed count never passes a write that is not yet in the banks.
  logic youngest;
  logic attach;

  assign youngest = ~tail_slot;
  assign attach = overflow_commit & ready[youngest] & ~(slot_done & (head_slot == youngest));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 2'b00;
      head_slot <= 1'b0;
      tail_slot <= 1'b0;
    end else begin
      if (slot_done) begin
        ready[head_slot] <= 1'b0;
        head_slot <= ~head_slot;
      end
      if (release_slot) begin
        ready[tail_slot] <= 1'b1;
        tail_slot <= ~tail_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (release_slot) begin
      slot_lines[tail_slot] <= line_index + 5'(write_line);
      slot_credits[tail_slot] <= wr_credit_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_trailing[0] <= 4'd0;
      slot_trailing[1] <= 4'd0;
    end else begin
      if (release_slot) begin
        slot_trailing[tail_slot] <= 4'd0;
      end
      if (attach) begin
        slot_trailing[youngest] <= slot_trailing[youngest] + 4'd1;
      end
    end
  end

  // Committed count
  logic [3:0] committed_step;

  assign committed_step = (slot_done ? slot_trailing[head_slot] + 4'd1 : 4'd0) + {3'd0, overflow_commit & ~attach};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      committed <= 4'd0;
    end else begin
      committed <= committed + committed_step;
    end
  end

  // Posted credit return: one header a cycle, data credits up to 16 a cycle. Returns are registered
  // once first, to keep the bank grant off the adders.
  logic       done_return;
  logic       immediate_return;
  logic [4:0] done_credits;
  logic [4:0] immediate_credits;
  logic [5:0] header_owed;
  logic [7:0] data_owed;
  logic [5:0] header_total;
  logic [7:0] data_total;
  logic [4:0] data_out;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_return <= 1'b0;
      immediate_return <= 1'b0;
    end else begin
      done_return <= slot_done;
      immediate_return <= immediate_credit;
    end
  end

  always_ff @(posedge clk) begin
    done_credits <= slot_credits[head_slot];
    immediate_credits <= wr_credit_data;
  end

  assign header_total = header_owed + 6'(done_return) + 6'(immediate_return);
  assign data_total = data_owed + (done_return ? {3'd0, done_credits} : 8'd0) + (immediate_return ? {3'd0, immediate_credits} : 8'd0);
  assign data_out = (data_total > 8'd16) ? 5'd16 : data_total[4:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_owed <= 6'd0;
      data_owed <= 8'd0;
      dll_credit_ph <= 1'b0;
      dll_credit_pd <= 5'd0;
      count_queue_overflow <= 1'b0;
    end else begin
      header_owed <= header_total - 6'((header_total != 6'd0));
      data_owed <= data_total - {3'd0, data_out};
      dll_credit_ph <= header_total != 6'd0;
      dll_credit_pd <= data_out;
      count_queue_overflow <= overflow_commit;
    end
  end

endmodule

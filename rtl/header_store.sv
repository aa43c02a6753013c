// Completion descriptor queue of 256 entries, held in three 256 x 32 two-port macros.
// A push is registered first and, while nothing older waits in the macros, goes straight to a three-entry
// prefetch queue whose first entry is the head, so an idle store shows a push at its head one cycle later.
// Otherwise the push is written to the macros, and reads refill the prefetch queue in order while it has
// space for everything already in flight.
module header_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        push,
  input  logic [95:0] push_desc,
  output logic        room,
  output logic        head_valid,
  output logic [95:0] head_desc,
  input  logic        pop
);

  localparam int PREFETCH = 3;

  logic        input_valid;
  logic [95:0] input_desc;
  logic [7:0]  write_pointer;
  logic [7:0]  read_pointer;
  logic [8:0]  stored;
  logic [8:0]  pushed;
  logic [8:0]  popped;
  logic        read_pending;
  logic        capture_valid;
  logic [95:0] capture_desc;
  logic [95:0] read_data;
  logic [1:0]  prefetch_count;
  logic [95:0] prefetch_desc [PREFETCH];
  logic        path_empty;
  logic        bypass;
  logic        macro_write;
  logic        macro_read;
  logic [2:0]  prefetch_claimed;
  logic        incoming_valid;
  logic [95:0] incoming_desc;
  logic        prefetch_pop;
  logic        prefetch_take;
  logic [1:0]  prefetch_slot;

  // Input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= push;
    end
  end

  always_ff @(posedge clk) begin
    input_desc <= push_desc;
  end

  // Macro or bypass
  assign path_empty = (stored == 9'd0) & ~read_pending & ~capture_valid;
  assign bypass = input_valid & path_empty & (prefetch_count != 2'(PREFETCH));
  assign macro_write = input_valid & ~bypass;

  // Refill only what the prefetch queue can take even if nothing is popped
  assign prefetch_claimed = {1'b0, prefetch_count} + {2'b0, capture_valid} + {2'b0, read_pending};
  assign macro_read = (stored != 9'd0) & (prefetch_claimed < 3'(PREFETCH));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 8'd0;
      read_pointer <= 8'd0;
      stored <= 9'd0;
      read_pending <= 1'b0;
      capture_valid <= 1'b0;
    end else begin
      write_pointer <= write_pointer + {7'd0, macro_write};
      read_pointer <= read_pointer + {7'd0, macro_read};
      stored <= stored + {8'd0, macro_write} - {8'd0, macro_read};
      read_pending <= macro_read;
      capture_valid <= read_pending;
    end
  end

  // Descriptor macros
  for (genvar m = 0; m < 3; m++) begin : g_macro
    sram_tp_256x32 u_sram (
      .clk          (clk),
      .write_enable (macro_write),
      .write_addr   (write_pointer),
      .write_data   (input_desc[32*m +: 32]),
      .read_enable  (macro_read),
      .read_addr    (read_pointer),
      .read_data    (read_data[32*m +: 32]),
      .scan_mode    (scan_mode)
    );
  end

  // Read data goes into a register with no logic in front, because the macro access takes most of the cycle.
  always_ff @(posedge clk) begin
    capture_desc <= read_data;
  end

  // Head and prefetch queue
  assign incoming_valid = capture_valid | bypass;
  assign incoming_desc = capture_valid ? capture_desc : input_desc;

  assign head_valid = (prefetch_count != 2'd0) | incoming_valid;
  assign head_desc = (prefetch_count != 2'd0) ? prefetch_desc[0] : incoming_desc;

  assign prefetch_pop = pop & (prefetch_count != 2'd0);
  assign prefetch_take = incoming_valid & ~(pop & (prefetch_count == 2'd0));
  assign prefetch_slot = prefetch_count - {1'b0, prefetch_pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefetch_count <= 2'd0;
    end else begin
      prefetch_count <= prefetch_slot + {1'b0, prefetch_take};
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < PREFETCH; j++) begin
      if (prefetch_take && prefetch_slot == 2'(j)) begin
        prefetch_desc[j] <= incoming_desc;
      end else if (prefetch_pop && j < PREFETCH - 1) begin
        prefetch_desc[j] <= prefetch_desc[(j + 1) % PREFETCH];
      end
    end
  end

  // Occupancy
  // Pushes and pops are counted apart so that a late pop only enables its counter.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pushed <= 9'd0;
    end else if (push) begin
      pushed <= pushed + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      popped <= 9'd0;
    end else if (pop) begin
      popped <= popped + 9'd1;
    end
  end

  // Room is registered from the next counts, so that the tracker's grant starts from a flop
  logic [8:0] held_next;

  assign held_next = (pushed + {8'd0, push}) - (popped + {8'd0, pop});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      room <= 1'b1;
    end else begin
      room <= held_next < 9'd256;
    end
  end

  // Interface checks
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) push |-> room)
    else $error("header store pushed while full");
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) pop |-> head_valid)
    else $error("header store popped while empty");
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(prefetch_take && prefetch_slot == 2'(PREFETCH)))
    else $error("header store prefetch overrun");
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) macro_write |-> stored != 9'd256)
    else $error("header store macros overrun");

endmodule

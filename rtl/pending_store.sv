// Pending read queue, 256 descriptors in two 256x32 macros.
// A short register queue sits in front of the macros and holds the head. While
// nothing is stored in the macros or on its way out of them, a push goes straight
// into that register queue, so a descriptor pushed in one cycle is at the head in
// the next. Every macro pin is driven from a register.
module pending_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        push,
  input  logic [63:0] push_desc,
  output logic        head_valid,
  output logic [63:0] head_desc,
  input  logic        pop,
  output logic        full
);

  localparam int DEPTH = 256;
  localparam int OUTPUT_DEPTH = 4;

  logic [63:0] output_queue [OUTPUT_DEPTH];
  logic [2:0]  output_count;
  logic [8:0]  stored_count;
  logic [7:0]  write_pointer;
  logic [7:0]  read_pointer;

  logic        write_enable_pin;
  logic [7:0]  write_addr_pin;
  logic [63:0] write_data_pin;
  logic        read_enable_pin;
  logic [7:0]  read_addr_pin;
  logic [63:0] read_data;
  logic        read_data_phase;
  logic [63:0] read_capture;
  logic        read_capture_valid;

  logic [2:0]  in_flight;
  logic        bypass;
  logic        store;
  logic        issue;
  logic        incoming;
  logic [63:0] incoming_desc;
  logic [2:0]  incoming_slot;

  // routing of a push
  assign in_flight = 3'(read_enable_pin) + 3'(read_data_phase) + 3'(read_capture_valid);
  assign bypass = push && stored_count == 9'd0 && in_flight == 3'd0 && output_count < 3'(OUTPUT_DEPTH);
  assign store = push && !bypass && stored_count != 9'(DEPTH);
  assign full = push && !bypass && stored_count == 9'(DEPTH);

  // macro read when the register queue can take the word
  assign issue = stored_count != 9'd0 && (output_count + in_flight) < 3'(OUTPUT_DEPTH);

  // write pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable_pin <= 1'b0;
    end else begin
      write_enable_pin <= store;
    end
  end

  always_ff @(posedge clk) begin
    write_addr_pin <= write_pointer;
    write_data_pin <= push_desc;
  end

  // read pins and the words coming back
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_enable_pin <= 1'b0;
      read_data_phase <= 1'b0;
      read_capture_valid <= 1'b0;
    end else begin
      read_enable_pin <= issue;
      read_data_phase <= read_enable_pin;
      read_capture_valid <= read_data_phase;
    end
  end

  always_ff @(posedge clk) begin
    read_addr_pin <= read_pointer;
  end

  always_ff @(posedge clk) begin
    read_capture <= read_data;
  end

  // macro occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stored_count <= 9'd0;
      write_pointer <= 8'd0;
      read_pointer <= 8'd0;
    end else begin
      stored_count <= stored_count + 9'(store) - 9'(issue);
      if (store) begin
        write_pointer <= write_pointer + 8'd1;
      end
      if (issue) begin
        read_pointer <= read_pointer + 8'd1;
      end
    end
  end

  // register queue, head in slot 0
  assign incoming = bypass || read_capture_valid;
  assign incoming_desc = bypass ? push_desc : read_capture;
  assign incoming_slot = output_count - 3'(pop && head_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_count <= 3'd0;
    end else begin
      output_count <= output_count + 3'(incoming) - 3'(pop && head_valid);
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < OUTPUT_DEPTH; slot++) begin
      if (incoming && 3'(slot) == incoming_slot) begin
        output_queue[slot] <= incoming_desc;
      end else if (pop && head_valid && slot < OUTPUT_DEPTH - 1) begin
        output_queue[slot] <= output_queue[slot + 1];
      end
    end
  end

  assign head_valid = output_count != 3'd0;
  assign head_desc = output_queue[0];

  // macros: low and high halves of a descriptor
  sram_tp_256x32 u_low (
    .clk          (clk),
    .write_enable (write_enable_pin),
    .write_addr   (write_addr_pin),
    .write_data   (write_data_pin[31:0]),
    .read_enable  (read_enable_pin),
    .read_addr    (read_addr_pin),
    .read_data    (read_data[31:0]),
    .scan_mode    (scan_mode)
  );

  sram_tp_256x32 u_high (
    .clk          (clk),
    .write_enable (write_enable_pin),
    .write_addr   (write_addr_pin),
    .write_data   (write_data_pin[63:32]),
    .read_enable  (read_enable_pin),
    .read_addr    (read_addr_pin),
    .read_data    (read_data[63:32]),
    .scan_mode    (scan_mode)
  );

  // queue never overruns its slots
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(incoming && incoming_slot >= 3'(OUTPUT_DEPTH)));

endmodule

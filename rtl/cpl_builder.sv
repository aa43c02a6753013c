// The completion builder turns every descriptor into a header beat followed by one data beat per 16 bytes, with
// data DW0 taken from the DW that holds the lower address. A scheduler issues one step (the header or a data
// beat) a cycle and reads each buffer line at least one step before the beat that needs it, so the line is back
// from its bank when that beat leaves a two-stage step pipeline. Steps are issued only while the output register
// and its four-entry queue have room for every step in flight, which keeps a completion free of gaps under
// backpressure.
module cpl_builder (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         head_valid,
  input  logic [95:0]  head_desc,
  output logic         head_pop,
  input  logic [15:0]  completer_id,
  output logic [3:0]   bank_req,
  output logic [8:0]   bank_row,
  input  logic [511:0] bank_rdata,
  input  logic [3:0]   bank_rdata_valid,
  output logic         cpl_valid,
  input  logic         cpl_ready,
  output logic [127:0] cpl_data,
  output logic         cpl_sop,
  output logic         cpl_eop,
  output logic [3:0]   cpl_keep
);

  localparam int OUTPUT_PLACES = 5;
  localparam int QUEUE_DEPTH = 4;

  typedef struct packed {
    logic [15:0] requester;
    logic [7:0]  tag;
    logic [2:0]  traffic_class;
    logic [1:0]  attributes;
    logic [2:0]  status;
    logic [11:0] byte_count;
    logic [6:0]  lower_address;
    logic [6:0]  length;
  } header_fields_t;

  // Head descriptor
  header_fields_t head_fields;
  logic [14:0]    head_address;
  logic [6:0]     head_length;
  logic [10:0]    head_line;
  logic [10:0]    head_line_next;
  logic [1:0]     head_shift;
  logic           head_has_data;
  logic [4:0]     head_beats;
  logic [2:0]     head_tail_words;
  logic           head_extra_line;
  logic           head_lead;
  logic [4:0]     head_lines;
  logic [3:1]     head_last_keep;

  assign head_address = head_desc[59:45];
  assign head_length = head_desc[66:60];

  assign head_fields.requester = head_desc[15:0];
  assign head_fields.tag = head_desc[23:16];
  assign head_fields.traffic_class = head_desc[26:24];
  assign head_fields.attributes = head_desc[28:27];
  assign head_fields.status = head_desc[31:29];
  assign head_fields.byte_count = head_desc[43:32];
  assign head_fields.lower_address = head_address[6:0];
  assign head_fields.length = head_length;

  // Completion shape
  // A lead completion has its first beat spread over two lines.
  assign head_line = head_address[14:4];
  assign head_line_next = head_line + 11'd1;
  assign head_shift = head_address[3:2];
  assign head_has_data = head_length != 7'd0;
  assign head_beats = 5'((head_length + 7'd3) >> 2);
  assign head_tail_words = (head_length[1:0] == 2'd0) ? 3'd4 : {1'b0, head_length[1:0]};
  assign head_extra_line = head_has_data & ({1'b0, head_shift} + head_tail_words > 3'd4);
  assign head_lead = (head_shift != 2'd0) & ({5'd0, head_shift} + head_length > 7'd4);
  assign head_lines = head_beats + {4'd0, head_extra_line};

  // Keep bits of the last beat above DW0, which every beat carries
  always_comb begin
    case (head_tail_words)
      3'd1:    head_last_keep = 3'b000;
      3'd2:    head_last_keep = 3'b001;
      3'd3:    head_last_keep = 3'b011;
      default: head_last_keep = 3'b111;
    endcase
  end

  // Current completion
  logic           current_valid;
  logic           current_header;
  logic [4:0]     current_steps;
  logic [4:0]     current_reads;
  logic [10:0]    current_line;
  logic [1:0]     current_shift;
  logic           current_read_ahead;
  logic           current_extra_line;
  logic [3:1]     current_last_keep;
  header_fields_t current_fields;
  logic           current_last;

  assign current_last = current_steps == 5'd1;

  // Step pipeline and output space
  logic [2:0]           stage_valid;
  logic [2:0]           stage_header;
  logic [2:0]           stage_eop;
  logic [2:0][3:1]      stage_keep;
  logic [2:0][1:0]      stage_shift;
  logic [2:0]           stage_low_from_latest;
  header_fields_t [2:0] stage_fields;

  logic       out_valid;
  logic [2:0] queue_count;
  logic [2:0] places_used;
  logic       credit;

  assign places_used = {2'd0, out_valid} + queue_count + {2'd0, stage_valid[0]} + {2'd0, stage_valid[1]}
                       + {2'd0, stage_valid[2]};
  assign credit = places_used < 3'(OUTPUT_PLACES);

  // Scheduling
  // Every completion reads its first line in the cycle it is loaded, which is free because the last step of a
  // completion never reads. From idle, a completion whose first beat lies in one line also takes its header
  // step in that cycle.
  logic           issue_step;
  logic           start_step;
  logic           step_header;
  logic           step_last;
  header_fields_t step_fields;
  logic           read_now;
  logic [10:0]    read_line;

  assign head_pop = head_valid & (~current_valid | (credit & current_last));
  assign issue_step = credit & (current_valid | (head_valid & ~head_lead));
  assign start_step = issue_step & ~current_valid;

  assign step_header = ~current_valid | current_header;
  assign step_last = current_valid ? current_last : ~head_has_data;
  assign step_fields = current_valid ? current_fields : head_fields;

  assign read_now = (head_pop & head_has_data) | (issue_step & current_valid & (current_reads != 5'd0));
  assign read_line = head_pop ? head_line : current_line;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
    end else if (head_pop) begin
      current_valid <= ~start_step | head_has_data;
    end else if (issue_step && current_last) begin
      current_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (head_pop) begin
      current_shift <= head_shift;
      current_read_ahead <= ~start_step;
      current_extra_line <= head_extra_line;
      current_last_keep <= head_last_keep;
      current_fields <= head_fields;
      current_reads <= head_lines - {4'd0, head_has_data};
      current_line <= head_line_next;
      current_header <= ~start_step;
      current_steps <= start_step ? head_beats : head_beats + 5'd1;
    end else if (issue_step) begin
      current_header <= 1'b0;
      current_steps <= current_steps - 5'd1;
      if (current_reads != 5'd0) begin
        current_reads <= current_reads - 5'd1;
        current_line <= current_line + 11'd1;
      end
    end
  end

  // Bank read, one line a cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_req <= 4'd0;
    end else begin
      bank_req <= read_now ? (4'd1 << read_line[1:0]) : 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    bank_row <= read_line[10:2];
  end

  // Step pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 3'd0;
    end else begin
      stage_valid <= {stage_valid[1:0], issue_step};
    end
  end

  always_ff @(posedge clk) begin
    stage_header <= {stage_header[1:0], step_header};
    stage_eop <= {stage_eop[1:0], step_last};
    stage_keep <= {stage_keep[1:0], step_header ? 3'b011 : (step_last ? current_last_keep : 3'b111)};
    stage_shift <= {stage_shift[1:0], current_shift};
    stage_low_from_latest <= {stage_low_from_latest[1:0], ~current_read_ahead | (step_last & ~current_extra_line)};
    stage_fields <= {stage_fields[1:0], step_fields};
  end

  // Returned lines
  // A beat needs the last two lines returned up to its own cycle, because steps can be held apart by
  // backpressure while their lines keep arriving.
  logic [2:0]   read_flight;
  logic [127:0] returned_line;
  logic         line_returned;
  logic [127:0] held_latest;
  logic [127:0] held_second;
  logic [127:0] latest_line;
  logic [127:0] second_line;

  always_comb begin
    returned_line = 128'd0;
    for (int b = 0; b < 4; b++) begin
      returned_line = returned_line | (bank_rdata[128*b +: 128] & {128{bank_rdata_valid[b]}});
    end
  end

  // Arrivals are known from our own reads, so the wide line selects do not wait for the banks' valid bits.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_flight <= 3'd0;
    end else begin
      read_flight <= {read_flight[1:0], bank_req != 4'd0};
    end
  end

  assign line_returned = read_flight[2];

  always_ff @(posedge clk) begin
    if (line_returned) begin
      held_second <= held_latest;
      held_latest <= returned_line;
    end
  end

  assign latest_line = line_returned ? returned_line : held_latest;
  assign second_line = line_returned ? held_latest : held_second;

  // Data beat
  logic [255:0] line_pair;
  logic [127:0] aligned;
  logic [127:0] data_beat;
  logic [127:0] header_beat;
  logic [127:0] beat_data;
  logic [3:0]   beat_keep;
  header_fields_t fields;

  assign line_pair = {latest_line, stage_low_from_latest[2] ? latest_line : second_line};
  assign aligned = line_pair[32*stage_shift[2] +: 128];

  assign beat_keep = {stage_keep[2], 1'b1};

  // Buffer bytes are little-endian, so each DW is byte-swapped into wire order
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        data_beat[32*i + 8*(3-j) +: 8] = aligned[32*i + 8*j +: 8] & {8{beat_keep[i]}};
      end
    end
  end

  // Header beat
  assign fields = stage_fields[2];
  assign header_beat[31:0] = {1'b0, fields.length != 7'd0, 1'b0, 5'b01010, 1'b0, fields.traffic_class, 4'b0000,
                              2'b00, fields.attributes, 2'b00, 3'b000, fields.length};
  assign header_beat[63:32] = {completer_id, fields.status, 1'b0, fields.byte_count};
  assign header_beat[95:64] = {fields.requester, fields.tag, 1'b0, fields.lower_address};
  assign header_beat[127:96] = 32'd0;

  assign beat_data = stage_header[2] ? header_beat : data_beat;

  // Output queue
  logic [127:0] queue_data [QUEUE_DEPTH];
  logic         queue_sop [QUEUE_DEPTH];
  logic         queue_eop [QUEUE_DEPTH];
  logic [3:1]   queue_keep [QUEUE_DEPTH];
  logic [1:0]   queue_write;
  logic [1:0]   queue_read;
  logic         out_load;
  logic         out_take;
  logic         out_sop;
  logic         out_eop;
  logic [3:0]   out_keep;
  logic [127:0] out_data;

  // Every step is written to the queue. One that finds the queue empty while the output register loads
  // goes on into it in the same cycle and its queue slot is released at once.
  always_ff @(posedge clk) begin
    if (stage_valid[2]) begin
      queue_data[queue_write] <= beat_data;
      queue_sop[queue_write] <= stage_header[2];
      queue_eop[queue_write] <= stage_eop[2];
      queue_keep[queue_write] <= stage_keep[2];
    end
  end

  assign out_load = ~out_valid | cpl_ready;
  assign out_take = out_load & ((queue_count != 3'd0) | stage_valid[2]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= 2'd0;
      queue_read <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      queue_write <= queue_write + {1'b0, stage_valid[2]};
      queue_read <= queue_read + {1'b0, out_take};
      queue_count <= queue_count + {2'd0, stage_valid[2]} - {2'd0, out_take};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_sop <= 1'b0;
      out_eop <= 1'b0;
      out_keep <= 4'd0;
    end else if (out_load) begin
      out_valid <= out_take;
      if (queue_count != 3'd0) begin
        out_sop <= queue_sop[queue_read];
        out_eop <= queue_eop[queue_read];
        out_keep <= {queue_keep[queue_read], 1'b1};
      end else begin
        out_sop <= stage_header[2];
        out_eop <= stage_eop[2];
        out_keep <= {stage_keep[2], 1'b1};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      out_data <= (queue_count != 3'd0) ? queue_data[queue_read] : beat_data;
    end
  end

  assign cpl_valid = out_valid;
  assign cpl_data = out_data;
  assign cpl_sop = out_sop;
  assign cpl_eop = out_eop;
  assign cpl_keep = out_keep;

  // Interface checks
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) head_valid |-> head_desc[95:72] == 24'd0)
    else $error("completion descriptor reserved bits set");
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) head_valid |-> head_desc[70:60] <= 11'd64)
    else $error("completion longer than 64 DW");
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) head_valid && head_length == 7'd0 |-> head_desc[71])
    else $error("completion without data is not the last of its request");
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) head_valid |-> head_desc[44:32] != 13'd0)
    else $error("completion byte count is zero");
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) current_valid && current_last |-> current_reads == 5'd0)
    else $error("builder last step with a line still to read");
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) bank_rdata_valid == $past(bank_req, 3))
    else $error("bank data not three cycles after its read");
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) stage_valid[2] |-> queue_count < 3'(QUEUE_DEPTH))
    else $error("builder output queue overrun");

endmodule

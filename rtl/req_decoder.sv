// Request decoder. Each sop beat's address is compared with the eight windows in the cycle it arrives
// and translated in the next, so every verdict leaves two cycles after the eop beat. Write payload is
// byte-swapped and realigned into buffer lines one beat behind the input, and streams to the write queue
// before the framer's status is known. Reads, configuration and I/O requests become read descriptors,
// and small completions and messages go to the mailbox.
module req_decoder (
  input  logic           clk,
  input  logic           rst_n,

  input  logic           tlp_valid,
  input  logic           tlp_sop,
  input  logic           tlp_eop,
  input  logic [127:0]   tlp_data,
  input  logic [3:0]     tlp_keep,
  input  logic [2:0]     tlp_status,
  input  logic           tlp_overrun,

  input  logic [8*64-1:0] win_base,
  input  logic [8*4-1:0]  win_pages,
  input  logic [8*3-1:0]  win_offset,
  input  logic [7:0]      win_read_en,
  input  logic [7:0]      win_write_en,

  output logic           wr_valid,
  output logic           wr_sop,
  output logic           wr_eop,
  output logic [10:0]    wr_line,
  output logic [127:0]   wr_data,
  output logic [15:0]    wr_be,
  output logic           wr_commit,
  output logic [4:0]     wr_credit_data,
  output logic           wr_credit_valid,

  output logic           rd_valid,
  output logic [63:0]    rd_desc,
  output logic           np_drop_nph,
  output logic           np_drop_npd,

  output logic           mbx_push,
  output logic [191:0]   mbx_entry,

  output logic           count_no_window,
  output logic           count_region_overrun,
  output logic           count_mailbox_large,
  output logic           count_ur,

  output logic [3:0]     received
);

  localparam int WINDOWS = 8;
  localparam int MAX_WRITE_DW = 64;

  // Beat qualifiers
  logic in_packet;
  logic sop_beat;
  logic next_beat;
  logic eop_beat;
  logic flush;

  assign sop_beat = tlp_valid & tlp_sop;
  assign next_beat = tlp_valid & ~tlp_sop & in_packet;
  assign eop_beat = tlp_valid & tlp_eop & (tlp_sop | in_packet);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_packet <= 1'b0;
      flush <= 1'b0;
    end else begin
      in_packet <= (sop_beat | in_packet) & ~eop_beat;
      flush <= eop_beat;
    end
  end

  // Header fields of the arriving sop beat
  logic [31:0] beat_dw2;
  logic [31:0] beat_dw3;
  logic        beat_four_dw;
  logic [63:2] beat_address;
  logic [10:0] beat_length;
  logic [11:0] beat_dw_end;

  assign beat_dw2 = tlp_data[95:64];
  assign beat_dw3 = tlp_data[127:96];
  assign beat_four_dw = tlp_data[29];
  assign beat_address = beat_four_dw ? {beat_dw2, beat_dw3[31:2]} : {32'd0, beat_dw2[31:2]};
  assign beat_length = {tlp_data[9:0] == 10'd0, tlp_data[9:0]};
  assign beat_dw_end = {2'b00, beat_address[11:2]} + {1'b0, beat_length};

  // Window compare on the raw header. A window of at most eight pages lies in the 32 KB block of its
  // base or the next one, so the address is matched against both blocks by equality and the page
  // comes from three low bits.
  logic [WINDOWS-1:0] beat_hit;
  logic [3:0]         beat_page [WINDOWS];
  logic [49:0]        next_block [WINDOWS];

  // The next block's number is registered, because the base only changes on a ring write and the
  // increment would otherwise sit in front of the compare.
  always_ff @(posedge clk) begin
    for (int w = 0; w < WINDOWS; w++) begin
      next_block[w] <= {1'b0, win_base[64*w+15 +: 49]} + 50'd1;
    end
  end

  always_comb begin
    for (int w = 0; w < WINDOWS; w++) begin
      logic [51:0] base_page;
      logic [3:0]  low_distance;
      logic        same_block;
      logic        following_block;
      base_page = win_base[64*w+12 +: 52];
      low_distance = {1'b0, beat_address[14:12]} - {1'b0, base_page[2:0]};
      same_block = beat_address[63:15] == base_page[51:3];
      following_block = (beat_address[63:15] == next_block[w][48:0]) & ~next_block[w][49];
      beat_hit[w] = ((same_block & ~low_distance[3]) | (following_block & low_distance[3])) & ({1'b0, low_distance[2:0]} < win_pages[4*w +: 4]);
      beat_page[w] = {1'b0, low_distance[2:0]};
    end
  end

  // Packet context, held from the sop beat until the flush cycle
  logic [127:0] header;
  logic         four_dw;
  logic [10:0]  length;
  logic         crosses_page;
  logic [WINDOWS-1:0] hit;
  logic [3:0]   hit_page [WINDOWS];
  logic         second_beat;
  logic [31:0]  mailbox_data0;
  logic [31:0]  mailbox_data1;
  logic [6:0]   payload_dw;
  logic [2:0]   status;
  logic         overrun;

  always_ff @(posedge clk) begin
    if (sop_beat) begin
      header <= tlp_data;
      four_dw <= beat_four_dw;
      length <= beat_length;
      crosses_page <= beat_dw_end > 12'd1024;
      hit <= beat_hit;
      hit_page <= beat_page;
      mailbox_data0 <= beat_dw3;
    end
    if (next_beat && second_beat) begin
      if (four_dw) begin
        mailbox_data0 <= tlp_data[31:0];
        mailbox_data1 <= tlp_data[63:32];
      end else begin
        mailbox_data1 <= tlp_data[31:0];
      end
    end
    if (eop_beat) begin
      status <= tlp_status;
      overrun <= tlp_overrun;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_beat <= 1'b0;
    end else if (sop_beat) begin
      second_beat <= 1'b1;
    end else if (next_beat) begin
      second_beat <= 1'b0;
    end
  end

  // Payload DWs as received, saturating at 127
  logic [2:0] keep_count;
  logic [7:0] payload_sum;

  assign keep_count = {2'b00, tlp_keep[0]} + {2'b00, tlp_keep[1]} + {2'b00, tlp_keep[2]} + {2'b00, tlp_keep[3]};

  always_comb begin
    if (sop_beat) begin
      payload_sum = (keep_count > {2'b00, beat_four_dw} + 3'd3) ? {5'd0, keep_count - 3'd3 - {2'b00, beat_four_dw}} : 8'd0;
    end else begin
      payload_sum = {1'b0, payload_dw} + {5'd0, keep_count};
    end
  end

  always_ff @(posedge clk) begin
    if (sop_beat || next_beat) begin
      payload_dw <= payload_sum[7] ? 7'd127 : payload_sum[6:0];
    end
  end

  // Type decode
  logic [2:0] fmt;
  logic [4:0] kind;
  logic       is_memory_read;
  logic       is_locked_read;
  logic       is_memory_write;
  logic       is_io;
  logic       is_config;
  logic       is_atomic;
  logic       is_message;
  logic       is_completion;
  logic       has_data;
  logic       is_posted;
  logic       is_non_posted;

  assign fmt = header[31:29];
  assign kind = header[28:24];
  assign has_data = fmt[1];
  assign is_memory_read = (fmt[2:1] == 2'b00) && (kind == 5'b00000);
  assign is_locked_read = (fmt[2:1] == 2'b00) && (kind == 5'b00001);
  assign is_memory_write = (fmt[2:1] == 2'b01) && (kind == 5'b00000);
  assign is_io = (fmt == 3'b000 || fmt == 3'b010) && (kind == 5'b00010);
  assign is_config = (fmt == 3'b000 || fmt == 3'b010) && (kind[4:1] == 4'b0010);
  assign is_atomic = (fmt[2:1] == 2'b01) && (kind == 5'b01100 || kind == 5'b01101 || kind == 5'b01110);
  assign is_message = (fmt == 3'b001 || fmt == 3'b011) && (kind[4:3] == 2'b10);
  assign is_completion = (fmt == 3'b000 || fmt == 3'b010) && (kind[4:1] == 4'b0101);
  assign is_posted = is_memory_write | is_message;
  assign is_non_posted = is_memory_read | is_locked_read | is_io | is_config | is_atomic;

  // Request fields
  logic [15:0] requester;
  logic [7:0]  tag;
  logic [3:0]  last_be;
  logic [3:0]  first_be;
  logic [11:2] address_low;
  logic [14:2] pcie_address;
  logic [1:0]  lane_start;

  assign requester = header[63:48];
  assign tag = header[47:40];
  assign last_be = header[39:36];
  assign first_be = header[35:32];
  assign pcie_address = four_dw ? header[110:98] : header[78:66];
  assign address_low = pcie_address[11:2];
  assign lane_start = pcie_address[3:2];

  // Lowest window index wins on overlap
  logic [2:0]  window;
  logic        window_found;
  logic [3:0]  window_page;
  logic [3:0]  window_pages;
  logic [2:0]  buffer_page;
  logic        window_read;
  logic        window_write;
  logic        region_inside;

  always_comb begin
    window = 3'd0;
    for (int w = WINDOWS - 1; w >= 0; w--) begin
      if (hit[w]) begin
        window = w[2:0];
      end
    end
  end

  assign window_found = |hit;
  assign window_page = hit_page[window];
  assign window_pages = win_pages[4*window +: 4];
  assign buffer_page = win_offset[3*window +: 3] + window_page[2:0];
  assign window_read = win_read_en[window];
  assign window_write = win_write_en[window];

  // The request spans at most two 4 KB pages, so the region check needs only the page count
  assign region_inside = ~crosses_page | (window_page + 4'd1 < window_pages);

  // Write streaming
  logic        length_fits;
  logic        streaming;
  logic [2:0]  shift;
  logic [255:0] beat_pair;
  logic [127:0] held_beat;
  logic [127:0] line_data;
  logic [15:0] line_be;
  logic signed [12:0] line_first;
  logic [4:0]  line_index;
  logic        line_payload;
  logic        line_out;
  logic [10:0] line_number;

  assign length_fits = length <= 11'(MAX_WRITE_DW);
  assign streaming = is_memory_write & window_found & window_write & region_inside & length_fits;
  assign shift = {2'b00, four_dw} + 3'd3 - {1'b0, lane_start};
  assign beat_pair = {tlp_data, held_beat};
  assign line_payload = line_first < $signed({2'b00, length});
  assign line_out = streaming & ((next_beat & line_payload) | flush);
  assign line_number = {buffer_page, address_low[11:4]} + {6'd0, line_index};

  always_ff @(posedge clk) begin
    if (tlp_valid) begin
      held_beat <= tlp_data;
    end
  end

  // Wire byte 0 of each DW goes to the lowest buffer address
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      logic [31:0] source;
      logic signed [12:0] index;
      source = beat_pair[32*(l + 32'(shift)) +: 32];
      line_data[32*l +: 32] = {source[7:0], source[15:8], source[23:16], source[31:24]};
      index = line_first + 13'(l);
      if (index < 0 || index >= $signed({2'b00, length})) begin
        line_be[4*l +: 4] = 4'h0;
      end else if (index == 0) begin
        line_be[4*l +: 4] = first_be;
      end else if (index == $signed({2'b00, length}) - 1) begin
        line_be[4*l +: 4] = last_be;
      end else begin
        line_be[4*l +: 4] = 4'hf;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sop_beat) begin
      line_first <= -$signed({11'd0, beat_address[3:2]});
      line_index <= 5'd0;
    end else if (line_out) begin
      line_first <= line_first + 13'sd4;
      line_index <= line_index + 5'd1;
    end
  end

  // Verdict in the flush cycle
  logic status_good;
  logic status_counted;
  logic posted_credit;
  logic memory_request;
  logic right;
  logic read_served;
  logic [4:0] credits;

  assign status_good = status == 3'd0;
  assign status_counted = status == 3'd0 || status == 3'd5 || status == 3'd6;
  assign posted_credit = is_posted & status_counted;
  assign memory_request = is_memory_read | is_memory_write;
  assign right = is_memory_read ? window_read : window_write;
  assign read_served = is_memory_read & window_found & window_read & region_inside;
  assign credits = (payload_dw >= 7'd64) ? 5'd16 : 5'((payload_dw + 7'd3) >> 2);

  // Byte count and first byte of a read
  logic [1:0]  first_offset;
  logic [1:0]  first_top;
  logic [1:0]  last_trim;
  logic [12:0] byte_count;
  logic [12:0] request_bytes;

  always_comb begin
    first_offset = 2'd0;
    for (int b = 3; b >= 0; b--) begin
      if (first_be[b]) begin
        first_offset = b[1:0];
      end
    end
    first_top = 2'd0;
    for (int b = 0; b < 4; b++) begin
      if (first_be[b]) begin
        first_top = b[1:0];
      end
    end
    last_trim = 2'd0;
    for (int b = 0; b < 4; b++) begin
      if (last_be[b]) begin
        last_trim = 2'd3 - b[1:0];
      end
    end
  end

  always_comb begin
    if (length == 11'd1) begin
      byte_count = {11'd0, first_top - first_offset} + 13'd1;
    end else begin
      byte_count = {length, 2'b00} - {11'd0, first_offset} - {11'd0, last_trim};
    end
  end

  // Configuration and I/O completions carry a byte count of 4 and lower address 0, and an AtomicOp's
  // carries its operand size
  always_comb begin
    if (is_memory_read || is_locked_read) begin
      request_bytes = byte_count;
    end else if (is_atomic) begin
      request_bytes = (kind == 5'b01110) ? {1'b0, length, 1'b0} : {length, 2'b00};
    end else begin
      request_bytes = 13'd4;
    end
  end

  logic [14:0] descriptor_address;

  always_comb begin
    if (read_served) begin
      descriptor_address = {buffer_page, address_low, first_offset};
    end else if (is_memory_read || is_locked_read) begin
      descriptor_address = {pcie_address, first_offset};
    end else begin
      descriptor_address = 15'd0;
    end
  end

  // Mailbox entry
  logic mailbox_kind;
  logic mailbox_fits;

  assign mailbox_kind = is_message | is_completion;
  assign mailbox_fits = ~has_data | (length <= 11'd2);

  // Output registers. A write longer than a queue slot is counted with the region overruns.
  logic [57:0] descriptor;
  logic        descriptor_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
      rd_valid <= 1'b0;
      np_drop_nph <= 1'b0;
      np_drop_npd <= 1'b0;
      mbx_push <= 1'b0;
      count_no_window <= 1'b0;
      count_region_overrun <= 1'b0;
      count_mailbox_large <= 1'b0;
      count_ur <= 1'b0;
    end else begin
      wr_valid <= line_out | (flush & posted_credit);
      rd_valid <= flush & status_good & is_non_posted;
      np_drop_nph <= flush & is_non_posted & ~overrun & (status == 3'd5 || status == 3'd6);
      np_drop_npd <= flush & is_non_posted & has_data & ~overrun & (status == 3'd5 || status == 3'd6);
      mbx_push <= flush & status_good & mailbox_kind & mailbox_fits;
      count_no_window <= flush & status_good & memory_request & ~(window_found & right);
      count_region_overrun <= flush & status_good & memory_request & window_found & right & ~(region_inside & (is_memory_read | length_fits));
      count_mailbox_large <= flush & status_good & mailbox_kind & ~mailbox_fits;
      count_ur <= flush & status_good & is_non_posted & ~read_served;
    end
  end

  always_ff @(posedge clk) begin
    wr_sop <= ~streaming | (line_index == 5'd0);
    wr_eop <= flush;
    wr_line <= line_number;
    wr_data <= line_data;
    wr_be <= (streaming & line_payload) ? line_be : 16'h0000;
    wr_commit <= flush & streaming & status_good;
    wr_credit_valid <= flush & posted_credit;
    wr_credit_data <= credits;
    descriptor <= {~read_served, request_bytes, descriptor_address, header[13:12], header[22:20], tag, requester};
    descriptor_data <= has_data;
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      mbx_entry[95:0] <= header[95:0];
      mbx_entry[127:96] <= four_dw ? header[127:96] : 32'd0;
      mbx_entry[159:128] <= (has_data && length >= 11'd1) ? mailbox_data0 : 32'd0;
      mbx_entry[191:160] <= (has_data && length >= 11'd2) ? mailbox_data1 : 32'd0;
    end
  end

  // Fence count, sampled into the stamp in the cycle rd_valid is raised
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      received <= 4'd0;
    end else if (wr_valid && wr_eop && wr_commit) begin
      received <= received + 4'd1;
    end
  end

  assign rd_desc = {1'b0, descriptor_data, received, descriptor};

endmodule

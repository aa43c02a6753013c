// Register file behind the ring, with the window table, event counters and receive mailbox.
// A ring request arrives as a toggle with held address and data. It is copied into core registers and
// served in the next cycle, and the answer is held with the acknowledge toggle. While the core is in reset
// no register is touched, and a request that is still open is closed with a busy status.
module reg_file (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           ring_req_toggle,
  input  logic           ring_req_write,
  input  logic [15:0]    ring_req_addr,
  input  logic [31:0]    ring_req_wdata,
  output logic           ring_ack_toggle,
  output logic [31:0]    ring_ack_rdata,
  output logic [1:0]     ring_ack_status,
  input  logic           ring_in_reset,
  output logic [8*64-1:0] win_base,
  output logic [8*4-1:0] win_pages,
  output logic [8*3-1:0] win_offset,
  output logic [7:0]     win_read_en,
  output logic [7:0]     win_write_en,
  output logic           max_payload_256,
  output logic [15:0]    completer_id,
  input  logic [3:0]     lanes_in_reset,
  input  logic           link_aligned,
  input  logic           mbx_push,
  input  logic [191:0]   mbx_entry,
  input  logic [28:0]    count_pulse,
  input  logic           count_bad_dllp_pair
);

  localparam logic [31:0] BLOCK_ID = 32'h4852_0001;

  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_BUSY = 2'd1;
  localparam logic [1:0] STATUS_NO_REGISTER = 2'd2;

  localparam int COUNTERS = 29;
  localparam int COUNT_BAD_DLLP = 7;
  localparam int COUNT_MAILBOX_FULL = 12;
  localparam int MAILBOX_ENTRIES = 8;

  // Ring side state
  // These synchronizers are never reset, so that the acknowledge toggle can follow the ring while only
  // the core is in reset.
  logic request_seen;
  logic ring_reset_seen;

  sync_cell #(.WIDTH(2)) u_ring_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     ({ring_req_toggle, ring_in_reset}),
    .q     ({request_seen, ring_reset_seen})
  );

  logic request_open;
  logic access;

  assign request_open = (request_seen != ring_ack_toggle);

  // Held request
  // The request is copied into core registers once its toggle has passed the synchronizer, and served in
  // the next cycle, so that the crossing ends at a register and not inside the read multiplexer.
  logic        captured;
  logic        request_write;
  logic [15:0] request_addr;
  logic [31:0] request_wdata;

  assign access = captured && rst_n && !ring_reset_seen;

  always_ff @(posedge clk) begin
    if (!rst_n || ring_reset_seen || access) begin
      captured <= 1'b0;
    end else if (request_open) begin
      captured <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (request_open && !captured) begin
      request_write <= ring_req_write;
      request_addr <= ring_req_addr;
      request_wdata <= ring_req_wdata;
    end
  end

  // Address decode
  logic        aligned;
  logic        is_id;
  logic        is_control;
  logic        is_status;
  logic        is_counter;
  logic        is_window;
  logic        is_mailbox_status;
  logic        is_mailbox_pop;
  logic        is_mailbox_data;
  logic [4:0]  counter_index;
  logic [2:0]  window_index;
  logic [1:0]  window_field;
  logic [2:0]  mailbox_word;

  always_comb begin
    aligned = (request_addr[1:0] == 2'd0);
    counter_index = 5'(request_addr[7:2] - 6'd4);
    window_index = request_addr[6:4];
    window_field = request_addr[3:2];
    mailbox_word = request_addr[4:2];

    is_id = (request_addr == 16'h0000);
    is_control = (request_addr == 16'h0004);
    is_status = (request_addr == 16'h0008);
    is_counter = aligned && (request_addr[15:8] == 8'h00) && (request_addr[7:2] >= 6'd4) && (request_addr[7:2] < 6'd33);
    is_window = aligned && (request_addr[15:7] == 9'h002) && (window_field != 2'd3);
    is_mailbox_status = (request_addr == 16'h0200);
    is_mailbox_pop = (request_addr == 16'h0204);
    is_mailbox_data = aligned && (request_addr[15:5] == 11'h011) && (request_addr[4:2] < 3'd6);
  end

  // Control and windows
  logic [51:0] window_base [8];
  logic [3:0]  window_pages [8];
  logic [2:0]  window_offset [8];
  logic [7:0]  window_read;
  logic [7:0]  window_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      max_payload_256 <= 1'b0;
      completer_id <= 16'd0;
      for (int w = 0; w < 8; w++) begin
        window_base[w] <= 52'd0;
        window_pages[w] <= 4'd0;
        window_offset[w] <= 3'd0;
      end
      window_read <= 8'd0;
      window_write <= 8'd0;
    end else if (access && request_write) begin
      if (is_control) begin
        max_payload_256 <= request_wdata[0];
        completer_id <= request_wdata[31:16];
      end
      if (is_window) begin
        case (window_field)
          2'd0: window_base[window_index][19:0] <= request_wdata[31:12];
          2'd1: window_base[window_index][51:20] <= request_wdata;
          default: begin
            window_pages[window_index] <= request_wdata[3:0];
            window_offset[window_index] <= request_wdata[6:4];
            window_read[window_index] <= request_wdata[8];
            window_write[window_index] <= request_wdata[9];
          end
        endcase
      end
    end
  end

  always_comb begin
    for (int w = 0; w < 8; w++) begin
      win_base[64*w +: 64] = {window_base[w], 12'd0};
      win_pages[4*w +: 4] = window_pages[w];
      win_offset[3*w +: 3] = window_offset[w];
    end
  end

  assign win_read_en = window_read;
  assign win_write_en = window_write;

  // Receive mailbox
  logic [191:0] mailbox_store [MAILBOX_ENTRIES];
  logic [2:0]   mailbox_write_ptr;
  logic [2:0]   mailbox_read_ptr;
  logic [3:0]   mailbox_count;
  logic         mailbox_take;
  logic         mailbox_full;
  logic         mailbox_pop;

  assign mailbox_take = mbx_push && (mailbox_count != 4'd8);
  assign mailbox_full = mbx_push && (mailbox_count == 4'd8);
  assign mailbox_pop = access && request_write && is_mailbox_pop && (mailbox_count != 4'd0);

  always_ff @(posedge clk) begin
    if (mailbox_take) begin
      mailbox_store[mailbox_write_ptr] <= mbx_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mailbox_write_ptr <= 3'd0;
      mailbox_read_ptr <= 3'd0;
      mailbox_count <= 4'd0;
    end else begin
      if (mailbox_take) begin
        mailbox_write_ptr <= mailbox_write_ptr + 3'd1;
      end
      if (mailbox_pop) begin
        mailbox_read_ptr <= mailbox_read_ptr + 3'd1;
      end
      mailbox_count <= mailbox_count + {3'd0, mailbox_take} - {3'd0, mailbox_pop};
    end
  end

  // Event counters
  logic [15:0] counter [COUNTERS];
  logic [COUNTERS-1:0] event_pulse;

  always_comb begin
    event_pulse = count_pulse;
    event_pulse[COUNT_MAILBOX_FULL] = count_pulse[COUNT_MAILBOX_FULL] || mailbox_full;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < COUNTERS; k++) begin
        counter[k] <= 16'd0;
      end
    end else begin
      for (int k = 0; k < COUNTERS; k++) begin
        if (access && request_write && is_counter && counter_index == 5'(k)) begin
          counter[k] <= 16'd0;
        end else if (k == COUNT_BAD_DLLP) begin
          // One 16-symbol word can end two bad DLLPs
          if (event_pulse[k] && counter[k] != 16'hffff) begin
            counter[k] <= (count_bad_dllp_pair && counter[k] != 16'hfffe) ? counter[k] + 16'd2 : counter[k] + 16'd1;
          end
        end else if (event_pulse[k] && counter[k] != 16'hffff) begin
          counter[k] <= counter[k] + 16'd1;
        end
      end
    end
  end

  // Read data
  logic [31:0] read_data;
  logic        register_hit;
  logic [191:0] mailbox_head;

  assign mailbox_head = mailbox_store[mailbox_read_ptr];

  always_comb begin
    read_data = 32'd0;
    register_hit = 1'b1;
    if (is_id) begin
      read_data = BLOCK_ID;
    end else if (is_control) begin
      read_data = {completer_id, 15'd0, max_payload_256};
    end else if (is_status) begin
      read_data = {20'd0, mailbox_count, 3'd0, link_aligned, lanes_in_reset};
    end else if (is_counter) begin
      for (int k = 0; k < COUNTERS; k++) begin
        if (counter_index == 5'(k)) begin
          read_data = {16'd0, counter[k]};
        end
      end
    end else if (is_window) begin
      case (window_field)
        2'd0: read_data = {window_base[window_index][19:0], 12'd0};
        2'd1: read_data = window_base[window_index][51:20];
        default: read_data = {22'd0, window_write[window_index], window_read[window_index], 1'b0,
                              window_offset[window_index], window_pages[window_index]};
      endcase
    end else if (is_mailbox_status) begin
      read_data = {28'd0, mailbox_count};
    end else if (is_mailbox_data) begin
      for (int j = 0; j < 6; j++) begin
        if (mailbox_word == 3'(j)) begin
          read_data = mailbox_head[32*j +: 32];
        end
      end
    end else if (!is_mailbox_pop) begin
      register_hit = 1'b0;
    end
  end

  // Acknowledge
  // In reset the toggle follows the request, so that release shows no edge, and a request that is still
  // open is closed as busy. With the ring in reset as well, both toggles clear.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      if (ring_reset_seen) begin
        ring_ack_toggle <= 1'b0;
      end else begin
        ring_ack_toggle <= request_seen;
      end
    end else if (access) begin
      ring_ack_toggle <= !ring_ack_toggle;
    end
  end

  always_ff @(posedge clk) begin
    if (access) begin
      ring_ack_rdata <= read_data;
      ring_ack_status <= register_hit ? STATUS_OK : STATUS_NO_REGISTER;
    end else if (!rst_n && request_open && !ring_reset_seen) begin
      ring_ack_status <= STATUS_BUSY;
    end
  end

endmodule

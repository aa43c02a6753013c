// AXI4 subordinate port onto the data buffer.
// Writes pass through buffers of two addresses, four data beats and two responses. Each cycle the oldest
// W beat joins the oldest address and becomes one bank write, and a read burst becomes one bank read a beat,
// issued in AR order, with the lines collected in a four-beat R buffer. Unmapped addresses, bursts outside
// the supported subset and beats after a wrong WLAST are answered with an error and never reach a bank.
module axi_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [1:0]   axi_awid,
  input  logic [15:0]  axi_awaddr,
  input  logic [7:0]   axi_awlen,
  input  logic [2:0]   axi_awsize,
  input  logic [1:0]   axi_awburst,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [127:0] axi_wdata,
  input  logic [15:0]  axi_wstrb,
  input  logic         axi_wlast,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bid,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [1:0]   axi_arid,
  input  logic [15:0]  axi_araddr,
  input  logic [7:0]   axi_arlen,
  input  logic [2:0]   axi_arsize,
  input  logic [1:0]   axi_arburst,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [1:0]   axi_rid,
  output logic [127:0] axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         axi_rlast,
  output logic         bank_req_valid,
  output logic         bank_req_write,
  output logic [10:0]  bank_req_line,
  output logic [127:0] bank_req_data,
  output logic [15:0]  bank_req_be,
  input  logic         bank_req_grant,
  input  logic [127:0] bank_rdata,
  input  logic         bank_rdata_valid
);

  localparam logic [1:0] RESP_OKAY = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;
  localparam logic [1:0] RESP_DECERR = 2'd3;

  localparam logic [1:0] BURST_FIXED = 2'd0;
  localparam logic [1:0] BURST_INCR = 2'd1;
  localparam logic [1:0] BURST_WRAP = 2'd2;

  // Response of a whole burst, decided when its address is taken
  function automatic logic [1:0] burst_response(
    input logic        unmapped,
    input logic [11:0] address,
    input logic [7:0]  length,
    input logic [2:0]  size,
    input logic [1:0]  burst
  );
    logic short_burst;
    logic in_page;
    logic supported;

    short_burst = (length[7:2] == 6'd0);
    in_page = ({1'b0, address[11:4]} + {7'd0, length[1:0]}) <= 9'd255;
    supported = (size == 3'd4) && (address[3:0] == 4'd0);
    case (burst)
      BURST_FIXED: supported = supported && short_burst;
      BURST_INCR:  supported = supported && short_burst && in_page;
      BURST_WRAP:  supported = supported && short_burst && length[0];
      default:     supported = 1'b0;
    endcase

    if (unmapped) begin
      return RESP_DECERR;
    end else if (!supported) begin
      return RESP_SLVERR;
    end
    return RESP_OKAY;
  endfunction

  // Buffer line of the next beat
  function automatic logic [10:0] next_line(
    input logic [10:0] line,
    input logic [1:0]  burst,
    input logic        four_beats
  );
    logic [10:0] wrapped;

    wrapped = line + 11'd1;
    if (four_beats) begin
      wrapped[10:2] = line[10:2];
    end else begin
      wrapped[10:1] = line[10:1];
    end

    case (burst)
      BURST_FIXED: return line;
      BURST_WRAP:  return wrapped;
      default:     return line + 11'd1;
    endcase
  endfunction

  // Write address buffer
  logic [1:0]  aw_id [2];
  logic [10:0] aw_line [2];
  logic [7:0]  aw_length [2];
  logic [1:0]  aw_burst [2];
  logic [1:0]  aw_response [2];
  logic        aw_write_ptr;
  logic        aw_read_ptr;
  logic [1:0]  aw_count;

  // Write data buffer
  logic [127:0] w_data [4];
  logic [15:0]  w_strobe [4];
  logic         w_last [4];
  logic [1:0]   w_write_ptr;
  logic [1:0]   w_read_ptr;
  logic [2:0]   w_count;

  // Write response buffer
  logic [1:0] b_id [2];
  logic [1:0] b_response [2];
  logic       b_write_ptr;
  logic       b_read_ptr;
  logic [1:0] b_count;

  // Head burst of the write engine
  logic [7:0]  write_beat;
  logic [10:0] write_line;
  logic        write_last;
  logic        write_wlast_error;

  // Read address buffer, bursts not yet fully issued
  logic [1:0]  ar_id [4];
  logic [10:0] ar_line [4];
  logic [7:0]  ar_length [4];
  logic [1:0]  ar_burst [4];
  logic [1:0]  ar_response [4];
  logic [1:0]  ar_write_ptr;
  logic [1:0]  ar_issue_ptr;
  logic [2:0]  ar_issue_count;
  logic [2:0]  read_outstanding;
  logic [2:0]  read_in_flight;

  // Head burst of the read issue
  logic [7:0]  read_beat;
  logic [10:0] read_line;
  logic        read_last;

  // Read return pipeline, aligned with the bank read latency
  logic [2:0] return_valid;
  logic [1:0] return_id [3];
  logic [1:0] return_response [3];
  logic [2:0] return_last;
  logic [2:0] return_bank;

  // Read data buffer
  logic [127:0] r_data [4];
  logic [1:0]   r_id [4];
  logic [1:0]   r_response [4];
  logic         r_last [4];
  logic [1:0]   r_write_ptr;
  logic [1:0]   r_read_ptr;
  logic [2:0]   r_count;

  // Bank request ownership
  logic request_waiting;
  logic request_was_read;
  logic prefer_read;

  // Channel handshakes
  logic aw_take;
  logic w_take;
  logic b_take;
  logic ar_take;
  logic r_take;

  // Ready stays low until the synchronous reset has released, because the asynchronous gating at the
  // ports opens one cycle earlier.
  assign axi_awready = rst_n && (aw_count != 2'd2);
  assign axi_wready = rst_n && (w_count != 3'd4);
  assign axi_arready = rst_n && (read_outstanding != 3'd4);
  assign axi_bvalid = (b_count != 2'd0);
  assign axi_rvalid = (r_count != 3'd0);

  assign aw_take = axi_awvalid && axi_awready;
  assign w_take = axi_wvalid && axi_wready;
  assign b_take = axi_bvalid && axi_bready;
  assign ar_take = axi_arvalid && axi_arready;
  assign r_take = axi_rvalid && axi_rready;

  assign axi_bid = b_id[b_read_ptr];
  assign axi_bresp = b_response[b_read_ptr];

  assign axi_rdata = r_data[r_read_ptr];
  assign axi_rid = r_id[r_read_ptr];
  assign axi_rresp = r_response[r_read_ptr];
  assign axi_rlast = r_last[r_read_ptr];

  // Write beat at the head
  logic        write_wlast_wrong;
  logic [1:0]  write_beat_response;
  logic        write_ready;
  logic        write_access;
  logic        write_use;

  always_comb begin
    write_wlast_wrong = (w_last[w_read_ptr] != write_last);

    write_beat_response = aw_response[aw_read_ptr];
    if (write_beat_response == RESP_OKAY && (write_wlast_error || write_wlast_wrong)) begin
      write_beat_response = RESP_SLVERR;
    end

    // The last beat waits while the response buffer is full, even if a response leaves on this edge
    write_ready = (aw_count != 2'd0) && (w_count != 3'd0) && (!write_last || b_count != 2'd2);
    write_access = write_ready && (write_beat_response == RESP_OKAY);
  end

  // Read beat at the issue head
  logic        read_ready;
  logic        read_access;
  logic        read_issue;

  always_comb begin
    read_ready = (ar_issue_count != 3'd0) && (read_in_flight != 3'd4);
    read_access = read_ready && (ar_response[ar_issue_ptr] == RESP_OKAY);
  end

  // Bank request, held on one source until granted
  logic choose_read;

  always_comb begin
    if (request_waiting) begin
      choose_read = request_was_read;
    end else if (read_access && write_access) begin
      choose_read = prefer_read;
    end else begin
      choose_read = read_access;
    end
  end

  assign bank_req_valid = rst_n && (read_access || write_access);
  assign bank_req_write = !choose_read;
  assign bank_req_line = choose_read ? read_line : write_line;
  assign bank_req_data = w_data[w_read_ptr];
  assign bank_req_be = w_strobe[w_read_ptr];

  assign write_use = write_ready && (!write_access || (!choose_read && bank_req_grant));
  assign read_issue = read_ready && (!read_access || (choose_read && bank_req_grant));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_waiting <= 1'b0;
      request_was_read <= 1'b0;
      prefer_read <= 1'b0;
    end else begin
      request_waiting <= bank_req_valid && !bank_req_grant;
      request_was_read <= choose_read;
      if (bank_req_valid && bank_req_grant) begin
        prefer_read <= !choose_read;
      end
    end
  end

  // Write address buffer
  always_ff @(posedge clk) begin
    if (aw_take) begin
      aw_id[aw_write_ptr] <= axi_awid;
      aw_line[aw_write_ptr] <= axi_awaddr[14:4];
      aw_length[aw_write_ptr] <= axi_awlen;
      aw_burst[aw_write_ptr] <= axi_awburst;
      aw_response[aw_write_ptr] <= burst_response(axi_awaddr[15], axi_awaddr[11:0], axi_awlen, axi_awsize, axi_awburst);
    end
  end

  logic write_burst_done;

  assign write_burst_done = write_use && write_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_write_ptr <= 1'b0;
      aw_read_ptr <= 1'b0;
      aw_count <= 2'd0;
    end else begin
      if (aw_take) begin
        aw_write_ptr <= !aw_write_ptr;
      end
      if (write_burst_done) begin
        aw_read_ptr <= !aw_read_ptr;
      end
      aw_count <= aw_count + {1'b0, aw_take} - {1'b0, write_burst_done};
    end
  end

  // Write data buffer
  always_ff @(posedge clk) begin
    if (w_take) begin
      w_data[w_write_ptr] <= axi_wdata;
      w_strobe[w_write_ptr] <= axi_wstrb;
      w_last[w_write_ptr] <= axi_wlast;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_write_ptr <= 2'd0;
      w_read_ptr <= 2'd0;
      w_count <= 3'd0;
    end else begin
      if (w_take) begin
        w_write_ptr <= w_write_ptr + 2'd1;
      end
      if (write_use) begin
        w_read_ptr <= w_read_ptr + 2'd1;
      end
      w_count <= w_count + {2'd0, w_take} - {2'd0, write_use};
    end
  end

  // Head burst progress
  // The line and last flag of the head beat are held in registers, so that the bank request leaves with
  // little logic behind it. Both outcomes of the grant are prepared, and the grant picks one at the end,
  // because it arrives late from the bank arbiter.
  logic [10:0] write_line_used;
  logic        write_last_used;
  logic [10:0] write_line_held;
  logic        write_last_held;

  always_comb begin
    if (!write_last) begin
      write_line_used = next_line(write_line, aw_burst[aw_read_ptr], aw_length[aw_read_ptr][1]);
      write_last_used = (write_beat + 8'd1 == aw_length[aw_read_ptr]);
    end else if (aw_count == 2'd2) begin
      write_line_used = aw_line[!aw_read_ptr];
      write_last_used = (aw_length[!aw_read_ptr] == 8'd0);
    end else begin
      write_line_used = axi_awaddr[14:4];
      write_last_used = (axi_awlen == 8'd0);
    end

    if (aw_count == 2'd0) begin
      write_line_held = axi_awaddr[14:4];
      write_last_held = (axi_awlen == 8'd0);
    end else begin
      write_line_held = write_line;
      write_last_held = write_last;
    end
  end

  always_ff @(posedge clk) begin
    write_line <= write_use ? write_line_used : write_line_held;
    write_last <= write_use ? write_last_used : write_last_held;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_beat <= 8'd0;
      write_wlast_error <= 1'b0;
    end else if (write_burst_done) begin
      write_beat <= 8'd0;
      write_wlast_error <= 1'b0;
    end else if (write_use) begin
      write_beat <= write_beat + 8'd1;
      write_wlast_error <= write_wlast_error || write_wlast_wrong;
    end
  end

  // Write response buffer
  always_ff @(posedge clk) begin
    if (write_burst_done) begin
      b_id[b_write_ptr] <= aw_id[aw_read_ptr];
      b_response[b_write_ptr] <= write_beat_response;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_write_ptr <= 1'b0;
      b_read_ptr <= 1'b0;
      b_count <= 2'd0;
    end else begin
      if (write_burst_done) begin
        b_write_ptr <= !b_write_ptr;
      end
      if (b_take) begin
        b_read_ptr <= !b_read_ptr;
      end
      b_count <= b_count + {1'b0, write_burst_done} - {1'b0, b_take};
    end
  end

  // Read address buffer
  always_ff @(posedge clk) begin
    if (ar_take) begin
      ar_id[ar_write_ptr] <= axi_arid;
      ar_line[ar_write_ptr] <= axi_araddr[14:4];
      ar_length[ar_write_ptr] <= axi_arlen;
      ar_burst[ar_write_ptr] <= axi_arburst;
      ar_response[ar_write_ptr] <= burst_response(axi_araddr[15], axi_araddr[11:0], axi_arlen, axi_arsize, axi_arburst);
    end
  end

  logic read_burst_issued;
  logic read_burst_done;

  assign read_burst_issued = read_issue && read_last;
  assign read_burst_done = r_take && axi_rlast;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_write_ptr <= 2'd0;
      ar_issue_ptr <= 2'd0;
      ar_issue_count <= 3'd0;
      read_outstanding <= 3'd0;
      read_in_flight <= 3'd0;
    end else begin
      if (ar_take) begin
        ar_write_ptr <= ar_write_ptr + 2'd1;
      end
      if (read_burst_issued) begin
        ar_issue_ptr <= ar_issue_ptr + 2'd1;
      end
      ar_issue_count <= ar_issue_count + {2'd0, ar_take} - {2'd0, read_burst_issued};
      read_outstanding <= read_outstanding + {2'd0, ar_take} - {2'd0, read_burst_done};
      read_in_flight <= read_in_flight + {2'd0, read_issue} - {2'd0, r_take};
    end
  end

  // Issue head progress, prepared for both outcomes of the grant as on the write side
  logic [10:0] read_line_issued;
  logic        read_last_issued;
  logic [10:0] read_line_held;
  logic        read_last_held;

  always_comb begin
    if (!read_last) begin
      read_line_issued = next_line(read_line, ar_burst[ar_issue_ptr], ar_length[ar_issue_ptr][1]);
      read_last_issued = (read_beat + 8'd1 == ar_length[ar_issue_ptr]);
    end else if (ar_issue_count > 3'd1) begin
      read_line_issued = ar_line[ar_issue_ptr + 2'd1];
      read_last_issued = (ar_length[ar_issue_ptr + 2'd1] == 8'd0);
    end else begin
      read_line_issued = axi_araddr[14:4];
      read_last_issued = (axi_arlen == 8'd0);
    end

    if (ar_issue_count == 3'd0) begin
      read_line_held = axi_araddr[14:4];
      read_last_held = (axi_arlen == 8'd0);
    end else begin
      read_line_held = read_line;
      read_last_held = read_last;
    end
  end

  always_ff @(posedge clk) begin
    read_line <= read_issue ? read_line_issued : read_line_held;
    read_last <= read_issue ? read_last_issued : read_last_held;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_beat <= 8'd0;
    end else if (read_burst_issued) begin
      read_beat <= 8'd0;
    end else if (read_issue) begin
      read_beat <= read_beat + 8'd1;
    end
  end

  // Return pipeline
  always_ff @(posedge clk) begin
    return_id[0] <= ar_id[ar_issue_ptr];
    return_response[0] <= ar_response[ar_issue_ptr];
    return_last[0] <= read_last;
    return_bank[0] <= read_access;
    for (int stage = 1; stage < 3; stage++) begin
      return_id[stage] <= return_id[stage-1];
      return_response[stage] <= return_response[stage-1];
      return_last[stage] <= return_last[stage-1];
      return_bank[stage] <= return_bank[stage-1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid <= 3'd0;
    end else begin
      return_valid <= {return_valid[1:0], read_issue};
    end
  end

  // Read data buffer
  logic r_push;

  assign r_push = return_valid[2];

  always_ff @(posedge clk) begin
    if (r_push) begin
      r_data[r_write_ptr] <= return_bank[2] ? bank_rdata : 128'd0;
      r_id[r_write_ptr] <= return_id[2];
      r_response[r_write_ptr] <= return_response[2];
      r_last[r_write_ptr] <= return_last[2];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_write_ptr <= 2'd0;
      r_read_ptr <= 2'd0;
      r_count <= 3'd0;
    end else begin
      if (r_push) begin
        r_write_ptr <= r_write_ptr + 2'd1;
      end
      if (r_take) begin
        r_read_ptr <= r_read_ptr + 2'd1;
      end
      r_count <= r_count + {2'd0, r_push} - {2'd0, r_take};
    end
  end

  // Bank data must arrive with the beat that asked for it
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) return_valid[2] && return_bank[2] |-> bank_rdata_valid);

endmodule

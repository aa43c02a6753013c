// Read tracker: splits each pending read into completions and hands them to the header store.
// The head of the pending store is loaded into a free entry. One cycle after an entry
// changes, it registers the length and last flag of its next completion, and from then on
// it waits only for its write fence. Each cycle a rotating grant picks one eligible entry,
// registers its completion for the header store and steps the entry to its next completion.
module read_tracker #(
  parameter int TRACKER_ENTRIES = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        head_valid,
  input  logic [63:0] head_desc,
  output logic        head_pop,
  input  logic [3:0]  received,
  input  logic [3:0]  committed,
  input  logic        max_payload_256,
  input  logic        np_drop_nph,
  input  logic        np_drop_npd,
  output logic        hdr_push,
  output logic [95:0] hdr_desc,
  input  logic        hdr_room,
  output logic        dll_credit_nph,
  output logic        dll_credit_npd
);

  localparam int N = TRACKER_ENTRIES;

  function automatic logic [N-1:0] prefix_or(input logic [N-1:0] value);
    logic [N-1:0] result;
    result = value;
    for (int shift = 1; shift < N; shift = shift * 2) begin
      result = result | (result << shift);
    end
    return result;
  endfunction

  // entry table
  logic          entry_valid [N];
  logic          entry_ready [N];
  logic          entry_passed [N];
  logic [15:0]   entry_requester [N];
  logic [7:0]    entry_tag [N];
  logic [2:0]    entry_class [N];
  logic [1:0]    entry_attr [N];
  logic          entry_unsupported [N];
  logic [3:0]    entry_stamp [N];
  logic [14:0]   entry_address [N];
  logic [12:0]   entry_remaining [N];
  logic [8:0]    entry_length [N];
  logic [6:0]    entry_dwords [N];
  logic          entry_last [N];

  // descriptor fields at the head
  logic [15:0] head_requester;
  logic [7:0]  head_tag;
  logic [2:0]  head_class;
  logic [1:0]  head_attr;
  logic [14:0] head_address;
  logic [12:0] head_byte_count;
  logic        head_unsupported;
  logic [3:0]  head_stamp;
  logic        head_carries_data;

  assign head_requester = head_desc[15:0];
  assign head_tag = head_desc[23:16];
  assign head_class = head_desc[26:24];
  assign head_attr = head_desc[28:27];
  assign head_address = head_desc[43:29];
  assign head_byte_count = head_desc[56:44];
  assign head_unsupported = head_desc[57];
  assign head_stamp = head_desc[61:58];
  assign head_carries_data = head_desc[62];

  // entry load into the lowest free entry
  logic [N-1:0] free;
  logic [N-1:0] free_prefix;
  logic [N-1:0] load;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      free[i] = !entry_valid[i];
    end
  end

  assign free_prefix = prefix_or(free);
  assign head_pop = head_valid && free_prefix[N-1];
  assign load = (free & ~(free_prefix << 1)) & {N{head_pop}};

  // write fence window
  logic [3:0]   fence_window;
  logic [3:0]   fence_distance [N];
  logic [N-1:0] fence_wait;

  assign fence_window = received - committed;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      fence_distance[i] = entry_stamp[i] - committed;
      fence_wait[i] = fence_distance[i] != 4'd0 && fence_distance[i] <= fence_window;
    end
  end

  // next completion of each entry
  logic [8:0]  payload_limit;
  logic [8:0]  span [N];
  logic        split_last [N];
  logic [8:0]  split_length [N];
  logic [8:0]  dword_bytes [N];

  assign payload_limit = max_payload_256 ? 9'd256 : 9'd128;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      span[i] = payload_limit - 9'(entry_address[i][5:0]);
      split_last[i] = entry_remaining[i] <= 13'(span[i]);
      split_length[i] = split_last[i] ? entry_remaining[i][8:0] : span[i];
      dword_bytes[i] = split_length[i] + 9'(entry_address[i][1:0]) + 9'd3;
    end
  end

  // rotating grant
  logic [N-1:0] eligible;
  logic [N-1:0] priority_mask;
  logic [N-1:0] request;
  logic [N-1:0] masked;
  logic [N-1:0] request_prefix;
  logic [N-1:0] masked_prefix;
  logic [N-1:0] request_first;
  logic [N-1:0] masked_first;
  logic         any_masked;
  logic         any_request;
  logic [N-1:0] grant;
  logic [N-1:0] mask_after_grant;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      eligible[i] = entry_valid[i] && entry_ready[i] && entry_passed[i];
    end
  end

  // The header push is registered, so a push in flight is not yet counted by the
  // store's room signal. We grant only when no push is in flight to avoid an overflow.
  assign request = eligible & {N{hdr_room && !hdr_push}};
  assign masked = request & priority_mask;
  assign request_prefix = prefix_or(request);
  assign masked_prefix = prefix_or(masked);
  assign request_first = request & ~(request_prefix << 1);
  assign masked_first = masked & ~(masked_prefix << 1);
  assign any_masked = masked_prefix[N-1];
  assign any_request = request_prefix[N-1];
  assign grant = any_masked ? masked_first : request_first;
  assign mask_after_grant = any_masked ? (masked_prefix & ~masked_first) : (request_prefix & ~request_first);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_mask <= '0;
    end else if (any_request) begin
      priority_mask <= mask_after_grant;
    end
  end

  // completion of the granted entry
  logic [71:0] selected;

  always_comb begin
    selected = '0;
    for (int i = 0; i < N; i++) begin
      selected = selected | ({72{grant[i]}} & {
        entry_last[i],
        4'd0,
        entry_dwords[i],
        entry_address[i],
        entry_remaining[i],
        2'd0,
        entry_unsupported[i],
        entry_attr[i],
        entry_class[i],
        entry_tag[i],
        entry_requester[i]
      });
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hdr_push <= 1'b0;
    end else begin
      hdr_push <= any_request;
    end
  end

  logic [71:0] completion;

  always_ff @(posedge clk) begin
    completion <= selected;
  end

  assign hdr_desc = {24'd0, completion};

  // entry control
  always_ff @(posedge clk) begin
    for (int i = 0; i < N; i++) begin
      if (!rst_n) begin
        entry_valid[i] <= 1'b0;
        entry_ready[i] <= 1'b0;
        entry_passed[i] <= 1'b0;
      end else if (load[i]) begin
        entry_valid[i] <= 1'b1;
        entry_ready[i] <= 1'b0;
        entry_passed[i] <= 1'b0;
      end else if (grant[i]) begin
        entry_valid[i] <= !entry_last[i];
        entry_ready[i] <= 1'b0;
        entry_passed[i] <= !entry_last[i];
      end else begin
        entry_ready[i] <= entry_valid[i];
        entry_passed[i] <= entry_valid[i] && (entry_passed[i] || !fence_wait[i]);
      end
    end
  end

  // entry data
  always_ff @(posedge clk) begin
    for (int i = 0; i < N; i++) begin
      if (load[i]) begin
        entry_requester[i] <= head_requester;
        entry_tag[i] <= head_tag;
        entry_class[i] <= head_class;
        entry_attr[i] <= head_attr;
        entry_unsupported[i] <= head_unsupported;
        entry_stamp[i] <= head_stamp;
        entry_address[i] <= head_address;
        entry_remaining[i] <= head_byte_count;
      end else if (grant[i]) begin
        entry_address[i] <= entry_address[i] + 15'(entry_length[i]);
        entry_remaining[i] <= entry_remaining[i] - 13'(entry_length[i]);
      end
      if (!entry_ready[i]) begin
        if (entry_unsupported[i]) begin
          entry_length[i] <= 9'd0;
          entry_dwords[i] <= 7'd0;
          entry_last[i] <= 1'b1;
        end else begin
          entry_length[i] <= split_length[i];
          entry_dwords[i] <= dword_bytes[i][8:2];
          entry_last[i] <= split_last[i];
        end
      end
    end
  end

  // A pop and a decoder drop can meet in one cycle, so drops wait in a count.
  logic [8:0] backlog_nph;
  logic [8:0] backlog_npd;
  logic       pop_npd;
  logic       send_nph;
  logic       send_npd;

  assign pop_npd = head_pop && head_carries_data;
  assign send_nph = head_pop || np_drop_nph || backlog_nph != 9'd0;
  assign send_npd = pop_npd || np_drop_npd || backlog_npd != 9'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      backlog_nph <= 9'd0;
      backlog_npd <= 9'd0;
      dll_credit_nph <= 1'b0;
      dll_credit_npd <= 1'b0;
    end else begin
      backlog_nph <= backlog_nph + 9'(head_pop) + 9'(np_drop_nph) - 9'(send_nph);
      backlog_npd <= backlog_npd + 9'(pop_npd) + 9'(np_drop_npd) - 9'(send_npd);
      dll_credit_nph <= send_nph;
      dll_credit_npd <= send_npd;
    end
  end

  // one grant, only into a store with room, and descriptors in the pending store format
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $onehot0(grant));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) any_request |-> hdr_room);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) head_valid |-> !head_desc[63]);

endmodule

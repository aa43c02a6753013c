// Link-layer framer of the x4 receive path. We cut each deskewed word into four slots, the lane-3 symbol of one
// symbol time followed by lanes 0 to 2 of the next, so that every TLP DW and LCRC lies whole in one slot and a
// packet starts in the slot whose second symbol is STP or SDP. A slot walk follows packets across words, the LCRC
// is checked as a residue built from per-slot partial CRCs, and TLP DWs are realigned so that header DW0 leaves in
// DW0 of the sop beat. The eop beat carries the verdict and the sequence report, and a beat queue absorbs the
// cycles in which a TLP end gives two beats. A non-posted request that finds no header credit left is turned
// into a receiver overflow as it enters the output register.
module tlp_framer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [143:0] frame_word,
  input  logic         frame_word_valid,
  input  logic         link_aligned,
  input  logic         max_payload_256,
  input  logic         credit_nph,
  output logic         tlp_valid,
  output logic         tlp_sop,
  output logic         tlp_eop,
  output logic [127:0] tlp_data,
  output logic [3:0]   tlp_keep,
  output logic [2:0]   tlp_status,
  output logic         tlp_overrun,
  output logic         dll_seq_valid,
  output logic [11:0]  dll_seq_num,
  output logic [2:0]   dll_seq_status,
  output logic         dll_dllp_valid,
  output logic [31:0]  dll_dllp_data,
  output logic         count_bad_lcrc,
  output logic         count_duplicate,
  output logic         count_out_of_sequence,
  output logic         count_nullified,
  output logic         count_malformed,
  output logic         count_poisoned,
  output logic         count_framing,
  output logic         count_bad_dllp,
  output logic         count_bad_dllp_pair,
  output logic         count_dllp_overflow,
  output logic         count_np_overrun
);

  // Symbols
  localparam logic [8:0] SYM_STP = 9'h1FB;
  localparam logic [8:0] SYM_SDP = 9'h15C;
  localparam logic [8:0] SYM_END = 9'h1FD;
  localparam logic [8:0] SYM_EDB = 9'h1FE;

  // Header, payload, digest and LCRC of the largest TLP
  localparam logic [10:0] MAX_TLP_DWS = 11'd1030;

  localparam logic [1:0] WALK_IDLE = 2'd0;
  localparam logic [1:0] WALK_TLP = 2'd1;
  localparam logic [1:0] WALK_DLLP = 2'd2;

  localparam logic [1:0] END_NONE = 2'd0;
  localparam logic [1:0] END_GOOD = 2'd1;
  localparam logic [1:0] END_NULLIFIED = 2'd2;
  localparam logic [1:0] END_ABORT = 2'd3;

  localparam logic [2:0] STATUS_ACCEPTED = 3'd0;
  localparam logic [2:0] STATUS_DUPLICATE = 3'd1;
  localparam logic [2:0] STATUS_OUT_OF_SEQUENCE = 3'd2;
  localparam logic [2:0] STATUS_BAD_LCRC = 3'd3;
  localparam logic [2:0] STATUS_NULLIFIED = 3'd4;
  localparam logic [2:0] STATUS_MALFORMED = 3'd5;
  localparam logic [2:0] STATUS_POISONED = 3'd6;
  localparam logic [2:0] STATUS_FRAMING = 3'd7;

  // LCRC arithmetic
  // The LCRC follows the PCI Express Base Specification, Revision 2.1, section 3.5.2.1 (LCRC and Sequence Number
  // Rules): polynomial 04C11DB7h, seed FFFFFFFFh, bit 0 of each byte first, and the remainder complemented and
  // bit-reversed per byte. We check it as a residue. Running the register on through a good LCRC leaves the
  // constant of residue_after(0), and through an inverted (nullified) LCRC leaves zero.
  localparam logic [31:0] LCRC_POLY = 32'h04C1_1DB7;

  typedef logic [31:0][31:0] matrix_t;

  function automatic logic [31:0] lcrc_feed(input logic [31:0] state, input logic [31:0] dw);
    logic [31:0] next;
    logic        feedback;
    next = state;
    for (int n = 0; n < 4; n++) begin
      for (int i = 0; i < 8; i++) begin
        feedback = next[31] ^ dw[24-8*n+i];
        next = {next[30:0], 1'b0} ^ (feedback ? LCRC_POLY : 32'h0);
      end
    end
    return next;
  endfunction

  function automatic matrix_t data_matrix(input int zero_dws);
    matrix_t     matrix;
    logic [31:0] column;
    for (int b = 0; b < 32; b++) begin
      column = lcrc_feed(32'h0, 32'h1 << b);
      for (int z = 0; z < zero_dws; z++) begin
        column = lcrc_feed(column, 32'h0);
      end
      for (int o = 0; o < 32; o++) begin
        matrix[o][b] = column[o];
      end
    end
    return matrix;
  endfunction

  function automatic matrix_t state_matrix(input int dws);
    matrix_t     matrix;
    logic [31:0] column;
    for (int b = 0; b < 32; b++) begin
      column = 32'h1 << b;
      for (int d = 0; d < dws; d++) begin
        column = lcrc_feed(column, 32'h0);
      end
      for (int o = 0; o < 32; o++) begin
        matrix[o][b] = column[o];
      end
    end
    return matrix;
  endfunction

  function automatic logic [31:0] apply_matrix(input matrix_t matrix, input logic [31:0] vector);
    logic [31:0] result;
    for (int o = 0; o < 32; o++) begin
      result[o] = ^(matrix[o] & vector);
    end
    return result;
  endfunction

  function automatic logic [31:0] residue_after(input int zero_dws);
    logic [31:0] value;
    value = lcrc_feed(32'hFFFF_FFFF, 32'h0);
    for (int z = 0; z < zero_dws; z++) begin
      value = lcrc_feed(value, 32'h0);
    end
    return value;
  endfunction

  // The start slot enters the CRC from a zero register with STP and the symbol before it zeroed. XORing this
  // word into it stands for the seed FFFFFFFFh, stepped back over those two zero bytes and put in wire order.
  function automatic logic [31:0] start_seed();
    logic [31:0] value;
    logic [31:0] wire_order;
    value = 32'hFFFF_FFFF;
    for (int i = 0; i < 16; i++) begin
      if (value[0]) begin
        value = ((value ^ LCRC_POLY) >> 1) | 32'h8000_0000;
      end else begin
        value = value >> 1;
      end
    end
    for (int n = 0; n < 4; n++) begin
      for (int i = 0; i < 8; i++) begin
        wire_order[24-8*n+i] = value[31-8*n-i];
      end
    end
    return wire_order;
  endfunction

  // Slot j is followed by 3 - j slots in its word
  localparam logic [3:0][31:0][31:0] SLOT_MATRIX = {data_matrix(0), data_matrix(1), data_matrix(2), data_matrix(3)};
  localparam matrix_t WORD_MATRIX = state_matrix(4);
  localparam logic [3:0][31:0] GOOD_RESIDUE = {residue_after(3), residue_after(2), residue_after(1), residue_after(0)};
  localparam logic [31:0] START_SEED = start_seed();

  // Header fields
  function automatic logic [10:0] expected_dws(input logic [1:0] format, input logic [9:0] length);
    logic [10:0] payload;
    payload = (length == 10'd0) ? 11'd1024 : {1'b0, length};
    if (!format[1]) begin
      payload = 11'd0;
    end
    return (format[0] ? 11'd4 : 11'd3) + payload;
  endfunction

  function automatic logic known_type(input logic [7:0] fmt_type);
    logic known;
    casez (fmt_type)
      8'b0??_00000: known = 1'b1;
      8'b00?_00001: known = 1'b1;
      8'b0?0_00010: known = 1'b1;
      8'b0?0_0010?: known = 1'b1;
      8'b0?1_100??: known = 1'b1;
      8'b0?1_1010?: known = 1'b1;
      8'b0?0_0101?: known = 1'b1;
      default: known = 1'b0;
    endcase
    return known;
  endfunction

  // Requests that take a non-posted credit, AtomicOps included although they are malformed here
  function automatic logic non_posted_type(input logic [7:0] fmt_type);
    logic request;
    casez (fmt_type)
      8'b00?_00000: request = 1'b1;
      8'b00?_00001: request = 1'b1;
      8'b0?0_00010: request = 1'b1;
      8'b0?0_0010?: request = 1'b1;
      8'b01?_01100: request = 1'b1;
      8'b01?_01101: request = 1'b1;
      8'b01?_01110: request = 1'b1;
      default: request = 1'b0;
    endcase
    return request;
  endfunction

  // DW count after a one-hot step, from zero for a TLP that started in this word
  function automatic logic [10:0] step_count(input logic fresh, input logic [4:0] steps, input logic [10:0] plus [5]);
    logic [10:0] count;
    count = 11'd0;
    for (int k = 0; k < 5; k++) begin
      if (steps[k]) begin
        count = count | (fresh ? 11'(k) : plus[k]);
      end
    end
    return count;
  endfunction

  // Input register
  logic         word_valid;
  logic         word_aligned;
  logic [143:0] word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_aligned <= 1'b0;
    end else begin
      word_valid <= frame_word_valid & link_aligned;
      word_aligned <= link_aligned;
    end
  end

  always_ff @(posedge clk) begin
    word <= frame_word;
  end

  // Slot walk
  logic [1:0]   walk_state;
  logic [10:0]  walk_count;
  logic [11:0]  walk_seq;
  logic [15:0]  dllp_head;
  logic [8:0]   last_symbol;
  logic [152:0] symbols;
  logic         link_drop;
  logic [3:0]   count_at_max;
  logic [3:0]   count_short;
  logic [10:0]  count_plus [5];

  logic [1:0]   next_state;
  logic [10:0]  next_count;
  logic [11:0]  next_seq;
  logic [15:0]  next_head;
  logic [3:0]   walk_own;
  logic [3:0]   walk_own_second;
  logic [3:0]   walk_lcrc;
  logic [4:0]   walk_steps [4];
  logic [3:0]   walk_fresh;
  logic         walk_start;
  logic [1:0]   walk_start_slot;
  logic         walk_start_second;
  logic [11:0]  walk_start_seq;
  logic [1:0]   walk_first_end;
  logic         walk_second_abort;
  logic         walk_framing;
  logic [1:0]   walk_dllp_valid;
  logic [47:0]  walk_dllp [2];

  assign symbols = {word, last_symbol};
  assign link_drop = !word_aligned && (walk_state != WALK_IDLE);

  // Limits and sums of the open TLP's count are formed ahead, so that the walk only shifts a one-hot step
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      count_at_max[k] = (walk_count == MAX_TLP_DWS - 11'(k));
      count_short[k] = (walk_count < 11'(3 - k));
    end
    for (int k = 0; k < 5; k++) begin
      count_plus[k] = walk_count + 11'(k);
    end
  end

  always_comb begin : walk
    logic [8:0] lead [4];
    logic [8:0] tail;
    logic       ignore;
    logic       tlp_taken;
    logic       current_second;
    logic       fresh;
    logic [4:0] steps;
    logic       start_symbol;
    logic       data_k;
    logic       terminator;
    logic       at_max;
    logic       too_short;

    next_state = walk_state;
    next_seq = walk_seq;
    next_head = dllp_head;
    walk_own = 4'b0;
    walk_own_second = 4'b0;
    walk_lcrc = 4'b0;
    walk_fresh = 4'b0;
    walk_start = 1'b0;
    walk_start_slot = 2'd0;
    walk_start_second = 1'b0;
    walk_start_seq = walk_seq;
    walk_first_end = END_NONE;
    walk_second_abort = 1'b0;
    walk_framing = 1'b0;
    walk_dllp_valid = 2'b0;
    walk_dllp[0] = 48'h0;
    walk_dllp[1] = 48'h0;
    ignore = !word_valid;
    tlp_taken = (walk_state == WALK_TLP);
    current_second = 1'b0;
    fresh = 1'b0;
    steps = 5'b00001;

    for (int j = 0; j < 4; j++) begin
      for (int i = 0; i < 4; i++) begin
        lead[i] = symbols[9*(4*j+i) +: 9];
      end
      tail = symbols[9*(4*j+4) +: 9];
      walk_steps[j] = steps;
      walk_fresh[j] = fresh;
      start_symbol = (lead[1] == SYM_STP) || (lead[1] == SYM_SDP);
      data_k = lead[0][8] | lead[1][8] | lead[2][8] | lead[3][8];
      terminator = (tail == SYM_END) || (tail == SYM_EDB);
      at_max = !fresh && |(steps[3:0] & count_at_max);
      too_short = fresh ? |steps[2:0] : |(steps[3:0] & count_short);

      if (ignore) begin
        // rest of word skipped
      end else if (start_symbol) begin
        // A start symbol inside an open packet ends that packet and is dropped itself
        if (next_state == WALK_TLP) begin
          if (current_second) begin
            walk_second_abort = 1'b1;
          end else begin
            walk_first_end = END_ABORT;
          end
          walk_framing = 1'b1;
          ignore = 1'b1;
          next_state = WALK_IDLE;
        end else if (next_state == WALK_DLLP || lead[2][8] || lead[3][8]) begin
          walk_framing = 1'b1;
          ignore = 1'b1;
          next_state = WALK_IDLE;
        end else if (lead[1] == SYM_STP) begin
          walk_start = 1'b1;
          walk_start_slot = 2'(j);
          walk_start_second = tlp_taken;
          current_second = tlp_taken;
          tlp_taken = 1'b1;
          walk_start_seq = {lead[2][3:0], lead[3][7:0]};
          next_seq = {lead[2][3:0], lead[3][7:0]};
          fresh = 1'b1;
          steps = 5'b00001;
          next_state = WALK_TLP;
        end else begin
          next_head = {lead[2][7:0], lead[3][7:0]};
          next_state = WALK_DLLP;
        end
      end else if (next_state == WALK_TLP) begin
        // An END before three DWs cannot close a TLP, so a TLP never ends in the word where it started
        if (data_k || at_max || (terminator && too_short)) begin
          if (current_second) begin
            walk_second_abort = 1'b1;
          end else begin
            walk_first_end = END_ABORT;
          end
          walk_framing = 1'b1;
          ignore = 1'b1;
          next_state = WALK_IDLE;
        end else begin
          walk_own[j] = !current_second;
          walk_own_second[j] = current_second;
          steps = {steps[3:0], 1'b0};
          if (terminator) begin
            walk_lcrc[j] = 1'b1;
            walk_first_end = (tail == SYM_END) ? END_GOOD : END_NULLIFIED;
            next_state = WALK_IDLE;
          end
        end
      end else if (next_state == WALK_DLLP) begin
        if (data_k || tail != SYM_END) begin
          walk_framing = 1'b1;
          ignore = 1'b1;
        end else if (walk_dllp_valid[0]) begin
          walk_dllp_valid[1] = 1'b1;
          walk_dllp[1] = {next_head, lead[0][7:0], lead[1][7:0], lead[2][7:0], lead[3][7:0]};
        end else begin
          walk_dllp_valid[0] = 1'b1;
          walk_dllp[0] = {next_head, lead[0][7:0], lead[1][7:0], lead[2][7:0], lead[3][7:0]};
        end
        next_state = WALK_IDLE;
      end else if (lead[1][8] || lead[2][8] || lead[3][8] || tail[8]) begin
        walk_framing = 1'b1;
        ignore = 1'b1;
      end
    end
    next_count = step_count(fresh, steps, count_plus);

    // Alignment lost with a packet open
    if (link_drop) begin
      walk_first_end = (walk_state == WALK_TLP) ? END_ABORT : END_NONE;
      walk_framing = 1'b1;
      next_state = WALK_IDLE;
    end
  end

  logic         parse_valid;
  logic [31:0]  parse_dw [4];
  logic [3:0]   parse_own;
  logic [3:0]   parse_own_second;
  logic [3:0]   parse_lcrc;
  logic [10:0]  parse_index [4];
  logic         parse_first_open;
  logic         parse_start;
  logic [1:0]   parse_start_slot;
  logic         parse_start_second;
  logic [11:0]  parse_seq_first;
  logic [11:0]  parse_seq_second;
  logic [1:0]   parse_first_end;
  logic         parse_second_abort;
  logic         parse_framing;
  logic [1:0]   parse_dllp_valid;
  logic [47:0]  parse_dllp [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_state <= WALK_IDLE;
      walk_count <= 11'd0;
      last_symbol <= 9'h0;
      parse_valid <= 1'b0;
      parse_own <= 4'b0;
      parse_own_second <= 4'b0;
      parse_lcrc <= 4'b0;
      parse_first_open <= 1'b0;
      parse_start <= 1'b0;
      parse_start_second <= 1'b0;
      parse_first_end <= END_NONE;
      parse_second_abort <= 1'b0;
      parse_framing <= 1'b0;
      parse_dllp_valid <= 2'b0;
    end else begin
      walk_state <= next_state;
      walk_count <= next_count;
      parse_valid <= word_valid | link_drop;
      parse_own <= walk_own;
      parse_own_second <= walk_own_second;
      parse_lcrc <= walk_lcrc;
      parse_first_open <= (walk_state == WALK_TLP);
      parse_start <= walk_start;
      parse_start_second <= walk_start_second;
      parse_first_end <= walk_first_end;
      parse_second_abort <= walk_second_abort;
      parse_framing <= walk_framing;
      parse_dllp_valid <= walk_dllp_valid;
      if (word_valid) begin
        last_symbol <= word[143:135];
      end
    end
  end

  always_ff @(posedge clk) begin
    walk_seq <= next_seq;
    dllp_head <= next_head;
    parse_start_slot <= walk_start_slot;
    parse_seq_first <= (walk_state == WALK_TLP) ? walk_seq : walk_start_seq;
    parse_seq_second <= walk_start_seq;
    for (int j = 0; j < 4; j++) begin
      parse_dw[j] <= {symbols[9*(4*j)+:8], symbols[9*(4*j+1)+:8], symbols[9*(4*j+2)+:8], symbols[9*(4*j+3)+:8]};
      parse_index[j] <= step_count(walk_fresh[j], walk_steps[j], count_plus);
    end
    parse_dllp[0] <= walk_dllp[0];
    parse_dllp[1] <= walk_dllp[1];
  end

  // DLLP check and queue
  tlp_framer_dllp u_dllp (
    .clk                 (clk),
    .rst_n               (rst_n),
    .dllp_valid          (parse_dllp_valid),
    .dllp_first          (parse_dllp[0]),
    .dllp_second         (parse_dllp[1]),
    .dll_dllp_valid      (dll_dllp_valid),
    .dll_dllp_data       (dll_dllp_data),
    .count_bad_dllp      (count_bad_dllp),
    .count_bad_dllp_pair (count_bad_dllp_pair),
    .count_dllp_overflow (count_dllp_overflow)
  );

  // Header, DW classification and LCRC residue
  logic [31:0] header_dw0;
  logic        header_seen;
  logic [9:0]  header_addr;
  logic [31:0] crc_state;

  logic        first_present;
  logic [31:0] first_dw0;
  logic        first_seen;
  logic [9:0]  first_addr;
  logic [10:0] first_expected;
  logic [10:0] first_received;
  logic [31:0] second_dw0;
  logic        second_seen;
  logic [10:0] second_expected;
  logic [3:0]  slot_keep;
  logic [3:0]  slot_last;
  logic [31:0] first_state;
  logic [31:0] second_state;
  logic        crc_good;
  logic        crc_null;

  assign first_present = parse_first_open | (parse_start & !parse_start_second);

  always_comb begin : classify
    logic [10:0] addr_index;
    logic [31:0] crc_input;
    logic [31:0] target;
    logic        start_here;

    first_dw0 = header_dw0;
    first_seen = parse_first_open & header_seen;
    second_dw0 = 32'h0;
    second_seen = 1'b0;
    for (int j = 0; j < 4; j++) begin
      if (parse_own[j] && parse_index[j] == 11'd0) begin
        first_dw0 = parse_dw[j];
        first_seen = 1'b1;
      end
      if (parse_own_second[j] && parse_index[j] == 11'd0) begin
        second_dw0 = parse_dw[j];
        second_seen = 1'b1;
      end
    end

    // Address DW of a memory request
    addr_index = first_dw0[29] ? 11'd3 : 11'd2;
    first_addr = header_addr;
    first_received = 11'd0;
    for (int j = 0; j < 4; j++) begin
      if (parse_own[j] && parse_index[j] == addr_index) begin
        first_addr = parse_dw[j][11:2];
      end
      if (parse_lcrc[j]) begin
        first_received = parse_index[j];
      end
    end

    // Header and payload DWs are kept, digest and LCRC are not
    first_expected = expected_dws(first_dw0[30:29], first_dw0[9:0]);
    second_expected = expected_dws(second_dw0[30:29], second_dw0[9:0]);
    for (int j = 0; j < 4; j++) begin
      slot_keep[j] = (parse_own[j] && !parse_lcrc[j] && parse_index[j] < first_expected) ||
                     (parse_own_second[j] && parse_index[j] < second_expected);
      slot_last[j] = (parse_own[j] && parse_index[j] == first_expected - 11'd1) ||
                     (parse_own_second[j] && parse_index[j] == second_expected - 11'd1);
      slot_last[j] = slot_last[j] && slot_keep[j];
    end

    // The open TLP carries its register over the word, a TLP that starts here begins from zero
    first_state = parse_first_open ? apply_matrix(WORD_MATRIX, crc_state) : 32'h0;
    second_state = 32'h0;
    target = GOOD_RESIDUE[0];
    for (int j = 0; j < 4; j++) begin
      start_here = parse_start && (parse_start_slot == 2'(j));
      crc_input = start_here ? ({16'h0, parse_dw[j][15:0]} ^ START_SEED) : parse_dw[j];
      if (parse_own[j] || (start_here && !parse_start_second)) begin
        first_state = first_state ^ apply_matrix(SLOT_MATRIX[j], crc_input);
      end
      if (parse_own_second[j] || (start_here && parse_start_second)) begin
        second_state = second_state ^ apply_matrix(SLOT_MATRIX[j], crc_input);
      end
      // Slots after the LCRC enter as zero DWs and step the good residue on by 3 - j words
      if (parse_lcrc[j]) begin
        target = GOOD_RESIDUE[3-j];
      end
    end
    crc_good = (first_state == target);
    crc_null = (first_state == 32'h0);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_seen <= 1'b0;
    end else if (parse_valid) begin
      if (parse_start_second) begin
        header_seen <= second_seen;
      end else if (first_present && parse_first_end == END_NONE) begin
        header_seen <= first_seen;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (parse_valid) begin
      crc_state <= parse_start_second ? second_state : first_state;
      if (parse_start_second) begin
        header_dw0 <= second_dw0;
      end else begin
        header_dw0 <= first_dw0;
        header_addr <= first_addr;
      end
    end
  end

  // Header checks
  logic malformed;
  logic poisoned;

  always_comb begin : header_check
    logic [10:0] length_dws;
    logic [10:0] payload_limit;
    logic        memory;
    logic        wrong_length;
    logic        too_long;
    logic        crossing;

    length_dws = (first_dw0[9:0] == 10'd0) ? 11'd1024 : {1'b0, first_dw0[9:0]};
    payload_limit = max_payload_256 ? 11'd64 : 11'd32;
    memory = (first_dw0[28:25] == 4'b0000) && !first_dw0[31];
    wrong_length = first_received != (first_expected + {10'd0, first_dw0[15]});
    too_long = first_dw0[30] && (length_dws > payload_limit);
    // A TLP that ends before its address DW already fails the length check
    crossing = memory && (({1'b0, first_addr} + length_dws) > 11'd1024);
    malformed = !first_seen || !known_type(first_dw0[31:24]) || wrong_length || too_long || crossing;
    poisoned = first_dw0[14];
  end

  logic         class_valid;
  logic [31:0]  class_dw [4];
  logic [3:0]   class_keep;
  logic [3:0]   class_last;
  logic [1:0]   class_pos [4];
  logic [3:0]   class_own;
  logic [3:0]   class_own_second;
  logic         class_first_open;
  logic         class_first_present;
  logic         class_start_second;
  logic [1:0]   class_first_end;
  logic         class_second_abort;
  logic [11:0]  class_seq_first;
  logic [11:0]  class_seq_second;
  logic         class_malformed;
  logic         class_poisoned;
  logic         class_non_posted;
  logic         class_crc_good;
  logic         class_crc_null;
  logic         class_framing;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      class_valid <= 1'b0;
      class_keep <= 4'b0;
      class_last <= 4'b0;
      class_own <= 4'b0;
      class_own_second <= 4'b0;
      class_first_open <= 1'b0;
      class_first_present <= 1'b0;
      class_start_second <= 1'b0;
      class_first_end <= END_NONE;
      class_second_abort <= 1'b0;
      class_malformed <= 1'b0;
      class_poisoned <= 1'b0;
      class_non_posted <= 1'b0;
      class_crc_good <= 1'b0;
      class_crc_null <= 1'b0;
      class_framing <= 1'b0;
    end else begin
      class_valid <= parse_valid;
      class_keep <= slot_keep;
      class_last <= slot_last;
      class_own <= parse_own;
      class_own_second <= parse_own_second;
      class_first_open <= parse_first_open;
      class_first_present <= first_present;
      class_start_second <= parse_start_second;
      class_first_end <= parse_first_end;
      class_second_abort <= parse_second_abort;
      class_malformed <= malformed;
      class_poisoned <= poisoned;
      class_non_posted <= first_seen && non_posted_type(first_dw0[31:24]);
      class_crc_good <= crc_good;
      class_crc_null <= crc_null;
      class_framing <= parse_framing;
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      class_dw[j] <= parse_dw[j];
      class_pos[j] <= parse_index[j][1:0];
    end
    class_seq_first <= parse_seq_first;
    class_seq_second <= parse_seq_second;
  end

  // Sequence number
  logic [11:0] expected_seq;
  logic [1:0]  first_end;
  logic [2:0]  first_status;

  assign first_end = (class_valid && class_first_present) ? class_first_end : END_NONE;

  // A number up to 2048 behind the expected one is a duplicate, by the receiver rules in section 3.5.3.1 of the
  // same specification
  always_comb begin : sequence_check
    logic [11:0] behind;
    behind = expected_seq - class_seq_first;
    if (first_end == END_ABORT) begin
      first_status = STATUS_FRAMING;
    end else if (first_end == END_NULLIFIED) begin
      first_status = class_crc_null ? STATUS_NULLIFIED : STATUS_BAD_LCRC;
    end else if (!class_crc_good) begin
      first_status = STATUS_BAD_LCRC;
    end else if (behind != 12'd0) begin
      first_status = (behind <= 12'd2048) ? STATUS_DUPLICATE : STATUS_OUT_OF_SEQUENCE;
    end else if (class_malformed) begin
      first_status = STATUS_MALFORMED;
    end else if (class_poisoned) begin
      first_status = STATUS_POISONED;
    end else begin
      first_status = STATUS_ACCEPTED;
    end
  end

  // Realignment
  logic [31:0] hold_data [4];
  logic [3:0]  hold_keep;
  logic        hold_last;

  logic [31:0] beat1_data [4];
  logic [3:0]  beat1_keep;
  logic [31:0] beat2_data [4];
  logic [3:0]  beat2_keep;
  logic [3:0]  second_keep;
  logic        beat2_last;
  logic        beat1_final;
  logic        beat_split;

  logic        push_a_valid;
  logic        push_a_eop;
  logic [31:0] push_a_data [4];
  logic [3:0]  push_a_keep;
  logic        push_b_valid;
  logic        push_b_second;
  logic [31:0] push_b_data [4];
  logic [3:0]  push_b_keep;

  always_comb begin : realign
    logic [3:0] first_keep;
    logic [3:0] part1;
    logic [3:0] part2;
    logic       wrapped;
    logic       use_hold;

    use_hold = class_first_open;
    wrapped = 1'b0;
    for (int j = 0; j < 4; j++) begin
      first_keep[j] = class_keep[j] && class_own[j];
      part1[j] = first_keep[j] && !wrapped;
      part2[j] = first_keep[j] && wrapped;
      if (first_keep[j] && class_pos[j] == 2'd3) begin
        wrapped = 1'b1;
      end
    end

    // Beat 1 completes the held DWs. Beat 2 takes the DWs after position 3 and those of a second TLP, whose
    // positions never meet in one word.
    for (int p = 0; p < 4; p++) begin
      beat1_data[p] = use_hold ? hold_data[p] : 32'h0;
      beat1_keep[p] = use_hold && hold_keep[p];
      beat2_data[p] = 32'h0;
      beat2_keep[p] = 1'b0;
      second_keep[p] = 1'b0;
    end
    beat2_last = 1'b0;
    beat1_final = use_hold && hold_last;
    for (int j = 0; j < 4; j++) begin
      if (part1[j]) begin
        beat1_data[class_pos[j]] = class_dw[j];
        beat1_keep[class_pos[j]] = 1'b1;
        beat1_final = beat1_final || class_last[j];
      end
      if (part2[j] || (class_keep[j] && class_own_second[j])) begin
        beat2_data[class_pos[j]] = class_dw[j];
        beat2_keep[class_pos[j]] = 1'b1;
        beat2_last = beat2_last || class_last[j];
      end
      if (class_keep[j] && class_own_second[j]) begin
        second_keep[class_pos[j]] = 1'b1;
      end
    end
    beat_split = (part2 != 4'b0);

    // Pushes in stream order. A full beat waits while it holds the last DW that the header promises, so that
    // it can leave as the eop beat.
    push_a_valid = 1'b0;
    push_a_eop = 1'b0;
    push_a_data = beat1_data;
    push_a_keep = beat1_keep;
    push_b_valid = 1'b0;
    push_b_second = 1'b0;
    push_b_data = beat2_data;
    push_b_keep = beat2_keep;
    if (first_end != END_NONE) begin
      push_a_valid = 1'b1;
      if (beat_split) begin
        push_b_valid = 1'b1;
      end else begin
        push_a_eop = 1'b1;
      end
    end else if (class_valid && class_first_present && beat1_keep == 4'b1111 && !beat1_final) begin
      push_a_valid = 1'b1;
    end
    if (class_valid && class_second_abort) begin
      push_b_valid = 1'b1;
      push_b_second = 1'b1;
      push_b_keep = second_keep;
    end
  end

  // A second TLP aborts in its own word only after a first TLP that ended there in one beat, so two pushes suffice
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                   !(class_valid && class_second_abort && (beat_split || first_end == END_NONE)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_keep <= 4'b0;
      hold_last <= 1'b0;
    end else if (class_valid) begin
      if (class_start_second && !class_second_abort) begin
        hold_keep <= second_keep;
        hold_last <= 1'b0;
      end else if (class_first_present && first_end == END_NONE) begin
        if (push_a_valid) begin
          hold_keep <= beat2_keep;
          hold_last <= beat2_last;
        end else begin
          hold_keep <= beat1_keep;
          hold_last <= beat1_final;
        end
      end else begin
        hold_keep <= 4'b0;
        hold_last <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (class_valid) begin
      if (class_start_second || push_a_valid) begin
        hold_data <= beat2_data;
      end else begin
        hold_data <= beat1_data;
      end
    end
  end

  // Beat queue, entry 0 is the output register
  localparam int QUEUE_DEPTH = 5;
  localparam int ROOM_BITS = $clog2(QUEUE_DEPTH + 1);

  logic         queue_valid [QUEUE_DEPTH];
  logic         queue_sop [QUEUE_DEPTH];
  logic         queue_eop [QUEUE_DEPTH];
  logic         queue_non_posted [QUEUE_DEPTH];
  logic [3:0]   queue_keep [QUEUE_DEPTH];
  logic [2:0]   queue_status [QUEUE_DEPTH];
  logic [11:0]  queue_seq [QUEUE_DEPTH];
  logic [127:0] queue_data [QUEUE_DEPTH];
  logic         queue_overrun;

  logic         lost;
  logic         delivered;
  logic         advance;
  logic [ROOM_BITS-1:0] remaining;
  logic [ROOM_BITS-1:0] slot_a;
  logic [ROOM_BITS-1:0] slot_b;
  logic         drop_a;
  logic         accept_a;
  logic         accept_b;
  logic [2:0]   final_status;
  logic         lost_report;
  logic         entry_a_sop;
  logic [2:0]   entry_a_status;
  logic [11:0]  entry_a_seq;
  logic         entry_a_non_posted;
  logic         entry_b_sop;
  logic [2:0]   entry_b_status;
  logic [11:0]  entry_b_seq;
  logic         entry_b_non_posted;
  logic [127:0] entry_a_data;
  logic [127:0] entry_b_data;

  // A data beat needs a second free entry, so that the eop beat of its TLP always finds room. A TLP that loses a
  // data beat drops the rest of its data and is reported as a framing error, so the link partner replays it.
  // The abort report of a second TLP in the same word can still find the queue full, and is then dropped and
  // only counted.
  always_comb begin : queue_room
    remaining = '0;
    for (int i = 1; i < QUEUE_DEPTH; i++) begin
      if (queue_valid[i]) begin
        remaining = remaining + 1'b1;
      end
    end
    drop_a = push_a_valid && !push_a_eop && (lost || remaining > ROOM_BITS'(QUEUE_DEPTH - 2));
    accept_a = push_a_valid && !drop_a;
    slot_a = remaining;
    slot_b = remaining + ROOM_BITS'(accept_a);
    accept_b = push_b_valid && (slot_b < ROOM_BITS'(QUEUE_DEPTH));
    final_status = (lost || drop_a) ? STATUS_FRAMING : first_status;

    // Accepted, malformed and poisoned TLPs move the expected number on, decided here without the status encoding
    advance = (first_end == END_GOOD) && class_crc_good && (class_seq_first == expected_seq) && !lost && !drop_a;
    lost_report = (lost || drop_a) && (first_end != END_NONE) && (first_status != STATUS_FRAMING);

    entry_a_sop = !delivered;
    entry_a_status = push_a_eop ? final_status : STATUS_ACCEPTED;
    entry_a_seq = class_seq_first;
    entry_a_non_posted = push_a_eop && class_non_posted;
    entry_b_sop = push_b_second || !(delivered || accept_a);
    entry_b_status = push_b_second ? STATUS_FRAMING : final_status;
    entry_b_seq = push_b_second ? class_seq_second : class_seq_first;
    entry_b_non_posted = !push_b_second && class_non_posted;
    entry_a_data = {push_a_data[3], push_a_data[2], push_a_data[1], push_a_data[0]};
    entry_b_data = {push_b_data[3], push_b_data[2], push_b_data[1], push_b_data[0]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expected_seq <= 12'd0;
      lost <= 1'b0;
      delivered <= 1'b0;
    end else begin
      if (first_end != END_NONE) begin
        lost <= 1'b0;
        delivered <= 1'b0;
        if (advance) begin
          expected_seq <= expected_seq + 12'd1;
        end
      end else if (drop_a) begin
        lost <= 1'b1;
      end else if (accept_a) begin
        delivered <= 1'b1;
      end
    end
  end

  // Non-posted header credits
  localparam logic [6:0] NP_HEADER_CREDITS = 7'd127;

  logic [6:0]  np_outstanding;
  logic        load_valid;
  logic        load_eop;
  logic        load_non_posted;
  logic [2:0]  load_status;
  logic        load_counted;
  logic        load_overrun;
  logic        np_taken;

  // The verdict reaches the output register from entry 1 or from either push
  always_comb begin : output_load
    load_valid = 1'b0;
    load_eop = 1'b0;
    load_non_posted = 1'b0;
    load_status = STATUS_ACCEPTED;
    if (queue_valid[1]) begin
      load_valid = 1'b1;
      load_eop = queue_eop[1];
      load_non_posted = queue_non_posted[1];
      load_status = queue_status[1];
    end else if (accept_a && slot_a == '0) begin
      load_valid = 1'b1;
      load_eop = push_a_eop;
      load_non_posted = entry_a_non_posted;
      load_status = entry_a_status;
    end else if (accept_b && slot_b == '0) begin
      load_valid = 1'b1;
      load_eop = 1'b1;
      load_non_posted = entry_b_non_posted;
      load_status = entry_b_status;
    end

    // A return pulsed in this cycle counts for the TLP reported in the next
    load_counted = load_valid && load_eop && load_non_posted &&
                   (load_status == STATUS_ACCEPTED || load_status == STATUS_MALFORMED ||
                    load_status == STATUS_POISONED);
    load_overrun = load_counted && (np_outstanding == NP_HEADER_CREDITS) && !credit_nph;
    np_taken = load_counted && !load_overrun;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      np_outstanding <= 7'd0;
    end else begin
      np_outstanding <= np_outstanding + 7'(np_taken) - 7'(credit_nph);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        queue_valid[i] <= 1'b0;
        queue_sop[i] <= 1'b0;
        queue_eop[i] <= 1'b0;
        queue_non_posted[i] <= 1'b0;
        queue_keep[i] <= 4'b0;
        queue_status[i] <= 3'd0;
        queue_seq[i] <= 12'd0;
      end
      queue_overrun <= 1'b0;
    end else begin
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        if (i < QUEUE_DEPTH - 1 && queue_valid[(i+1)%QUEUE_DEPTH]) begin
          queue_valid[i] <= 1'b1;
          queue_sop[i] <= queue_sop[(i+1)%QUEUE_DEPTH];
          queue_eop[i] <= queue_eop[(i+1)%QUEUE_DEPTH];
          queue_non_posted[i] <= queue_non_posted[(i+1)%QUEUE_DEPTH];
          queue_keep[i] <= queue_keep[(i+1)%QUEUE_DEPTH];
          queue_status[i] <= queue_status[(i+1)%QUEUE_DEPTH];
          queue_seq[i] <= queue_seq[(i+1)%QUEUE_DEPTH];
        end else if (accept_a && ROOM_BITS'(i) == slot_a) begin
          queue_valid[i] <= 1'b1;
          queue_sop[i] <= entry_a_sop;
          queue_eop[i] <= push_a_eop;
          queue_non_posted[i] <= entry_a_non_posted;
          queue_keep[i] <= push_a_keep;
          queue_status[i] <= entry_a_status;
          queue_seq[i] <= entry_a_seq;
        end else if (accept_b && ROOM_BITS'(i) == slot_b) begin
          queue_valid[i] <= 1'b1;
          queue_sop[i] <= entry_b_sop;
          queue_eop[i] <= 1'b1;
          queue_non_posted[i] <= entry_b_non_posted;
          queue_keep[i] <= push_b_keep;
          queue_status[i] <= entry_b_status;
          queue_seq[i] <= entry_b_seq;
        end else begin
          queue_valid[i] <= 1'b0;
        end
      end

      // Receiver overflow, reported with the malformed code
      queue_overrun <= load_overrun;
      if (load_overrun) begin
        queue_status[0] <= STATUS_MALFORMED;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (i < QUEUE_DEPTH - 1 && queue_valid[(i+1)%QUEUE_DEPTH]) begin
        queue_data[i] <= queue_data[(i+1)%QUEUE_DEPTH];
      end else if (accept_a && ROOM_BITS'(i) == slot_a) begin
        queue_data[i] <= entry_a_data;
      end else begin
        queue_data[i] <= entry_b_data;
      end
    end
  end

  // Outputs
  assign tlp_valid = queue_valid[0];
  assign tlp_sop = queue_sop[0];
  assign tlp_eop = queue_eop[0];
  assign tlp_data = queue_data[0];
  assign tlp_keep = queue_keep[0];
  assign tlp_status = queue_status[0];
  assign tlp_overrun = queue_overrun;
  assign dll_seq_valid = queue_valid[0] && queue_eop[0];
  assign dll_seq_num = queue_seq[0];
  assign dll_seq_status = queue_status[0];

  // Event counts
  logic report_framing;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      report_framing <= 1'b0;
    end else begin
      report_framing <= class_framing || lost_report;
    end
  end

  assign count_bad_lcrc = dll_seq_valid && (queue_status[0] == STATUS_BAD_LCRC);
  assign count_duplicate = dll_seq_valid && (queue_status[0] == STATUS_DUPLICATE);
  assign count_out_of_sequence = dll_seq_valid && (queue_status[0] == STATUS_OUT_OF_SEQUENCE);
  assign count_nullified = dll_seq_valid && (queue_status[0] == STATUS_NULLIFIED);
  assign count_malformed = dll_seq_valid && (queue_status[0] == STATUS_MALFORMED) && !queue_overrun;
  assign count_poisoned = dll_seq_valid && (queue_status[0] == STATUS_POISONED);
  assign count_np_overrun = dll_seq_valid && queue_overrun;
  assign count_framing = report_framing;

  // Every credit returned was counted here first
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                   !(credit_nph && !np_taken && np_outstanding == 7'd0));

endmodule

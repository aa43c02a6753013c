// Lane deskew: removes ordered sets from the four lane streams and lines the lanes up again.
// Each lane's data symbols are packed into words of four in a short queue, and the first data symbol
// after a SKP ordered set, or after a TS1 or TS2 whose identifiers are whole, carries a marker. Alignment
// is taken when every lane has started its words at a marker, and from then on a word leaves every lane
// together whenever all lanes hold one. When the markers at the queue heads disagree, or a queue
// overruns, each lane drops its words up to its next marker and holds it until every lane shows one.
// Ahead of a marker every lane closes its word with idle symbols, so the markers of an ordered set stand
// in the same slot on every lane even where an error symbol has moved a lane against the others.
module lane_deskew (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [143:0] lane_word,
  input  logic [3:0]   lane_word_valid,
  input  logic [3:0]   lane_in_reset,
  input  logic [3:0]   lane_idle,
  output logic [143:0] frame_word,
  output logic         frame_word_valid,
  output logic         link_aligned,
  output logic         deskew_error
);

  localparam logic [8:0] COM = 9'h1bc;
  localparam logic [8:0] SKP = 9'h11c;
  localparam logic [8:0] FTS = 9'h13c;
  localparam logic [8:0] IDL = 9'h17c;
  localparam logic [8:0] EIE = 9'h1fc;
  localparam logic [8:0] TS1_ID = 9'h04a;
  localparam logic [8:0] TS2_ID = 9'h045;
  localparam logic [8:0] ERROR_SYMBOL = 9'h100;

  typedef enum logic [1:0] {
    OS_NONE,
    OS_AFTER_COM,
    OS_SKP_RUN,
    OS_COUNT
  } os_state_t;

  // Ordered-set removal, symbol by symbol
  os_state_t  os_state [0:3];
  logic [3:0] os_remaining [0:3];
  logic [3:0] marker_pending;
  logic [3:0] training_set;

  os_state_t  os_state_next [0:3];
  logic [3:0] os_remaining_next [0:3];
  logic [3:0] marker_pending_next;
  logic [3:0] training_set_next;
  logic [3:0] symbol_data [0:3];
  logic [3:0] symbol_marker [0:3];
  logic [3:0] symbol_com_at [0:3];
  logic [3:0] symbol_error;
  logic [3:0] symbol_com;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      os_state_next[lane] = os_state[lane];
      os_remaining_next[lane] = os_remaining[lane];
      marker_pending_next[lane] = marker_pending[lane];
      training_set_next[lane] = training_set[lane];
      symbol_data[lane] = '0;
      symbol_marker[lane] = '0;
      symbol_com_at[lane] = '0;
      symbol_error[lane] = 1'b0;
      symbol_com[lane] = 1'b0;
      for (int j = 0; j < 4; j++) begin
        logic [8:0] symbol;
        symbol = lane_word[36*lane + 9*j +: 9];
        if (lane_word_valid[lane] && symbol == ERROR_SYMBOL) begin
          symbol_error[lane] = 1'b1;
        end
        if (lane_word_valid[lane] && symbol == COM) begin
          symbol_com[lane] = 1'b1;
          symbol_com_at[lane][j] = 1'b1;
        end
        // A damaged SKP ordered set, or one whose kind is lost, ends at the error symbol and marks nothing
        if (lane_word_valid[lane] && symbol == ERROR_SYMBOL &&
            (os_state_next[lane] == OS_AFTER_COM || os_state_next[lane] == OS_SKP_RUN)) begin
          os_state_next[lane] = OS_NONE;
          symbol_data[lane][j] = 1'b1;
          marker_pending_next[lane] = 1'b0;
        end else if (lane_word_valid[lane]) begin
          case (os_state_next[lane])
            OS_NONE: begin
              if (symbol == COM) begin
                os_state_next[lane] = OS_AFTER_COM;
              end else begin
                symbol_data[lane][j] = 1'b1;
                symbol_marker[lane][j] = marker_pending_next[lane];
                marker_pending_next[lane] = 1'b0;
              end
            end
            OS_AFTER_COM: begin
              if (symbol == SKP) begin
                os_state_next[lane] = OS_SKP_RUN;
                marker_pending_next[lane] = 1'b1;
              end else if (symbol == FTS || symbol == IDL) begin
                os_state_next[lane] = OS_COUNT;
                os_remaining_next[lane] = 4'd2;
                training_set_next[lane] = 1'b0;
              end else begin
                os_state_next[lane] = OS_COUNT;
                os_remaining_next[lane] = 4'd14;
                // An electrical idle exit set never aligns
                training_set_next[lane] = (symbol != EIE);
              end
            end
            OS_SKP_RUN: begin
              if (symbol == COM) begin
                os_state_next[lane] = OS_AFTER_COM;
              end else if (symbol != SKP) begin
                os_state_next[lane] = OS_NONE;
                symbol_data[lane][j] = 1'b1;
                symbol_marker[lane][j] = marker_pending_next[lane];
                marker_pending_next[lane] = 1'b0;
              end
            end
            default: begin
              // A COM inside a packet makes its lane take 16 symbols as a set, so a TS1 or TS2 marks
              // only when symbols 6 to 15 all carry an identifier
              if (os_remaining_next[lane] <= 4'd10 && symbol != TS1_ID && symbol != TS2_ID) begin
                training_set_next[lane] = 1'b0;
              end
              os_remaining_next[lane] = os_remaining_next[lane] - 4'd1;
              if (os_remaining_next[lane] == 4'd0) begin
                os_state_next[lane] = OS_NONE;
                if (training_set_next[lane]) begin
                  marker_pending_next[lane] = 1'b1;
                end
              end
            end
          endcase
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (!rst_n || lane_in_reset[lane] || lane_idle[lane]) begin
        os_state[lane] <= OS_NONE;
        os_remaining[lane] <= '0;
        marker_pending[lane] <= 1'b0;
        training_set[lane] <= 1'b0;
      end else begin
        os_state[lane] <= os_state_next[lane];
        os_remaining[lane] <= os_remaining_next[lane];
        marker_pending[lane] <= marker_pending_next[lane];
        training_set[lane] <= training_set_next[lane];
      end
    end
  end

  // Parsed words
  logic [143:0] parsed_word;
  logic [3:0]   parsed_data [0:3];
  logic [3:0]   parsed_marker [0:3];
  logic [3:0]   parsed_com [0:3];
  logic [3:0]   parsed_set_end;
  logic         parsed_error;

  always_ff @(posedge clk) begin
    parsed_word <= lane_word;
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (!rst_n || lane_in_reset[lane]) begin
        parsed_data[lane] <= '0;
        parsed_marker[lane] <= '0;
        parsed_com[lane] <= '0;
        parsed_set_end[lane] <= 1'b0;
      end else begin
        parsed_data[lane] <= symbol_data[lane];
        parsed_marker[lane] <= symbol_marker[lane];
        parsed_com[lane] <= symbol_com_at[lane];
        parsed_set_end[lane] <= marker_pending_next[lane];
      end
    end
    parsed_error <= rst_n && (|(symbol_error & ~lane_in_reset));
  end

  // Lane packers and word queues
  // Every lane starts its first word at its first marker, and every lane carries the same number of
  // data symbols from one marker to the next, so word boundaries stay on the same columns in all lanes.
  // A marker stands in symbol 0 or 1 of its word, so a queue word keeps a marker bit for those two.
  // Six words a lane. After a lane restart at -600 ppm with 8 ns of skew and the longest SKP interval,
  // the other lanes hold up to 21 symbols while the search waits for the restarted lane's marker, and
  // six words with three symbols of residue hold 27.
  localparam int QUEUE_WORDS = 6;

  logic [29:0] residue [0:3];
  logic [1:0]  residue_count [0:3];
  logic [37:0] word_queue [0:3][0:QUEUE_WORDS-1];
  logic [2:0]  queue_write [0:3];
  logic [2:0]  queue_read [0:3];
  logic [2:0]  queue_count [0:3];
  logic [3:0]  armed;
  logic        aligned;
  logic        seeking;
  logic        resync;
  logic [3:0]  lanes_started;
  logic        quiet;
  logic        fill_every;

  // Symbols kept this cycle, packed to the front
  // While the search runs, a lane keeps nothing until its first marker
  logic [39:0] kept [0:3];
  logic [2:0]  kept_count [0:3];
  logic [2:0]  kept_ahead_count [0:3];
  logic [3:0]  marker_inside;
  logic [3:0]  armed_next;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      logic taking;
      logic marker_seen;
      taking = aligned || armed[lane];
      marker_seen = 1'b0;
      kept[lane] = '0;
      kept_count[lane] = '0;
      kept_ahead_count[lane] = '0;
      for (int j = 0; j < 4; j++) begin
        taking = taking || parsed_marker[lane][j];
        marker_seen = marker_seen || parsed_marker[lane][j];
        // Written by place with constant selects, since a variable part-select on the left reads
        // differently in some frontends
        if (parsed_data[lane][j] && taking) begin
          case (kept_count[lane])
            3'd0: kept[lane][9:0] = {parsed_marker[lane][j], parsed_word[36*lane + 9*j +: 9]};
            3'd1: kept[lane][19:10] = {parsed_marker[lane][j], parsed_word[36*lane + 9*j +: 9]};
            3'd2: kept[lane][29:20] = {parsed_marker[lane][j], parsed_word[36*lane + 9*j +: 9]};
            default: kept[lane][39:30] = {parsed_marker[lane][j], parsed_word[36*lane + 9*j +: 9]};
          endcase
          kept_count[lane] = kept_count[lane] + 3'd1;
          if (!marker_seen) begin
            kept_ahead_count[lane] = kept_ahead_count[lane] + 3'd1;
          end
        end
      end
      // A marker in symbol 0 follows a set that ended the last word, which closed there
      marker_inside[lane] = |parsed_marker[lane][3:1];
      armed_next[lane] = armed[lane] || (|parsed_marker[lane]);
    end
  end

  // Words out of the packer
  // Ahead of each marker the lane closes its word with idle symbols, so the marked symbol starts a word,
  // either before the marker or where a set ends its lane word. Idle fill of three symbols costs more than
  // a SKP ordered set of COM and one SKP gives back, and sets that keep one distance would then fill the
  // queues, so three are filled only while an error symbol may have moved a lane. Otherwise the lanes'
  // columns agree already and the marker keeps its slot on every lane. Five symbols ahead of a set that
  // ends the lane word make two words in one cycle.
  logic [3:0]  closing;
  logic [69:0] merged [0:3];
  logic [2:0]  merged_count [0:3];
  logic [2:0]  ahead_count [0:3];
  logic [1:0]  push_words [0:3];
  logic [39:0] first_word [0:3];
  logic [9:0]  second_word [0:3];
  logic [29:0] residue_next [0:3];
  logic [1:0]  residue_count_next [0:3];

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      logic long_fill;
      merged[lane] = {40'b0, residue[lane]} | ({30'b0, kept[lane]} << (10 * residue_count[lane]));
      merged_count[lane] = 3'(residue_count[lane]) + kept_count[lane];
      ahead_count[lane] = 3'(residue_count[lane]) + (marker_inside[lane] ? kept_ahead_count[lane] : kept_count[lane]);
      long_fill = (ahead_count[lane] == 3'd1) || (ahead_count[lane] == 3'd5);
      closing[lane] = (marker_inside[lane] || parsed_set_end[lane]) && ahead_count[lane] != 3'd0 &&
                      ahead_count[lane] != 3'd4 && (fill_every || !long_fill);
      first_word[lane] = merged[lane][39:0];
      second_word[lane] = merged[lane][49:40];
      if (closing[lane]) begin
        for (int t = 1; t < 4; t++) begin
          if (3'(t) >= ahead_count[lane]) begin
            first_word[lane][10*t +: 10] = '0;
          end
        end
        push_words[lane] = (ahead_count[lane] == 3'd5) ? 2'd2 : 2'd1;
        residue_next[lane] = (marker_inside[lane] && kept_ahead_count[lane] == 3'd0) ? kept[lane][29:0] :
                             (marker_inside[lane] ? kept[lane][39:10] : 30'b0);
        residue_count_next[lane] = marker_inside[lane] ? 2'(kept_count[lane] - kept_ahead_count[lane]) : 2'd0;
      end else begin
        push_words[lane] = {1'b0, merged_count[lane][2]};
        residue_next[lane] = merged_count[lane][2] ? merged[lane][69:40] : merged[lane][29:0];
        residue_count_next[lane] = merged_count[lane][1:0];
      end
    end
  end

  // Queue heads
  logic [37:0] head [0:3];
  logic [3:0]  head_marked;
  logic [3:0]  filled;
  logic        heads_agree;
  logic        pop;
  logic        mismatch;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      head[lane] = word_queue[lane][queue_read[lane]];
      head_marked[lane] = head[lane][37] || head[lane][36];
      filled[lane] = (queue_count[lane] != 3'd0);
    end
    heads_agree = 1'b1;
    for (int lane = 1; lane < 4; lane++) begin
      if (head[lane][37:36] != head[0][37:36]) begin
        heads_agree = 1'b0;
      end
    end
    // A word leaves from every lane together
    pop = (&filled) && heads_agree && (aligned || (seeking && (&head_marked)));
    mismatch = aligned && (&filled) && !heads_agree;
  end

  // Words dropped
  // While the lanes seek their markers, a lane whose head has no marker drops every word up to its first
  // marked one, and a lane whose head holds a marker waits for the others. A full queue drops its oldest
  // words to take the new ones, which gives a held marker up. While the lanes are aligned the oldest
  // words lie ahead of any marker still to come, so a slip that stops one lane costs only the words
  // ahead of the next ordered set.
  logic [2:0] marked_distance [0:3];
  logic [2:0] drop [0:3];
  logic [3:0] overrun;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      logic [QUEUE_WORDS-1:0] word_marked;
      logic [QUEUE_WORDS-1:0] marked_ahead;
      logic [2:0] dropped;
      logic [3:0] total;
      for (int k = 0; k < QUEUE_WORDS; k++) begin
        word_marked[k] = word_queue[lane][k][37] || word_queue[lane][k][36];
      end
      marked_ahead = 6'({word_marked, word_marked} >> queue_read[lane]);
      marked_distance[lane] = queue_count[lane];
      for (int i = QUEUE_WORDS - 1; i >= 0; i--) begin
        if (marked_ahead[i] && 3'(i) < queue_count[lane]) begin
          marked_distance[lane] = 3'(i);
        end
      end
      // The search starts in the cycle of the disagreement, when the other lanes' queues are fullest
      if (pop) begin
        dropped = 3'd1;
      end else if ((seeking || mismatch) && !head_marked[lane]) begin
        dropped = marked_distance[lane];
      end else begin
        dropped = 3'd0;
      end
      total = 4'(queue_count[lane]) + 4'(push_words[lane]) - 4'(dropped);
      overrun[lane] = (total > 4'(QUEUE_WORDS));
      drop[lane] = (overrun[lane] && (aligned || seeking)) ? 3'(4'(dropped) + total - 4'(QUEUE_WORDS)) : dropped;
    end
  end

  // Two words in a cycle go to neighbouring entries, one even and one odd, so each entry has one source
  logic [37:0] even_word [0:3];
  logic [37:0] odd_word [0:3];
  logic [QUEUE_WORDS-1:0] written [0:3];

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      logic [37:0] first;
      logic [37:0] second;
      logic [2:0]  next_entry;
      first = {first_word[lane][19], first_word[lane][9], first_word[lane][38:30], first_word[lane][28:20],
               first_word[lane][18:10], first_word[lane][8:0]};
      second = {1'b0, second_word[lane][9], 27'b0, second_word[lane][8:0]};
      even_word[lane] = queue_write[lane][0] ? second : first;
      odd_word[lane] = queue_write[lane][0] ? first : second;
      next_entry = (queue_write[lane] == 3'(QUEUE_WORDS - 1)) ? 3'd0 : queue_write[lane] + 3'd1;
      for (int k = 0; k < QUEUE_WORDS; k++) begin
        written[lane][k] = (push_words[lane] != 2'd0 && queue_write[lane] == 3'(k)) ||
                           (push_words[lane] == 2'd2 && next_entry == 3'(k));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      for (int k = 0; k < QUEUE_WORDS; k++) begin
        if (written[lane][k]) begin
          word_queue[lane][k] <= (k % 2 == 0) ? even_word[lane] : odd_word[lane];
        end
      end
    end
  end

  // Alignment
  // An error symbol may have moved its lane, so once every lane has started a set after it, and until the
  // lanes next agree on a set, a disagreement counts no deskew error. A set that the error damaged still
  // counts.
  logic lose;
  logic sets_started;
  logic clear;

  assign lose = mismatch || (aligned && (|overrun));
  assign fill_every = (!aligned && !seeking) || resync || quiet;
  assign sets_started = resync && (&(lanes_started | symbol_com));
  assign clear = (|lane_in_reset) || (&lane_idle) || (!aligned && !seeking && (|overrun));

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      aligned <= 1'b0;
      seeking <= 1'b0;
      armed <= '0;
      resync <= 1'b0;
      lanes_started <= '0;
      quiet <= 1'b0;
      for (int lane = 0; lane < 4; lane++) begin
        residue[lane] <= '0;
        residue_count[lane] <= '0;
        queue_read[lane] <= '0;
        queue_write[lane] <= '0;
        queue_count[lane] <= '0;
      end
    end else begin
      armed <= armed_next;
      if (!aligned && !seeking) begin
        aligned <= &armed_next;
      end else if (lose) begin
        aligned <= 1'b0;
        seeking <= 1'b1;
      end else if (seeking && pop) begin
        aligned <= 1'b1;
        seeking <= 1'b0;
      end
      resync <= ((aligned || seeking) && parsed_error) || (resync && !sets_started);
      lanes_started <= parsed_error ? 4'b0 : (lanes_started | symbol_com);
      if (sets_started) begin
        quiet <= 1'b1;
      end else if (pop && (&head_marked)) begin
        quiet <= 1'b0;
      end
      for (int lane = 0; lane < 4; lane++) begin
        logic [3:0] read_next;
        logic [3:0] write_next;
        residue[lane] <= residue_next[lane];
        residue_count[lane] <= residue_count_next[lane];
        read_next = 4'(queue_read[lane]) + 4'(drop[lane]);
        if (read_next >= 4'(QUEUE_WORDS)) begin
          read_next = read_next - 4'(QUEUE_WORDS);
        end
        queue_read[lane] <= read_next[2:0];
        write_next = 4'(queue_write[lane]) + 4'(push_words[lane]);
        if (write_next >= 4'(QUEUE_WORDS)) begin
          write_next = write_next - 4'(QUEUE_WORDS);
        end
        queue_write[lane] <= write_next[2:0];
        queue_count[lane] <= queue_count[lane] - drop[lane] + 3'(push_words[lane]);
      end
    end
  end

  // Output word, symbol 4t + lane at symbol time t
  // A search that ends on markers in symbol 1 leaves out symbol 0, which came before the set and after the
  // words that the search dropped.
  logic head_behind;

  assign head_behind = seeking && head[0][37];

  always_ff @(posedge clk) begin
    for (int t = 0; t < 4; t++) begin
      for (int lane = 0; lane < 4; lane++) begin
        frame_word[36*t + 9*lane +: 9] <= (t == 0 && head_behind) ? 9'h000 : head[lane][9*t +: 9];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_word_valid <= 1'b0;
      link_aligned <= 1'b0;
      deskew_error <= 1'b0;
    end else begin
      frame_word_valid <= pop && !(|lane_in_reset);
      link_aligned <= !clear && ((aligned && !lose) || (seeking && pop));
      deskew_error <= (mismatch && !quiet) || (aligned && (|overrun));
    end
  end

endmodule

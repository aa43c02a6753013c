// Lane deskew: removes ordered sets from the four lane streams and lines the lanes up again.
// Each lane's data symbols are packed into words of four in a short queue, and the first data symbol
// after a TS1, TS2 or SKP ordered set carries a marker. Alignment is taken when every lane has started
// its words at a marker, and from then on a word leaves every lane together whenever all lanes hold one.
// A column whose markers disagree, or a queue that overruns, drops alignment and starts a new search.
// An error symbol may have moved its lane against the others, so after one the search starts again at
// the next ordered set's first COM, and electrical idle on every lane drops alignment.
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

  os_state_t  os_state_next [0:3];
  logic [3:0] os_remaining_next [0:3];
  logic [3:0] marker_pending_next;
  logic [3:0] symbol_data [0:3];
  logic [3:0] symbol_marker [0:3];
  logic [3:0] symbol_error;
  logic [3:0] symbol_com;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      os_state_next[lane] = os_state[lane];
      os_remaining_next[lane] = os_remaining[lane];
      marker_pending_next[lane] = marker_pending[lane];
      symbol_data[lane] = '0;
      symbol_marker[lane] = '0;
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
              end else begin
                os_state_next[lane] = OS_COUNT;
                os_remaining_next[lane] = 4'd14;
                // TS1 and TS2 align, an electrical idle exit set does not
                if (symbol != EIE) begin
                  marker_pending_next[lane] = 1'b1;
                end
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
              os_remaining_next[lane] = os_remaining_next[lane] - 4'd1;
              if (os_remaining_next[lane] == 4'd0) begin
                os_state_next[lane] = OS_NONE;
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
      end else begin
        os_state[lane] <= os_state_next[lane];
        os_remaining[lane] <= os_remaining_next[lane];
        marker_pending[lane] <= marker_pending_next[lane];
      end
    end
  end

  // Parsed words
  logic [143:0] parsed_word;
  logic [3:0]   parsed_data [0:3];
  logic [3:0]   parsed_marker [0:3];
  logic         parsed_error;

  always_ff @(posedge clk) begin
    parsed_word <= lane_word;
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (!rst_n || lane_in_reset[lane]) begin
        parsed_data[lane] <= '0;
        parsed_marker[lane] <= '0;
      end else begin
        parsed_data[lane] <= symbol_data[lane];
        parsed_marker[lane] <= symbol_marker[lane];
      end
    end
    parsed_error <= rst_n && (|(symbol_error & ~lane_in_reset));
  end

  // Lane packers and word queues of {marker, symbol}
  // Every lane starts its first word at its first marker, and every lane carries the same number of
  // data symbols from one marker to the next, so word boundaries stay on the same columns in all lanes.
  // Six words a lane. After a lane restart at -600 ppm with 8 ns of skew and the longest SKP interval,
  // the other lanes hold up to 21 symbols while the search waits for the restarted lane's marker, and
  // six words with the residue hold 27.
  localparam int QUEUE_WORDS = 6;

  logic [29:0] residue [0:3];
  logic [1:0]  residue_count [0:3];
  logic [39:0] word_queue [0:3][0:QUEUE_WORDS-1];
  logic [2:0]  queue_write [0:3];
  logic [2:0]  queue_read;
  logic [2:0]  queue_count [0:3];
  logic [3:0]  armed;
  logic        aligned;
  logic        resync;

  // Symbols kept this cycle, packed to the front
  // While the search runs, a lane keeps nothing until its first marker
  logic [39:0] kept [0:3];
  logic [2:0]  kept_count [0:3];
  logic [3:0]  armed_next;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      logic taking;
      taking = aligned || armed[lane];
      kept[lane] = '0;
      kept_count[lane] = '0;
      for (int j = 0; j < 4; j++) begin
        taking = taking || parsed_marker[lane][j];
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
        end
      end
      armed_next[lane] = armed[lane] || (|parsed_marker[lane]);
    end
  end

  // Whole words behind the residue
  logic [69:0] merged [0:3];
  logic [2:0]  merged_count [0:3];
  logic [3:0]  push;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      merged[lane] = {40'b0, residue[lane]} | ({30'b0, kept[lane]} << (10 * residue_count[lane]));
      merged_count[lane] = 3'(residue_count[lane]) + kept_count[lane];
      push[lane] = merged_count[lane][2];
    end
  end

  // A word leaves from every lane together
  logic        pop;
  logic [39:0] head [0:3];
  logic [3:0]  overrun;
  logic        mismatch;

  always_comb begin
    pop = aligned;
    for (int lane = 0; lane < 4; lane++) begin
      head[lane] = word_queue[lane][queue_read];
      pop = pop && (queue_count[lane] != 3'd0);
    end
    for (int lane = 0; lane < 4; lane++) begin
      overrun[lane] = push[lane] && !pop && (queue_count[lane] == 3'(QUEUE_WORDS));
    end
    mismatch = 1'b0;
    for (int t = 0; t < 4; t++) begin
      for (int lane = 1; lane < 4; lane++) begin
        if (head[lane][10*t + 9] != head[0][10*t + 9]) begin
          mismatch = pop;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (push[lane]) begin
        word_queue[lane][queue_write[lane]] <= merged[lane][39:0];
      end
    end
  end

  // Alignment
  // After an error symbol the first COM of any lane clears the queues while that lane's word waits in
  // the parse register, so the search takes the markers of the same ordered set.
  logic lose;
  logic restart;
  logic clear;

  assign lose = aligned && (mismatch || (|overrun));
  assign restart = aligned && resync && (|symbol_com);
  assign clear = lose || restart || (|lane_in_reset) || (&lane_idle) || (!aligned && (|overrun));

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      aligned <= 1'b0;
      armed <= '0;
      resync <= 1'b0;
      queue_read <= '0;
      for (int lane = 0; lane < 4; lane++) begin
        residue[lane] <= '0;
        residue_count[lane] <= '0;
        queue_write[lane] <= '0;
        queue_count[lane] <= '0;
      end
    end else begin
      aligned <= aligned || (&armed_next);
      armed <= armed_next;
      resync <= resync || (aligned && parsed_error);
      if (pop) begin
        queue_read <= (queue_read == 3'(QUEUE_WORDS - 1)) ? 3'd0 : queue_read + 3'd1;
      end
      for (int lane = 0; lane < 4; lane++) begin
        residue[lane] <= push[lane] ? merged[lane][69:40] : merged[lane][29:0];
        residue_count[lane] <= merged_count[lane][1:0];
        if (push[lane]) begin
          queue_write[lane] <= (queue_write[lane] == 3'(QUEUE_WORDS - 1)) ? 3'd0 : queue_write[lane] + 3'd1;
        end
        queue_count[lane] <= queue_count[lane] + 3'(push[lane]) - 3'(pop);
      end
    end
  end

  // Output word, symbol 4t + lane at symbol time t
  always_ff @(posedge clk) begin
    for (int t = 0; t < 4; t++) begin
      for (int lane = 0; lane < 4; lane++) begin
        frame_word[36*t + 9*lane +: 9] <= head[lane][10*t +: 9];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_word_valid <= 1'b0;
      link_aligned <= 1'b0;
      deskew_error <= 1'b0;
    end else begin
      frame_word_valid <= pop && !mismatch && !(|lane_in_reset);
      link_aligned <= aligned && !clear;
      deskew_error <= lose;
    end
  end

endmodule

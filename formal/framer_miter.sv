// Framer against a mutated copy, every output compared in every cycle (tlp_sop is related instead for the
// entry_b_sop mutant)
module framer_miter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [143:0] frame_word,
  input  logic         frame_word_valid,
  input  logic         link_aligned,
  input  logic         max_payload_256,
  input  logic         credit_nph
);

  localparam int WIDTH = 1 + 1 + 1 + 128 + 4 + 3 + 1 + 1 + 12 + 3 + 1 + 32 + 10;

  logic [WIDTH-1:0] design_outputs;
  logic [WIDTH-1:0] mutant_outputs;

  tlp_framer u_design (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .frame_word            (frame_word),
    .frame_word_valid      (frame_word_valid),
    .link_aligned          (link_aligned),
    .max_payload_256       (max_payload_256),
    .credit_nph            (credit_nph),
    .tlp_valid             (design_outputs[0]),
    .tlp_sop               (design_outputs[1]),
    .tlp_eop               (design_outputs[2]),
    .tlp_data              (design_outputs[130:3]),
    .tlp_keep              (design_outputs[134:131]),
    .tlp_status            (design_outputs[137:135]),
    .tlp_overrun           (design_outputs[138]),
    .dll_seq_valid         (design_outputs[139]),
    .dll_seq_num           (design_outputs[151:140]),
    .dll_seq_status        (design_outputs[154:152]),
    .dll_dllp_valid        (design_outputs[155]),
    .dll_dllp_data         (design_outputs[187:156]),
    .count_bad_lcrc        (design_outputs[188]),
    .count_duplicate       (design_outputs[189]),
    .count_out_of_sequence (design_outputs[190]),
    .count_nullified       (design_outputs[191]),
    .count_malformed       (design_outputs[192]),
    .count_poisoned        (design_outputs[193]),
    .count_framing         (design_outputs[194]),
    .count_bad_dllp        (design_outputs[195]),
    .count_dllp_overflow   (design_outputs[196]),
    .count_np_overrun      (design_outputs[197])
  );

  tlp_framer_mutant u_mutant (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .frame_word            (frame_word),
    .frame_word_valid      (frame_word_valid),
    .link_aligned          (link_aligned),
    .max_payload_256       (max_payload_256),
    .credit_nph            (credit_nph),
    .tlp_valid             (mutant_outputs[0]),
    .tlp_sop               (mutant_outputs[1]),
    .tlp_eop               (mutant_outputs[2]),
    .tlp_data              (mutant_outputs[130:3]),
    .tlp_keep              (mutant_outputs[134:131]),
    .tlp_status            (mutant_outputs[137:135]),
    .tlp_overrun           (mutant_outputs[138]),
    .dll_seq_valid         (mutant_outputs[139]),
    .dll_seq_num           (mutant_outputs[151:140]),
    .dll_seq_status        (mutant_outputs[154:152]),
    .dll_dllp_valid        (mutant_outputs[155]),
    .dll_dllp_data         (mutant_outputs[187:156]),
    .count_bad_lcrc        (mutant_outputs[188]),
    .count_duplicate       (mutant_outputs[189]),
    .count_out_of_sequence (mutant_outputs[190]),
    .count_nullified       (mutant_outputs[191]),
    .count_malformed       (mutant_outputs[192]),
    .count_poisoned        (mutant_outputs[193]),
    .count_framing         (mutant_outputs[194]),
    .count_bad_dllp        (mutant_outputs[195]),
    .count_dllp_overflow   (mutant_outputs[196]),
    .count_np_overrun      (mutant_outputs[197])
  );

  // Outputs and the strengthening below are checked as one property, so that the prover can use the whole
  // invariant at once
  logic outputs_equal;
  logic state_related;
  logic queue_shape;

`ifdef B_SOP_RELATION
  // Output monitor for the entry_b_sop mutant, a function of the framer's outputs alone, so that the decoder's
  // miter can rebuild it from its own inputs. A TLP is open at the output from a beat without eop to the next
  // eop beat.
  logic packet_open;
  logic sop_related;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_open <= 1'b0;
    end else if (design_outputs[0]) begin
      packet_open <= !design_outputs[2];
    end
  end

  // The mutant may clear the sop of a framing-error eop beat that no open TLP precedes. The entry keeps its sop
  // after it leaves the output register, so the copies also differ while tlp_valid is low, where the decoder
  // reads no sop. The decoder's miter assumes exactly this relation.
  assign sop_related =
    design_outputs[1] == mutant_outputs[1] ||
    !design_outputs[0] ||
    (design_outputs[1] && !mutant_outputs[1] && design_outputs[2] && design_outputs[137:135] == 3'd7 && !packet_open);

  assign outputs_equal =
    design_outputs[WIDTH-1:2] == mutant_outputs[WIDTH-1:2] &&
    design_outputs[0] == mutant_outputs[0] &&
    sop_related;
`else
  assign outputs_equal = design_outputs == mutant_outputs;
`endif

  always_comb begin
    assert (outputs_equal && state_related);
  end

  // Strengthening for induction: every register of the two copies is equal, and a first TLP is present
  // in the classification stage whenever anything of one is there. A second TLP needs a first one.
  // Beat queue as deep as the framer's
  localparam int QUEUE_DEPTH = 5;

  logic [QUEUE_DEPTH-1:0] queue_related;

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_queue
    logic entry_sop_related;

`ifdef B_SOP_RELATION
    logic ahead_closed;

    if (i == 0) begin : g_head
      assign ahead_closed = !packet_open;
    end else begin : g_rest
      assign ahead_closed = u_design.queue_valid[i-1] && u_design.queue_eop[i-1];
    end

    assign entry_sop_related =
      u_design.queue_sop[i] == u_mutant.queue_sop[i] ||
      !u_design.queue_valid[i] ||
      (u_design.queue_sop[i] && !u_mutant.queue_sop[i] && u_design.queue_eop[i] && u_design.queue_status[i] == 3'd7 &&
       ahead_closed);
`else
    assign entry_sop_related = u_design.queue_sop[i] == u_mutant.queue_sop[i];
`endif

    assign queue_related[i] =
      u_design.queue_valid[i] == u_mutant.queue_valid[i] &&
      entry_sop_related &&
      u_design.queue_eop[i] == u_mutant.queue_eop[i] &&
      u_design.queue_non_posted[i] == u_mutant.queue_non_posted[i] &&
      u_design.queue_keep[i] == u_mutant.queue_keep[i] &&
      u_design.queue_status[i] == u_mutant.queue_status[i] &&
      u_design.queue_seq[i] == u_mutant.queue_seq[i] &&
      u_design.queue_data[i] == u_mutant.queue_data[i];
  end

  assign state_related =
    u_design.class_crc_good == u_mutant.class_crc_good &&
    u_design.class_crc_null == u_mutant.class_crc_null &&
    u_design.class_first_end == u_mutant.class_first_end &&
    u_design.class_first_open == u_mutant.class_first_open &&
    u_design.class_first_present == u_mutant.class_first_present &&
    u_design.class_framing == u_mutant.class_framing &&
    u_design.class_keep == u_mutant.class_keep &&
    u_design.class_last == u_mutant.class_last &&
    u_design.class_malformed == u_mutant.class_malformed &&
    u_design.class_non_posted == u_mutant.class_non_posted &&
    u_design.class_own == u_mutant.class_own &&
    u_design.class_own_second == u_mutant.class_own_second &&
    u_design.class_poisoned == u_mutant.class_poisoned &&
    u_design.class_second_abort == u_mutant.class_second_abort &&
    u_design.class_seq_first == u_mutant.class_seq_first &&
    u_design.class_seq_second == u_mutant.class_seq_second &&
    u_design.class_start_second == u_mutant.class_start_second &&
    u_design.class_valid == u_mutant.class_valid &&
    u_design.crc_state == u_mutant.crc_state &&
    u_design.delivered == u_mutant.delivered &&
    u_design.dllp_head == u_mutant.dllp_head &&
    u_design.expected_seq == u_mutant.expected_seq &&
    u_design.header_addr == u_mutant.header_addr &&
    u_design.header_dw0 == u_mutant.header_dw0 &&
    u_design.header_seen == u_mutant.header_seen &&
    u_design.hold_keep == u_mutant.hold_keep &&
    u_design.hold_last == u_mutant.hold_last &&
    u_design.last_symbol == u_mutant.last_symbol &&
    u_design.lost == u_mutant.lost &&
    u_design.np_outstanding == u_mutant.np_outstanding &&
    u_design.parse_dllp_valid == u_mutant.parse_dllp_valid &&
    u_design.parse_first_end == u_mutant.parse_first_end &&
    u_design.parse_first_open == u_mutant.parse_first_open &&
    u_design.parse_framing == u_mutant.parse_framing &&
    u_design.parse_lcrc == u_mutant.parse_lcrc &&
    u_design.parse_own == u_mutant.parse_own &&
    u_design.parse_own_second == u_mutant.parse_own_second &&
    u_design.parse_second_abort == u_mutant.parse_second_abort &&
    u_design.parse_seq_first == u_mutant.parse_seq_first &&
    u_design.parse_seq_second == u_mutant.parse_seq_second &&
    u_design.parse_start == u_mutant.parse_start &&
    u_design.parse_start_second == u_mutant.parse_start_second &&
    u_design.parse_start_slot == u_mutant.parse_start_slot &&
    u_design.parse_valid == u_mutant.parse_valid &&
    u_design.queue_overrun == u_mutant.queue_overrun &&
    u_design.report_framing == u_mutant.report_framing &&
    u_design.walk_count == u_mutant.walk_count &&
    u_design.walk_seq == u_mutant.walk_seq &&
    u_design.walk_state == u_mutant.walk_state &&
    u_design.word == u_mutant.word &&
    u_design.word_aligned == u_mutant.word_aligned &&
    u_design.word_valid == u_mutant.word_valid &&
    u_design.u_dllp.count_bad_dllp == u_mutant.u_dllp.count_bad_dllp &&
    u_design.u_dllp.count_dllp_overflow == u_mutant.u_dllp.count_dllp_overflow &&
    u_design.class_dw[0] == u_mutant.class_dw[0] &&
    u_design.class_dw[1] == u_mutant.class_dw[1] &&
    u_design.class_dw[2] == u_mutant.class_dw[2] &&
    u_design.class_dw[3] == u_mutant.class_dw[3] &&
    u_design.class_pos[0] == u_mutant.class_pos[0] &&
    u_design.class_pos[1] == u_mutant.class_pos[1] &&
    u_design.class_pos[2] == u_mutant.class_pos[2] &&
    u_design.class_pos[3] == u_mutant.class_pos[3] &&
    u_design.hold_data[0] == u_mutant.hold_data[0] &&
    u_design.hold_data[1] == u_mutant.hold_data[1] &&
    u_design.hold_data[2] == u_mutant.hold_data[2] &&
    u_design.hold_data[3] == u_mutant.hold_data[3] &&
    u_design.parse_dw[0] == u_mutant.parse_dw[0] &&
    u_design.parse_dw[1] == u_mutant.parse_dw[1] &&
    u_design.parse_dw[2] == u_mutant.parse_dw[2] &&
    u_design.parse_dw[3] == u_mutant.parse_dw[3] &&
    u_design.parse_index[0] == u_mutant.parse_index[0] &&
    u_design.parse_index[1] == u_mutant.parse_index[1] &&
    u_design.parse_index[2] == u_mutant.parse_index[2] &&
    u_design.parse_index[3] == u_mutant.parse_index[3] &&
    u_design.parse_dllp[0] == u_mutant.parse_dllp[0] &&
    u_design.parse_dllp[1] == u_mutant.parse_dllp[1] &&
    &queue_related &&
    u_design.u_dllp.queue_data[0] == u_mutant.u_dllp.queue_data[0] &&
    u_design.u_dllp.queue_data[1] == u_mutant.u_dllp.queue_data[1] &&
    u_design.u_dllp.queue_data[2] == u_mutant.u_dllp.queue_data[2] &&
    u_design.u_dllp.queue_data[3] == u_mutant.u_dllp.queue_data[3] &&
    u_design.u_dllp.queue_valid[0] == u_mutant.u_dllp.queue_valid[0] &&
    u_design.u_dllp.queue_valid[1] == u_mutant.u_dllp.queue_valid[1] &&
    u_design.u_dllp.queue_valid[2] == u_mutant.u_dllp.queue_valid[2] &&
    u_design.u_dllp.queue_valid[3] == u_mutant.u_dllp.queue_valid[3] &&
    (!u_design.class_first_open || u_design.class_first_present) &&
    (u_design.class_own == 4'b0 || u_design.class_first_present) &&
    (u_design.class_own_second == 4'b0 || u_design.class_first_present) &&
    (u_design.class_first_end == 2'd0 || u_design.class_first_present) &&
    (u_design.parse_own == 4'b0 || u_design.first_present) &&
    (u_design.parse_own_second == 4'b0 || u_design.first_present) &&
    (u_design.parse_first_end == 2'd0 || u_design.first_present) &&
    queue_shape;

`ifdef B_SOP_RELATION
  // Entries fill from the output register up, and with no beat of the current TLP delivered the youngest entry,
  // or the output when the queue is empty, closes a TLP
  logic [QUEUE_DEPTH-1:0] queue_ordered;
  logic [QUEUE_DEPTH-1:0] queue_closed;

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_order
    if (i == QUEUE_DEPTH - 1) begin : g_top
      assign queue_ordered[i] = 1'b1;
      assign queue_closed[i] = !u_design.queue_valid[i] || u_design.queue_eop[i];
    end else begin : g_below
      assign queue_ordered[i] = !u_design.queue_valid[i+1] || u_design.queue_valid[i];
      assign queue_closed[i] = !u_design.queue_valid[i] || u_design.queue_valid[i+1] || u_design.queue_eop[i];
    end
  end

  // A second TLP aborts in its word only after the first ended there by slot 1, so at most slot 0 holds a
  // kept DW of the first and its eop beat never splits. That is the framer's own assertion on the second abort,
  // which needs the parse-stage form and the link's input register to be inductive.
  logic second_abort_shape;

  assign second_abort_shape =
    (!u_design.word_valid || u_design.word_aligned) &&
    (u_design.parse_own & u_design.parse_own_second) == 4'b0 &&
    (!u_design.parse_second_abort || (u_design.parse_own & ~u_design.parse_lcrc & 4'b1110) == 4'b0) &&
    (!u_design.class_second_abort || (u_design.class_own & u_design.class_keep & 4'b1110) == 4'b0);

  assign queue_shape =
    &queue_ordered &&
    (u_design.delivered || &queue_closed) &&
    (u_design.delivered || u_design.queue_valid[0] || !packet_open) &&
    second_abort_shape;
`else
  assign queue_shape = 1'b1;
`endif

endmodule

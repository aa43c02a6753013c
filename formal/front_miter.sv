// Framer, decoder and write queue against the same with a mutated framer. Every output that leaves this group
// for the block's ports or for another unit is compared in every cycle.
module front_unit #(
  parameter bit MUTANT = 1'b0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [143:0] frame_word,
  input  logic         frame_word_valid,
  input  logic         link_aligned,
  input  logic         max_payload_256,
  input  logic         credit_nph,
  input  logic [8*64-1:0] win_base,
  input  logic [8*4-1:0]  win_pages,
  input  logic [8*3-1:0]  win_offset,
  input  logic [7:0]      win_read_en,
  input  logic [7:0]      win_write_en,
  input  logic         bank_wreq_grant,
  output logic [58:0]  framer_outputs,
  output logic         rd_valid,
  output logic [63:0]  rd_desc,
  output logic         mbx_push,
  output logic [191:0] mbx_entry,
  output logic [9:0]   decoder_outputs,
  output logic [166:0] queue_outputs
);

  logic         tlp_valid;
  logic         tlp_sop;
  logic         tlp_eop;
  logic [127:0] tlp_data;
  logic [3:0]   tlp_keep;
  logic [2:0]   tlp_status;
  logic         tlp_overrun;

  if (MUTANT) begin : g_mutant
    tlp_framer_mutant u_framer (
      .clk                   (clk),
      .rst_n                 (rst_n),
      .frame_word            (frame_word),
      .frame_word_valid      (frame_word_valid),
      .link_aligned          (link_aligned),
      .max_payload_256       (max_payload_256),
      .credit_nph            (credit_nph),
      .tlp_valid             (tlp_valid),
      .tlp_sop               (tlp_sop),
      .tlp_eop               (tlp_eop),
      .tlp_data              (tlp_data),
      .tlp_keep              (tlp_keep),
      .tlp_status            (tlp_status),
      .tlp_overrun           (tlp_overrun),
      .dll_seq_valid         (framer_outputs[0]),
      .dll_seq_num           (framer_outputs[12:1]),
      .dll_seq_status        (framer_outputs[15:13]),
      .dll_dllp_valid        (framer_outputs[16]),
      .dll_dllp_data         (framer_outputs[48:17]),
      .count_bad_lcrc        (framer_outputs[49]),
      .count_duplicate       (framer_outputs[50]),
      .count_out_of_sequence (framer_outputs[51]),
      .count_nullified       (framer_outputs[52]),
      .count_malformed       (framer_outputs[53]),
      .count_poisoned        (framer_outputs[54]),
      .count_framing         (framer_outputs[55]),
      .count_bad_dllp        (framer_outputs[56]),
      .count_dllp_overflow   (framer_outputs[57]),
      .count_np_overrun      (framer_outputs[58])
    );
  end else begin : g_design
    tlp_framer u_framer (
      .clk                   (clk),
      .rst_n                 (rst_n),
      .frame_word            (frame_word),
      .frame_word_valid      (frame_word_valid),
      .link_aligned          (link_aligned),
      .max_payload_256       (max_payload_256),
      .credit_nph            (credit_nph),
      .tlp_valid             (tlp_valid),
      .tlp_sop               (tlp_sop),
      .tlp_eop               (tlp_eop),
      .tlp_data              (tlp_data),
      .tlp_keep              (tlp_keep),
      .tlp_status            (tlp_status),
      .tlp_overrun           (tlp_overrun),
      .dll_seq_valid         (framer_outputs[0]),
      .dll_seq_num           (framer_outputs[12:1]),
      .dll_seq_status        (framer_outputs[15:13]),
      .dll_dllp_valid        (framer_outputs[16]),
      .dll_dllp_data         (framer_outputs[48:17]),
      .count_bad_lcrc        (framer_outputs[49]),
      .count_duplicate       (framer_outputs[50]),
      .count_out_of_sequence (framer_outputs[51]),
      .count_nullified       (framer_outputs[52]),
      .count_malformed       (framer_outputs[53]),
      .count_poisoned        (framer_outputs[54]),
      .count_framing         (framer_outputs[55]),
      .count_bad_dllp        (framer_outputs[56]),
      .count_dllp_overflow   (framer_outputs[57]),
      .count_np_overrun      (framer_outputs[58])
    );
  end

  logic         wr_valid;
  logic         wr_sop;
  logic         wr_eop;
  logic [10:0]  wr_line;
  logic [127:0] wr_data;
  logic [15:0]  wr_be;
  logic         wr_commit;
  logic [4:0]   wr_credit_data;
  logic         wr_credit_valid;
  logic [3:0]   received;

  req_decoder u_decoder (
    .clk                  (clk),
    .rst_n                (rst_n),
    .tlp_valid            (tlp_valid),
    .tlp_sop              (tlp_sop),
    .tlp_eop              (tlp_eop),
    .tlp_data             (tlp_data),
    .tlp_keep             (tlp_keep),
    .tlp_status           (tlp_status),
    .tlp_overrun          (tlp_overrun),
    .win_base             (win_base),
    .win_pages            (win_pages),
    .win_offset           (win_offset),
    .win_read_en          (win_read_en),
    .win_write_en         (win_write_en),
    .wr_valid             (wr_valid),
    .wr_sop               (wr_sop),
    .wr_eop               (wr_eop),
    .wr_line              (wr_line),
    .wr_data              (wr_data),
    .wr_be                (wr_be),
    .wr_commit            (wr_commit),
    .wr_credit_data       (wr_credit_data),
    .wr_credit_valid      (wr_credit_valid),
    .rd_valid             (rd_valid),
    .rd_desc              (rd_desc),
    .np_drop_nph          (decoder_outputs[0]),
    .np_drop_npd          (decoder_outputs[1]),
    .mbx_push             (mbx_push),
    .mbx_entry            (mbx_entry),
    .received             (received),
    .count_no_window      (decoder_outputs[2]),
    .count_region_overrun (decoder_outputs[3]),
    .count_mailbox_large  (decoder_outputs[4]),
    .count_ur             (decoder_outputs[5])
  );

  assign decoder_outputs[9:6] = received;

  // Scan shifting is left out, the miter covers the functional mode
  write_queue u_write_queue (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (1'b0),
    .wr_valid             (wr_valid),
    .wr_sop               (wr_sop),
    .wr_eop               (wr_eop),
    .wr_line              (wr_line),
    .wr_data              (wr_data),
    .wr_be                (wr_be),
    .wr_commit            (wr_commit),
    .wr_credit_data       (wr_credit_data),
    .wr_credit_valid      (wr_credit_valid),
    .bank_wreq_valid      (queue_outputs[0]),
    .bank_wreq_line       (queue_outputs[11:1]),
    .bank_wreq_data       (queue_outputs[139:12]),
    .bank_wreq_be         (queue_outputs[155:140]),
    .bank_wreq_grant      (bank_wreq_grant),
    .committed            (queue_outputs[159:156]),
    .dll_credit_ph        (queue_outputs[160]),
    .dll_credit_pd        (queue_outputs[165:161]),
    .count_queue_overflow (queue_outputs[166])
  );

endmodule

module front_miter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [143:0] frame_word,
  input  logic         frame_word_valid,
  input  logic         link_aligned,
  input  logic         max_payload_256,
  input  logic         credit_nph,
  input  logic [8*64-1:0] win_base,
  input  logic [8*4-1:0]  win_pages,
  input  logic [8*3-1:0]  win_offset,
  input  logic [7:0]      win_read_en,
  input  logic [7:0]      win_write_en,
  input  logic         bank_wreq_grant
);

  logic [58:0]  design_framer;
  logic         design_rd_valid;
  logic [63:0]  design_rd_desc;
  logic         design_mbx_push;
  logic [191:0] design_mbx_entry;
  logic [9:0]   design_decoder;
  logic [166:0] design_queue;
  logic [58:0]  mutant_framer;
  logic         mutant_rd_valid;
  logic [63:0]  mutant_rd_desc;
  logic         mutant_mbx_push;
  logic [191:0] mutant_mbx_entry;
  logic [9:0]   mutant_decoder;
  logic [166:0] mutant_queue;

  front_unit #(.MUTANT(1'b0)) u_design (
    .clk              (clk),
    .rst_n            (rst_n),
    .frame_word       (frame_word),
    .frame_word_valid (frame_word_valid),
    .link_aligned     (link_aligned),
    .max_payload_256  (max_payload_256),
    .credit_nph       (credit_nph),
    .win_base         (win_base),
    .win_pages        (win_pages),
    .win_offset       (win_offset),
    .win_read_en      (win_read_en),
    .win_write_en     (win_write_en),
    .bank_wreq_grant  (bank_wreq_grant),
    .framer_outputs   (design_framer),
    .rd_valid         (design_rd_valid),
    .rd_desc          (design_rd_desc),
    .mbx_push         (design_mbx_push),
    .mbx_entry        (design_mbx_entry),
    .decoder_outputs  (design_decoder),
    .queue_outputs    (design_queue)
  );

  front_unit #(.MUTANT(1'b1)) u_mutant (
    .clk              (clk),
    .rst_n            (rst_n),
    .frame_word       (frame_word),
    .frame_word_valid (frame_word_valid),
    .link_aligned     (link_aligned),
    .max_payload_256  (max_payload_256),
    .credit_nph       (credit_nph),
    .win_base         (win_base),
    .win_pages        (win_pages),
    .win_offset       (win_offset),
    .win_read_en      (win_read_en),
    .win_write_en     (win_write_en),
    .bank_wreq_grant  (bank_wreq_grant),
    .framer_outputs   (mutant_framer),
    .rd_valid         (mutant_rd_valid),
    .rd_desc          (mutant_rd_desc),
    .mbx_push         (mutant_mbx_push),
    .mbx_entry        (mutant_mbx_entry),
    .decoder_outputs  (mutant_decoder),
    .queue_outputs    (mutant_queue)
  );

  // The descriptor and the mailbox entry are read by their consumers only with their valid
  logic outputs_equal;
  logic state_related;

`ifdef SEQ_QUALIFIED
  // Sequence number and status read only with their valid, to see whether a difference remains there
  assign outputs_equal =
    design_framer[58:16] == mutant_framer[58:16] &&
    design_framer[0] == mutant_framer[0] &&
    (!design_framer[0] || design_framer[15:1] == mutant_framer[15:1]) &&
`else
  assign outputs_equal =
    design_framer == mutant_framer &&
`endif
    design_decoder == mutant_decoder &&
    design_queue == mutant_queue &&
    design_rd_valid == mutant_rd_valid &&
    design_mbx_push == mutant_mbx_push &&
    (!design_rd_valid || design_rd_desc == mutant_rd_desc) &&
    (!design_mbx_push || design_mbx_entry == mutant_mbx_entry);

  always_comb begin
    assert (outputs_equal && state_related);
  end

`ifdef B_SOP_RELATION
  // Strengthening for the entry_b_sop mutant. The copies differ only in the sop of a framing-error eop beat
  // that follows a finished TLP. The design's decoder takes it as a one-beat TLP with status 7 and its write
  // queue as an empty uncommitted line, which leaves the decoder's packet context and the tail slot's fill
  // state out of step until the next sop reloads them.
  localparam int QUEUE_DEPTH = 5;
  localparam int SLOT_LINES = 17;

  logic [QUEUE_DEPTH-1:0] queue_related;
  logic [QUEUE_DEPTH-1:0] queue_ordered;
  logic [QUEUE_DEPTH-1:0] queue_closed;

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_queue
    logic sop_related;
    logic ahead_closed;

    if (i == 0) begin : g_head
      assign ahead_closed = !u_design.u_decoder.in_packet;
    end else begin : g_rest
      assign ahead_closed = u_design.g_design.u_framer.queue_valid[i-1] && u_design.g_design.u_framer.queue_eop[i-1];
    end

    assign sop_related =
      u_design.g_design.u_framer.queue_sop[i] == u_mutant.g_mutant.u_framer.queue_sop[i] ||
      !u_design.g_design.u_framer.queue_valid[i] ||
      (u_design.g_design.u_framer.queue_sop[i] && !u_mutant.g_mutant.u_framer.queue_sop[i] && u_design.g_design.u_framer.queue_eop[i] &&
       u_design.g_design.u_framer.queue_status[i] == 3'd7 && ahead_closed);

    assign queue_related[i] =
      u_design.g_design.u_framer.queue_valid[i] == u_mutant.g_mutant.u_framer.queue_valid[i] &&
      sop_related &&
      u_design.g_design.u_framer.queue_eop[i] == u_mutant.g_mutant.u_framer.queue_eop[i] &&
      u_design.g_design.u_framer.queue_non_posted[i] == u_mutant.g_mutant.u_framer.queue_non_posted[i] &&
      u_design.g_design.u_framer.queue_keep[i] == u_mutant.g_mutant.u_framer.queue_keep[i] &&
      u_design.g_design.u_framer.queue_status[i] == u_mutant.g_mutant.u_framer.queue_status[i] &&
      u_design.g_design.u_framer.queue_seq[i] == u_mutant.g_mutant.u_framer.queue_seq[i] &&
      u_design.g_design.u_framer.queue_data[i] == u_mutant.g_mutant.u_framer.queue_data[i];

    // Entries fill from the output register up, and with no beat of the current TLP delivered the youngest
    // entry closes a TLP
    if (i == QUEUE_DEPTH - 1) begin : g_top
      assign queue_ordered[i] = 1'b1;
      assign queue_closed[i] = !u_design.g_design.u_framer.queue_valid[i] || u_design.g_design.u_framer.queue_eop[i];
    end else begin : g_below
      assign queue_ordered[i] = !u_design.g_design.u_framer.queue_valid[i+1] || u_design.g_design.u_framer.queue_valid[i];
      assign queue_closed[i] = !u_design.g_design.u_framer.queue_valid[i] || u_design.g_design.u_framer.queue_valid[i+1] || u_design.g_design.u_framer.queue_eop[i];
    end
  end

  logic framer_related;

  assign framer_related =
    u_design.g_design.u_framer.class_crc_good == u_mutant.g_mutant.u_framer.class_crc_good &&
    u_design.g_design.u_framer.class_crc_null == u_mutant.g_mutant.u_framer.class_crc_null &&
    u_design.g_design.u_framer.class_first_end == u_mutant.g_mutant.u_framer.class_first_end &&
    u_design.g_design.u_framer.class_first_open == u_mutant.g_mutant.u_framer.class_first_open &&
    u_design.g_design.u_framer.class_first_present == u_mutant.g_mutant.u_framer.class_first_present &&
    u_design.g_design.u_framer.class_framing == u_mutant.g_mutant.u_framer.class_framing &&
    u_design.g_design.u_framer.class_keep == u_mutant.g_mutant.u_framer.class_keep &&
    u_design.g_design.u_framer.class_last == u_mutant.g_mutant.u_framer.class_last &&
    u_design.g_design.u_framer.class_malformed == u_mutant.g_mutant.u_framer.class_malformed &&
    u_design.g_design.u_framer.class_non_posted == u_mutant.g_mutant.u_framer.class_non_posted &&
    u_design.g_design.u_framer.class_own == u_mutant.g_mutant.u_framer.class_own &&
    u_design.g_design.u_framer.class_own_second == u_mutant.g_mutant.u_framer.class_own_second &&
    u_design.g_design.u_framer.class_poisoned == u_mutant.g_mutant.u_framer.class_poisoned &&
    u_design.g_design.u_framer.class_second_abort == u_mutant.g_mutant.u_framer.class_second_abort &&
    u_design.g_design.u_framer.class_seq_first == u_mutant.g_mutant.u_framer.class_seq_first &&
    u_design.g_design.u_framer.class_seq_second == u_mutant.g_mutant.u_framer.class_seq_second &&
    u_design.g_design.u_framer.class_start_second == u_mutant.g_mutant.u_framer.class_start_second &&
    u_design.g_design.u_framer.class_valid == u_mutant.g_mutant.u_framer.class_valid &&
    u_design.g_design.u_framer.crc_state == u_mutant.g_mutant.u_framer.crc_state &&
    u_design.g_design.u_framer.delivered == u_mutant.g_mutant.u_framer.delivered &&
    u_design.g_design.u_framer.dllp_head == u_mutant.g_mutant.u_framer.dllp_head &&
    u_design.g_design.u_framer.expected_seq == u_mutant.g_mutant.u_framer.expected_seq &&
    u_design.g_design.u_framer.header_addr == u_mutant.g_mutant.u_framer.header_addr &&
    u_design.g_design.u_framer.header_dw0 == u_mutant.g_mutant.u_framer.header_dw0 &&
    u_design.g_design.u_framer.header_seen == u_mutant.g_mutant.u_framer.header_seen &&
    u_design.g_design.u_framer.hold_keep == u_mutant.g_mutant.u_framer.hold_keep &&
    u_design.g_design.u_framer.hold_last == u_mutant.g_mutant.u_framer.hold_last &&
    u_design.g_design.u_framer.last_symbol == u_mutant.g_mutant.u_framer.last_symbol &&
    u_design.g_design.u_framer.lost == u_mutant.g_mutant.u_framer.lost &&
    u_design.g_design.u_framer.np_outstanding == u_mutant.g_mutant.u_framer.np_outstanding &&
    u_design.g_design.u_framer.parse_dllp_valid == u_mutant.g_mutant.u_framer.parse_dllp_valid &&
    u_design.g_design.u_framer.parse_first_end == u_mutant.g_mutant.u_framer.parse_first_end &&
    u_design.g_design.u_framer.parse_first_open == u_mutant.g_mutant.u_framer.parse_first_open &&
    u_design.g_design.u_framer.parse_framing == u_mutant.g_mutant.u_framer.parse_framing &&
    u_design.g_design.u_framer.parse_lcrc == u_mutant.g_mutant.u_framer.parse_lcrc &&
    u_design.g_design.u_framer.parse_own == u_mutant.g_mutant.u_framer.parse_own &&
    u_design.g_design.u_framer.parse_own_second == u_mutant.g_mutant.u_framer.parse_own_second &&
    u_design.g_design.u_framer.parse_second_abort == u_mutant.g_mutant.u_framer.parse_second_abort &&
    u_design.g_design.u_framer.parse_seq_first == u_mutant.g_mutant.u_framer.parse_seq_first &&
    u_design.g_design.u_framer.parse_seq_second == u_mutant.g_mutant.u_framer.parse_seq_second &&
    u_design.g_design.u_framer.parse_start == u_mutant.g_mutant.u_framer.parse_start &&
    u_design.g_design.u_framer.parse_start_second == u_mutant.g_mutant.u_framer.parse_start_second &&
    u_design.g_design.u_framer.parse_start_slot == u_mutant.g_mutant.u_framer.parse_start_slot &&
    u_design.g_design.u_framer.parse_valid == u_mutant.g_mutant.u_framer.parse_valid &&
    u_design.g_design.u_framer.queue_overrun == u_mutant.g_mutant.u_framer.queue_overrun &&
    u_design.g_design.u_framer.report_framing == u_mutant.g_mutant.u_framer.report_framing &&
    u_design.g_design.u_framer.walk_count == u_mutant.g_mutant.u_framer.walk_count &&
    u_design.g_design.u_framer.walk_seq == u_mutant.g_mutant.u_framer.walk_seq &&
    u_design.g_design.u_framer.walk_state == u_mutant.g_mutant.u_framer.walk_state &&
    u_design.g_design.u_framer.word == u_mutant.g_mutant.u_framer.word &&
    u_design.g_design.u_framer.word_aligned == u_mutant.g_mutant.u_framer.word_aligned &&
    u_design.g_design.u_framer.word_valid == u_mutant.g_mutant.u_framer.word_valid &&
    u_design.g_design.u_framer.u_dllp.count_bad_dllp == u_mutant.g_mutant.u_framer.u_dllp.count_bad_dllp &&
    u_design.g_design.u_framer.u_dllp.count_dllp_overflow == u_mutant.g_mutant.u_framer.u_dllp.count_dllp_overflow &&
    u_design.g_design.u_framer.class_dw[0] == u_mutant.g_mutant.u_framer.class_dw[0] &&
    u_design.g_design.u_framer.class_dw[1] == u_mutant.g_mutant.u_framer.class_dw[1] &&
    u_design.g_design.u_framer.class_dw[2] == u_mutant.g_mutant.u_framer.class_dw[2] &&
    u_design.g_design.u_framer.class_dw[3] == u_mutant.g_mutant.u_framer.class_dw[3] &&
    u_design.g_design.u_framer.class_pos[0] == u_mutant.g_mutant.u_framer.class_pos[0] &&
    u_design.g_design.u_framer.class_pos[1] == u_mutant.g_mutant.u_framer.class_pos[1] &&
    u_design.g_design.u_framer.class_pos[2] == u_mutant.g_mutant.u_framer.class_pos[2] &&
    u_design.g_design.u_framer.class_pos[3] == u_mutant.g_mutant.u_framer.class_pos[3] &&
    u_design.g_design.u_framer.hold_data[0] == u_mutant.g_mutant.u_framer.hold_data[0] &&
    u_design.g_design.u_framer.hold_data[1] == u_mutant.g_mutant.u_framer.hold_data[1] &&
    u_design.g_design.u_framer.hold_data[2] == u_mutant.g_mutant.u_framer.hold_data[2] &&
    u_design.g_design.u_framer.hold_data[3] == u_mutant.g_mutant.u_framer.hold_data[3] &&
    u_design.g_design.u_framer.parse_dw[0] == u_mutant.g_mutant.u_framer.parse_dw[0] &&
    u_design.g_design.u_framer.parse_dw[1] == u_mutant.g_mutant.u_framer.parse_dw[1] &&
    u_design.g_design.u_framer.parse_dw[2] == u_mutant.g_mutant.u_framer.parse_dw[2] &&
    u_design.g_design.u_framer.parse_dw[3] == u_mutant.g_mutant.u_framer.parse_dw[3] &&
    u_design.g_design.u_framer.parse_index[0] == u_mutant.g_mutant.u_framer.parse_index[0] &&
    u_design.g_design.u_framer.parse_index[1] == u_mutant.g_mutant.u_framer.parse_index[1] &&
    u_design.g_design.u_framer.parse_index[2] == u_mutant.g_mutant.u_framer.parse_index[2] &&
    u_design.g_design.u_framer.parse_index[3] == u_mutant.g_mutant.u_framer.parse_index[3] &&
    u_design.g_design.u_framer.parse_dllp[0] == u_mutant.g_mutant.u_framer.parse_dllp[0] &&
    u_design.g_design.u_framer.parse_dllp[1] == u_mutant.g_mutant.u_framer.parse_dllp[1] &&
    u_design.g_design.u_framer.u_dllp.queue_data[0] == u_mutant.g_mutant.u_framer.u_dllp.queue_data[0] &&
    u_design.g_design.u_framer.u_dllp.queue_data[1] == u_mutant.g_mutant.u_framer.u_dllp.queue_data[1] &&
    u_design.g_design.u_framer.u_dllp.queue_data[2] == u_mutant.g_mutant.u_framer.u_dllp.queue_data[2] &&
    u_design.g_design.u_framer.u_dllp.queue_data[3] == u_mutant.g_mutant.u_framer.u_dllp.queue_data[3] &&
    u_design.g_design.u_framer.u_dllp.queue_valid[0] == u_mutant.g_mutant.u_framer.u_dllp.queue_valid[0] &&
    u_design.g_design.u_framer.u_dllp.queue_valid[1] == u_mutant.g_mutant.u_framer.u_dllp.queue_valid[1] &&
    u_design.g_design.u_framer.u_dllp.queue_valid[2] == u_mutant.g_mutant.u_framer.u_dllp.queue_valid[2] &&
    u_design.g_design.u_framer.u_dllp.queue_valid[3] == u_mutant.g_mutant.u_framer.u_dllp.queue_valid[3] &&
    (!u_design.g_design.u_framer.class_first_open || u_design.g_design.u_framer.class_first_present) &&
    (u_design.g_design.u_framer.class_own == 4'b0 || u_design.g_design.u_framer.class_first_present) &&
    (u_design.g_design.u_framer.class_own_second == 4'b0 || u_design.g_design.u_framer.class_first_present) &&
    (u_design.g_design.u_framer.class_first_end == 2'd0 || u_design.g_design.u_framer.class_first_present) &&
    (u_design.g_design.u_framer.parse_own == 4'b0 || u_design.g_design.u_framer.first_present) &&
    (u_design.g_design.u_framer.parse_own_second == 4'b0 || u_design.g_design.u_framer.first_present) &&
    (u_design.g_design.u_framer.parse_first_end == 2'd0 || u_design.g_design.u_framer.first_present) &&
    &queue_related &&
    &queue_ordered &&
    (u_design.g_design.u_framer.delivered || &queue_closed) &&
    (u_design.g_design.u_framer.delivered || u_design.g_design.u_framer.queue_valid[0] || !u_design.u_decoder.in_packet);

  // Decoder: the context loaded at sop is needed inside a packet and in the flush cycle
  logic design_flush_only;
  logic context_needed;
  logic context_related;
  logic [7:0] block_related;
  logic [7:0] page_related;
  logic decoder_related;

  assign design_flush_only = u_design.u_decoder.flush && !u_mutant.u_decoder.flush &&
                             u_design.u_decoder.status == 3'd7 && u_design.u_decoder.line_index == 5'd0 &&
                             !u_design.u_decoder.in_packet;
  assign context_needed = u_design.u_decoder.in_packet || u_mutant.u_decoder.flush;

  for (genvar w = 0; w < 8; w++) begin : g_window
    assign block_related[w] = u_design.u_decoder.next_block[w] == u_mutant.u_decoder.next_block[w];
    assign page_related[w] = u_design.u_decoder.hit_page[w] == u_mutant.u_decoder.hit_page[w];
  end

  assign context_related =
    u_design.u_decoder.header == u_mutant.u_decoder.header &&
    u_design.u_decoder.four_dw == u_mutant.u_decoder.four_dw &&
    u_design.u_decoder.length == u_mutant.u_decoder.length &&
    u_design.u_decoder.crosses_page == u_mutant.u_decoder.crosses_page &&
    u_design.u_decoder.hit == u_mutant.u_decoder.hit &&
    &page_related &&
    u_design.u_decoder.mailbox_data0 == u_mutant.u_decoder.mailbox_data0 &&
    u_design.u_decoder.second_beat == u_mutant.u_decoder.second_beat &&
    u_design.u_decoder.payload_dw == u_mutant.u_decoder.payload_dw &&
    u_design.u_decoder.line_first == u_mutant.u_decoder.line_first &&
    u_design.u_decoder.line_index == u_mutant.u_decoder.line_index &&
    (!u_mutant.u_decoder.flush ||
     (u_design.u_decoder.status == u_mutant.u_decoder.status &&
      u_design.u_decoder.overrun == u_mutant.u_decoder.overrun));

  // The design's lone flush reaches the write queue as an uncommitted eop line that opens a TLP
  logic design_line_only;
  logic filling;
  logic lines_related;

  assign design_line_only = u_design.u_decoder.wr_eop && !u_mutant.u_decoder.wr_eop && !u_mutant.u_decoder.wr_valid &&
                            (!u_design.u_decoder.wr_valid || u_design.u_decoder.wr_sop) &&
                            !u_design.u_decoder.wr_commit && !u_design.u_decoder.wr_credit_valid;
  assign lines_related =
    design_line_only && !filling ||
    (u_design.u_decoder.wr_valid == u_mutant.u_decoder.wr_valid &&
     u_design.u_decoder.wr_eop == u_mutant.u_decoder.wr_eop &&
     (!u_design.u_decoder.wr_valid ||
      (u_design.u_decoder.wr_sop == u_mutant.u_decoder.wr_sop &&
       u_design.u_decoder.wr_line == u_mutant.u_decoder.wr_line &&
       u_design.u_decoder.wr_data == u_mutant.u_decoder.wr_data &&
       u_design.u_decoder.wr_be == u_mutant.u_decoder.wr_be)) &&
     (!(u_design.u_decoder.wr_valid && u_design.u_decoder.wr_eop) ||
      u_design.u_decoder.wr_credit_data == u_mutant.u_decoder.wr_credit_data));

  assign decoder_related =
    u_design.u_decoder.in_packet == u_mutant.u_decoder.in_packet &&
    !(u_design.u_decoder.in_packet && u_design.u_decoder.flush) &&
    (u_design.u_decoder.flush == u_mutant.u_decoder.flush || design_flush_only) &&
    u_design.u_decoder.held_beat == u_mutant.u_decoder.held_beat &&
    u_design.u_decoder.mailbox_data1 == u_mutant.u_decoder.mailbox_data1 &&
    &block_related &&
    (!context_needed || context_related) &&
    lines_related &&
    u_design.u_decoder.wr_commit == u_mutant.u_decoder.wr_commit &&
    u_design.u_decoder.wr_credit_valid == u_mutant.u_decoder.wr_credit_valid &&
    (!u_design.u_decoder.rd_valid ||
     (u_design.u_decoder.descriptor == u_mutant.u_decoder.descriptor &&
      u_design.u_decoder.descriptor_data == u_mutant.u_decoder.descriptor_data)) &&
    (!u_design.u_decoder.mbx_push || u_design.u_decoder.mbx_entry == u_mutant.u_decoder.mbx_entry);

  // Write queue: a TLP's fill state matters once its first line is in, and a slot's lines once it is ready
  logic [1:0] slot_related;
  logic queue_state_related;

  assign filling =
    (u_mutant.u_decoder.wr_valid && !u_mutant.u_decoder.wr_sop) ||
    ((u_mutant.u_decoder.in_packet || u_mutant.u_decoder.flush) && u_mutant.u_decoder.line_index != 5'd0 &&
     !(u_mutant.u_decoder.wr_valid && u_mutant.u_decoder.wr_sop));

  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic tail_filling;
    logic [SLOT_LINES-1:0] line_related;

    assign tail_filling = filling && u_design.u_write_queue.tail_slot == 1'(s) && u_design.u_write_queue.storing;

    for (genvar i = 0; i < SLOT_LINES; i++) begin : g_line
      assign line_related[i] =
        u_design.u_write_queue.store[s][i] == u_mutant.u_write_queue.store[s][i] ||
        !(u_design.u_write_queue.ready[s] && 5'(i) < u_design.u_write_queue.slot_lines[s] || tail_filling && 5'(i) < u_design.u_write_queue.fill_index);
    end

    assign slot_related[s] =
      &line_related &&
      u_design.u_write_queue.slot_lines[s] == u_mutant.u_write_queue.slot_lines[s] &&
      u_design.u_write_queue.slot_credits[s] == u_mutant.u_write_queue.slot_credits[s] &&
      u_design.u_write_queue.slot_trailing[s] == u_mutant.u_write_queue.slot_trailing[s] &&
      (u_design.u_write_queue.slot_line[s] == u_mutant.u_write_queue.slot_line[s] || !(u_design.u_write_queue.ready[s] || tail_filling));
  end

  assign queue_state_related =
    &slot_related &&
    u_design.u_write_queue.ready == u_mutant.u_write_queue.ready &&
    u_design.u_write_queue.head_slot == u_mutant.u_write_queue.head_slot &&
    u_design.u_write_queue.tail_slot == u_mutant.u_write_queue.tail_slot &&
    (!filling || u_design.u_write_queue.storing == u_mutant.u_write_queue.storing) &&
    (!filling || !u_design.u_write_queue.storing || u_design.u_write_queue.fill_index == u_mutant.u_write_queue.fill_index) &&
    u_design.u_write_queue.drain_index == u_mutant.u_write_queue.drain_index &&
    u_design.u_write_queue.bank_wreq_valid == u_mutant.u_write_queue.bank_wreq_valid &&
    u_design.u_write_queue.bank_wreq_line == u_mutant.u_write_queue.bank_wreq_line &&
    u_design.u_write_queue.bank_wreq_data == u_mutant.u_write_queue.bank_wreq_data &&
    u_design.u_write_queue.bank_wreq_be == u_mutant.u_write_queue.bank_wreq_be &&
    u_design.u_write_queue.committed == u_mutant.u_write_queue.committed &&
    u_design.u_write_queue.done_return == u_mutant.u_write_queue.done_return &&
    u_design.u_write_queue.immediate_return == u_mutant.u_write_queue.immediate_return &&
    u_design.u_write_queue.done_credits == u_mutant.u_write_queue.done_credits &&
    (!u_design.u_write_queue.immediate_return || u_design.u_write_queue.immediate_credits == u_mutant.u_write_queue.immediate_credits) &&
    u_design.u_write_queue.header_owed == u_mutant.u_write_queue.header_owed &&
    u_design.u_write_queue.data_owed == u_mutant.u_write_queue.data_owed &&
    u_design.u_write_queue.dll_credit_ph == u_mutant.u_write_queue.dll_credit_ph &&
    u_design.u_write_queue.dll_credit_pd == u_mutant.u_write_queue.dll_credit_pd &&
    u_design.u_write_queue.count_queue_overflow == u_mutant.u_write_queue.count_queue_overflow;

  assign state_related = framer_related && decoder_related && queue_state_related;
`else
  assign state_related = 1'b1;
`endif

endmodule

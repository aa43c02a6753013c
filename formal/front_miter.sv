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
    assert (outputs_equal);
  end

endmodule

// Decoder and write queue of the design against a copy whose tlp_sop differs as the framer's entry_b_sop mutant
// makes it differ.
//
// This proof assumes the sop relation that the framer's miter proves (framer.sby, task b_sop), and the two
// together show the mutated front end equal to the design at its outputs. The composition is sound because the
// assumption is that guarantee over the same signals: valid, eop, status and the two sops at the framer's
// outputs, with the open-TLP monitor built from valid and eop by the same rule. The framer's proof assumes
// nothing about its inputs, both proofs start from the all-zero state, and the other framer outputs, proved
// equal there, are one shared input here.
module decoder_unit (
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
  input  logic           bank_wreq_grant,
  output logic           rd_valid,
  output logic [63:0]    rd_desc,
  output logic           mbx_push,
  output logic [191:0]   mbx_entry,
  output logic [9:0]     decoder_outputs,
  output logic [166:0]   queue_outputs
);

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

module decoder_miter (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           tlp_valid,
  input  logic           design_sop,
  input  logic           mutant_sop,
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
  input  logic           bank_wreq_grant
);

  localparam int SLOT_LINES = 17;

  logic         design_rd_valid;
  logic [63:0]  design_rd_desc;
  logic         design_mbx_push;
  logic [191:0] design_mbx_entry;
  logic [9:0]   design_decoder;
  logic [166:0] design_queue;
  logic         mutant_rd_valid;
  logic [63:0]  mutant_rd_desc;
  logic         mutant_mbx_push;
  logic [191:0] mutant_mbx_entry;
  logic [9:0]   mutant_decoder;
  logic [166:0] mutant_queue;

  decoder_unit u_design (
    .clk             (clk),
    .rst_n           (rst_n),
    .tlp_valid       (tlp_valid),
    .tlp_sop         (design_sop),
    .tlp_eop         (tlp_eop),
    .tlp_data        (tlp_data),
    .tlp_keep        (tlp_keep),
    .tlp_status      (tlp_status),
    .tlp_overrun     (tlp_overrun),
    .win_base        (win_base),
    .win_pages       (win_pages),
    .win_offset      (win_offset),
    .win_read_en     (win_read_en),
    .win_write_en    (win_write_en),
    .bank_wreq_grant (bank_wreq_grant),
    .rd_valid        (design_rd_valid),
    .rd_desc         (design_rd_desc),
    .mbx_push        (design_mbx_push),
    .mbx_entry       (design_mbx_entry),
    .decoder_outputs (design_decoder),
    .queue_outputs   (design_queue)
  );

  decoder_unit u_mutant (
    .clk             (clk),
    .rst_n           (rst_n),
    .tlp_valid       (tlp_valid),
    .tlp_sop         (mutant_sop),
    .tlp_eop         (tlp_eop),
    .tlp_data        (tlp_data),
    .tlp_keep        (tlp_keep),
    .tlp_status      (tlp_status),
    .tlp_overrun     (tlp_overrun),
    .win_base        (win_base),
    .win_pages       (win_pages),
    .win_offset      (win_offset),
    .win_read_en     (win_read_en),
    .win_write_en    (win_write_en),
    .bank_wreq_grant (bank_wreq_grant),
    .rd_valid        (mutant_rd_valid),
    .rd_desc         (mutant_rd_desc),
    .mbx_push        (mutant_mbx_push),
    .mbx_entry       (mutant_mbx_entry),
    .decoder_outputs (mutant_decoder),
    .queue_outputs   (mutant_queue)
  );

  // Open-TLP monitor, built by the same rule as in the framer's miter
  logic packet_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_open <= 1'b0;
    end else if (tlp_valid) begin
      packet_open <= !tlp_eop;
    end
  end

  // The framer's guarantee. The loose form also lets a status-0 beat differ, to see the miter fail.
  logic sop_allowed;

`ifdef LOOSE_RELATION
  assign sop_allowed = tlp_status == 3'd7 || tlp_status == 3'd0;
`else
  assign sop_allowed = tlp_status == 3'd7;
`endif

  always_comb begin
    assume (design_sop == mutant_sop || !tlp_valid ||
            (design_sop && !mutant_sop && tlp_eop && sop_allowed && !packet_open));
  end

  // The descriptor and the mailbox entry are read by their consumers only with their valid
  logic outputs_equal;
  logic state_related;

  assign outputs_equal =
    design_decoder == mutant_decoder &&
    design_queue == mutant_queue &&
    design_rd_valid == mutant_rd_valid &&
    design_mbx_push == mutant_mbx_push &&
    (!design_rd_valid || design_rd_desc == mutant_rd_desc) &&
    (!design_mbx_push || design_mbx_entry == mutant_mbx_entry);

  // The loose run is a bounded check of the outputs alone, which needs no strengthening
  always_comb begin
`ifdef LOOSE_RELATION
    assert (outputs_equal);
`else
    assert (outputs_equal && state_related);
`endif
  end

  // Strengthening. The design's decoder takes the lone eop beat as a one-beat TLP with status 7 and its write
  // queue as an empty uncommitted line, which leaves the decoder's packet context and the tail slot's fill state
  // out of step until the next sop reloads them. A decoder is never inside a packet that the monitor sees closed.
  logic packet_shape;

  assign packet_shape =
    (!u_design.u_decoder.in_packet || packet_open) &&
    (!u_mutant.u_decoder.in_packet || packet_open);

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

  assign state_related = packet_shape && decoder_related && queue_state_related;

endmodule

// PCIe Gen2 x4 receive path and inbound-request servicer of the USB-to-NVMe bridge.
// Four lanes feed the deskew stage and the framer. Memory writes from the SSD land in the 32 KB data buffer
// through the decoder and write queue, memory reads are answered by the tracker and the completion builder,
// and the USB side reaches the same buffer through the AXI port.
module hydroid_rxtl #(
  parameter int TRACKER_ENTRIES = 40
) (
  input  logic        rx_clk0,
  input  logic        rx_rst_n0,
  input  logic [31:0] pipe_rx0_data,
  input  logic [3:0]  pipe_rx0_datak,
  input  logic        pipe_rx0_valid,
  input  logic [2:0]  pipe_rx0_status,
  input  logic        pipe_rx0_elecidle,
  input  logic        rx_clk1,
  input  logic        rx_rst_n1,
  input  logic [31:0] pipe_rx1_data,
  input  logic [3:0]  pipe_rx1_datak,
  input  logic        pipe_rx1_valid,
  input  logic [2:0]  pipe_rx1_status,
  input  logic        pipe_rx1_elecidle,
  input  logic        rx_clk2,
  input  logic        rx_rst_n2,
  input  logic [31:0] pipe_rx2_data,
  input  logic [3:0]  pipe_rx2_datak,
  input  logic        pipe_rx2_valid,
  input  logic [2:0]  pipe_rx2_status,
  input  logic        pipe_rx2_elecidle,
  input  logic        rx_clk3,
  input  logic        rx_rst_n3,
  input  logic [31:0] pipe_rx3_data,
  input  logic [3:0]  pipe_rx3_datak,
  input  logic        pipe_rx3_valid,
  input  logic [2:0]  pipe_rx3_status,
  input  logic        pipe_rx3_elecidle,
  input  logic         core_clk,
  input  logic         core_rst_n,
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
  output logic         cpl_valid,
  input  logic         cpl_ready,
  output logic [127:0] cpl_data,
  output logic         cpl_sop,
  output logic         cpl_eop,
  output logic [3:0]   cpl_keep,
  output logic         dll_seq_valid,
  output logic [11:0]  dll_seq_num,
  output logic [2:0]   dll_seq_status,
  output logic         dll_dllp_valid,
  output logic [31:0]  dll_dllp_data,
  output logic         dll_credit_ph,
  output logic [4:0]   dll_credit_pd,
  output logic         dll_credit_nph,
  output logic         dll_credit_npd,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [12:0]  scan_in,
  output logic [12:0]  scan_out
);

  // Core reset
  logic core_arst_n;
  logic core_srst_n;

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .arst_n    (core_arst_n),
    .srst_n    (core_srst_n)
  );

  // Lane fronts
  logic [4*36-1:0] lane_word;
  logic [3:0]      lane_word_valid;
  logic [3:0]      lane_in_reset;
  logic [3:0]      lane_idle;
  logic [3:0]      lane_overflow;
  logic [3:0]      lane_underflow;
  logic [3:0]      lane_decode_error;

  rx_lane u_lane0 (
    .rx_clk            (rx_clk0),
    .rx_rst_n          (rx_rst_n0),
    .pipe_data         (pipe_rx0_data),
    .pipe_datak        (pipe_rx0_datak),
    .pipe_valid        (pipe_rx0_valid),
    .pipe_status       (pipe_rx0_status),
    .pipe_elecidle     (pipe_rx0_elecidle),
    .clk               (core_clk),
    .rst_n             (core_srst_n),
    .scan_mode         (scan_mode),
    .lane_word         (lane_word[0*36 +: 36]),
    .lane_word_valid   (lane_word_valid[0]),
    .lane_in_reset     (lane_in_reset[0]),
    .lane_idle         (lane_idle[0]),
    .lane_overflow     (lane_overflow[0]),
    .lane_underflow    (lane_underflow[0]),
    .lane_decode_error (lane_decode_error[0])
  );

  rx_lane u_lane1 (
    .rx_clk            (rx_clk1),
    .rx_rst_n          (rx_rst_n1),
    .pipe_data         (pipe_rx1_data),
    .pipe_datak        (pipe_rx1_datak),
    .pipe_valid        (pipe_rx1_valid),
    .pipe_status       (pipe_rx1_status),
    .pipe_elecidle     (pipe_rx1_elecidle),
    .clk               (core_clk),
    .rst_n             (core_srst_n),
    .scan_mode         (scan_mode),
    .lane_word         (lane_word[1*36 +: 36]),
    .lane_word_valid   (lane_word_valid[1]),
    .lane_in_reset     (lane_in_reset[1]),
    .lane_idle         (lane_idle[1]),
    .lane_overflow     (lane_overflow[1]),
    .lane_underflow    (lane_underflow[1]),
    .lane_decode_error (lane_decode_error[1])
  );

  rx_lane u_lane2 (
    .rx_clk            (rx_clk2),
    .rx_rst_n          (rx_rst_n2),
    .pipe_data         (pipe_rx2_data),
    .pipe_datak        (pipe_rx2_datak),
    .pipe_valid        (pipe_rx2_valid),
    .pipe_status       (pipe_rx2_status),
    .pipe_elecidle     (pipe_rx2_elecidle),
    .clk               (core_clk),
    .rst_n             (core_srst_n),
    .scan_mode         (scan_mode),
    .lane_word         (lane_word[2*36 +: 36]),
    .lane_word_valid   (lane_word_valid[2]),
    .lane_in_reset     (lane_in_reset[2]),
    .lane_idle         (lane_idle[2]),
    .lane_overflow     (lane_overflow[2]),
    .lane_underflow    (lane_underflow[2]),
    .lane_decode_error (lane_decode_error[2])
  );

  rx_lane u_lane3 (
    .rx_clk            (rx_clk3),
    .rx_rst_n          (rx_rst_n3),
    .pipe_data         (pipe_rx3_data),
    .pipe_datak        (pipe_rx3_datak),
    .pipe_valid        (pipe_rx3_valid),
    .pipe_status       (pipe_rx3_status),
    .pipe_elecidle     (pipe_rx3_elecidle),
    .clk               (core_clk),
    .rst_n             (core_srst_n),
    .scan_mode         (scan_mode),
    .lane_word         (lane_word[3*36 +: 36]),
    .lane_word_valid   (lane_word_valid[3]),
    .lane_in_reset     (lane_in_reset[3]),
    .lane_idle         (lane_idle[3]),
    .lane_overflow     (lane_overflow[3]),
    .lane_underflow    (lane_underflow[3]),
    .lane_decode_error (lane_decode_error[3])
  );

  // Deskew and framer
  logic [143:0] frame_word;
  logic         frame_word_valid;
  logic         link_aligned;
  logic         deskew_error;

  lane_deskew u_deskew (
    .clk              (core_clk),
    .rst_n            (core_srst_n),
    .lane_word        (lane_word),
    .lane_word_valid  (lane_word_valid),
    .lane_in_reset    (lane_in_reset),
    .lane_idle        (lane_idle),
    .frame_word       (frame_word),
    .frame_word_valid (frame_word_valid),
    .link_aligned     (link_aligned),
    .deskew_error     (deskew_error)
  );

  logic         max_payload_256;
  logic [15:0]  completer_id;
  logic         tlp_valid;
  logic         tlp_sop;
  logic         tlp_eop;
  logic [127:0] tlp_data;
  logic [3:0]   tlp_keep;
  logic [2:0]   tlp_status;
  logic         tlp_overrun;
  logic         seq_valid;
  logic         dllp_valid;
  logic         count_bad_lcrc;
  logic         count_duplicate;
  logic         count_out_of_sequence;
  logic         count_nullified;
  logic         count_malformed;
  logic         count_poisoned;
  logic         count_framing;
  logic         count_bad_dllp;
  logic         count_bad_dllp_pair;
  logic         count_dllp_overflow;
  logic         count_np_overrun;
  logic         credit_nph;

  tlp_framer u_framer (
    .clk                   (core_clk),
    .rst_n                 (core_srst_n),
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
    .dll_seq_valid         (seq_valid),
    .dll_seq_num           (dll_seq_num),
    .dll_seq_status        (dll_seq_status),
    .dll_dllp_valid        (dllp_valid),
    .dll_dllp_data         (dll_dllp_data),
    .count_bad_lcrc        (count_bad_lcrc),
    .count_duplicate       (count_duplicate),
    .count_out_of_sequence (count_out_of_sequence),
    .count_nullified       (count_nullified),
    .count_malformed       (count_malformed),
    .count_poisoned        (count_poisoned),
    .count_framing         (count_framing),
    .count_bad_dllp        (count_bad_dllp),
    .count_bad_dllp_pair   (count_bad_dllp_pair),
    .count_dllp_overflow   (count_dllp_overflow),
    .count_np_overrun      (count_np_overrun)
  );

  // Decoder
  logic [8*64-1:0] win_base;
  logic [8*4-1:0]  win_pages;
  logic [8*3-1:0]  win_offset;
  logic [7:0]      win_read_en;
  logic [7:0]      win_write_en;
  logic            wr_valid;
  logic            wr_sop;
  logic            wr_eop;
  logic [10:0]     wr_line;
  logic [127:0]    wr_data;
  logic [15:0]     wr_be;
  logic            wr_commit;
  logic [4:0]      wr_credit_data;
  logic            wr_credit_valid;
  logic            rd_valid;
  logic [63:0]     rd_desc;
  logic            np_drop_nph;
  logic            np_drop_npd;
  logic            mbx_push;
  logic [191:0]    mbx_entry;
  logic [3:0]      writes_received;
  logic            count_no_window;
  logic            count_region_overrun;
  logic            count_mailbox_large;
  logic            count_ur;

  req_decoder u_decoder (
    .clk                  (core_clk),
    .rst_n                (core_srst_n),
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
    .np_drop_nph          (np_drop_nph),
    .np_drop_npd          (np_drop_npd),
    .mbx_push             (mbx_push),
    .mbx_entry            (mbx_entry),
    .received             (writes_received),
    .count_no_window      (count_no_window),
    .count_region_overrun (count_region_overrun),
    .count_mailbox_large  (count_mailbox_large),
    .count_ur             (count_ur)
  );

  // Write queue
  logic         wq_valid;
  logic [10:0]  wq_line;
  logic [127:0] wq_data;
  logic [15:0]  wq_be;
  logic         wq_grant;
  logic [3:0]   writes_committed;
  logic         credit_ph;
  logic [4:0]   credit_pd;
  logic         count_queue_overflow;

  write_queue u_write_queue (
    .clk                  (core_clk),
    .rst_n                (core_srst_n),
    .scan_en              (scan_en),
    .wr_valid             (wr_valid),
    .wr_sop               (wr_sop),
    .wr_eop               (wr_eop),
    .wr_line              (wr_line),
    .wr_data              (wr_data),
    .wr_be                (wr_be),
    .wr_commit            (wr_commit),
    .wr_credit_data       (wr_credit_data),
    .wr_credit_valid      (wr_credit_valid),
    .bank_wreq_valid      (wq_valid),
    .bank_wreq_line       (wq_line),
    .bank_wreq_data       (wq_data),
    .bank_wreq_be         (wq_be),
    .bank_wreq_grant      (wq_grant),
    .committed            (writes_committed),
    .dll_credit_ph        (credit_ph),
    .dll_credit_pd        (credit_pd),
    .count_queue_overflow (count_queue_overflow)
  );

  // Pending store and tracker
  logic        pending_valid;
  logic [63:0] pending_desc;
  logic        pending_pop;
  logic        pending_full;
  logic        hdr_push;
  logic [95:0] hdr_desc;
  logic        hdr_room;
  logic        credit_npd;

  pending_store u_pending_store (
    .clk        (core_clk),
    .rst_n      (core_srst_n),
    .scan_mode  (scan_mode),
    .push       (rd_valid),
    .push_desc  (rd_desc),
    .head_valid (pending_valid),
    .head_desc  (pending_desc),
    .pop        (pending_pop),
    .full       (pending_full)
  );

  read_tracker #(
    .TRACKER_ENTRIES (TRACKER_ENTRIES)
  ) u_tracker (
    .clk             (core_clk),
    .rst_n           (core_srst_n),
    .head_valid      (pending_valid),
    .head_desc       (pending_desc),
    .head_pop        (pending_pop),
    .received        (writes_received),
    .committed       (writes_committed),
    .max_payload_256 (max_payload_256),
    .np_drop_nph     (np_drop_nph),
    .np_drop_npd     (np_drop_npd),
    .hdr_push        (hdr_push),
    .hdr_desc        (hdr_desc),
    .hdr_room        (hdr_room),
    .dll_credit_nph  (credit_nph),
    .dll_credit_npd  (credit_npd)
  );

  // Header store and completion builder
  logic         header_valid;
  logic [95:0]  header_desc;
  logic         header_pop;
  logic [3:0]   bld_bank_req;
  logic [8:0]   bld_bank_row;
  logic [4*128-1:0] bank_rdata;
  logic [3:0]   bank_rdata_bld;
  logic [3:0]   bank_rdata_axi;
  logic         builder_valid;

  header_store u_header_store (
    .clk        (core_clk),
    .rst_n      (core_srst_n),
    .scan_mode  (scan_mode),
    .push       (hdr_push),
    .push_desc  (hdr_desc),
    .room       (hdr_room),
    .head_valid (header_valid),
    .head_desc  (header_desc),
    .pop        (header_pop)
  );

  cpl_builder u_builder (
    .clk              (core_clk),
    .rst_n            (core_srst_n),
    .head_valid       (header_valid),
    .head_desc        (header_desc),
    .head_pop         (header_pop),
    .completer_id     (completer_id),
    .bank_req         (bld_bank_req),
    .bank_row         (bld_bank_row),
    .bank_rdata       (bank_rdata),
    .bank_rdata_valid (bank_rdata_bld),
    .cpl_valid        (builder_valid),
    .cpl_ready        (cpl_ready),
    .cpl_data         (cpl_data),
    .cpl_sop          (cpl_sop),
    .cpl_eop          (cpl_eop),
    .cpl_keep         (cpl_keep)
  );

  // AXI port
  logic         axi_req_valid;
  logic         axi_req_write;
  logic [10:0]  axi_req_line;
  logic [127:0] axi_req_data;
  logic [15:0]  axi_req_be;
  logic         axi_req_grant;
  logic [127:0] axi_rdata_line;
  logic         axi_rdata_valid;
  logic         awready;
  logic         wready;
  logic         bvalid;
  logic         arready;
  logic         rvalid;

  axi_port u_axi (
    .clk              (core_clk),
    .rst_n            (core_srst_n),
    .axi_awvalid      (axi_awvalid),
    .axi_awready      (awready),
    .axi_awid         (axi_awid),
    .axi_awaddr       (axi_awaddr),
    .axi_awlen        (axi_awlen),
    .axi_awsize       (axi_awsize),
    .axi_awburst      (axi_awburst),
    .axi_wvalid       (axi_wvalid),
    .axi_wready       (wready),
    .axi_wdata        (axi_wdata),
    .axi_wstrb        (axi_wstrb),
    .axi_wlast        (axi_wlast),
    .axi_bvalid       (bvalid),
    .axi_bready       (axi_bready),
    .axi_bid          (axi_bid),
    .axi_bresp        (axi_bresp),
    .axi_arvalid      (axi_arvalid),
    .axi_arready      (arready),
    .axi_arid         (axi_arid),
    .axi_araddr       (axi_araddr),
    .axi_arlen        (axi_arlen),
    .axi_arsize       (axi_arsize),
    .axi_arburst      (axi_arburst),
    .axi_rvalid       (rvalid),
    .axi_rready       (axi_rready),
    .axi_rid          (axi_rid),
    .axi_rdata        (axi_rdata),
    .axi_rresp        (axi_rresp),
    .axi_rlast        (axi_rlast),
    .bank_req_valid   (axi_req_valid),
    .bank_req_write   (axi_req_write),
    .bank_req_line    (axi_req_line),
    .bank_req_data    (axi_req_data),
    .bank_req_be      (axi_req_be),
    .bank_req_grant   (axi_req_grant),
    .bank_rdata       (axi_rdata_line),
    .bank_rdata_valid (axi_rdata_valid)
  );

  // Data buffer banks: line L lives in bank L[1:0], row L[10:2]
  logic [3:0] wq_grant_bank;
  logic [3:0] axi_grant_bank;

  bank_port u_bank0 (
    .clk       (core_clk),
    .rst_n     (core_srst_n),
    .scan_mode (scan_mode),
    .bld_req   (bld_bank_req[0]),
    .bld_row   (bld_bank_row),
    .wq_req    (wq_valid && (wq_line[1:0] == 2'd0)),
    .wq_row    (wq_line[10:2]),
    .wq_data   (wq_data),
    .wq_be     (wq_be),
    .wq_grant  (wq_grant_bank[0]),
    .axi_req   (axi_req_valid && (axi_req_line[1:0] == 2'd0)),
    .axi_write (axi_req_write),
    .axi_row   (axi_req_line[10:2]),
    .axi_data  (axi_req_data),
    .axi_be    (axi_req_be),
    .axi_grant (axi_grant_bank[0]),
    .rdata     (bank_rdata[0*128 +: 128]),
    .rdata_bld (bank_rdata_bld[0]),
    .rdata_axi (bank_rdata_axi[0])
  );

  bank_port u_bank1 (
    .clk       (core_clk),
    .rst_n     (core_srst_n),
    .scan_mode (scan_mode),
    .bld_req   (bld_bank_req[1]),
    .bld_row   (bld_bank_row),
    .wq_req    (wq_valid && (wq_line[1:0] == 2'd1)),
    .wq_row    (wq_line[10:2]),
    .wq_data   (wq_data),
    .wq_be     (wq_be),
    .wq_grant  (wq_grant_bank[1]),
    .axi_req   (axi_req_valid && (axi_req_line[1:0] == 2'd1)),
    .axi_write (axi_req_write),
    .axi_row   (axi_req_line[10:2]),
    .axi_data  (axi_req_data),
    .axi_be    (axi_req_be),
    .axi_grant (axi_grant_bank[1]),
    .rdata     (bank_rdata[1*128 +: 128]),
    .rdata_bld (bank_rdata_bld[1]),
    .rdata_axi (bank_rdata_axi[1])
  );

  bank_port u_bank2 (
    .clk       (core_clk),
    .rst_n     (core_srst_n),
    .scan_mode (scan_mode),
    .bld_req   (bld_bank_req[2]),
    .bld_row   (bld_bank_row),
    .wq_req    (wq_valid && (wq_line[1:0] == 2'd2)),
    .wq_row    (wq_line[10:2]),
    .wq_data   (wq_data),
    .wq_be     (wq_be),
    .wq_grant  (wq_grant_bank[2]),
    .axi_req   (axi_req_valid && (axi_req_line[1:0] == 2'd2)),
    .axi_write (axi_req_write),
    .axi_row   (axi_req_line[10:2]),
    .axi_data  (axi_req_data),
    .axi_be    (axi_req_be),
    .axi_grant (axi_grant_bank[2]),
    .rdata     (bank_rdata[2*128 +: 128]),
    .rdata_bld (bank_rdata_bld[2]),
    .rdata_axi (bank_rdata_axi[2])
  );

  bank_port u_bank3 (
    .clk       (core_clk),
    .rst_n     (core_srst_n),
    .scan_mode (scan_mode),
    .bld_req   (bld_bank_req[3]),
    .bld_row   (bld_bank_row),
    .wq_req    (wq_valid && (wq_line[1:0] == 2'd3)),
    .wq_row    (wq_line[10:2]),
    .wq_data   (wq_data),
    .wq_be     (wq_be),
    .wq_grant  (wq_grant_bank[3]),
    .axi_req   (axi_req_valid && (axi_req_line[1:0] == 2'd3)),
    .axi_write (axi_req_write),
    .axi_row   (axi_req_line[10:2]),
    .axi_data  (axi_req_data),
    .axi_be    (axi_req_be),
    .axi_grant (axi_grant_bank[3]),
    .rdata     (bank_rdata[3*128 +: 128]),
    .rdata_bld (bank_rdata_bld[3]),
    .rdata_axi (bank_rdata_axi[3])
  );

  assign wq_grant = |wq_grant_bank;
  assign axi_req_grant = |axi_grant_bank;

  always_comb begin
    axi_rdata_line = bank_rdata[0 +: 128];
    for (int bank = 1; bank < 4; bank++) begin
      if (bank_rdata_axi[bank]) begin
        axi_rdata_line = bank_rdata[bank*128 +: 128];
      end
    end
  end

  assign axi_rdata_valid = |bank_rdata_axi;

  // Register ring
  logic        ring_req_toggle;
  logic        ring_req_write;
  logic [15:0] ring_req_addr;
  logic [31:0] ring_req_wdata;
  logic        ring_ack_toggle;
  logic [31:0] ring_ack_rdata;
  logic [1:0]  ring_ack_status;
  logic        ring_in_reset;
  logic [28:0] count_pulse;

  ring_node u_ring (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .scan_mode       (scan_mode),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .ring_req_toggle (ring_req_toggle),
    .ring_req_write  (ring_req_write),
    .ring_req_addr   (ring_req_addr),
    .ring_req_wdata  (ring_req_wdata),
    .ring_ack_toggle (ring_ack_toggle),
    .ring_ack_rdata  (ring_ack_rdata),
    .ring_ack_status (ring_ack_status),
    .core_in_reset   (~core_arst_n),
    .ring_in_reset   (ring_in_reset)
  );

  // Counter 15 also takes a push into a full pending store, which the credit check keeps from happening
  assign count_pulse = {deskew_error, lane_decode_error, lane_underflow, lane_overflow,
                        count_np_overrun | pending_full, count_queue_overflow, count_ur, 1'b0, count_mailbox_large, count_region_overrun,
                        count_no_window, count_dllp_overflow, count_bad_dllp, count_framing, count_poisoned,
                        count_malformed, count_nullified, count_out_of_sequence, count_duplicate,
                        count_bad_lcrc};

  reg_file u_regs (
    .clk             (core_clk),
    .rst_n           (core_srst_n),
    .ring_req_toggle (ring_req_toggle),
    .ring_req_write  (ring_req_write),
    .ring_req_addr   (ring_req_addr),
    .ring_req_wdata  (ring_req_wdata),
    .ring_ack_toggle (ring_ack_toggle),
    .ring_ack_rdata  (ring_ack_rdata),
    .ring_ack_status (ring_ack_status),
    .ring_in_reset   (ring_in_reset),
    .win_base        (win_base),
    .win_pages       (win_pages),
    .win_offset      (win_offset),
    .win_read_en     (win_read_en),
    .win_write_en    (win_write_en),
    .max_payload_256 (max_payload_256),
    .completer_id    (completer_id),
    .lanes_in_reset  (lane_in_reset),
    .link_aligned    (link_aligned),
    .mbx_push        (mbx_push),
    .mbx_entry       (mbx_entry),
    .count_pulse     (count_pulse),
    .count_bad_dllp_pair (count_bad_dllp_pair)
  );

  // Port handshakes are held low from the moment the core reset asserts
  assign axi_awready = awready & core_arst_n;
  assign axi_wready = wready & core_arst_n;
  assign axi_bvalid = bvalid & core_arst_n;
  assign axi_arready = arready & core_arst_n;
  assign axi_rvalid = rvalid & core_arst_n;
  assign cpl_valid = builder_valid & core_arst_n;
  assign dll_seq_valid = seq_valid & core_arst_n;
  assign dll_dllp_valid = dllp_valid & core_arst_n;
  assign dll_credit_ph = credit_ph & core_arst_n;
  assign dll_credit_pd = credit_pd & {5{core_arst_n}};
  assign dll_credit_nph = credit_nph & core_arst_n;
  assign dll_credit_npd = credit_npd & core_arst_n;

  // Scan chains are stitched after synthesis; until then each output is its input in shift
  assign scan_out = scan_in & {13{scan_mode}};

endmodule

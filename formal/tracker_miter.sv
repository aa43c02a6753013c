// Read tracker against a mutated copy, every output compared in every cycle
module tracker_miter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        head_valid,
  input  logic [63:0] head_desc,
  input  logic [3:0]  received,
  input  logic [3:0]  committed,
  input  logic        max_payload_256,
  input  logic        np_drop_nph,
  input  logic        np_drop_npd,
  input  logic        hdr_room
);

  // Entries as in the block
  localparam int ENTRIES = 40;

  logic [99:0] design_outputs;
  logic [99:0] mutant_outputs;

  read_tracker #(
    .TRACKER_ENTRIES (ENTRIES)
  ) u_design (
    .clk             (clk),
    .rst_n           (rst_n),
    .head_valid      (head_valid),
    .head_desc       (head_desc),
    .head_pop        (design_outputs[0]),
    .received        (received),
    .committed       (committed),
    .max_payload_256 (max_payload_256),
    .np_drop_nph     (np_drop_nph),
    .np_drop_npd     (np_drop_npd),
    .hdr_push        (design_outputs[1]),
    .hdr_desc        (design_outputs[97:2]),
    .hdr_room        (hdr_room),
    .dll_credit_nph  (design_outputs[98]),
    .dll_credit_npd  (design_outputs[99])
  );

  read_tracker_mutant #(
    .TRACKER_ENTRIES (ENTRIES)
  ) u_mutant (
    .clk             (clk),
    .rst_n           (rst_n),
    .head_valid      (head_valid),
    .head_desc       (head_desc),
    .head_pop        (mutant_outputs[0]),
    .received        (received),
    .committed       (committed),
    .max_payload_256 (max_payload_256),
    .np_drop_nph     (np_drop_nph),
    .np_drop_npd     (np_drop_npd),
    .hdr_push        (mutant_outputs[1]),
    .hdr_desc        (mutant_outputs[97:2]),
    .hdr_room        (hdr_room),
    .dll_credit_nph  (mutant_outputs[98]),
    .dll_credit_npd  (mutant_outputs[99])
  );

  // Outputs and the strengthening below are checked as one property, so that the prover can use the whole
  // invariant at once
  logic outputs_equal;
  logic state_related;

  assign outputs_equal = design_outputs == mutant_outputs;

  always_comb begin
    assert (outputs_equal && state_related);
  end

  // Strengthening for induction. Both mutants leave the state equal, except where an entry is not valid (its
  // ready flag, address and remaining count), where it is not yet ready (its next length, DW count and last
  // flag), and for an unsupported read's length, whose entry always ends at its one grant.
  logic [ENTRIES-1:0] entry_related;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic valid;
    logic ready;
    logic unsupported;

    assign valid = u_design.entry_valid[i];
    assign ready = u_design.entry_ready[i];
    assign unsupported = u_design.entry_unsupported[i];

    assign entry_related[i] =
      u_design.entry_valid[i] == u_mutant.entry_valid[i] &&
      u_design.entry_passed[i] == u_mutant.entry_passed[i] &&
      u_design.entry_requester[i] == u_mutant.entry_requester[i] &&
      u_design.entry_tag[i] == u_mutant.entry_tag[i] &&
      u_design.entry_class[i] == u_mutant.entry_class[i] &&
      u_design.entry_attr[i] == u_mutant.entry_attr[i] &&
      u_design.entry_unsupported[i] == u_mutant.entry_unsupported[i] &&
      u_design.entry_stamp[i] == u_mutant.entry_stamp[i] &&
      (!valid || (u_design.entry_ready[i] == u_mutant.entry_ready[i] &&
                  u_design.entry_address[i] == u_mutant.entry_address[i] &&
                  u_design.entry_remaining[i] == u_mutant.entry_remaining[i])) &&
      (!(valid && ready) || (u_design.entry_dwords[i] == u_mutant.entry_dwords[i] &&
                             u_design.entry_last[i] == u_mutant.entry_last[i] &&
                             (unsupported || u_design.entry_length[i] == u_mutant.entry_length[i]) &&
                             (!unsupported || u_design.entry_last[i])));
  end

  assign state_related =
    u_design.priority_mask == u_mutant.priority_mask &&
    u_design.hdr_push == u_mutant.hdr_push &&
    u_design.completion == u_mutant.completion &&
    u_design.backlog_nph == u_mutant.backlog_nph &&
    u_design.backlog_npd == u_mutant.backlog_npd &&
    &entry_related;

endmodule

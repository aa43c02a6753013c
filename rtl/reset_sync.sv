// Reset synchronizer: asynchronous assertion, release on the second clock edge
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic arst_n,
  output logic srst_n
);

  logic stage1;
  logic stage2;
  logic stage3;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // One more stage without asynchronous reset, so that srst_n also asserts on a clock edge
  always_ff @(posedge clk) begin
    stage3 <= stage2;
  end

  // Scan shift drives the port reset straight through
  assign arst_n = scan_mode ? rst_n_in : stage2;
  assign srst_n = scan_mode ? rst_n_in : stage3;

endmodule

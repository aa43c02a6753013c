// One 128-bit buffer bank: arbiter, macro pin registers and read capture
module bank_port (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_mode,

  input  logic           bld_req,
  input  logic [8:0]     bld_row,

  input  logic           wq_req,
  input  logic [8:0]     wq_row,
  input  logic [127:0]   wq_data,
  input  logic [15:0]    wq_be,
  output logic           wq_grant,

  input  logic           axi_req,
  input  logic           axi_write,
  input  logic [8:0]     axi_row,
  input  logic [127:0]   axi_data,
  input  logic [15:0]    axi_be,
  output logic           axi_grant,

  output logic [127:0]   rdata,
  output logic           rdata_bld,
  output logic           rdata_axi
);

  localparam int PROMOTE_WAIT = 16;

  // Arbitration
  logic [4:0] axi_wait;
  logic       axi_promoted;

  assign axi_promoted = axi_wait >= 5'(PROMOTE_WAIT);
  assign wq_grant = wq_req & ~bld_req & ~(axi_req & axi_promoted);
  assign axi_grant = axi_req & ~bld_req & (axi_promoted | ~wq_req);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_wait <= 5'd0;
    end else if (!axi_req || axi_grant) begin
      axi_wait <= 5'd0;
    end else if (!axi_promoted) begin
      axi_wait <= axi_wait + 5'd1;
    end
  end

  // Macro pin registers. Only enable and write take the synchronous reset. Address, data and mask are
  // left without reset, so that no reset edge can move them inside the macro's setup and hold window.
  logic        pin_enable;
  logic        pin_write;
  logic [8:0]  pin_row;
  logic [127:0] pin_data;
  logic [15:0] pin_be;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_enable <= 1'b0;
      pin_write <= 1'b0;
    end else begin
      pin_enable <= bld_req | wq_grant | axi_grant;
      pin_write <= ~bld_req & (wq_grant | (axi_grant & axi_write));
    end
  end

  always_ff @(posedge clk) begin
    if (bld_req) begin
      pin_row <= bld_row;
    end else if (wq_grant) begin
      pin_row <= wq_row;
    end else begin
      pin_row <= axi_row;
    end
    pin_data <= wq_grant ? wq_data : axi_data;
    pin_be <= wq_grant ? wq_be : axi_be;
  end

  // Byte enables fan out to the bit masks
  logic [127:0] pin_mask;

  always_comb begin
    for (int b = 0; b < 16; b++) begin
      pin_mask[8*b +: 8] = {8{pin_be[b]}};
    end
  end

  // Macros: low holds bytes 0 to 7, high bytes 8 to 15
  logic [127:0] macro_rdata;

  sram_sp_512x64 u_low (
    .clk       (clk),
    .enable    (pin_enable),
    .write     (pin_write),
    .addr      (pin_row),
    .wdata     (pin_data[63:0]),
    .wmask     (pin_mask[63:0]),
    .rdata     (macro_rdata[63:0]),
    .scan_mode (scan_mode)
  );

  sram_sp_512x64 u_high (
    .clk       (clk),
    .enable    (pin_enable),
    .write     (pin_write),
    .addr      (pin_row),
    .wdata     (pin_data[127:64]),
    .wmask     (pin_mask[127:64]),
    .rdata     (macro_rdata[127:64]),
    .scan_mode (scan_mode)
  );

  // Read capture straight from the macro outputs
  always_ff @(posedge clk) begin
    rdata <= macro_rdata;
  end

  // Read owner, three cycles behind the grant
  logic [1:0] bld_pipe;
  logic [1:0] axi_pipe;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bld_pipe <= 2'b00;
      axi_pipe <= 2'b00;
      rdata_bld <= 1'b0;
      rdata_axi <= 1'b0;
    end else begin
      bld_pipe <= {bld_pipe[0], bld_req};
      axi_pipe <= {axi_pipe[0], axi_grant & ~axi_write};
      rdata_bld <= bld_pipe[1];
      rdata_axi <= axi_pipe[1];
    end
  end

endmodule

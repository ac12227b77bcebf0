// Landing registers of one slice's clamped outputs and its two ready registers.
module rfc_top_landing (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         slice_rst_n,       // registered slice reset
  input  logic         scan_en,

  // CLAMPED SLICE OUTPUTS
  input  logic         in_blk0_credit,
  input  logic         in_blk1_credit,
  input  logic         in_desc_valid,
  input  logic         in_desc_ctx,
  input  logic         in_desc_frame,
  input  logic [7:0]   in_desc_tile_y,
  input  logic [4:0]   in_desc_tile_col,
  input  logic [63:0]  in_desc_width,
  input  logic         in_pk_valid,
  input  logic [127:0] in_pk_data,
  input  logic         in_pk_last,
  input  logic         in_err,
  input  logic         in_idle,

  // READIES
  input  logic         desc_permit,
  input  logic         pk_permit,
  output logic         desc_ready,        // to the slice pin
  output logic         pk_ready,          // to the slice pin

  // LANDED OUTPUTS
  output logic         blk0_credit,
  output logic         blk1_credit,
  output logic         desc_valid,        // one cycle per descriptor taken
  output logic         desc_ctx,
  output logic         desc_frame,
  output logic [7:0]   desc_tile_y,
  output logic [4:0]   desc_tile_col,
  output logic [63:0]  desc_width,
  output logic         pk_valid,          // one cycle per word taken
  output logic [127:0] pk_data,
  output logic         pk_last,
  output logic         err,
  output logic         idle
);

  // READY REGISTERS
  // The readies from the write merge cross the die in a cycle of their own, and these
  // registers drive the slice pins over a short wire. The slice reset clears them with the
  // landed valids, so nothing of a reset slice reaches the merge.
  always_ff @(posedge clk) begin
    if (!rst_n || !slice_rst_n) begin
      desc_ready <= 1'b0;
      pk_ready <= 1'b0;
    end else begin
      desc_ready <= desc_permit;
      pk_ready <= pk_permit;
    end
  end

  // CONTROL
  // A valid lands only on the edge of its transfer, so the merge sees each item once.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      blk0_credit <= 1'b0;
      blk1_credit <= 1'b0;
      err <= 1'b0;
      idle <= 1'b0;
    end else begin
      blk0_credit <= in_blk0_credit;
      blk1_credit <= in_blk1_credit;
      err <= in_err;
      idle <= in_idle;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !slice_rst_n) begin
      desc_valid <= 1'b0;
      pk_valid <= 1'b0;
    end else begin
      desc_valid <= in_desc_valid && desc_ready;
      pk_valid <= in_pk_valid && pk_ready;
    end
  end

  // DATA
  // The data registers load only in the cycles in which the slice may hand over an item.
  logic desc_clk;
  logic pk_clk;

  rfc_clock_gate u_desc_gate (
    .clk         (clk),
    .enable      (desc_ready),
    .test_enable (scan_en),
    .gated_clk   (desc_clk)
  );

  rfc_clock_gate u_pk_gate (
    .clk         (clk),
    .enable      (pk_ready),
    .test_enable (scan_en),
    .gated_clk   (pk_clk)
  );

  always_ff @(posedge desc_clk) begin
    desc_ctx <= in_desc_ctx;
    desc_frame <= in_desc_frame;
    desc_tile_y <= in_desc_tile_y;
    desc_tile_col <= in_desc_tile_col;
    desc_width <= in_desc_width;
  end

  always_ff @(posedge pk_clk) begin
    pk_data <= in_pk_data;
    pk_last <= in_pk_last;
  end

endmodule

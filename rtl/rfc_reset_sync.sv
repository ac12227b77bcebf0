// Reset synchroniser that asserts at once and releases after two clock edges.
module rfc_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic sync_rst_n
);

  logic stage;

  // These are the only asynchronously reset flops of the design.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= 1'b0;
      sync_rst_n <= 1'b0;
    end else begin
      stage <= 1'b1;
      sync_rst_n <= stage;
    end
  end

endmodule

// Width code of one block from its DPCM residuals.
module rfc_slice_width
  import rfc_slice_pkg::*;
(
  input  logic [BLOCK_BITS-1:0] samples,
  output logic [3:0]            code
);

  logic [10:0] residual [1:15];
  logic [9:0]  spread;
  logic        nonzero;
  logic [3:0]  width;

  // RESIDUALS
  // Column 0 is predicted from the sample above, every other sample from its left neighbour.
  for (genvar n = 1; n < BLOCKS; n++) begin : g_residual
    localparam int PREVIOUS = (n % 4 == 0) ? n - 4 : n - 1;
    assign residual[n] = {1'b0, samples[SAMPLE_BITS*n +: SAMPLE_BITS]}
                       - {1'b0, samples[SAMPLE_BITS*PREVIOUS +: SAMPLE_BITS]};
  end

  // SIGN-EXTENSION BITS
  always_comb begin
    spread  = '0;
    nonzero = 1'b0;
    for (int n = 1; n < BLOCKS; n++) begin
      spread  = spread | (residual[n][9:0] ^ {10{residual[n][10]}});
      nonzero = nonzero | (|residual[n]);
    end
  end

  // CODE
  always_comb begin
    width = nonzero ? 4'd1 : 4'd0;
    for (int b = 0; b < 10; b++) begin
      if (spread[b]) begin
        width = 4'(b + 2);
      end
    end
    code = (width > 4'd9) ? CODE_RAW : width;
  end

endmodule

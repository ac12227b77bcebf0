// Always-on power control of the switched slice domain.
module rfc_top_power (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,

  // CTRL REGISTER
  input  logic ctrl_write,
  input  logic ctrl_iso,
  input  logic ctrl_slice_reset,
  output logic iso,
  output logic slice_reset,

  // SLICE CONTROLS
  output logic slice_rst_n,
  output logic [7:0] clamp_enable_n,   // one register per slice
  output logic slices_on
);

  // CTRL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      iso <= 1'b1;
      slice_reset <= 1'b1;
    end else if (ctrl_write) begin
      iso <= ctrl_iso;
      slice_reset <= ctrl_slice_reset;
    end
  end

  // REGISTERED CONTROLS
  // Test mode opens the clamps and releases the slice reset so that scan can shift
  // through the slices.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_rst_n <= test_mode;
      slices_on <= test_mode;
    end else begin
      slice_rst_n <= !slice_reset || test_mode;
      slices_on <= (!iso && !slice_reset) || test_mode;
    end
  end

  // CLAMP ENABLES
  // Each slice gets its own copy of the enable register, placed by its clamp row, so the
  // buffer tree behind each copy stays local. Synthesis keeps the equal copies by policy.
  for (genvar k = 0; k < 8; k++) begin : g_clamp_enable
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        clamp_enable_n[k] <= test_mode;
      end else begin
        clamp_enable_n[k] <= !iso || test_mode;
      end
    end
  end

endmodule

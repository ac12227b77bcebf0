// Packed fields of one chunk of LANES samples of a group.
module rfc_slice_chunk
  import rfc_slice_pkg::*;
#(
  parameter int LANES      = 16,
  parameter int INDEX_BITS = 1
) (
  input  logic [BLOCK_BITS-1:0]       samples,
  input  logic [3:0]                  code,
  input  logic [INDEX_BITS-1:0]       index,
  output logic [SAMPLE_BITS*LANES-1:0] bits,
  output logic [8:0]                  length
);

  localparam int CHUNKS     = BLOCKS / LANES;
  localparam int CHUNK_BITS = SAMPLE_BITS * LANES;

  logic [SAMPLE_BITS-1:0] current  [LANES];
  logic [SAMPLE_BITS-1:0] previous [LANES];
  logic [10:0]            residual [LANES];
  logic                   first;
  logic [CHUNK_BITS-1:0]  layout   [10];

  assign first = index == '0;

  // LANE INPUTS
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      current[i]  = samples[SAMPLE_BITS*i +: SAMPLE_BITS];
      previous[i] = '0;
    end
    for (int c = 0; c < CHUNKS; c++) begin
      if (index == INDEX_BITS'(c)) begin
        for (int i = 0; i < LANES; i++) begin
          current[i] = samples[SAMPLE_BITS*(c*LANES + i) +: SAMPLE_BITS];
          if (c*LANES + i >= 4 && (c*LANES + i) % 4 == 0) begin
            previous[i] = samples[SAMPLE_BITS*(c*LANES + i - 4) +: SAMPLE_BITS];
          end else if (c*LANES + i > 0) begin
            previous[i] = samples[SAMPLE_BITS*(c*LANES + i - 1) +: SAMPLE_BITS];
          end
        end
      end
    end
  end

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    assign residual[i] = {1'b0, current[i]} - {1'b0, previous[i]};
  end

  // LAYOUTS
  // The first chunk starts with the raw base. Width 0 leaves only the base.
  assign layout[0] = first ? CHUNK_BITS'(current[0]) : '0;

  for (genvar w = 1; w < 10; w++) begin : g_width
    logic [CHUNK_BITS-1:0] fields;

    always_comb begin
      fields = '0;
      if (first) begin
        fields[SAMPLE_BITS-1:0] = current[0];
        for (int i = 1; i < LANES; i++) begin
          fields[SAMPLE_BITS + (i-1)*w +: w] = residual[i][w-1:0];
        end
      end else begin
        for (int i = 0; i < LANES; i++) begin
          fields[i*w +: w] = residual[i][w-1:0];
        end
      end
    end

    assign layout[w] = fields;
  end

  // SELECT
  always_comb begin
    if (code >= CODE_RAW) begin
      for (int i = 0; i < LANES; i++) begin
        bits[SAMPLE_BITS*i +: SAMPLE_BITS] = current[i];
      end
      length = 9'(CHUNK_BITS);
    end else begin
      bits   = layout[code];
      length = first ? 9'(SAMPLE_BITS + (LANES-1)*code) : 9'(LANES*code);
    end
  end

endmodule

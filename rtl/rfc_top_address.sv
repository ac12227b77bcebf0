// Address pipeline of the write merge, from a slice descriptor to its tile addresses.
module rfc_top_address (
  input  logic             clk,
  input  logic             rst_n,

  // DESCRIPTOR
  input  logic             start,
  input  logic [2:0]       start_slice,
  input  logic [4:0]       start_entry,
  input  logic             start_ctx,
  input  logic             start_parity,
  input  logic [7:0]       start_y,
  input  logic [4:0]       start_col,
  input  logic [63:0]      start_width,

  // FRAMES
  input  logic [3:0][8:0]  active_cols,

  // TRACKING ENTRY
  output logic             track_load,
  output logic [4:0]       track_index,
  output logic [2:0]       track_writes,
  output logic             track_ctx,
  output logic             track_parity,
  output logic [7:0]       track_x,
  output logic [7:0]       track_y,

  // TILE
  output logic             finishing,        // one cycle before the tile index
  output logic [2:0]       finishing_slice,
  output logic [4:0]       done_entry,
  output logic [1:0]       done_set,
  output logic [15:0]      done_tile,
  output logic [2:0]       done_lines
);

  // STAGE VALIDS
  logic [3:1] valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 3'd0;
    end else begin
      valid <= {valid[2:1], start};
    end
  end

  assign finishing = valid[3];
  assign finishing_slice = slice3;

  // STAGE 1: CODE SUM AND COLUMNS
  logic [7:0]  code_sum;
  logic [1:0]  set1;
  logic [2:0]  slice1;
  logic [4:0]  entry1;
  logic [4:0]  col1;
  logic [7:0]  y1;
  logic [8:0]  cols1;
  logic [7:0]  sum1;

  always_comb begin
    code_sum = 8'd0;
    for (int g = 0; g < 16; g++) begin
      code_sum = code_sum + 8'(start_width[4*g +: 4]);
    end
  end

  always_ff @(posedge clk) begin
    set1 <= {start_ctx, start_parity};
    slice1 <= start_slice;
    entry1 <= start_entry;
    col1 <= start_col;
    y1 <= start_y;
    cols1 <= active_cols[{start_ctx, start_parity}];
    sum1 <= code_sum;
  end

  // STAGE 2: PARTIAL PRODUCTS AND LINE COUNT
  // A tile holds 160 + 15 * (sum of codes) bits, so its line count follows from the code
  // sum by four compares.
  logic [1:0]  set2;
  logic [2:0]  slice2;
  logic [4:0]  entry2;
  logic [4:0]  col2;
  logic [12:0] product_low;
  logic [11:0] product_high;
  logic [2:0]  lines2;

  always_ff @(posedge clk) begin
    set2 <= set1;
    slice2 <= slice1;
    entry2 <= entry1;
    col2 <= col1;
    product_low <= cols1 * y1[3:0];
    product_high <= cols1 * y1[7:4];
    if (sum1 <= 8'd23) begin
      lines2 <= 3'd1;
    end else if (sum1 <= 8'd57) begin
      lines2 <= 3'd2;
    end else if (sum1 <= 8'd91) begin
      lines2 <= 3'd3;
    end else if (sum1 <= 8'd125) begin
      lines2 <= 3'd4;
    end else begin
      lines2 <= 3'd5;
    end
    track_y <= y1;
  end

  assign track_load = valid[2];
  assign track_index = entry2;
  assign track_writes = lines2 + 3'd1;
  assign track_ctx = set2[1];
  assign track_parity = set2[0];
  assign track_x = {col2, slice2};

  // STAGE 3: ROW START
  logic [1:0]  set3;
  logic [2:0]  slice3;
  logic [4:0]  entry3;
  logic [4:0]  col3;
  logic [15:0] row_start;
  logic [2:0]  lines3;

  always_ff @(posedge clk) begin
    set3 <= set2;
    slice3 <= slice2;
    entry3 <= entry2;
    col3 <= col2;
    row_start <= 16'(product_low) + {product_high, 4'd0};
    lines3 <= lines2;
  end

  // STAGE 4: TILE INDEX
  always_ff @(posedge clk) begin
    done_set <= set3;
    done_entry <= entry3;
    done_tile <= row_start + 16'({col3, slice3});
    done_lines <= lines3;
  end

endmodule

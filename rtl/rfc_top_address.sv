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
  input  logic [3:0][39:6] active_base,
  input  logic [3:0][39:3] active_header,
  input  logic [3:0][8:0]  active_cols,

  // TRACKING ENTRY
  output logic             track_load,
  output logic [4:0]       track_index,
  output logic [2:0]       track_writes,
  output logic             track_ctx,
  output logic             track_parity,
  output logic [7:0]       track_x,
  output logic [7:0]       track_y,

  // ADDRESSES
  output logic             finishing,        // one cycle before the addresses
  output logic [2:0]       finishing_slice,
  output logic [4:0]       done_entry,
  output logic [39:3]      done_header,
  output logic [39:6]      done_line_base,
  output logic [2:0]       done_lines
);

  // STAGE VALIDS
  logic [5:1] valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 5'd0;
    end else begin
      valid <= {valid[4:1], start};
    end
  end

  assign finishing = valid[5];

  // STAGE 1: CODE SUM AND COLUMNS
  // The active set of a tile stays in place until the tile is released, because the frame
  // two back must be complete before a set is loaded again. Later stages read it directly.
  logic [7:0]  code_sum;
  logic [1:0]  set1;
  logic [2:0]  slice1;
  logic [4:0]  entry1;
  logic [7:0]  x1;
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
    x1 <= {start_col, start_slice};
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
  logic [7:0]  x2;
  logic [12:0] product_low;
  logic [11:0] product_high;
  logic [2:0]  lines2;

  always_ff @(posedge clk) begin
    set2 <= set1;
    slice2 <= slice1;
    entry2 <= entry1;
    x2 <= x1;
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
  assign track_x = x2;

  // STAGE 3: ROW START
  logic [1:0]  set3;
  logic [2:0]  slice3;
  logic [4:0]  entry3;
  logic [7:0]  x3;
  logic [15:0] row_start;
  logic [2:0]  lines3;

  always_ff @(posedge clk) begin
    set3 <= set2;
    slice3 <= slice2;
    entry3 <= entry2;
    x3 <= x2;
    row_start <= 16'(product_low) + {product_high, 4'd0};
    lines3 <= lines2;
  end

  // STAGE 4: TILE INDEX
  logic [1:0]  set4;
  logic [39:3] header_base4;
  logic [2:0]  slice4;
  logic [4:0]  entry4;
  logic [15:0] tile_index;
  logic [2:0]  lines4;

  always_ff @(posedge clk) begin
    set4 <= set3;
    header_base4 <= active_header[set3];
    slice4 <= slice3;
    entry4 <= entry3;
    tile_index <= row_start + 16'(x3);
    lines4 <= lines3;
  end

  // STAGE 5: HEADER ADDRESS AND LINE OFFSET
  // A tile takes five 64-byte lines, so its line offset is the tile index times five.
  logic [39:6] base5;
  logic [4:0]  entry5;
  logic [18:0] line_offset;
  logic [39:3] header5;
  logic [2:0]  lines5;

  always_ff @(posedge clk) begin
    base5 <= active_base[set4];
    finishing_slice <= slice4;
    entry5 <= entry4;
    line_offset <= {1'b0, tile_index, 2'd0} + 19'(tile_index);
    header5 <= header_base4 + 37'(tile_index);
    lines5 <= lines4;
  end

  // STAGE 6: LINE BASE
  always_ff @(posedge clk) begin
    done_entry <= entry5;
    done_header <= header5;
    done_line_base <= base5 + 34'(line_offset);
    done_lines <= lines5;
  end

endmodule

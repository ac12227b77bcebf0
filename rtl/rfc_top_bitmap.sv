// Release bitmap and frame completion of one context.
module rfc_top_bitmap (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  // FRAME START
  input  logic            frame_start,
  input  logic [1:0][8:0] active_cols,        // by parity
  input  logic [1:0][8:0] active_rows,

  // RELEASES
  input  logic            release_valid,
  input  logic            release_parity,
  input  logic [7:0]      release_x,
  input  logic [7:0]      release_y,

  // QUERY
  input  logic [3:0]      query_frame,
  input  logic [7:0]      query_x,
  input  logic [7:0]      query_y,
  output logic            query_released,

  // FRAME STATE
  output logic [3:0]      frame_number,
  output logic            retiring_complete
);

  // NEWEST FRAME STATE
  logic                 started;
  logic [8:0]           base_row;
  logic [7:0][255:0]    row_bits;
  logic [7:0][8:0]      row_count;
  logic [7:0]           row_full;
  logic [16:0]          release_count;
  logic                 newest_complete;

  // RETIRING FRAME STATE
  logic [8:0]           retiring_base;
  logic [16:0]          retiring_left;

  // FRAME SIZE
  logic [8:0]           cols;
  logic [8:0]           rows;
  logic [16:0]          total;
  logic [3:0]           total_wait;

  assign cols = active_cols[frame_number[0]];
  assign rows = active_rows[frame_number[0]];

  // FRAME SIZE PRODUCT
  // The tile count is formed by shift and add, one row bit an edge, from the most
  // significant down, with the wait counter picking the row bit. The new active set is in
  // place one edge after the frame start and stays until the next start of this context,
  // which restarts the product. It is ready ten edges after the start. The first release
  // of a frame comes much later, so the wait only guards the completion compare.
  always_ff @(posedge clk) begin
    if (!rst_n || frame_start) begin
      total_wait <= 4'd10;
    end else if (total_wait != 4'd0) begin
      total_wait <= total_wait - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (total_wait == 4'd10) begin
      total <= 17'd0;
    end else if (total_wait != 4'd0) begin
      total <= {total[15:0], 1'b0} + (rows[total_wait - 4'd1] ? 17'(cols) : 17'd0);
    end
  end

  // RELEASE DECODE
  logic        hit_newest;
  logic        hit_retiring;
  logic [9:0]  row_offset;
  logic        in_window;
  logic [7:0]  set_row;
  logic [7:0]  clear_row;
  logic [255:0] set_column;
  logic        advance;
  logic [16:0] count_next;
  logic        complete_next;

  assign hit_newest = release_valid && release_parity == frame_number[0];
  assign hit_retiring = release_valid && release_parity != frame_number[0];
  assign row_offset = {2'd0, release_y} - {1'b0, base_row};
  assign in_window = row_offset < 10'd8;

  assign advance = row_full[base_row[2:0]] && !frame_start;

  always_comb begin
    for (int r = 0; r < 8; r++) begin
      set_row[r] = hit_newest && in_window && release_y[2:0] == 3'(r);
      clear_row[r] = frame_start || (advance && base_row[2:0] == 3'(r));
    end
    for (int c = 0; c < 256; c++) begin
      set_column[c] = release_x == 8'(c);
    end
  end

  assign count_next = release_count + 17'(hit_newest);
  assign complete_next = newest_complete || (total_wait == 4'd0 && count_next == total);

  // BITMAP ROWS
  for (genvar r = 0; r < 8; r++) begin : g_row
    logic         row_clk;
    logic [255:0] bits;

    rfc_clock_gate u_gate (
      .clk         (clk),
      .enable      (set_row[r] || clear_row[r]),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      if (clear_row[r]) begin
        bits <= '0;
      end else begin
        bits <= bits | set_column;
      end
    end

    assign row_bits[r] = bits;
  end

  // ROW COUNTS
  // The full flags are one edge behind the counts. A cleared row drops its flag on the
  // same edge, so the base never advances on a stale flag.
  always_ff @(posedge clk) begin
    for (int r = 0; r < 8; r++) begin
      if (!rst_n || clear_row[r]) begin
        row_count[r] <= 9'd0;
        row_full[r] <= 1'b0;
      end else begin
        row_count[r] <= row_count[r] + 9'(set_row[r]);
        row_full[r] <= row_count[r] == cols;
      end
    end
  end

  // NEWEST FRAME
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started <= 1'b0;
      frame_number <= 4'd15;
      base_row <= 9'd0;
      release_count <= 17'd0;
      newest_complete <= 1'b1;
    end else if (frame_start) begin
      started <= 1'b1;
      frame_number <= frame_number + 4'd1;
      base_row <= 9'd0;
      release_count <= 17'd0;
      newest_complete <= 1'b0;
    end else begin
      base_row <= base_row + 9'(advance);
      release_count <= count_next;
      newest_complete <= complete_next;
    end
  end

  // RETIRING FRAME
  // At a frame start the newest frame keeps only its base row and its count of
  // outstanding tiles, including a release of that frame on the same edge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retiring_base <= 9'd0;
      retiring_left <= 17'd0;
      retiring_complete <= 1'b1;
    end else if (frame_start) begin
      retiring_base <= base_row;
      retiring_left <= total - count_next;
      retiring_complete <= complete_next;
    end else if (hit_retiring) begin
      retiring_left <= retiring_left - 17'd1;
      retiring_complete <= retiring_complete || retiring_left == 17'd1;
    end
  end

  // QUERY, FIRST STAGE
  // The query reads the state after its own sampling edge. Every compare is done here,
  // and the bits are narrowed to the 16 of the addressed row and column group.
  logic [3:0]  distance;
  logic        newest_query;
  logic        retiring_query;
  logic        older_query;
  logic        inside_frame;
  logic [9:0]  query_offset;
  logic        below_base;
  logic        in_query_window;
  logic        use_bit;
  logic        fixed_answer;
  logic [15:0] query_group;
  logic [3:0]  query_column;

  assign distance = frame_number - query_frame;
  assign newest_query = started && distance == 4'd0;
  assign retiring_query = started && distance == 4'd1;
  assign older_query = started && distance >= 4'd2 && distance <= 4'd8;
  assign inside_frame = {1'b0, query_x} < cols && {1'b0, query_y} < rows;
  assign query_offset = {2'd0, query_y} - {1'b0, base_row};
  assign below_base = {1'b0, query_y} < base_row;
  assign in_query_window = !below_base && query_offset < 10'd8;

  always_ff @(posedge clk) begin
    use_bit <= newest_query && !newest_complete && inside_frame && in_query_window;
    fixed_answer <= (newest_query && (newest_complete || (inside_frame && below_base)))
                 || (retiring_query && (retiring_complete || {1'b0, query_y} < retiring_base))
                 || older_query;
    query_group <= row_bits[query_y[2:0]][16*query_x[7:4] +: 16];
    query_column <= query_x[3:0];
  end

  // QUERY, SECOND STAGE
  always_ff @(posedge clk) begin
    query_released <= use_bit ? query_group[query_column] : fixed_answer;
  end

endmodule

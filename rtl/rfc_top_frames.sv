// Staged and active frame register sets of both contexts and parities.
module rfc_top_frames (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // REGISTER WRITE AND READ
  input  logic             write,
  input  logic [1:0]       write_set,        // {ctx, parity}
  input  logic [2:0]       write_field,
  input  logic [31:0]      write_data,
  input  logic [1:0]       read_set,
  input  logic [2:0]       read_field,
  output logic [31:0]      read_data,

  // FRAME STARTS
  input  logic [1:0]       frame_start,      // by context
  input  logic [1:0]       frame_start_parity,

  // ACTIVE SETS, BY {ctx, parity}
  output logic [3:0][39:6] active_base,
  output logic [3:0][39:3] active_header,
  output logic [3:0][8:0]  active_cols,
  output logic [3:0][8:0]  active_rows
);

  localparam logic [2:0] BASE_LO = 3'd0;
  localparam logic [2:0] BASE_HI = 3'd1;
  localparam logic [2:0] HDR_LO  = 3'd2;
  localparam logic [2:0] HDR_HI  = 3'd3;
  localparam logic [2:0] COLS    = 3'd4;
  localparam logic [2:0] ROWS    = 3'd5;

  logic [3:0][39:6] staged_base;
  logic [3:0][39:3] staged_header;
  logic [3:0][8:0]  staged_cols;
  logic [3:0][8:0]  staged_rows;

  // STAGED SETS
  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (!rst_n) begin
        staged_base[s] <= '0;
        staged_header[s] <= '0;
        staged_cols[s] <= 9'd256;
        staged_rows[s] <= 9'd256;
      end else if (write && write_set == 2'(s)) begin
        case (write_field)
          BASE_LO: staged_base[s][31:6] <= write_data[31:6];
          BASE_HI: staged_base[s][39:32] <= write_data[7:0];
          HDR_LO:  staged_header[s][31:3] <= write_data[31:3];
          HDR_HI:  staged_header[s][39:32] <= write_data[7:0];
          COLS:    staged_cols[s] <= write_data[8:0];
          ROWS:    staged_rows[s] <= write_data[8:0];
          default: ;
        endcase
      end
    end
  end

  // READ
  always_comb begin
    case (read_field)
      BASE_LO: read_data = {staged_base[read_set][31:6], 6'd0};
      BASE_HI: read_data = {24'd0, staged_base[read_set][39:32]};
      HDR_LO:  read_data = {staged_header[read_set][31:3], 3'd0};
      HDR_HI:  read_data = {24'd0, staged_header[read_set][39:32]};
      COLS:    read_data = {23'd0, staged_cols[read_set]};
      ROWS:    read_data = {23'd0, staged_rows[read_set]};
      default: read_data = 32'd0;
    endcase
  end

  // ACTIVE SETS
  // Each set loads only at the start of a frame of its context and parity.
  for (genvar s = 0; s < 4; s++) begin : g_active
    logic        copy;
    logic        set_clk;
    logic [39:6] base;
    logic [39:3] header;
    logic [8:0]  cols;
    logic [8:0]  rows;

    assign copy = frame_start[s / 2] && frame_start_parity[s / 2] == 1'(s % 2);

    rfc_clock_gate u_gate (
      .clk         (clk),
      .enable      (copy || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (set_clk)
    );

    always_ff @(posedge set_clk) begin
      if (!rst_n) begin
        base <= '0;
        header <= '0;
        cols <= 9'd256;
        rows <= 9'd256;
      end else begin
        base <= staged_base[s];
        header <= staged_header[s];
        cols <= staged_cols[s];
        rows <= staged_rows[s];
      end
    end

    assign active_base[s] = base;
    assign active_header[s] = header;
    assign active_cols[s] = cols;
    assign active_rows[s] = rows;
  end

endmodule

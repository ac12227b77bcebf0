// Tracking table of the tiles in flight on the AXI port.
module rfc_top_track (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,

  // ALLOCATION
  output logic       free_valid,
  output logic [4:0] free_index,
  input  logic       reserve,           // takes free_index

  // LOAD
  input  logic       load,
  input  logic [4:0] load_index,
  input  logic [2:0] load_writes,
  input  logic       load_ctx,
  input  logic       load_parity,
  input  logic [7:0] load_x,
  input  logic [7:0] load_y,

  // B CHANNEL
  input  logic       axi_bvalid,
  output logic       axi_bready,
  input  logic [5:0] axi_bid,
  input  logic [1:0] axi_bresp,

  // RELEASE, ONE EDGE AFTER THE RESPONSE REGISTER
  output logic       release_valid,
  output logic       release_ctx,
  output logic       release_parity,
  output logic [7:0] release_x,
  output logic [7:0] release_y,
  output logic       error_valid
);

  logic [31:0]      busy;
  logic [31:0][2:0] writes_left;
  logic [31:0][17:0] entry_tile;        // {ctx, parity, y, x}
  logic [17:0]       release_tile;

  logic             response_valid;
  logic [31:0]      response_entry;     // one-hot
  logic [1:0]       response_code;
  logic [31:0]      hit;
  logic [31:0]      last_hit;
  logic             last_write;

  // RESPONSE REGISTER
  // The identifier is decoded on its way into the register, so each entry sees its own
  // response bit. An identifier outside the table decodes to no entry.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_bready <= 1'b0;
      response_valid <= 1'b0;
    end else begin
      axi_bready <= 1'b1;
      response_valid <= axi_bvalid && axi_bready;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 32; i++) begin
      response_entry[i] <= axi_bid == 6'(i);
    end
    response_code <= axi_bresp;
  end

  // COUNT DOWN
  // A response for an idle entry changes nothing.
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      hit[i] = response_valid && response_entry[i] && busy[i] && writes_left[i] != 3'd0;
      last_hit[i] = hit[i] && writes_left[i] == 3'd1;
    end
  end

  assign last_write = last_hit != 32'd0;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 32; i++) begin
      if (!rst_n) begin
        busy[i] <= 1'b0;
        writes_left[i] <= 3'd0;
      end else begin
        if (reserve && free_index == 5'(i)) begin
          busy[i] <= 1'b1;
        end else if (last_hit[i]) begin
          busy[i] <= 1'b0;
        end
        if (load && load_index == 5'(i)) begin
          writes_left[i] <= load_writes;
        end else if (hit[i]) begin
          writes_left[i] <= writes_left[i] - 3'd1;
        end
      end
    end
  end

  // ENTRY TILES
  // Each entry loads once per tile, so it has a clock gate instead of 18 enables.
  for (genvar i = 0; i < 32; i++) begin : g_entry
    logic        entry_clk;
    logic [17:0] tile;

    rfc_clock_gate u_gate (
      .clk         (clk),
      .enable      (load && load_index == 5'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      tile <= {load_ctx, load_parity, load_y, load_x};
    end

    assign entry_tile[i] = tile;
  end

  // FREE ENTRY
  // The lowest free entry is registered, so an entry reserved on one edge is seen busy
  // only from the next. The merge therefore reserves at most every other cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_valid <= 1'b0;
      free_index <= 5'd0;
    end else begin
      free_valid <= !(&busy);
      free_index <= 5'd0;
      for (int i = 31; i >= 0; i--) begin
        if (!busy[i]) begin
          free_index <= 5'(i);
        end
      end
    end
  end

  // RELEASE
  // Only a response that counts an entry down is counted as an error, so the recorded tile
  // is always that of an entry in use.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
      error_valid <= 1'b0;
    end else begin
      release_valid <= last_write;
      error_valid <= hit != 32'd0 && response_code != 2'b00;
    end
  end

  always_comb begin
    release_tile = 18'd0;
    for (int i = 0; i < 32; i++) begin
      if (response_entry[i]) begin
        release_tile = release_tile | entry_tile[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    {release_ctx, release_parity, release_y, release_x} <= release_tile;
  end

endmodule

// Descriptor, header and line buffers of one slice in the write merge.
module rfc_top_line (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         slice_rst_n,       // registered slice reset
  input  logic         scan_en,

  // LANDED DESCRIPTOR
  input  logic         desc_valid,
  input  logic         desc_ctx,
  input  logic         desc_frame,
  input  logic [7:0]   desc_tile_y,
  input  logic [4:0]   desc_tile_col,
  input  logic [63:0]  desc_width,
  output logic         desc_permit,

  // HELD DESCRIPTOR
  output logic         held_valid,
  output logic         held_ctx,
  output logic         held_frame,
  output logic [7:0]   held_tile_y,
  output logic [4:0]   held_tile_col,
  output logic [63:0]  held_width,

  // TILE START
  output logic         busy,
  input  logic         reserve,
  input  logic         take,              // with the tile index
  input  logic [1:0]   load_set,
  input  logic [15:0]  load_tile,
  input  logic [4:0]   load_entry,
  input  logic [2:0]   load_lines,
  input  logic [7:0]   load_lane,         // one-hot 64-bit lane of the header

  // LANDED WORDS
  input  logic         pk_valid,
  input  logic [127:0] pk_data,
  input  logic         pk_last,
  output logic         pk_permit,

  // WRITE REQUESTS
  output logic         header_request,
  output logic         line_request,
  input  logic         grant_header,
  input  logic         grant_line,
  input  logic         aw_take_header,
  input  logic         aw_take_line,
  input  logic         w_take_header,
  input  logic         w_take_line,

  // WRITE CONTENTS
  output logic [1:0]   tile_set,          // {ctx, parity}
  output logic [15:0]  tile_index,
  output logic [2:0]   line_number,
  output logic [63:0]  header_data,
  output logic [4:0]   entry,
  output logic [7:0]   header_lane,
  output logic [511:0] line_data
);

  // SLICE RESET
  // While the slice reset is held, the part of the slice's stream held here is dropped.
  // A write already granted stays, so the AXI port never sees an address without its data.
  logic flush;

  assign flush = !slice_rst_n;

  // PERMITS IN FLIGHT
  // A permit reaches the slice pin one edge later, and the item it lets through is in the
  // landing register two edges after the permit and in the transit register below three
  // edges after it. Until then the permit is counted as an item on its way, so nothing
  // arrives without room for it.
  logic [3:1] desc_permit_delay;
  logic [3:1] pk_permit_delay;
  logic [2:0] pk_in_flight;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      desc_permit_delay <= 3'd0;
      pk_permit_delay <= 3'd0;
    end else begin
      desc_permit_delay <= {desc_permit_delay[2:1], desc_permit};
      pk_permit_delay <= {pk_permit_delay[2:1], pk_permit};
    end
  end

  assign pk_in_flight = 3'(pk_permit) + 3'(pk_permit_delay[1]) + 3'(pk_permit_delay[2])
                      + 3'(pk_permit_delay[3]);

  // TRANSIT REGISTERS
  // The landing registers sit beside the slice, so the far slices need a second cycle to
  // reach the merge. The floorplan holds these registers in the strip above the slice's
  // column, which splits the flight from a southern slice between the two cycles.
  logic         transit_desc_valid;
  logic         transit_ctx;
  logic         transit_frame;
  logic [7:0]   transit_tile_y;
  logic [4:0]   transit_tile_col;
  logic [63:0]  transit_width;
  logic         transit_word;
  logic [127:0] transit_word_data;
  logic         transit_word_last;
  logic         transit_desc_clk;
  logic         transit_pk_clk;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      transit_desc_valid <= 1'b0;
      transit_word <= 1'b0;
    end else begin
      transit_desc_valid <= desc_valid;
      transit_word <= pk_valid;
    end
  end

  rfc_clock_gate u_transit_desc_gate (
    .clk         (clk),
    .enable      (desc_permit_delay[2]),
    .test_enable (scan_en),
    .gated_clk   (transit_desc_clk)
  );

  rfc_clock_gate u_transit_pk_gate (
    .clk         (clk),
    .enable      (pk_permit_delay[2]),
    .test_enable (scan_en),
    .gated_clk   (transit_pk_clk)
  );

  always_ff @(posedge transit_desc_clk) begin
    transit_ctx <= desc_ctx;
    transit_frame <= desc_frame;
    transit_tile_y <= desc_tile_y;
    transit_tile_col <= desc_tile_col;
    transit_width <= desc_width;
  end

  always_ff @(posedge transit_pk_clk) begin
    transit_word_data <= pk_data;
    transit_word_last <= pk_last;
  end

  logic       active;
  logic       cut;
  logic       start_tile;
  logic       header_pending;
  logic       header_granted;
  logic       header_aw_done;
  logic       header_w_done;
  logic [4:0] words_left;
  logic [1:0] fill;
  logic       slot_full;
  logic       slot_granted;
  logic       slot_aw_done;
  logic       slot_w_done;
  logic       header_done;
  logic       line_done;
  logic       tile_done;
  logic [2:0] occupancy;

  // A write is done one edge after both of its channels took it, which keeps the AXI
  // readies off the slot bookkeeping.
  assign header_done = header_granted && header_aw_done && header_w_done;
  assign line_done = slot_granted && slot_aw_done && slot_w_done;
  assign tile_done = active && !header_pending && words_left == 5'd0 && !slot_full;

  // A take of a tile reserved before the slice reset is dropped. Its tracking entry stays
  // in use, because the tile never sends its writes.
  assign start_tile = take && !flush && !cut;

  assign header_request = header_pending && !header_granted && !flush;
  assign line_request = slot_full && !slot_granted && !flush;

  // DESCRIPTOR HOLD
  // One descriptor is asked for at a time, and only while none is held. The transit register
  // loads only on a permit, so it holds the descriptor until its header has left.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_permit <= 1'b0;
      held_valid <= 1'b0;
    end else if (flush) begin
      desc_permit <= 1'b0;
      held_valid <= header_granted && !header_done;
    end else begin
      desc_permit <= !held_valid && !desc_permit && desc_permit_delay == 3'd0;
      if (transit_desc_valid) begin
        held_valid <= 1'b1;
      end else if (header_done) begin
        held_valid <= 1'b0;
      end
    end
  end

  assign held_ctx = transit_ctx;
  assign held_frame = transit_frame;
  assign held_tile_y = transit_tile_y;
  assign held_tile_col = transit_tile_col;
  assign held_width = transit_width;
  assign header_data = transit_width;

  // TILE CONTROL
  // The slice is busy from the start of its address computation until the last write of
  // the tile has left for the AXI port.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      active <= 1'b0;
      cut <= 1'b0;
      header_pending <= 1'b0;
      words_left <= 5'd0;
    end else begin
      if (reserve) begin
        busy <= 1'b1;
      end else if ((take && !start_tile) || tile_done) begin
        busy <= 1'b0;
      end
      if (start_tile) begin
        active <= 1'b1;
      end else if (tile_done) begin
        active <= 1'b0;
      end
      if (take) begin
        cut <= 1'b0;
      end else if (flush && busy && !active) begin
        cut <= 1'b1;
      end
      if (start_tile) begin
        header_pending <= 1'b1;
      end else if (header_done || (flush && !header_granted)) begin
        header_pending <= 1'b0;
      end
      if (flush) begin
        words_left <= 5'd0;
      end else if (start_tile) begin
        words_left <= {load_lines, 2'd0};
      end else if (transit_word) begin
        words_left <= words_left - 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || header_done) begin
      header_granted <= 1'b0;
      header_aw_done <= 1'b0;
      header_w_done <= 1'b0;
    end else begin
      if (grant_header) begin
        header_granted <= 1'b1;
      end
      if (aw_take_header) begin
        header_aw_done <= 1'b1;
      end
      if (w_take_header) begin
        header_w_done <= 1'b1;
      end
    end
  end

  // TILE REGISTER
  logic tile_clk;

  rfc_clock_gate u_tile_gate (
    .clk         (clk),
    .enable      (start_tile),
    .test_enable (scan_en),
    .gated_clk   (tile_clk)
  );

  always_ff @(posedge tile_clk) begin
    tile_set <= load_set;
    tile_index <= load_tile;
    entry <= load_entry;
    header_lane <= load_lane;
  end

  // LINE NUMBER
  // The merge forms the line address from the tile index and this number. It steps on the
  // edge at which the line leaves the slot, before the next line can fill it.
  always_ff @(posedge clk) begin
    if (!rst_n || start_tile) begin
      line_number <= 3'd0;
    end else if (line_done) begin
      line_number <= line_number + 3'd1;
    end
  end

  // WORD PERMIT
  // The line slot holds four words. A permit is given while a place in the slot and a word
  // of the tile remain for it beyond the permits in flight. A slot whose write is done this
  // cycle counts as empty, since its next word lands three edges later at the earliest.
  assign occupancy = (slot_full && !line_done) ? 3'd4 : {1'b0, fill};

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      pk_permit <= 1'b0;
    end else begin
      pk_permit <= active && occupancy + pk_in_flight <= 3'd3 && words_left > 5'(pk_in_flight);
    end
  end

  // LINE SLOT CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill <= 2'd0;
      slot_full <= 1'b0;
    end else if (flush) begin
      fill <= 2'd0;
      slot_full <= slot_full && slot_granted && !line_done;
    end else begin
      if (transit_word) begin
        fill <= fill + 2'd1;
      end
      if (transit_word && fill == 2'd3) begin
        slot_full <= 1'b1;
      end else if (line_done) begin
        slot_full <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || line_done) begin
      slot_granted <= 1'b0;
      slot_aw_done <= 1'b0;
      slot_w_done <= 1'b0;
    end else begin
      if (grant_line) begin
        slot_granted <= 1'b1;
      end
      if (aw_take_line) begin
        slot_aw_done <= 1'b1;
      end
      if (w_take_line) begin
        slot_w_done <= 1'b1;
      end
    end
  end

  // LINE BUFFER
  // One clock gate per 128-bit quarter, so a word loads only its own quarter. The gate
  // opens on the delayed permit alone, so the valid stays off the gate enables. A permit
  // that brings no word loads a free quarter that the next word replaces.
  for (genvar q = 0; q < 4; q++) begin : g_quarter
    logic         quarter_clk;
    logic [127:0] quarter;

    rfc_clock_gate u_gate (
      .clk         (clk),
      .enable      (pk_permit_delay[3] && fill == 2'(q)),
      .test_enable (scan_en),
      .gated_clk   (quarter_clk)
    );

    always_ff @(posedge quarter_clk) begin
      quarter <= transit_word_data;
    end

    assign line_data[128*q +: 128] = quarter;
  end

  // STREAM CHECKS
  assert property (@(posedge clk) disable iff (!rst_n) transit_word |-> transit_word_last == (words_left == 5'd1))
    else $error("pk_last does not match the line count of the descriptor");

  assert property (@(posedge clk) disable iff (!rst_n) transit_word |-> pk_permit_delay[3] && active)
    else $error("packed word arrived without a permit");

  assert property (@(posedge clk) disable iff (!rst_n) transit_desc_valid |-> desc_permit_delay[3] && !held_valid)
    else $error("descriptor arrived without a permit");

  assert property (@(posedge clk) disable iff (!rst_n) held_valid |-> !desc_permit_delay[2])
    else $error("held descriptor overwritten");

  assert property (@(posedge clk) disable iff (!rst_n) transit_word |-> !slot_full)
    else $error("packed word arrived at a full line slot");

endmodule

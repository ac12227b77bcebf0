// Write merge of the eight slices onto the AXI write address and data channels.
module rfc_top_merge (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                slice_rst_n,        // registered slice reset
  input  logic                scan_en,

  // LANDED SLICE DESCRIPTORS
  input  logic [7:0]          desc_valid,
  input  logic [7:0]          desc_ctx,
  input  logic [7:0]          desc_frame,
  input  logic [7:0][7:0]     desc_tile_y,
  input  logic [7:0][4:0]     desc_tile_col,
  input  logic [7:0][63:0]    desc_width,
  output logic [7:0]          desc_permit,

  // LANDED SLICE PACKED WORDS
  input  logic [7:0]          pk_valid,
  input  logic [7:0][127:0]   pk_data,
  input  logic [7:0]          pk_last,
  output logic [7:0]          pk_permit,
  output logic [7:0]          holding,            // a descriptor or a tile of the slice is held

  // FRAMES
  input  logic [3:0][39:6]    active_base,
  input  logic [3:0][39:3]    active_header,
  input  logic [3:0][8:0]     active_cols,

  // TRACKING TABLE
  input  logic                free_valid,
  input  logic [4:0]          free_index,
  output logic                reserve,
  output logic                track_load,
  output logic [4:0]          track_index,
  output logic [2:0]          track_writes,
  output logic                track_ctx,
  output logic                track_parity,
  output logic [7:0]          track_x,
  output logic [7:0]          track_y,

  // AXI WRITE ADDRESS AND DATA
  input  logic [3:0]          awcache,
  input  logic [2:0]          awprot,
  input  logic [3:0]          awqos,
  output logic                axi_awvalid,
  input  logic                axi_awready,
  output logic [5:0]          axi_awid,
  output logic [39:0]         axi_awaddr,
  output logic [7:0]          axi_awlen,
  output logic [2:0]          axi_awsize,
  output logic [1:0]          axi_awburst,
  output logic                axi_awlock,
  output logic [3:0]          axi_awcache,
  output logic [2:0]          axi_awprot,
  output logic [3:0]          axi_awqos,
  output logic                axi_wvalid,
  input  logic                axi_wready,
  output logic [511:0]        axi_wdata,
  output logic [63:0]         axi_wstrb,
  output logic                axi_wlast
);

  // ROUND ROBIN PICK
  function automatic logic [7:0] pick(input logic [7:0] request, input logic [2:0] last);
    logic [7:0] upper;
    for (int k = 0; k < 8; k++) begin
      upper[k] = request[k] && 3'(k) > last;
    end
    if (upper != 8'd0) begin
      pick = upper & (~upper + 8'd1);
    end else begin
      pick = request & (~request + 8'd1);
    end
  endfunction

  function automatic logic [2:0] index_of(input logic [7:0] onehot);
    index_of = 3'd0;
    for (int k = 0; k < 8; k++) begin
      if (onehot[k]) begin
        index_of = index_of | 3'(k);
      end
    end
  endfunction

  // PER SLICE SIGNALS
  logic [7:0]          busy;
  logic [7:0]          header_request;
  logic [7:0]          line_request;
  logic [7:0]          grant_header;
  logic [7:0]          grant_line;
  logic [7:0]          aw_take_header;
  logic [7:0]          aw_take_line;
  logic [7:0]          w_take_header;
  logic [7:0]          w_take_line;
  logic [7:0][1:0]     tile_set;
  logic [7:0][15:0]    tile_index;
  logic [7:0][2:0]     line_number;
  logic [7:0][63:0]    header_data;
  logic [7:0][4:0]     entry;
  logic [7:0][7:0]     header_lane;
  logic [7:0][511:0]   line_data;

  // DESCRIPTOR START
  // Each slice's line holds one landed descriptor, from which the addresses are computed.
  // One slice starts at most every other cycle, because the free tracking entry is
  // registered. No tile starts while the slice reset is held.
  logic [7:0]       held_valid;
  logic [7:0]       held_ctx;
  logic [7:0]       held_frame;
  logic [7:0][7:0]  held_tile_y;
  logic [7:0][4:0]  held_tile_col;
  logic [7:0][63:0] held_width;
  logic [7:0]  start_select;
  logic [2:0]  start_last;
  logic        start;
  logic [2:0]  start_slice;
  logic [4:0]  start_entry;
  logic        start_ctx;
  logic        start_parity;
  logic [7:0]  start_y;
  logic [4:0]  start_col;
  logic [63:0] start_width;

  // A slice counts as idle only while the merge holds nothing of it, so the power-down
  // procedure waits for the AXI port to take every write of the slice.
  assign holding = held_valid | busy;

  assign start_select = (free_valid && !start) ? pick(held_valid & ~busy & {8{slice_rst_n}}, start_last) : 8'd0;
  assign reserve = start_select != 8'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start <= 1'b0;
      start_last <= 3'd7;
    end else begin
      start <= reserve;
      if (reserve) begin
        start_last <= index_of(start_select);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reserve) begin
      start_slice <= index_of(start_select);
      start_entry <= free_index;
      start_ctx <= |(start_select & held_ctx);
      start_parity <= |(start_select & held_frame);
    end
    for (int k = 0; k < 8; k++) begin
      if (start_select[k]) begin
        start_y <= held_tile_y[k];
        start_col <= held_tile_col[k];
        start_width <= held_width[k];
      end
    end
  end

  // ADDRESS PIPELINE
  logic        finishing;
  logic [2:0]  finishing_slice;
  logic [4:0]  done_entry;
  logic [1:0]  done_set;
  logic [15:0] done_tile;
  logic [2:0]  done_lines;

  rfc_top_address u_address (
    .clk             (clk),
    .rst_n           (rst_n),
    .start           (start),
    .start_slice     (start_slice),
    .start_entry     (start_entry),
    .start_ctx       (start_ctx),
    .start_parity    (start_parity),
    .start_y         (start_y),
    .start_col       (start_col),
    .start_width     (start_width),
    .active_cols     (active_cols),
    .track_load      (track_load),
    .track_index     (track_index),
    .track_writes    (track_writes),
    .track_ctx       (track_ctx),
    .track_parity    (track_parity),
    .track_x         (track_x),
    .track_y         (track_y),
    .finishing       (finishing),
    .finishing_slice (finishing_slice),
    .done_entry      (done_entry),
    .done_set        (done_set),
    .done_tile       (done_tile),
    .done_lines      (done_lines)
  );

  // HEADER LANE
  // The 64-bit lane of a tile's header is decoded once, as the tile is taken, so the wide data
  // multiplexer only gathers it. The frame set of a tile stays active until the tile is released.
  logic [2:0] done_lane_index;
  logic [7:0] done_lane;

  assign done_lane_index = active_header[done_set][5:3] + done_tile[2:0];
  assign done_lane = 8'd1 << done_lane_index;

  // TILE TAKE
  logic [7:0] take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take <= 8'd0;
    end else begin
      for (int k = 0; k < 8; k++) begin
        take[k] <= finishing && finishing_slice == 3'(k);
      end
    end
  end

  // SLICE LINES
  for (genvar k = 0; k < 8; k++) begin : g_line
    rfc_top_line u_line (
      .clk            (clk),
      .rst_n          (rst_n),
      .slice_rst_n    (slice_rst_n),
      .scan_en        (scan_en),
      .desc_valid     (desc_valid[k]),
      .desc_ctx       (desc_ctx[k]),
      .desc_frame     (desc_frame[k]),
      .desc_tile_y    (desc_tile_y[k]),
      .desc_tile_col  (desc_tile_col[k]),
      .desc_width     (desc_width[k]),
      .desc_permit    (desc_permit[k]),
      .held_valid     (held_valid[k]),
      .held_ctx       (held_ctx[k]),
      .held_frame     (held_frame[k]),
      .held_tile_y    (held_tile_y[k]),
      .held_tile_col  (held_tile_col[k]),
      .held_width     (held_width[k]),
      .busy           (busy[k]),
      .reserve        (start_select[k]),
      .take           (take[k]),
      .load_set       (done_set),
      .load_tile      (done_tile),
      .load_entry     (done_entry),
      .load_lines     (done_lines),
      .load_lane      (done_lane),
      .pk_valid       (pk_valid[k]),
      .pk_data        (pk_data[k]),
      .pk_last        (pk_last[k]),
      .pk_permit      (pk_permit[k]),
      .header_request (header_request[k]),
      .line_request   (line_request[k]),
      .grant_header   (grant_header[k]),
      .grant_line     (grant_line[k]),
      .aw_take_header (aw_take_header[k]),
      .aw_take_line   (aw_take_line[k]),
      .w_take_header  (w_take_header[k]),
      .w_take_line    (w_take_line[k]),
      .tile_set       (tile_set[k]),
      .tile_index     (tile_index[k]),
      .line_number    (line_number[k]),
      .header_data    (header_data[k]),
      .entry          (entry[k]),
      .header_lane    (header_lane[k]),
      .line_data      (line_data[k])
    );
  end

  // WRITE ARBITER
  // Grants go into a four-entry queue that the address and data channels read with
  // their own pointers, so each channel register loads on its own ready.
  logic [3:0][7:0] queue_slice;
  logic [3:0]      queue_header;
  logic [2:0]      write_pointer;
  logic [2:0]      aw_pointer;
  logic [2:0]      w_pointer;
  logic            queue_full;
  logic [7:0]      grant;
  logic [2:0]      grant_last;

  assign queue_full = write_pointer - aw_pointer == 3'd4 || write_pointer - w_pointer == 3'd4;
  assign grant = queue_full ? 8'd0 : pick(header_request | line_request, grant_last);
  assign grant_header = grant & header_request;
  assign grant_line = grant & ~header_request;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      grant_last <= 3'd7;
    end else if (grant != 8'd0) begin
      write_pointer <= write_pointer + 3'd1;
      grant_last <= index_of(grant);
    end
  end

  always_ff @(posedge clk) begin
    if (grant != 8'd0) begin
      queue_slice[write_pointer[1:0]] <= grant;
      queue_header[write_pointer[1:0]] <= (grant & header_request) != 8'd0;
    end
  end

  // WRITE ADDRESS CHANNEL
  // The head entry's fields are gathered from its slice into a stage register, and the
  // addresses are formed from that stage, so the long wires from the slices and the adders
  // fall in separate cycles. The active set of a tile stays in place until the tile is
  // released, because the frame two back must be complete before a set is loaded again.
  logic        aw_empty;
  logic        aw_load;
  logic        aw_stage_load;
  logic        aw_take;
  logic [7:0]  aw_select;
  logic        aw_header;
  logic [1:0]  aw_set;
  logic [15:0] aw_tile;
  logic [2:0]  aw_line;
  logic [4:0]  aw_id;
  logic        stage_valid;
  logic        stage_header;
  logic [1:0]  stage_set;
  logic [15:0] stage_tile;
  logic [2:0]  stage_line;
  logic [4:0]  stage_id;
  logic [18:0] aw_line_offset;
  logic [39:3] aw_header_addr;
  logic [39:6] aw_line_addr;
  logic [39:3] aw_addr_next;

  assign aw_empty = aw_pointer == write_pointer;
  assign aw_load = axi_awready || !axi_awvalid;
  assign aw_stage_load = aw_load || !stage_valid;
  assign aw_take = aw_stage_load && !aw_empty;
  assign aw_take_header = (aw_take && aw_header) ? aw_select : 8'd0;
  assign aw_take_line = (aw_take && !aw_header) ? aw_select : 8'd0;

  always_comb begin
    aw_set = 2'd0;
    aw_tile = 16'd0;
    aw_line = 3'd0;
    aw_id = 5'd0;
    for (int k = 0; k < 8; k++) begin
      if (aw_select[k]) begin
        aw_set = aw_set | tile_set[k];
        aw_tile = aw_tile | tile_index[k];
        aw_line = aw_line | line_number[k];
        aw_id = aw_id | entry[k];
      end
    end
  end

  // The head entry of the address channel is held in its own register, as for the data
  // channel below, so the gather starts from a flop.
  logic [7:0] aw_stay_select;
  logic       aw_stay_header;
  logic [7:0] aw_next_select;
  logic       aw_next_header;
  logic [2:0] aw_pointer_step;

  assign aw_pointer_step = aw_pointer + 3'd1;

  always_comb begin
    if (grant != 8'd0 && write_pointer == aw_pointer) begin
      aw_stay_select = grant;
      aw_stay_header = (grant & header_request) != 8'd0;
    end else begin
      aw_stay_select = queue_slice[aw_pointer[1:0]];
      aw_stay_header = queue_header[aw_pointer[1:0]];
    end
    if (grant != 8'd0 && write_pointer == aw_pointer_step) begin
      aw_next_select = grant;
      aw_next_header = (grant & header_request) != 8'd0;
    end else begin
      aw_next_select = queue_slice[aw_pointer_step[1:0]];
      aw_next_header = queue_header[aw_pointer_step[1:0]];
    end
  end

  always_ff @(posedge clk) begin
    aw_select <= aw_take ? aw_next_select : aw_stay_select;
    aw_header <= aw_take ? aw_next_header : aw_stay_header;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_pointer <= 3'd0;
      stage_valid <= 1'b0;
      axi_awvalid <= 1'b0;
    end else begin
      aw_pointer <= aw_pointer + 3'(aw_take);
      if (aw_stage_load) begin
        stage_valid <= !aw_empty;
      end
      if (aw_load) begin
        axi_awvalid <= stage_valid;
      end
    end
  end

  // ADDRESS STAGE
  logic stage_clk;

  rfc_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (aw_stage_load),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_header <= aw_header;
    stage_set <= aw_set;
    stage_tile <= aw_tile;
    stage_line <= aw_line;
    stage_id <= aw_id;
  end

  // A tile takes five 64-byte lines, so its first line is the tile index times five.
  assign aw_line_offset = {1'b0, stage_tile, 2'd0} + 19'(stage_tile) + 19'(stage_line);
  assign aw_header_addr = active_header[stage_set] + 37'(stage_tile);
  assign aw_line_addr = active_base[stage_set] + 34'(aw_line_offset);
  assign aw_addr_next = stage_header ? aw_header_addr : {aw_line_addr, 3'd0};

  // The ready drives only the clock gates of the channel registers, to keep its path short.
  logic aw_clk;

  rfc_clock_gate u_aw_gate (
    .clk         (clk),
    .enable      (aw_load),
    .test_enable (scan_en),
    .gated_clk   (aw_clk)
  );

  // The attributes load with the address, so a register write never changes a pending
  // request.
  always_ff @(posedge aw_clk) begin
    axi_awaddr <= {aw_addr_next, 3'd0};
    axi_awid <= {1'b0, stage_id};
    axi_awcache <= awcache;
    axi_awprot <= awprot;
    axi_awqos <= awqos;
  end

  // FIXED WRITE FIELDS
  assign axi_awlen = 8'd0;
  assign axi_awsize = 3'b110;
  assign axi_awburst = 2'b01;
  assign axi_awlock = 1'b0;
  assign axi_wlast = 1'b1;

  // WRITE DATA CHANNEL
  // A header goes to the 64-bit lane of its address. The other lanes are zero.
  logic         w_empty;
  logic         w_load;
  logic         w_take;
  logic [7:0]   w_select;
  logic         w_header;
  logic [63:0]  header_word;

  assign w_empty = w_pointer == write_pointer;
  assign w_load = axi_wready || !axi_wvalid;
  assign w_take = w_load && !w_empty;

  assign w_take_header = (w_take && w_header) ? w_select : 8'd0;
  assign w_take_line = (w_take && !w_header) ? w_select : 8'd0;

  always_comb begin
    header_word = '0;
    for (int k = 0; k < 8; k++) begin
      if (w_select[k]) begin
        header_word = header_word | header_data[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_pointer <= 3'd0;
      axi_wvalid <= 1'b0;
    end else begin
      w_pointer <= w_pointer + 3'(w_take);
      if (w_load) begin
        axi_wvalid <= !w_empty;
      end
    end
  end

  // The head entry of the data channel is held in its own register, so the wide data
  // multiplexer starts from a flop. A grant that enters the queue at the new head goes
  // there directly. Both candidates are formed ahead, and axi_wready only picks one.
  logic [7:0] stay_select;
  logic       stay_header;
  logic [7:0] next_select;
  logic       next_header;
  logic [2:0] w_pointer_step;

  assign w_pointer_step = w_pointer + 3'd1;

  always_comb begin
    if (grant != 8'd0 && write_pointer == w_pointer) begin
      stay_select = grant;
      stay_header = (grant & header_request) != 8'd0;
    end else begin
      stay_select = queue_slice[w_pointer[1:0]];
      stay_header = queue_header[w_pointer[1:0]];
    end
    if (grant != 8'd0 && write_pointer == w_pointer_step) begin
      next_select = grant;
      next_header = (grant & header_request) != 8'd0;
    end else begin
      next_select = queue_slice[w_pointer_step[1:0]];
      next_header = queue_header[w_pointer_step[1:0]];
    end
  end

  // axi_wready comes late in the cycle, so the head entry is formed for both of its values from
  // registers, and the port only picks one: with the ready high, the head moves on whenever the
  // queue holds an entry; with it low, only while no beat is offered. The four words are kept
  // apart in synthesis, which otherwise folded the ready back into the gates before them.
  (* keep *) logic [7:0] ready_select;
  (* keep *) logic       ready_header;
  (* keep *) logic [7:0] idle_select;
  (* keep *) logic       idle_header;

  assign ready_select = w_empty ? stay_select : next_select;
  assign ready_header = w_empty ? stay_header : next_header;
  assign idle_select = (!axi_wvalid && !w_empty) ? next_select : stay_select;
  assign idle_header = (!axi_wvalid && !w_empty) ? next_header : stay_header;

  always_ff @(posedge clk) begin
    w_select <= axi_wready ? ready_select : idle_select;
    w_header <= axi_wready ? ready_header : idle_header;
  end

  // Each quarter of the data register has its own copy of the head entry, since one
  // register cannot reach the 4,600 gates of the multiplexer across the strip in time.
  for (genvar q = 0; q < 4; q++) begin : g_w_quarter
    logic [7:0]   select;
    logic         header;
    logic [127:0] line_word;
    logic [1:0]   lane;
    logic [127:0] data_next;
    logic [15:0]  strobe_next;
    logic         w_clk;
    logic [127:0] data;
    logic [15:0]  strobe;

    always_ff @(posedge clk) begin
      select <= axi_wready ? ready_select : idle_select;
      header <= axi_wready ? ready_header : idle_header;
    end

    always_comb begin
      line_word = '0;
      lane = 2'd0;
      for (int k = 0; k < 8; k++) begin
        if (select[k]) begin
          line_word = line_word | line_data[k][128*q +: 128];
          lane = lane | header_lane[k][2*q +: 2];
        end
      end
      for (int j = 0; j < 2; j++) begin
        if (!header) begin
          data_next[64*j +: 64] = line_word[64*j +: 64];
          strobe_next[8*j +: 8] = 8'hFF;
        end else if (lane[j]) begin
          data_next[64*j +: 64] = header_word;
          strobe_next[8*j +: 8] = 8'hFF;
        end else begin
          data_next[64*j +: 64] = 64'd0;
          strobe_next[8*j +: 8] = 8'h00;
        end
      end
    end

    rfc_clock_gate u_w_gate (
      .clk         (clk),
      .enable      (w_load),
      .test_enable (scan_en),
      .gated_clk   (w_clk)
    );

    always_ff @(posedge w_clk) begin
      data <= data_next;
      strobe <= strobe_next;
    end

    assign axi_wdata[128*q +: 128] = data;
    assign axi_wstrb[16*q +: 16] = strobe;
  end

  // CHECKS
  // The lane decoded at the take of the tile must still be the one of its header address.
  function automatic logic [7:0] lane_of(input logic [1:0] set, input logic [15:0] tile);
    lane_of = 8'd1 << 3'(active_header[set][5:3] + tile[2:0]);
  endfunction

  for (genvar k = 0; k < 8; k++) begin : g_check
    assert property (@(posedge clk) disable iff (!rst_n) w_take_header[k] |-> header_lane[k] == lane_of(tile_set[k], tile_index[k]))
      else $error("header lane differs from the header address");
  end

  // The head registers have no reset and hold unknowns until the first entry, so the copies are
  // compared with case equality: an unknown copy must match an unknown head.
  for (genvar q = 0; q < 4; q++) begin : g_copy_check
    assert property (@(posedge clk) disable iff (!rst_n) g_w_quarter[q].select === w_select && g_w_quarter[q].header === w_header)
      else $error("data channel head copies differ");
  end

endmodule

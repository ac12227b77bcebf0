module rfc_tb;
  import rfc_model_pkg::*;

  // RUN SETTINGS
  string test_name;
  int unsigned seed;
  real period_ns;
  real reg_period_ns;
  real reg_phase_ns;
  real reg_half_ns;
  real reg_slip_ns;
  longint max_cycles;

  // PORTS
  logic clk;
  logic reg_clk;
  logic rst_n;
  logic reg_rst_n;

  logic port_valid [2];
  logic [159:0] port_data [2];
  logic [20:0] port_tag [2];
  wire port_ready [2];

  logic st_req_valid;
  logic st_req_ctx;
  logic [3:0] st_req_frame;
  logic [7:0] st_req_tile_x;
  logic [7:0] st_req_tile_y;
  wire st_rsp_valid;
  wire st_rsp_released;

  wire axi_awvalid;
  logic axi_awready;
  wire [5:0] axi_awid;
  wire [39:0] axi_awaddr;
  wire [7:0] axi_awlen;
  wire [2:0] axi_awsize;
  wire [1:0] axi_awburst;
  wire axi_awlock;
  wire [3:0] axi_awcache;
  wire [2:0] axi_awprot;
  wire [3:0] axi_awqos;
  wire axi_wvalid;
  logic axi_wready;
  wire [511:0] axi_wdata;
  wire [63:0] axi_wstrb;
  wire axi_wlast;
  logic axi_bvalid;
  wire axi_bready;
  logic [5:0] axi_bid;
  logic [1:0] axi_bresp;

  logic reg_req;
  logic reg_we;
  logic [11:2] reg_addr;
  logic [31:0] reg_wdata;
  wire reg_ack;
  wire [31:0] reg_rdata;

  logic test_mode;
  logic scan_en;
  logic [55:0] scan_in;
  wire [55:0] scan_out;

  rfc_top dut (
    .clk(clk),
    .reg_clk(reg_clk),
    .rst_n(rst_n),
    .reg_rst_n(reg_rst_n),
    .enc_valid(port_valid[0]),
    .enc_ready(port_ready[0]),
    .enc_data(port_data[0]),
    .enc_tag(port_tag[0]),
    .dec_valid(port_valid[1]),
    .dec_ready(port_ready[1]),
    .dec_data(port_data[1]),
    .dec_tag(port_tag[1]),
    .st_req_valid(st_req_valid),
    .st_req_ctx(st_req_ctx),
    .st_req_frame(st_req_frame),
    .st_req_tile_x(st_req_tile_x),
    .st_req_tile_y(st_req_tile_y),
    .st_rsp_valid(st_rsp_valid),
    .st_rsp_released(st_rsp_released),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awid(axi_awid),
    .axi_awaddr(axi_awaddr),
    .axi_awlen(axi_awlen),
    .axi_awsize(axi_awsize),
    .axi_awburst(axi_awburst),
    .axi_awlock(axi_awlock),
    .axi_awcache(axi_awcache),
    .axi_awprot(axi_awprot),
    .axi_awqos(axi_awqos),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wlast(axi_wlast),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bid(axi_bid),
    .axi_bresp(axi_bresp),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // ERRORS
  int errors;
  longint cycle;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("BENCH ERROR %0t cycle %0d: %s", $realtime, cycle, message);
  endfunction

  // RANDOM NUMBERS
  // Own generators, one per process, so the simulators draw the same sequence whatever their scheduling.
  logic [63:0] monitor_random;
  logic [63:0] sequence_random;

  function automatic int monitor_below(int limit);
    monitor_random = mix64(monitor_random);
    return int'(monitor_random[62:32] % 31'(limit));
  endfunction

  function automatic int sequence_below(int limit);
    sequence_random = mix64(sequence_random);
    return int'(sequence_random[62:32] % 31'(limit));
  endfunction

  // BENCH STATE
  localparam int VARIANT_CLEAN = 0;
  localparam int VARIANT_DROPPED = 1;
  localparam int VARIANT_STALE = 2;
  localparam int START_BOUND = 64;

  typedef struct {
    int ctx;
    int serial;
    int tile_x;
    int tile_y;
    int blk;
    int variant;
    int gap;
  } item_t;

  class frame_record;
    int ctx;
    int serial;
    int cols;
    int rows;
    int kind;
    logic [39:0] base;
    logic [39:0] header_base;
    int tiles_released;
    longint complete_cycle = -1;
    longint arm_request_cycle = -1;
    longint arm_ack_cycle = -1;
    longint first_accept_cycle = -1;
    longint first_write_cycle = -1;
  endclass

  class tile_record;
    int ctx;
    int serial;
    int tile_x;
    int tile_y;
    logic [15:0] landed;
    bit complete;
    int writes_total;
    int writes_seen;
    int responses_seen;
    int awid = -1;
    int lines_seen;
    bit released;
    longint release_edge = -1;
    bit optional;
  endclass

  typedef struct {
    int key;
    bit header;
    int line;
    line_t data;
    logic [63:0] strobe;
  } expected_write_t;

  typedef struct packed {
    logic [5:0] id;
    logic [39:0] address;
    logic [7:0] length;
    logic [2:0] size;
    logic [1:0] burst;
    logic lock;
    logic [3:0] cache;
    logic [2:0] prot;
    logic [3:0] qos;
  } address_beat_t;

  typedef struct packed {
    line_t data;
    logic [63:0] strobe;
    logic last;
  } data_beat_t;

  typedef struct {
    logic [5:0] id;
    longint due;
    int key;
    logic [1:0] resp;
  } response_t;

  typedef struct {
    int key;
    longint due;
  } release_t;

  typedef struct {
    longint at;
    int ctx;
    int frame;
    int tile_x;
    int tile_y;
  } planned_query_t;

  typedef struct {
    int mode;
    longint at;
    int ctx;
    int frame;
    int tile_x;
    int tile_y;
    int expected;
  } query_slot_t;

  typedef struct {
    int ctx;
    int frame;
    int tile_x;
    int tile_y;
    bit released;
  } answer_t;

  localparam int SLOT_NONE = 0;
  localparam int SLOT_ANSWER = 1;
  localparam int SLOT_ANY = 3;

  // Block counts are variables so that the compiler keeps these loops as loops.
  int superblock_blocks;
  int tile_blocks;

  release_model model;
  frame_record frames [int];
  frame_record frames_scratch [2];
  tile_record tiles [int];
  expected_write_t expected_writes [logic [39:0]];
  item_t port_queue [2][$];
  item_t presented [2];
  int gap_left [2];
  address_beat_t address_queue [$];
  data_beat_t data_queue [$];
  response_t responses [$];
  response_t response_current;
  response_t stray_responses [$];
  release_t releases [$];
  planned_query_t planned_queries [$];
  query_slot_t query_slots [8];
  answer_t answer_log [longint];
  bit logging_answers;
  int id_owner [64];
  int newest_serial [2];
  int stale_slots [2][2];

  int expected_errors;
  int expected_axi_errors;
  logic [31:0] expected_error_tile;
  logic [11:0] expected_attr;

  // Pending frame starts
  bit start_pending [2];
  int start_serial [2];
  longint start_low [2];
  int start_base_row [2];
  bit start_low_seen [2];

  // Traffic settings
  int response_latency_min;
  int response_latency_max;
  int response_error_percent;
  int line_response_latency;
  int aw_ready_percent;
  int w_ready_percent;
  int query_percent;
  bit target_queries;
  int frozen_serial [2];
  int port_gap_percent [2];

  // Measurement
  longint accepted_blocks [2];
  longint last_accept [2];
  longint stall_run [2];
  longint longest_stall [2];
  longint accept_log [$];
  longint port_accept_log [2][$];
  longint writes_done;
  longint queries_checked;

  // Reset and power tracking
  int core_reset_edges;
  int core_up_edges;
  int reg_reset_edges;
  bit judging;
  bit asserting;
  bit slices_off;
  bit clamps_set;
  longint slices_off_since;
  int test_mode_edges;

  // KEYS
  function automatic int frame_key(int ctx, int serial);
    return ctx * 256 + serial;
  endfunction

  function automatic int tile_key(int ctx, int serial, int tile_x, int tile_y);
    return (ctx << 24) | ((serial & 255) << 16) | (tile_y << 8) | tile_x;
  endfunction

  // BENCH RESET
  function automatic void clear_traffic_state();
    model.reset();
    tiles.delete();
    expected_writes.delete();
    address_queue.delete();
    data_queue.delete();
    responses.delete();
    stray_responses.delete();
    releases.delete();
    planned_queries.delete();
    for (int i = 0; i < 64; i++)
      id_owner[i] = -1;
    for (int c = 0; c < 2; c++) begin
      newest_serial[c] = -1;
      start_pending[c] = 0;
      stale_slots[c][0] = 0;
      stale_slots[c][1] = 0;
    end
    frames.delete();
    expected_errors = 0;
    expected_axi_errors = 0;
    expected_error_tile = 0;
    expected_attr = AXI_ATTR_RESET[11:0];
    response_current.id = 0;
  endfunction

  // TILE COMPLETION
  function automatic void complete_tile(tile_record tile);
    frame_record frame;
    block_t blocks [TILE_BLOCKS];
    stream_words_t stream;
    logic [63:0] header;
    int lines;
    expected_write_t write;
    logic [39:0] address;
    frame = frames[frame_key(tile.ctx, tile.serial)];
    for (int b = 0; b < tile_blocks; b++)
      blocks[b] = make_block({32'd0, seed}, frame.kind, tile.ctx, tile.serial, tile.tile_x, tile.tile_y, b, VARIANT_CLEAN);
    pack_tile(blocks, stream, header, lines);
    if (header_lines(header) != lines)
      fail("bench: header and stream disagree on the line count");
    tile.complete = 1;
    tile.writes_total = lines + 1;
    write.key = tile_key(tile.ctx, tile.serial, tile.tile_x, tile.tile_y);
    address = header_address(frame.header_base, frame.cols, tile.tile_x, tile.tile_y);
    write.header = 1;
    write.line = 0;
    write.data = header_data(address, header);
    write.strobe = header_strobe(address);
    if (expected_writes.exists(address))
      fail($sformatf("bench: two writes expected at %h", address));
    expected_writes[address] = write;
    for (int l = 0; l < lines; l++) begin
      address = line_address(frame.base, frame.cols, tile.tile_x, tile.tile_y, l);
      write.header = 0;
      write.line = l;
      write.data = stream_line(stream, l);
      write.strobe = '1;
      if (expected_writes.exists(address))
        fail($sformatf("bench: two writes expected at %h", address));
      expected_writes[address] = write;
    end
  endfunction

  // INGEST MONITOR
  function automatic bit ingest_forbidden();
    if (core_reset_edges >= 3)
      return 1;
    if (test_mode || test_mode_edges < 4)
      return 0;
    return slices_off && (cycle - slices_off_since) >= 2;
  endfunction

  function automatic void accept_block(int port, item_t item);
    int key;
    tile_record tile;
    frame_record frame;
    key = tile_key(item.ctx, item.serial, item.tile_x, item.tile_y);
    if (!frames.exists(frame_key(item.ctx, item.serial))) begin
      fail("bench: block of an unknown frame");
      return;
    end
    frame = frames[frame_key(item.ctx, item.serial)];
    if (item.serial != newest_serial[item.ctx]) begin
      if (start_pending[item.ctx])
        finish_start(item.ctx);
      if (item.serial != newest_serial[item.ctx] + 1)
        fail("bench: frames out of sequence");
      newest_serial[item.ctx] = item.serial;
      frame.first_accept_cycle = cycle;
      start_pending[item.ctx] = 1;
      start_serial[item.ctx] = item.serial;
      start_low_seen[item.ctx] = 0;
      expected_errors += stale_slots[item.ctx][item.serial % 2];
      stale_slots[item.ctx][item.serial % 2] = 0;
    end
    accepted_blocks[port]++;
    last_accept[port] = cycle;
    accept_log.push_back(cycle);
    port_accept_log[port].push_back(cycle);
    if (item.variant == VARIANT_DROPPED) begin
      expected_errors++;
      return;
    end
    if (item.variant == VARIANT_STALE) begin
      stale_slots[item.ctx][item.serial % 2]++;
      return;
    end
    if (!tiles.exists(key)) begin
      tile = new();
      tile.ctx = item.ctx;
      tile.serial = item.serial;
      tile.tile_x = item.tile_x;
      tile.tile_y = item.tile_y;
      tile.landed = 0;
      tiles[key] = tile;
    end
    tile = tiles[key];
    if (tile.landed[item.blk])
      fail("bench: clean block sent twice");
    tile.landed[item.blk] = 1'b1;
    if (&tile.landed)
      complete_tile(tile);
  endfunction

  function automatic void monitor_ingest();
    for (int p = 0; p < 2; p++) begin
      bit handshake;
      handshake = port_valid[p] && port_ready[p];
      if (judging && ingest_forbidden() && port_ready[p] === 1'b1)
        fail($sformatf("port %0d ready while the slices are off or in reset", p));
      if (handshake && presented[p].ctx >= 0) begin
        accept_block(p, presented[p]);
        presented[p].ctx = -1;
      end
      if (port_valid[p] && !port_ready[p]) begin
        stall_run[p]++;
        if (stall_run[p] > longest_stall[p])
          longest_stall[p] = stall_run[p];
      end else begin
        stall_run[p] = 0;
      end
    end
  endfunction

  // AXI MONITOR
  address_beat_t last_address;
  data_beat_t last_data;
  bit address_waiting;
  bit data_waiting;

  function automatic void resolve_start_by_write(int ctx, int serial);
    if (start_pending[ctx] && start_serial[ctx] == serial) begin
      if (!start_low_seen[ctx])
        fail($sformatf("context %0d frame %0d written before its start conditions held", ctx, serial));
      finish_start(ctx);
    end
  endfunction

  function automatic void check_write(address_beat_t address, data_beat_t data);
    expected_write_t write;
    tile_record tile;
    response_t response;
    if (!expected_writes.exists(address.address)) begin
      fail($sformatf("write to unexpected address %h (id %0d)", address.address, address.id));
      return;
    end
    write = expected_writes[address.address];
    expected_writes.delete(address.address);
    tile = tiles[write.key];
    if (data.data !== write.data)
      fail($sformatf("write data at %h (tile %0d,%0d ctx %0d, %s %0d) differs", address.address, tile.tile_x,
                     tile.tile_y, tile.ctx, write.header ? "header" : "line", write.line));
    if (data.strobe !== write.strobe)
      fail($sformatf("write strobe at %h is %h, expected %h", address.address, data.strobe, write.strobe));
    if (data.last !== 1'b1)
      fail("wlast low on a single-beat write");
    if (address.length !== AXI_LEN || address.size !== AXI_SIZE || address.burst !== AXI_BURST || address.lock !== 1'b0)
      fail($sformatf("write at %h has len %h size %h burst %h lock %b", address.address, address.length,
                     address.size, address.burst, address.lock));
    if ({address.qos, 1'b0, address.prot, address.cache} !== expected_attr)
      fail($sformatf("write attributes cache %h prot %h qos %h, expected AXI_ATTR %h", address.cache,
                     address.prot, address.qos, expected_attr));
    if (address.id[5] !== 1'b0)
      fail($sformatf("awid %h outside the tracking table", address.id));
    if (tile.awid < 0) begin
      if (id_owner[address.id] >= 0 && id_owner[address.id] != write.key)
        fail($sformatf("awid %0d reused while another tile waits for responses", address.id));
      tile.awid = address.id;
      id_owner[address.id] = write.key;
    end else if (tile.awid != address.id) begin
      fail($sformatf("writes of one tile carry awid %0d and %0d", tile.awid, address.id));
    end
    if (!write.header) begin
      if (write.line != tile.lines_seen)
        fail($sformatf("line %0d of tile %0d,%0d ctx %0d written after %0d lines", write.line, tile.tile_x,
                       tile.tile_y, tile.ctx, tile.lines_seen));
      tile.lines_seen++;
    end
    tile.writes_seen++;
    writes_done++;
    if (frames[frame_key(tile.ctx, tile.serial)].first_write_cycle < 0)
      frames[frame_key(tile.ctx, tile.serial)].first_write_cycle = cycle;
    resolve_start_by_write(tile.ctx, tile.serial);
    response.id = address.id;
    response.key = write.key;
    response.due = cycle + response_latency_min +
                   monitor_below(response_latency_max - response_latency_min + 1);
    if (line_response_latency > 0 && !write.header)
      response.due = cycle + line_response_latency;
    response.resp = RESP_OKAY;
    if (response_error_percent > 0 && monitor_below(100) < response_error_percent)
      response.resp = monitor_below(2) ? RESP_SLVERR : RESP_DECERR;
    responses.push_back(response);
  endfunction

  function automatic void monitor_axi();
    address_beat_t address;
    data_beat_t data;
    address.id = axi_awid;
    address.address = axi_awaddr;
    address.length = axi_awlen;
    address.size = axi_awsize;
    address.burst = axi_awburst;
    address.lock = axi_awlock;
    address.cache = axi_awcache;
    address.prot = axi_awprot;
    address.qos = axi_awqos;
    data.data = axi_wdata;
    data.strobe = axi_wstrb;
    data.last = axi_wlast;
    if (judging && core_reset_edges >= 3 && (axi_awvalid !== 1'b0 || axi_wvalid !== 1'b0))
      fail("AXI valid during core reset");
    if (judging && core_reset_edges == 0 && core_up_edges > 4 && axi_bready !== 1'b1)
      fail("bready low out of reset");
    if (!judging || core_reset_edges > 0) begin
      address_waiting = 0;
      data_waiting = 0;
      return;
    end
    if (address_waiting && (axi_awvalid !== 1'b1 || address !== last_address))
      fail("AW changed or dropped before awready");
    if (data_waiting && (axi_wvalid !== 1'b1 || data !== last_data))
      fail("W changed or dropped before wready");
    address_waiting = axi_awvalid && !axi_awready;
    data_waiting = axi_wvalid && !axi_wready;
    last_address = address;
    last_data = data;
    if (axi_awvalid && axi_awready)
      address_queue.push_back(address);
    if (axi_wvalid && axi_wready)
      data_queue.push_back(data);
    while (address_queue.size() > 0 && data_queue.size() > 0)
      check_write(address_queue.pop_front(), data_queue.pop_front());
  endfunction

  // RESPONSES AND RELEASES
  function automatic void monitor_responses();
    tile_record tile;
    frame_record frame;
    release_t release_event;
    if (!(axi_bvalid && axi_bready === 1'b1) || core_reset_edges > 0 || !tiles.exists(response_current.key))
      return;
    tile = tiles[response_current.key];
    tile.responses_seen++;
    if (response_current.resp != RESP_OKAY) begin
      expected_axi_errors++;
      expected_error_tile = {1'b1, 10'd0, 1'(tile.ctx), 4'(tile.serial % 16), 8'(tile.tile_y), 8'(tile.tile_x)};
    end
    if (tile.responses_seen == tile.writes_total) begin
      tile.released = 1;
      tile.release_edge = cycle;
      id_owner[tile.awid] = -1;
      release_event.key = response_current.key;
      release_event.due = cycle + RELEASE_DELAY;
      releases.push_back(release_event);
    end
  endfunction

  function automatic void apply_releases();
    tile_record tile;
    frame_record frame;
    while (releases.size() > 0 && releases[0].due <= cycle) begin
      tile = tiles[releases[0].key];
      void'(releases.pop_front());
      frame = frames[frame_key(tile.ctx, tile.serial)];
      if (!model.release_tile(tile.ctx, tile.serial % 2, tile.tile_x, tile.tile_y, cycle))
        fail("bench: release of a tile whose frame is closed");
      frame.tiles_released++;
      if (frame.tiles_released == frame.cols * frame.rows)
        frame.complete_cycle = cycle;
    end
  endfunction

  // FRAME STARTS
  function automatic void finish_start(int ctx);
    frame_record frame;
    frame = frames[frame_key(ctx, start_serial[ctx])];
    model.start_frame(ctx, frame.cols, frame.rows, start_low_seen[ctx] ? start_base_row[ctx] : model.state[ctx].base_row);
    start_pending[ctx] = 0;
  endfunction

  function automatic void update_starts();
    for (int c = 0; c < 2; c++) begin
      frame_record frame;
      longint low;
      longint high;
      longint two_back;
      if (!start_pending[c])
        continue;
      frame = frames[frame_key(c, start_serial[c])];
      two_back = 0;
      if (start_serial[c] >= 2)
        two_back = frames[frame_key(c, start_serial[c] - 2)].complete_cycle;
      if (frame.arm_request_cycle < 0 || two_back < 0)
        continue;
      low = frame.first_accept_cycle;
      if (frame.arm_request_cycle > low)
        low = frame.arm_request_cycle;
      if (two_back > low)
        low = two_back;
      if (cycle >= low && !start_low_seen[c]) begin
        start_low_seen[c] = 1;
        start_low[c] = low;
        start_base_row[c] = model.state[c].floor_row;
      end
      if (frame.arm_ack_cycle < 0)
        continue;
      high = frame.first_accept_cycle;
      if (frame.arm_ack_cycle > high)
        high = frame.arm_ack_cycle;
      if (two_back > high)
        high = two_back;
      if (cycle >= high + START_BOUND)
        finish_start(c);
    end
  endfunction

  // STATUS MONITOR
  function automatic int expected_answer(int ctx, int frame_number, int tile_x, int tile_y);
    frame_record frame;
    if (start_pending[ctx] && start_low_seen[ctx]) begin
      frame = frames[frame_key(ctx, start_serial[ctx])];
      return model.answer_pending(ctx, frame_number, tile_x, tile_y, frame.cols, frame.rows, start_base_row[ctx]);
    end
    return model.answer(ctx, frame_number, tile_x, tile_y);
  endfunction

  function automatic void monitor_status();
    query_slot_t slot;
    slot = query_slots[(cycle + 8 - STATUS_LATENCY - 1) % 8];
    query_slots[(cycle + 8 - STATUS_LATENCY - 1) % 8].mode = SLOT_NONE;
    if (judging && core_reset_edges >= 2 && st_rsp_valid !== 1'b0)
      fail("st_rsp_valid during core reset");
    if (judging && core_reset_edges == 0) begin
      case (slot.mode)
        SLOT_NONE:
          if (st_rsp_valid !== 1'b0)
            fail("status answer without a query three cycles before");
        SLOT_ANSWER: begin
          queries_checked++;
          if (st_rsp_valid === 1'b1 && logging_answers)
            answer_log[slot.at] = '{slot.ctx, slot.frame, slot.tile_x, slot.tile_y, st_rsp_released};
          if (st_rsp_valid !== 1'b1)
            fail($sformatf("no status answer for ctx %0d frame %0d tile %0d,%0d", slot.ctx, slot.frame,
                           slot.tile_x, slot.tile_y));
          else if (slot.expected != ANSWER_EITHER && st_rsp_released !== 1'(slot.expected))
            fail($sformatf("status ctx %0d frame %0d tile %0d,%0d answered %b, expected %0d (F %0d, base %0d, count %0d of %0dx%0d, retiring base %0d outstanding %0d, start pending %b)",
                           slot.ctx, slot.frame, slot.tile_x, slot.tile_y, st_rsp_released, slot.expected,
                           model.state[slot.ctx].number, model.state[slot.ctx].base_row,
                           model.state[slot.ctx].frame_count, model.state[slot.ctx].cols, model.state[slot.ctx].rows,
                           model.state[slot.ctx].retiring_low, model.state[slot.ctx].retiring_outstanding,
                           start_pending[slot.ctx]));
        end
        default: ;
      endcase
    end

    slot.mode = SLOT_NONE;
    if (st_req_valid) begin
      slot.at = cycle;
      slot.ctx = st_req_ctx;
      slot.frame = st_req_frame;
      slot.tile_x = st_req_tile_x;
      slot.tile_y = st_req_tile_y;
      slot.expected = expected_answer(slot.ctx, slot.frame, slot.tile_x, slot.tile_y);
      // No answer for a query sampled in reset or at the two edges after rst_n rises
      if (core_reset_edges == 0 && core_up_edges > 2)
        slot.mode = SLOT_ANSWER;
    end
    query_slots[cycle % 8] = slot;
  endfunction

  // PORT CHECKS
  logic [31:0] last_rdata;

  function automatic void check_clamps();
    if (judging && clamps_set && !test_mode && test_mode_edges >= 4 && (cycle - slices_off_since) >= 4 &&
        scan_out[47:0] !== 48'd0)
      fail("slice scan outputs not clamped");
  endfunction

  // ACKNOWLEDGE LOG
  // Times of the reg_clk edges at which reg_ack was sampled high, while a case watches them.
  realtime reg_ack_log [$];
  bit logging_acks;

  // DRIVERS
  function automatic void drive_ingest();
    for (int p = 0; p < 2; p++) begin
      if (presented[p].ctx < 0) begin
        if (gap_left[p] > 0) begin
          gap_left[p]--;
        end else if (port_queue[p].size() > 0) begin
          if (port_queue[p][0].gap > 0) begin
            gap_left[p] = port_queue[p][0].gap - 1;
            port_queue[p][0].gap = 0;
          end else if (port_gap_percent[p] > 0 && monitor_below(100) < port_gap_percent[p]) begin
            gap_left[p] = 0;
          end else begin
            frame_record frame;
            item_t item;
            item = port_queue[p].pop_front();
            frame = frames[frame_key(item.ctx, item.serial)];
            presented[p] = item;
            port_data[p] <= make_block({32'd0, seed}, frame.kind, item.ctx, item.serial, item.tile_x,
                                       item.tile_y, item.blk, item.variant);
            port_tag[p] <= make_tag(item.serial % 2, item.tile_y, item.tile_x, item.blk);
          end
        end
      end
      port_valid[p] <= (presented[p].ctx >= 0);
      if (presented[p].ctx < 0) begin
        port_data[p] <= {mix64(monitor_random ^ 64'(p)), mix64(monitor_random), 32'(monitor_random)};
        port_tag[p] <= 21'(mix64(monitor_random + 64'(p)));
      end
    end
  endfunction

  function automatic void drive_axi();
    axi_awready <= (aw_ready_percent >= 100) || (monitor_below(100) < aw_ready_percent);
    axi_wready <= (w_ready_percent >= 100) || (monitor_below(100) < w_ready_percent);
  endfunction

  function automatic void insert_planned(planned_query_t query);
    int position;
    position = planned_queries.size();
    while (position > 0 && planned_queries[position - 1].at > query.at)
      position--;
    planned_queries.insert(position, query);
  endfunction

  function automatic void plan_queries_for(int key);
    tile_record tile;
    planned_query_t query;
    tile = tiles[key];
    for (int offset = 1; offset <= 4; offset++) begin
      query.at = cycle + offset;
      query.ctx = tile.ctx;
      query.frame = tile.serial % 16;
      query.tile_x = tile.tile_x;
      query.tile_y = tile.tile_y;
      insert_planned(query);
    end
  endfunction

  function automatic void drive_responses();
    bit holding;
    int eligible [$];
    int pick;
    holding = axi_bvalid && axi_bready !== 1'b1;
    if (holding && core_reset_edges == 0)
      return;
    axi_bvalid <= 1'b0;
    axi_bid <= 6'(monitor_below(64));
    axi_bresp <= 2'(monitor_below(4));
    if (core_reset_edges > 0)
      return;
    if (stray_responses.size() > 0) begin
      response_current = stray_responses.pop_front();
      axi_bvalid <= 1'b1;
      axi_bid <= response_current.id;
      axi_bresp <= response_current.resp;
      return;
    end
    eligible.delete();
    for (int i = 0; i < responses.size() && eligible.size() < 8; i++)
      if (responses[i].due <= cycle + 1 && tiles[responses[i].key].serial != frozen_serial[tiles[responses[i].key].ctx])
        eligible.push_back(i);
    if (eligible.size() == 0)
      return;
    pick = eligible[0];
    if (response_latency_max > response_latency_min)
      pick = eligible[monitor_below(eligible.size())];
    response_current = responses[pick];
    responses.delete(pick);
    axi_bvalid <= 1'b1;
    axi_bid <= response_current.id;
    axi_bresp <= response_current.resp;
    if (target_queries && tiles[response_current.key].responses_seen + 1 == tiles[response_current.key].writes_total)
      plan_queries_for(response_current.key);
  endfunction

  function automatic void random_query(output int ctx, output int frame_number, output int tile_x, output int tile_y);
    int newest;
    int choice;
    int cols;
    int rows;
    int base_row;
    ctx = monitor_below(2);
    newest = model.newest_number(ctx);
    choice = monitor_below(100);
    if (choice < 55)
      frame_number = newest;
    else if (choice < 75)
      frame_number = (newest + 15) % 16;
    else if (choice < 82)
      frame_number = (newest + 1) % 16;
    else if (choice < 88)
      frame_number = (newest + 14) % 16;
    else
      frame_number = monitor_below(16);
    cols = model.state[ctx].cols;
    rows = model.state[ctx].rows;
    base_row = model.state[ctx].base_row;
    choice = monitor_below(100);
    if (choice < 40) begin
      tile_x = monitor_below(cols);
      tile_y = base_row - 1 + monitor_below(WINDOW_ROWS + 3);
    end else if (choice < 90) begin
      tile_x = monitor_below(cols);
      tile_y = monitor_below(rows);
    end else begin
      tile_x = monitor_below(cols + 3);
      tile_y = monitor_below(rows + 3);
    end
    if (tile_y < 0)
      tile_y = 0;
    tile_x = tile_x % 256;
    tile_y = tile_y % 256;
  endfunction

  function automatic void drive_queries();
    int ctx;
    int frame_number;
    int tile_x;
    int tile_y;
    bit send;
    send = 0;
    while (planned_queries.size() > 0 && planned_queries[0].at < cycle + 1)
      void'(planned_queries.pop_front());
    if (planned_queries.size() > 0 && planned_queries[0].at == cycle + 1) begin
      ctx = planned_queries[0].ctx;
      frame_number = planned_queries[0].frame;
      tile_x = planned_queries[0].tile_x;
      tile_y = planned_queries[0].tile_y;
      void'(planned_queries.pop_front());
      send = 1;
    end else if (query_percent > 0 && monitor_below(100) < query_percent) begin
      random_query(ctx, frame_number, tile_x, tile_y);
      send = 1;
    end else begin
      ctx = monitor_below(2);
      frame_number = monitor_below(16);
      tile_x = monitor_below(256);
      tile_y = monitor_below(256);
    end
    st_req_valid <= send;
    st_req_ctx <= 1'(ctx);
    st_req_frame <= 4'(frame_number);
    st_req_tile_x <= 8'(tile_x);
    st_req_tile_y <= 8'(tile_y);
  endfunction

  // CLOCK EDGE
  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      core_reset_edges++;
      core_up_edges = 0;
      if (core_reset_edges >= 3)
        judging = 1;
    end else begin
      if (judging && !asserting) begin
        asserting = 1;
        $asserton;
      end
      core_reset_edges = 0;
      core_up_edges++;
    end
    if (test_mode)
      test_mode_edges = 0;
    else
      test_mode_edges++;

    monitor_ingest();
    monitor_axi();
    monitor_responses();
    apply_releases();
    update_starts();
    monitor_status();
    check_clamps();

    drive_ingest();
    drive_axi();
    drive_responses();
    drive_queries();
    scan_in <= 56'(mix64(monitor_random ^ 64'h5CA7));

    if (cycle > max_cycles) begin
      $display("BENCH FAIL watchdog after %0d cycles in %s", cycle, test_name);
      $finish;
    end
  end

  // REGISTER PORT MONITOR
  bit ack_last;
  int reg_up_edges;

  always @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      reg_reset_edges++;
      reg_up_edges = 0;
    end else begin
      reg_reset_edges = 0;
      reg_up_edges++;
    end
    if (judging) begin
      if (reg_reset_edges >= 2 && reg_ack !== 1'b0)
        fail("reg_ack during register-port reset");
      if (reg_reset_edges == 0 && reg_ack === 1'b1 && !reg_req)
        fail("reg_ack without a request");
      if (reg_ack === 1'b1 && ack_last)
        fail("reg_ack high for two cycles");
      if (reg_reset_edges == 0 && core_reset_edges > 14 && reg_ack === 1'b1)
        fail("reg_ack while the core is in reset");
      if (reg_reset_edges == 0 && reg_up_edges > 2 && rst_n && core_up_edges > 8 && reg_ack !== 1'b1 &&
          reg_rdata !== last_rdata)
        fail("reg_rdata changed between acknowledgements");
    end
    if (logging_acks && reg_ack === 1'b1)
      reg_ack_log.push_back($realtime);
    ack_last = (reg_ack === 1'b1);
    last_rdata = reg_rdata;
  end

  // REGISTER ACCESS
  bit reg_hold_request;
  int reg_timeout;

  // One process drives the register port, so the transfer code exists once however many tasks call it.
  typedef struct {
    bit write;
    logic [11:0] address;
    logic [31:0] data;
  } reg_request_t;

  reg_request_t reg_requests [$];
  int reg_issued;
  int reg_finished;
  logic [31:0] reg_result;
  bit reg_result_acknowledged;

  initial begin
    reg_request_t request;
    int waited;
    reg_issued = 0;
    reg_finished = 0;
    forever begin
      @(negedge reg_clk);
      if (reg_requests.size() == 0 || !reg_rst_n) begin
        if (!reg_hold_request || !reg_rst_n)
          reg_req = 1'b0;
        continue;
      end
      request = reg_requests.pop_front();
      reg_req = 1'b1;
      reg_we = request.write;
      reg_addr = request.address[11:2];
      reg_wdata = request.data;
      waited = 0;
      reg_result_acknowledged = 0;
      reg_result = 'x;
      while (!reg_result_acknowledged && waited < reg_timeout && reg_rst_n) begin
        @(posedge reg_clk);
        waited++;
        if (reg_ack === 1'b1 && reg_rst_n) begin
          reg_result_acknowledged = 1;
          reg_result = reg_rdata;
        end
      end
      if (!reg_result_acknowledged && reg_rst_n)
        fail($sformatf("register %s at %h not acknowledged", request.write ? "write" : "read", request.address));
      if (!reg_hold_request || !reg_rst_n) begin
        @(negedge reg_clk);
        reg_req = 1'b0;
        reg_we = sequence_below(2);
        reg_addr = 10'(sequence_below(1024));
        reg_wdata = 32'(mix64(sequence_random));
        @(posedge reg_clk);
      end
      reg_finished++;
    end
  end

  task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit acknowledged);
    reg_request_t request;
    int ticket;
    request.write = write;
    request.address = address;
    request.data = data;
    reg_requests.push_back(request);
    reg_issued++;
    ticket = reg_issued;
    wait (reg_finished >= ticket);
    read_data = reg_result;
    acknowledged = reg_result_acknowledged;
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    bit acknowledged;
    reg_access(1'b1, address, data, ignored, acknowledged);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    bit acknowledged;
    reg_access(1'b0, address, 32'd0, data, acknowledged);
  endtask

  // A read cut off by a register-port reset is repeated.
  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] data;
    bit acknowledged;
    acknowledged = 0;
    for (int attempt = 0; attempt < 3 && !acknowledged; attempt++)
      reg_access(1'b0, address, 32'd0, data, acknowledged);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("register %h reads %h, expected %h (mask %h)", address, data, expected, mask));
  endtask

  // POWER CONTROL
  task automatic write_ctrl(input logic [31:0] value);
    longint request_cycle;
    bit turning_on;
    turning_on = (value[1:0] == 2'b00);
    if (turning_on || !value[0]) begin
      if (turning_on)
        slices_off = 0;
      if (!value[0])
        clamps_set = 0;
    end
    reg_write(REG_CTRL, value);
    if (!turning_on && !slices_off) begin
      slices_off = 1;
      slices_off_since = cycle;
    end
    if (value[0] && !clamps_set) begin
      clamps_set = 1;
      slices_off_since = cycle;
    end
  endtask

  task automatic power_up();
    write_ctrl(32'h1);
    wait_cycles(SLICE_RESET_MIN);
    write_ctrl(32'h0);
  endtask

  task automatic power_down();
    write_ctrl(32'h1);
    write_ctrl(32'h3);
  endtask

  // SEQUENCER HELPERS
  function automatic void phase(string name);
    $display("phase %s at cycle %0d", name, cycle);
  endfunction

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic core_reset(input int length);
    @(negedge clk);
    rst_n = 1'b0;
    clear_traffic_state();
    accepted_blocks[0] = 0;
    accepted_blocks[1] = 0;
    port_queue[0].delete();
    port_queue[1].delete();
    presented[0].ctx = -1;
    presented[1].ctx = -1;
    slices_off = 1;
    clamps_set = 1;
    slices_off_since = cycle;
    for (int i = 0; i < 8; i++)
      if (query_slots[i].mode != SLOT_NONE)
        query_slots[i].mode = SLOT_ANY;
    wait_cycles(length);
    rst_n = 1'b1;
  endtask

  task automatic reg_reset(input int length);
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    repeat (length) @(negedge reg_clk);
    reg_rst_n = 1'b1;
  endtask

  // One low or high phase of reg_clk is stretched, so that its rising edges then fall the given
  // fraction of a clk period after those of clk. The drift between the clocks moves them on from there.
  task automatic set_reg_phase(input real fraction);
    real offset;
    @(posedge reg_clk);
    offset = ($realtime - period_ns / 2.0) / period_ns;
    offset = offset - $floor(offset);
    reg_slip_ns = period_ns * (fraction - offset - $floor(fraction - offset));
    repeat (2) @(posedge reg_clk);
    offset = ($realtime - period_ns / 2.0) / period_ns;
    offset = offset - $floor(offset);
    if (offset < fraction - 0.05 || offset > fraction + 0.05)
      fail($sformatf("bench: reg_clk rises %0.3f clk periods after clk, expected %0.3f", offset, fraction));
  endtask

  task automatic both_resets();
    fork
      core_reset(CORE_RESET_MIN + 4);
      reg_reset(REG_RESET_MIN + 1);
    join
    wait_cycles(4);
  endtask

  function automatic logic [39:0] pick_base(int ctx, int serial, bit header);
    logic [39:0] region;
    region = 40'(ctx * 8 + serial % 8) << 35;
    if (header)
      return region | (40'd1 << 34) | (40'(mix64(sequence_random ^ 64'(serial))) & 40'h01_FFFF_FFF8);
    return region | (40'(mix64(sequence_random + 64'(serial))) & 40'h01_FFFF_FFC0);
  endfunction

  task automatic write_frame_set(input int ctx, input int parity, input logic [39:0] base,
                                 input logic [39:0] header_base, input int cols, input int rows);
    // Low address bits carry noise to show that the design ignores them.
    reg_write(frame_reg(ctx, parity, FIELD_BASE_LO), {base[31:6], 6'(sequence_below(64))});
    reg_write(frame_reg(ctx, parity, FIELD_BASE_HI), {24'(sequence_below(1 << 24)), base[39:32]});
    reg_write(frame_reg(ctx, parity, FIELD_HDR_LO), {header_base[31:3], 3'(sequence_below(8))});
    reg_write(frame_reg(ctx, parity, FIELD_HDR_HI), {24'(sequence_below(1 << 24)), header_base[39:32]});
    reg_write(frame_reg(ctx, parity, FIELD_COLS), 32'(cols));
    reg_write(frame_reg(ctx, parity, FIELD_ROWS), 32'(rows));
  endtask

  task automatic arm_frame(input frame_record frame);
    frame.arm_request_cycle = cycle;
    reg_write(REG_ARM, 32'(1 << (2 * frame.ctx + frame.serial % 2)));
    frame.arm_ack_cycle = cycle;
  endtask

  task automatic define_frame(input int ctx, input int serial, input int cols, input int rows, input int kind,
                              output frame_record frame);
    frame = new();
    frame.ctx = ctx;
    frame.serial = serial;
    frame.cols = cols;
    frame.rows = rows;
    frame.kind = kind;
    frame.base = pick_base(ctx, serial, 0);
    frame.header_base = pick_base(ctx, serial, 1);
    frames[frame_key(ctx, serial)] = frame;
  endtask

  task automatic program_frame(input int ctx, input int serial, input int cols, input int rows, input int kind);
    frame_record frame;
    define_frame(ctx, serial, cols, rows, kind, frame);
    write_frame_set(ctx, serial % 2, frame.base, frame.header_base, cols, rows);
    arm_frame(frame);
  endtask

  // ORDERS
  localparam int ORDER_RASTER = 0;
  localparam int ORDER_SUPERBLOCK = 1;
  localparam int ORDER_FILTER = 2;
  localparam int ORDER_COLUMNS = 3;

  function automatic item_t make_item(int ctx, int serial, int tile_x, int tile_y, int blk);
    item_t item;
    item.ctx = ctx;
    item.serial = serial;
    item.tile_x = tile_x;
    item.tile_y = tile_y;
    item.blk = blk;
    item.variant = VARIANT_CLEAN;
    item.gap = 0;
    return item;
  endfunction

  function automatic void push_tile(int port, int ctx, int serial, int tile_x, int tile_y);
    for (int b = 0; b < tile_blocks; b++)
      port_queue[port].push_back(make_item(ctx, serial, tile_x, tile_y, b));
  endfunction

  // A 128x128 superblock is scanned as 32 rows of 32 blocks, so one tile row of it is open at a time.
  function automatic void push_superblock(int port, int ctx, int serial, int column, int row, int cols, int rows,
                                          bit hold_bottom, ref item_t held [$]);
    for (int block_row = 0; block_row < superblock_blocks; block_row++)
      for (int block_col = 0; block_col < superblock_blocks; block_col++) begin
        int tile_x;
        int tile_y;
        int blk;
        tile_x = column * 8 + block_col / 4;
        tile_y = row * 8 + block_row / 4;
        blk = (block_row % 4) * 4 + block_col % 4;
        if (tile_x >= cols || tile_y >= rows)
          continue;
        if (hold_bottom && tile_y % 8 == 7 && tile_y != rows - 1 && blk >= 8)
          held.push_back(make_item(ctx, serial, tile_x, tile_y, blk));
        else
          port_queue[port].push_back(make_item(ctx, serial, tile_x, tile_y, blk));
      end
  endfunction

  // Filter-delayed order keeps the lower half of each superblock row's bottom tile row back until the
  // superblock below it has been sent.
  function automatic void push_frame(int port, int ctx, int serial, int order);
    frame_record frame;
    item_t held [$];
    item_t later [$];
    frame = frames[frame_key(ctx, serial)];
    case (order)
      ORDER_RASTER:
        for (int y = 0; y < frame.rows; y++)
          for (int x = 0; x < frame.cols; x++)
            push_tile(port, ctx, serial, x, y);
      ORDER_SUPERBLOCK, ORDER_FILTER:
        for (int row = 0; row * 8 < frame.rows; row++)
          for (int column = 0; column * 8 < frame.cols; column++) begin
            push_superblock(port, ctx, serial, column, row, frame.cols, frame.rows, order == ORDER_FILTER, later);
            while (held.size() > 0 && held[0].tile_x < column * 8 + 8 && held[0].tile_y < row * 8)
              port_queue[port].push_back(held.pop_front());
            if (column * 8 + 8 >= frame.cols) begin
              while (held.size() > 0)
                port_queue[port].push_back(held.pop_front());
              held = later;
              later.delete();
            end
          end
      ORDER_COLUMNS: begin
        int width;
        width = (frame.cols + 1) / 2;
        for (int start = 0; start < frame.cols; start += width)
          for (int y = 0; y < frame.rows; y++)
            for (int x = start; x < start + width && x < frame.cols; x++)
              push_tile(port, ctx, serial, x, y);
      end
      default: ;
    endcase
    while (held.size() > 0)
      port_queue[port].push_back(held.pop_front());
  endfunction

  // WAITING
  function automatic bit traffic_idle();
    if (port_queue[0].size() > 0 || port_queue[1].size() > 0 || presented[0].ctx >= 0 || presented[1].ctx >= 0)
      return 0;
    if (expected_writes.size() > 0 || responses.size() > 0 || releases.size() > 0 || axi_bvalid)
      return 0;
    return 1;
  endfunction

  function automatic int expected_pending_optional();
    int count;
    count = 0;
    foreach (expected_writes[address])
      if (tiles[expected_writes[address].key].optional)
        count++;
    return count;
  endfunction

  task automatic wait_idle(input int limit);
    int waited;
    waited = 0;
    while (waited < limit) begin
      if (port_queue[0].size() == 0 && port_queue[1].size() == 0 && presented[0].ctx < 0 && presented[1].ctx < 0 &&
          expected_writes.size() == expected_pending_optional() && responses.size() == 0 && releases.size() == 0 &&
          !axi_bvalid && !start_pending[0] && !start_pending[1])
        break;
      @(negedge clk);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("traffic did not drain in %0d cycles: %0d writes missing, %0d/%0d blocks queued", limit,
                     expected_writes.size(), port_queue[0].size(), port_queue[1].size()));
    wait_cycles(8);
  endtask

  task automatic wait_ports_empty();
    while (port_queue[0].size() > 0 || port_queue[1].size() > 0 || presented[0].ctx >= 0 || presented[1].ctx >= 0)
      @(negedge clk);
  endtask

  // Queries every tile of a frame that the model holds complete.
  task automatic sweep_frame(input int ctx, input int serial);
    frame_record frame;
    planned_query_t query;
    frame = frames[frame_key(ctx, serial)];
    for (int y = 0; y < frame.rows; y++)
      for (int x = 0; x < frame.cols; x++) begin
        @(negedge clk);
        query.at = cycle + 2;
        query.ctx = ctx;
        query.frame = serial % 16;
        query.tile_x = x;
        query.tile_y = y;
        insert_planned(query);
      end
    wait_cycles(8);
  endtask

  // COUNTERS
  task automatic check_counters();
    logic [31:0] data;
    reg_expect(REG_ERR_COUNT, 32'(expected_errors), '1);
    reg_expect(REG_AXI_ERR_COUNT, 32'(expected_axi_errors), '1);
    reg_expect(REG_AXI_ERR_TILE, expected_error_tile, '1);
  endtask

  function automatic logic [31:0] expected_status(bit on, bit idle);
    logic [31:0] value;
    value = 0;
    value[7:0] = (on && idle) ? 8'hFF : 8'h00;
    value[8] = on;
    value[14:11] = 4'(model.newest_number(0));
    value[18:15] = 4'(model.newest_number(1));
    return value;
  endfunction

  task automatic check_status_register(input bit on);
    reg_expect(REG_STATUS, expected_status(on, 1'b1), 32'h0007_FFFF);
  endtask

  task automatic check_all_released();
    foreach (tiles[key])
      if (!tiles[key].released && !tiles[key].optional)
        fail($sformatf("tile %0d,%0d ctx %0d frame %0d never released (%0d/%0d writes, %0d responses)",
                       tiles[key].tile_x, tiles[key].tile_y, tiles[key].ctx, tiles[key].serial,
                       tiles[key].writes_seen, tiles[key].writes_total, tiles[key].responses_seen));
  endtask

  // BRING-UP
  task automatic set_axi(input int latency_min, input int latency_max, input int error_percent,
                         input int aw_percent, input int w_percent);
    response_latency_min = latency_min;
    response_latency_max = latency_max;
    response_error_percent = error_percent;
    aw_ready_percent = aw_percent;
    w_ready_percent = w_percent;
  endtask

  task automatic bring_up();
    both_resets();
    wait_cycles(4);
  endtask

  // MODEL CASES
  int case_errors;

  // Cases named R come from the design review, the others from the release model.
  function automatic string case_kind(string id);
    return (id.substr(0, 0) == "R") ? "review case" : "model case";
  endfunction

  function automatic void case_begin(string id, string title);
    case_errors = errors;
    phase($sformatf("%s %s, %s", case_kind(id), id, title));
  endfunction

  function automatic void case_end(string id);
    if (errors == case_errors)
      $display("%s %s passed", case_kind(id), id);
    else
      $display("%s %s failed with %0d errors", case_kind(id), id, errors - case_errors);
  endfunction

  task automatic query_tile(input int ctx, input int frame_number, input int tile_x, input int tile_y,
                            output bit released);
    planned_query_t query;
    logging_answers = 1;
    @(negedge clk);
    query.at = cycle + 2;
    query.ctx = ctx;
    query.frame = frame_number % 16;
    query.tile_x = tile_x;
    query.tile_y = tile_y;
    insert_planned(query);
    wait_cycles(STATUS_LATENCY + 4);
    released = 0;
    if (!answer_log.exists(query.at) || answer_log[query.at].tile_x != tile_x || answer_log[query.at].tile_y != tile_y)
      fail($sformatf("no answer to the query of tile %0d,%0d at edge %0d", tile_x, tile_y, query.at));
    else
      released = answer_log[query.at].released;
  endtask

  task automatic expect_answer(input int ctx, input int frame_number, input int tile_x, input int tile_y,
                               input bit expected, input string when);
    bit released;
    query_tile(ctx, frame_number, tile_x, tile_y, released);
    if (released !== expected)
      fail($sformatf("tile %0d,%0d of frame %0d answered %0d %s, expected %0d", tile_x, tile_y, frame_number,
                     released, when, expected));
  endtask

  task automatic wait_released(input int key, input int limit);
    int waited;
    waited = 0;
    while (!(tiles.exists(key) && tiles[key].released) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("tile %h not released within %0d cycles", key, limit));
    wait_cycles(RELEASE_DELAY + 2);
  endtask

  task automatic read_status(output logic [31:0] data);
    reg_read(REG_STATUS, data);
  endtask

  task automatic wait_arm_clear(input int ctx, input int parity);
    logic [31:0] data;
    data = '1;
    for (int attempt = 0; attempt < 40 && data[2 * ctx + parity]; attempt++)
      reg_read(REG_ARM, data);
    if (data[2 * ctx + parity])
      fail($sformatf("ARM bit %0d never cleared", 2 * ctx + parity));
  endtask

  task automatic check_rate(input int port, input int window);
    longint count_at_start;
    count_at_start = accepted_blocks[port];
    wait_cycles(window);
    $display("port %0d took %0d blocks in %0d cycles", port, accepted_blocks[port] - count_at_start, window);
    if (accepted_blocks[port] - count_at_start < window - 4)
      fail($sformatf("port %0d slowed to %0d blocks in %0d cycles", port, accepted_blocks[port] - count_at_start, window));
  endtask

  // The port must hold valid with ready low and take nothing during the whole window.
  task automatic check_stalled(input int port, input int window);
    longint count_at_start;
    int ready_cycles;
    count_at_start = accepted_blocks[port];
    ready_cycles = 0;
    repeat (window) begin
      @(negedge clk);
      if (port_ready[port] !== 1'b0)
        ready_cycles++;
    end
    if (accepted_blocks[port] != count_at_start || ready_cycles > 0 || presented[port].ctx < 0)
      fail($sformatf("port %0d took %0d blocks and was ready %0d cycles in a %0d-cycle stall", port,
                     accepted_blocks[port] - count_at_start, ready_cycles, window));
  endtask

  // Core reset, power-up and one frame on each port.
  task automatic restart_after_stall(input int cols, input int rows);
    core_reset(CORE_RESET_MIN + 4);
    wait_cycles(4);
    program_frame(0, 0, cols, rows, KIND_MIXED);
    program_frame(1, 0, cols, rows, KIND_MIXED);
    power_up();
    push_frame(0, 0, 0, ORDER_RASTER);
    push_frame(1, 1, 0, ORDER_RASTER);
    wait_idle(20000);
    check_all_released();
    check_counters();
  endtask

  // RUN: WORKLOAD
  task automatic run_workload();
    real figure;
    longint window_start;
    longint window_end;
    longint window_blocks;
    set_axi(40, 40, 0, 100, 100);
    query_percent = 20;
    bring_up();
    program_frame(0, 0, 64, 8, KIND_NOISE);
    program_frame(1, 0, 64, 8, KIND_NOISE);
    power_up();
    wait_cycles(4);
    push_frame(0, 0, 0, ORDER_RASTER);
    push_frame(1, 1, 0, ORDER_RASTER);
    wait_idle(20000);
    // Window from the 256th accepted block to the first port's last block
    phase("window from the 256th accepted block to the first port's last block");
    window_start = accept_log[255];
    window_end = (last_accept[0] < last_accept[1]) ? last_accept[0] : last_accept[1];
    window_blocks = 0;
    foreach (accept_log[i])
      if (accept_log[i] > window_start && accept_log[i] <= window_end)
        window_blocks++;
    figure = real'(16 * window_blocks) / real'(window_end - window_start);
    $display("FIGURE samples_per_cycle %0.3f", figure);
    $display("workload: %0d blocks after edge %0d up to edge %0d, longest stall %0d and %0d", window_blocks,
             window_start, window_end, longest_stall[0], longest_stall[1]);
    if (figure < 32.0)
      fail($sformatf("samples_per_cycle %0.3f below 32.0", figure));
    sweep_frame(0, 0);
    check_all_released();
    check_counters();
    check_status_register(1'b1);
  endtask

  // RUN: ORDERS
  localparam int STALL_BOUND = 64;

  task automatic run_orders();
    set_axi(8, 30, 0, 100, 100);
    query_percent = 40;
    bring_up();
    program_frame(0, 0, 16, 16, KIND_MIXED);
    program_frame(1, 0, 16, 12, KIND_MIXED);
    program_frame(0, 1, 32, 16, KIND_MIXED);
    program_frame(1, 1, 32, 16, KIND_NOISE);
    power_up();
    push_frame(0, 0, 0, ORDER_SUPERBLOCK);
    push_frame(1, 1, 0, ORDER_COLUMNS);
    push_frame(0, 0, 1, ORDER_FILTER);
    push_frame(1, 1, 1, ORDER_FILTER);
    wait_idle(40000);
    $display("orders: longest stall %0d and %0d cycles, %0d ambiguous releases", longest_stall[0],
             longest_stall[1], model.ambiguous_releases);
    for (int p = 0; p < 2; p++)
      if (longest_stall[p] > STALL_BOUND)
        fail($sformatf("port %0d stalled %0d cycles, bound %0d", p, longest_stall[p], STALL_BOUND));
    sweep_frame(0, 1);
    sweep_frame(1, 1);
    check_all_released();
    check_counters();
    case_back_to_back();
    check_all_released();
    check_counters();
    check_split_last_block();
    check_all_released();
    check_counters();
    check_status_register(1'b1);
  endtask

  // A second slot for the tile would show as a second header write or a dropped block. Tile 1,0 goes
  // first so that the purge at the frame start does not split the tile's blocks.
  task automatic case_back_to_back();
    int first;
    int key;
    case_begin("M4", "blocks of one tile back to back");
    program_frame(0, 2, 2, 1, KIND_MIXED);
    push_tile(0, 0, 2, 1, 0);
    wait_idle(2000);
    first = accept_log.size();
    push_tile(0, 0, 2, 0, 0);
    wait_idle(2000);
    key = tile_key(0, 2, 0, 0);
    if (accept_log.size() - first != 16)
      fail("M4: port 0 did not take the 16 blocks");
    else if (accept_log[first + 15] - accept_log[first] != 15)
      fail($sformatf("M4: port 0 took 16 blocks in %0d cycles", accept_log[first + 15] - accept_log[first] + 1));
    if (!tiles[key].released || tiles[key].writes_seen != tiles[key].writes_total)
      fail($sformatf("M4: tile written %0d times for %0d writes", tiles[key].writes_seen, tiles[key].writes_total));
    reg_expect(REG_ERR_COUNT, 32'd0, '1);
    case_end("M4");
  endtask

  // A tile's last block that follows its block 14 after a pause, while the first four blocks of the
  // other port's tile wait in the same slice, is taken between blocks of that tile. The tile that
  // completes must be the one packed: each of the two tiles is written once with its own lines.
  localparam int SPLIT_LEAD = 6;   // cycles before port 1 presents its first block
  localparam int SPLIT_PAUSE = 2;  // cycles without a block between blocks 14 and 15 on port 0
  localparam int SPLIT_HOLD = 60;  // cycles without a block between blocks 3 and 4 on port 1

  task automatic check_split_last_block();
    int first [2];
    int key [2];
    longint a14;
    longint a15;
    longint b3;
    longint b4;
    phase("last block of a tile between blocks of the other port's tile in its slice");
    program_frame(0, 3, 1, 1, KIND_MIXED);
    program_frame(1, 2, 1, 1, KIND_MIXED);
    for (int p = 0; p < 2; p++)
      first[p] = port_accept_log[p].size();
    push_tile(0, 0, 3, 0, 0);
    port_queue[0][port_queue[0].size() - 1].gap = SPLIT_PAUSE;
    push_tile(1, 1, 2, 0, 0);
    port_queue[1][port_queue[1].size() - 16].gap = SPLIT_LEAD;
    port_queue[1][port_queue[1].size() - 12].gap = SPLIT_HOLD;
    key[0] = tile_key(0, 3, 0, 0);
    key[1] = tile_key(1, 2, 0, 0);
    wait_idle(4000);

    // The stimulus must have the intended shape at the ports: port 1's blocks 0 to 3 taken before
    // port 0's block 14, block 15 taken two to four cycles after block 14, and port 1's block 4 long after.
    if (port_accept_log[0].size() - first[0] != 16 || port_accept_log[1].size() - first[1] != 16) begin
      fail($sformatf("split last block: the ports took %0d and %0d blocks", port_accept_log[0].size() - first[0],
                     port_accept_log[1].size() - first[1]));
    end else begin
      a14 = port_accept_log[0][first[0] + 14];
      a15 = port_accept_log[0][first[0] + 15];
      b3 = port_accept_log[1][first[1] + 3];
      b4 = port_accept_log[1][first[1] + 4];
      $display("split last block: port 0 blocks 14 and 15 at %0d and %0d, port 1 blocks 3 and 4 at %0d and %0d",
               a14, a15, b3, b4);
      if (!(b3 < a14 && a15 - a14 >= 2 && a15 - a14 <= 4 && b4 - a15 >= 16))
        fail("bench: split last block stimulus lost its shape");
    end
    for (int c = 0; c < 2; c++)
      if (!tiles.exists(key[c]) || !tiles[key[c]].released || tiles[key[c]].writes_seen != tiles[key[c]].writes_total)
        fail($sformatf("split last block: context %0d tile not written once in full", c));
    reg_expect(REG_ERR_COUNT, 32'd0, '1);
  endtask

  // RUN: FRAMES
  localparam int ARM_LEAD_FIRST = 7;
  localparam int ARM_LEAD_LAST = 12;
  localparam real ARM_PHASE = 0.25;

  logic [39:0] arm_bases [2];
  logic [39:0] arm_headers [2];

  task automatic scramble_staged(input int ctx, input int serial);
    write_frame_set(ctx, serial % 2, pick_base(ctx, serial + 8, 0), pick_base(ctx, serial + 8, 1),
                    1 + sequence_below(256), 1 + sequence_below(256));
  endtask

  // Frame 3 is sent before it is armed. Frame 4 is sent while the responses of frame 2 are held back,
  // so it waits for the frame two back. The others rewrite their staged set while that frame is written.
  task automatic frame_sequence(input int ctx, input int count);
    for (int serial = 1; serial < count; serial++) begin
      frame_record frame;
      int cols;
      int rows;
      cols = 4 + sequence_below(21);
      rows = 1 + sequence_below(3);
      define_frame(ctx, serial, cols, rows, KIND_MIXED, frame);
      if (serial == 3)
        frozen_serial[ctx] = 2;
      if (serial == 4) begin
        write_frame_set(ctx, serial % 2, frame.base, frame.header_base, cols, rows);
        arm_frame(frame);
        push_frame(ctx, ctx, serial, ORDER_RASTER);
        wait_cycles(150);
        if (frames[frame_key(ctx, serial - 2)].complete_cycle < 0) begin
          $display("frames: context %0d frame %0d waits for frame %0d", ctx, serial, serial - 2);
          reg_expect(REG_STATUS, 32'(1 << (9 + ctx)), 32'(1 << (9 + ctx)));
        end
        frozen_serial[ctx] = -1;
      end else begin
        if (serial >= 2)
          while (frames[frame_key(ctx, serial - 2)].complete_cycle < 0) begin
            scramble_staged(ctx, serial);
            wait_cycles(sequence_below(40));
          end
        if (serial == 3) begin
          write_frame_set(ctx, serial % 2, frame.base, frame.header_base, cols, rows);
          push_frame(ctx, ctx, serial, ORDER_RASTER);
          wait_cycles(200);
          reg_expect(REG_STATUS, 32'(1 << (9 + ctx)), 32'(1 << (9 + ctx)));
          arm_frame(frame);
        end else if (sequence_below(2)) begin
          write_frame_set(ctx, serial % 2, frame.base, frame.header_base, cols, rows);
          arm_frame(frame);
          push_frame(ctx, ctx, serial, ORDER_RASTER);
        end else begin
          scramble_staged(ctx, serial);
          arm_frame(frame);
          write_frame_set(ctx, serial % 2, frame.base, frame.header_base, cols, rows);
          push_frame(ctx, ctx, serial, ORDER_RASTER);
        end
      end
      while (port_queue[ctx].size() > 0 || presented[ctx].ctx >= 0)
        @(negedge clk);
    end
  endtask

  task automatic run_frames();
    set_axi(20, 160, 0, 100, 100);
    query_percent = 60;
    bring_up();
    program_frame(0, 0, 12, 2, KIND_MIXED);
    program_frame(1, 0, 9, 3, KIND_MIXED);
    power_up();
    push_frame(0, 0, 0, ORDER_RASTER);
    push_frame(1, 1, 0, ORDER_RASTER);
    fork
      frame_sequence(0, 6);
      frame_sequence(1, 6);
    join
    wait_idle(20000);
    sweep_frame(0, 5);
    sweep_frame(1, 5);
    check_all_released();
    check_counters();
    case_start_waits();
    case_retiring_answer();
    check_all_released();
    check_counters();
    check_status_register(1'b1);
    case_missing_block();
    check_arm_collision();
  endtask

  // The frame is one flat tile of context 0 in the set staged for its parity, armed beforehand. A
  // transfer on ARM is presented at a reg_clk edge of fixed phase, and the frame's first block lead clk
  // cycles after that edge. The block's accepting edge and the transfer's acknowledge are counted from
  // that edge.
  task automatic arm_trial(input int serial, input int lead, input bit write, output logic [31:0] data,
                           output longint accept_edge, output int ack_cycles);
    frame_record frame;
    bit acknowledged;
    longint reference;
    realtime request_time;
    define_frame(0, serial, 1, 1, KIND_FLAT, frame);
    frame.base = arm_bases[serial % 2];
    frame.header_base = arm_headers[serial % 2];
    arm_frame(frame);
    set_reg_phase(ARM_PHASE);
    reference = cycle;
    request_time = $realtime;
    reg_ack_log.delete();
    logging_acks = 1;
    fork
      reg_access(write, REG_ARM, 32'(1 << (serial % 2)), data, acknowledged);
      begin
        wait_cycles(lead);
        push_tile(0, 0, serial, 0, 0);
      end
    join
    logging_acks = 0;
    while (frame.first_accept_cycle < 0 || cycle < frame.first_accept_cycle + 4)
      @(negedge clk);
    accept_edge = frame.first_accept_cycle - reference;
    ack_cycles = (reg_ack_log.size() == 1) ? $rtoi((reg_ack_log[0] - request_time) / reg_period_ns + 0.5) : -1;
    if (write)
      reg_read(REG_ARM, data);
    wait_idle(2000);
  endtask

  // A read returns ARM from before the edge W at which it is performed, so it reads 1 while W is at or
  // before the clear at S+2. The first lead at which it reads 1 puts W on S+2, where a write of 1 must
  // lose to the clear. Frames of parity 1 take the reads and frames of parity 0 the writes.
  task automatic check_arm_collision();
    logic [31:0] data;
    longint accept_edge;
    longint accept_offset;
    int ack_cycles;
    int first_ack_cycles;
    int transition;
    int serial;
    bit read_armed;
    bit armed_last;
    phase("write to ARM at the frame start that clears it");
    set_axi(4, 12, 0, 100, 100);
    for (int p = 0; p < 2; p++) begin
      arm_bases[p] = pick_base(0, 14 + p, 0);
      arm_headers[p] = pick_base(0, 14 + p, 1);
      write_frame_set(0, p, arm_bases[p], arm_headers[p], 1, 1);
    end
    serial = 1;
    transition = -1;
    armed_last = 0;
    for (int lead = ARM_LEAD_FIRST; lead <= ARM_LEAD_LAST && (transition < 0 || lead <= transition + 1); lead++) begin

      // Read, then write
      arm_trial(serial, lead, 1'b0, data, accept_edge, ack_cycles);
      read_armed = data[1];
      if (lead == ARM_LEAD_FIRST) begin
        accept_offset = accept_edge - lead;
        first_ack_cycles = ack_cycles;
      end
      if (accept_edge - lead != accept_offset || ack_cycles != first_ack_cycles)
        fail($sformatf("bench: lead %0d, block accepted at %0d clk and read acknowledged at %0d reg_clk cycles",
                       lead, accept_edge, ack_cycles));
      arm_trial(serial + 1, lead, 1'b1, data, accept_edge, ack_cycles);
      if (accept_edge - lead != accept_offset || ack_cycles != first_ack_cycles)
        fail($sformatf("bench: lead %0d, block accepted at %0d clk and write acknowledged at %0d reg_clk cycles",
                       lead, accept_edge, ack_cycles));
      $display("frames: lead %0d, block accepted at %0d, ARM bit read %0d at the start and %0d after a write",
               lead, accept_edge, read_armed, data[0]);

      // Outcome
      if (read_armed && lead == ARM_LEAD_FIRST)
        fail($sformatf("ARM read 1 with the first lead %0d, so no access came after the clear", lead));
      if (read_armed && !armed_last && transition < 0)
        transition = lead;
      if (!read_armed && armed_last)
        fail($sformatf("ARM read 0 with lead %0d after reading 1 with lead %0d", lead, lead - 1));
      if (data[0] !== !read_armed)
        fail($sformatf("ARM bit 0 reads %b after a write of 1 %s the frame start's clear, lead %0d", data[0],
                       lead == transition ? "at" : (read_armed ? "before" : "after"), lead));
      armed_last = read_armed;
      serial += 2;
    end
    if (transition < 0)
      fail($sformatf("no lead from %0d to %0d moved the ARM read onto the clear edge", ARM_LEAD_FIRST, ARM_LEAD_LAST));
    else if (transition == ARM_LEAD_LAST)
      fail("no write to ARM performed before the frame start's clear");
    check_all_released();
    check_counters();
  endtask

  // Frames 6 to 8 of context 0, each 2 x 2 tiles. The responses of frame 6 are held back, and the
  // parity 0 set is rewritten for frame 8 once frame 6 has started.
  task automatic case_start_waits();
    frame_record first;
    frame_record last;
    logic [31:0] data;
    case_begin("M2", "frame start waits for the frame two back");
    set_axi(20, 60, 0, 100, 100);
    define_frame(0, 6, 2, 2, KIND_MIXED, first);
    write_frame_set(0, 0, first.base, first.header_base, 2, 2);
    frozen_serial[0] = 6;
    arm_frame(first);
    push_frame(0, 0, 6, ORDER_RASTER);

    // New set for frame 8
    while (first.first_accept_cycle < 0)
      @(negedge clk);
    wait_arm_clear(0, 0);
    define_frame(0, 8, 2, 2, KIND_MIXED, last);
    if (last.base[39:35] == first.base[39:35])
      fail("bench: frames 6 and 8 share a base region");
    write_frame_set(0, 0, last.base, last.header_base, 2, 2);
    arm_frame(last);

    // Frame 7, then frame 8
    program_frame(0, 7, 2, 2, KIND_MIXED);
    push_frame(0, 0, 7, ORDER_RASTER);
    push_frame(0, 0, 8, ORDER_RASTER);
    while (last.first_accept_cycle < 0)
      @(negedge clk);
    wait_cycles(200);
    read_status(data);
    if (!data[9] || data[14:11] != 4'd7)
      fail($sformatf("M2: STATUS reads %h while frame 8 waits for frame 6", data));
    if (last.first_write_cycle >= 0 || first.complete_cycle >= 0)
      fail("M2: frame 8 written or frame 6 complete while its responses were held back");

    // Release frame 6
    frozen_serial[0] = -1;
    wait_idle(10000);
    $display("M2: frame 6 complete at edge %0d, first write of frame 8 at edge %0d", first.complete_cycle,
             last.first_write_cycle);
    if (last.first_write_cycle <= first.complete_cycle)
      fail("M2: frame 8 written before frame 6 completed");
    reg_expect(REG_ERR_COUNT, 32'd0, '1);
    case_end("M2");
  endtask

  // Tile 0,0 of frame 9 is released with row 0 in the window, and the rest of frame 9 is held back
  // while frame 10 starts.
  task automatic case_retiring_answer();
    logic [31:0] data;
    int waited;
    case_begin("M3", "answer of a retiring frame");
    program_frame(0, 9, 2, 2, KIND_MIXED);
    push_tile(0, 0, 9, 0, 0);
    wait_released(tile_key(0, 9, 0, 0), 2000);
    frozen_serial[0] = 9;
    push_tile(0, 0, 9, 1, 0);
    push_tile(0, 0, 9, 0, 1);
    push_tile(0, 0, 9, 1, 1);
    while (port_queue[0].size() > 0 || presented[0].ctx >= 0 || expected_writes.size() > 0)
      @(negedge clk);
    expect_answer(0, 9, 0, 0, 1'b1, "before frame 10");

    // Frame 10 starts
    program_frame(0, 10, 2, 2, KIND_MIXED);
    push_frame(0, 0, 10, ORDER_RASTER);
    data = 0;
    for (waited = 0; waited < 20 && data[14:11] != 4'd10; waited++)
      read_status(data);
    if (data[14:11] != 4'd10)
      fail($sformatf("M3: frame 10 did not start, STATUS %h", data));
    expect_answer(0, 9, 0, 0, 1'b0, "with frame 9 retiring");

    // Frame 9 completes
    frozen_serial[0] = -1;
    while (frames[frame_key(0, 9)].complete_cycle < 0)
      @(negedge clk);
    wait_cycles(RELEASE_DELAY);
    expect_answer(0, 9, 0, 0, 1'b1, "once frame 9 is complete");
    wait_idle(10000);
    case_end("M3");
  endtask

  // Frame 11 of context 0 lacks the last block of tile 1,0, frame 12 is whole, and the first block of
  // frame 13 then waits for frame 11, which never completes.
  task automatic case_missing_block();
    logic [31:0] data;
    case_begin("R13", "frame with a missing block");

    // Frame 11 without one block
    program_frame(0, 11, 4, 2, KIND_MIXED);
    for (int y = 0; y < 2; y++)
      for (int x = 0; x < 4; x++)
        for (int b = 0; b < tile_blocks; b++)
          if (x != 1 || y != 0 || b != tile_blocks - 1)
            port_queue[0].push_back(make_item(0, 11, x, y, b));
    wait_idle(10000);
    expect_answer(0, 11, 1, 0, 1'b0, "with frame 11 newest");

    // Frame 12 whole
    program_frame(0, 12, 4, 2, KIND_MIXED);
    push_frame(0, 0, 12, ORDER_RASTER);
    wait_idle(10000);
    if (frames[frame_key(0, 12)].complete_cycle < 0)
      fail("R13: frame 12 not complete");
    sweep_frame(0, 12);
    expect_answer(0, 11, 1, 0, 1'b0, "with frame 12 newest");

    // Frame 13 waits, port 1 goes on
    program_frame(0, 13, 4, 2, KIND_MIXED);
    push_tile(0, 0, 13, 0, 0);
    program_frame(1, 6, 32, 1, KIND_MIXED);
    push_frame(1, 1, 6, ORDER_RASTER);
    wait_cycles(60);
    fork
      check_stalled(0, 400);
      check_rate(1, 400);
    join
    read_status(data);
    if (!data[9] || data[14:11] != 4'd12)
      fail($sformatf("R13: STATUS reads %h while the block of frame 13 waits", data));
    expect_answer(0, 11, 1, 0, 1'b0, "while frame 13 waits");
    wait_ports_empty_port(1);

    // Reset and traffic again
    restart_after_stall(8, 2);
    check_status_register(1'b1);
    case_end("R13");
  endtask

  // RUN: SHARES
  function automatic void push_first_blocks(int port, int ctx, int serial, int count, int start_x);
    for (int t = 0; t < count; t++)
      port_queue[port].push_back(make_item(ctx, serial, start_x + 8 * t, 0, 0));
  endfunction

  function automatic void push_rest_blocks(int port, int ctx, int serial, int count, int start_x);
    for (int t = 0; t < count; t++)
      for (int b = 1; b < tile_blocks; b++)
        port_queue[port].push_back(make_item(ctx, serial, start_x + 8 * t, 0, b));
  endfunction

  task automatic run_shares();
    longint accepted_before;
    longint stall_before;
    logic [31:0] data;
    set_axi(10, 30, 0, 100, 100);
    query_percent = 20;
    bring_up();
    program_frame(0, 0, 96, 1, KIND_MIXED);
    program_frame(1, 0, 96, 2, KIND_MIXED);
    power_up();

    // Context 0 opens its share of slice 0 back to back
    // Context 1 takes the four lowest slots first, so context 0 holds slots 4 to 13, and the first
    // blocks arrive in consecutive cycles, so the share check meets an allocation of the cycle before.
    phase("context 0 opens its share of slice 0 back to back");
    push_first_blocks(1, 1, 0, 4, 0);
    wait_ports_empty_port(1);
    wait_cycles(20);
    push_first_blocks(0, 0, 0, 11, 0);
    wait_cycles(40);

    // Context 0 over its share, context 1 keeps going
    phase("context 0 over its share, context 1 keeps going");
    push_rest_blocks(0, 0, 0, 10, 0);
    push_rest_blocks(1, 1, 0, 4, 0);
    for (int x = 0; x < 96; x++)
      if (x % 8 != 0 || x >= 32)
        push_tile(1, 1, 0, x, 0);
    wait_cycles(40);
    accepted_before = accepted_blocks[1];
    stall_before = longest_stall[1];
    longest_stall[1] = 0;
    wait_cycles(400);
    $display("shares: port 1 took %0d blocks in 400 cycles, longest stall %0d", accepted_blocks[1] - accepted_before,
             longest_stall[1]);
    if (accepted_blocks[1] - accepted_before < 396)
      fail($sformatf("port 1 slowed while port 0 was over its share: %0d blocks in 400 cycles",
                     accepted_blocks[1] - accepted_before));
    if (port_queue[0].size() < 130)
      fail("port 0 kept taking blocks beyond its share");
    wait_ports_empty_port(1);

    // One more slot for context 0
    phase("one more slot for context 0");
    reg_write(REG_SHARE, 32'd11);
    reg_expect(REG_SHARE, 32'd11, SHARE_MASK);
    for (int x = 0; x < 96; x++)
      if (x % 8 != 0 || x >= 88)
        push_tile(0, 0, 0, x, 0);
    push_rest_blocks(0, 0, 0, 1, 80);
    for (int x = 0; x < 96; x++)
      push_tile(1, 1, 0, x, 1);
    wait_idle(20000);

    // Shares above 20 act as 20
    phase("shares above 20 act as 20");
    reg_write(REG_SHARE, 32'd25);
    reg_expect(REG_SHARE, 32'd25, SHARE_MASK);
    program_frame(1, 1, 8, 1, KIND_MIXED);
    push_tile(1, 1, 1, 0, 0);
    wait_cycles(300);
    if (port_queue[1].size() == 0 && presented[1].ctx < 0)
      fail("context 1 took a whole tile while its share was 0");
    reg_write(REG_SHARE, 32'd19);
    for (int x = 1; x < 8; x++)
      push_tile(1, 1, 1, x, 0);
    wait_idle(20000);
    reg_write(REG_SHARE, 32'd10);
    check_all_released();
    check_counters();
    check_status_register(1'b1);
    case_port_passes();
    case_stale_slot();
    case_filter_over_share();
  endtask

  // Context 0 opens tiles 0 and 8 of slice 0 at share 2, and the first block of tile 16 waits.
  // Tile 1,0 starts the frame of context 1, so the purge does not split the measured tile.
  task automatic case_port_passes();
    int first;
    int key;
    logic [31:0] data;
    case_begin("M5", "a port at its share lets the other pass");
    reg_write(REG_SHARE, 32'd2);
    program_frame(0, 1, 24, 1, KIND_MIXED);
    program_frame(1, 2, 2, 1, KIND_MIXED);
    push_tile(1, 1, 2, 1, 0);
    push_first_blocks(0, 0, 1, 3, 0);
    wait_ports_empty_port(1);
    wait_ports_empty_port(0);
    wait_cycles(30);

    // Whole tile of context 1 into slice 0
    first = accept_log.size();
    push_tile(1, 1, 2, 0, 0);
    key = tile_key(1, 2, 0, 0);
    wait_released(key, 2000);
    if (accept_log.size() - first != 16)
      fail("M5: port 1 did not take its tile");
    else if (accept_log[first + 15] - accept_log[first] != 15)
      fail($sformatf("M5: port 1 took 16 blocks in %0d cycles", accept_log[first + 15] - accept_log[first] + 1));
    read_status(data);
    if (data[0])
      fail("M5: slice 0 idle while the block of tile 16 waits");

    // One more slot lets context 0 finish
    reg_write(REG_SHARE, 32'd3);
    push_rest_blocks(0, 0, 1, 3, 0);
    for (int x = 0; x < 24; x++)
      if (x % 8 != 0)
        push_tile(0, 0, 1, x, 0);
    wait_idle(10000);
    check_all_released();
    reg_expect(REG_ERR_COUNT, 32'd0, '1);
    case_end("M5");
  endtask

  // Frames of 9 x 1 tiles at share 2, so slice 0 holds tiles 0 and 8. A copy of a block of released
  // tile 0 keeps a stale slot until the next frame of its parity purges it.
  task automatic case_stale_slot();
    case_begin("M6", "stale slot and the share");
    reg_write(REG_SHARE, 32'd2);

    // Tile 8 opened after tile 0 completes
    program_frame(0, 2, 9, 1, KIND_MIXED);
    push_tile(0, 0, 2, 0, 0);
    wait_released(tile_key(0, 2, 0, 0), 2000);
    push_copy(0, 0, 2, 0, 5, VARIANT_STALE);
    for (int x = 1; x < 9; x++)
      push_tile(0, 0, 2, x, 0);
    wait_idle(10000);
    program_frame(0, 3, 9, 1, KIND_MIXED);
    push_frame(0, 0, 3, ORDER_RASTER);
    wait_idle(10000);
    reg_expect(REG_ERR_COUNT, 32'd0, '1);
    program_frame(0, 4, 9, 1, KIND_MIXED);
    push_frame(0, 0, 4, ORDER_RASTER);
    wait_idle(10000);
    if (expected_errors != 1)
      fail($sformatf("bench: %0d errors expected after the purge", expected_errors));
    reg_expect(REG_ERR_COUNT, 32'd1, '1);
    check_all_released();

    // Tiles 0 and 8 opened together stall port 0
    program_frame(0, 5, 9, 1, KIND_MIXED);
    push_tile(0, 0, 5, 0, 0);
    wait_released(tile_key(0, 5, 0, 0), 2000);
    push_copy(0, 0, 5, 0, 5, VARIANT_STALE);
    for (int x = 1; x < 9; x++)
      push_tile(0, 0, 5, x, 0);
    wait_idle(10000);
    program_frame(0, 6, 9, 1, KIND_MIXED);
    program_frame(1, 3, 32, 1, KIND_MIXED);
    push_first_blocks(0, 0, 6, 2, 0);
    push_rest_blocks(0, 0, 6, 2, 0);
    push_frame(1, 1, 3, ORDER_RASTER);
    wait_cycles(60);
    fork
      check_stalled(0, 400);
      check_rate(1, 400);
    join
    wait_ports_empty_port(1);
    wait_cycles(200);
    foreach (tiles[key])
      if (tiles[key].ctx == 1 && !tiles[key].released)
        fail($sformatf("M6: tile %0d,%0d of context 1 not released", tiles[key].tile_x, tiles[key].tile_y));

    // Reset and traffic again
    restart_after_stall(16, 2);
    case_end("M6");
  endtask

  // Filter-delayed order at a share of 2 on a frame 24 tiles wide. The lower halves of tile row 7 wait
  // behind superblock row 1, so slice 0 holds tiles 0,7 and 8,7 open when tile 16,0 needs a third slot.
  // At the reset share the same stall needs a frame 88 tiles wide and five times the traffic.
  task automatic case_filter_over_share();
    logic [31:0] data;
    longint accepted_before;
    int waited;
    case_begin("R14", "filter-delayed order over the share");
    reg_write(REG_SHARE, 32'd2);
    accepted_before = accepted_blocks[0];
    program_frame(0, 1, 24, 9, KIND_MIXED);
    push_frame(0, 0, 1, ORDER_FILTER);
    waited = 0;
    while (stall_run[0] < 200 && waited < 20000) begin
      @(negedge clk);
      waited++;
    end
    if (stall_run[0] < 200)
      fail("R14: port 0 never stalled");
    $display("R14: port 0 stalled after %0d blocks of frame 1, %0d queued", accepted_blocks[0] - accepted_before,
             port_queue[0].size());

    // Port 0 stays stalled, port 1 goes on
    program_frame(1, 1, 32, 1, KIND_MIXED);
    push_frame(1, 1, 1, ORDER_RASTER);
    wait_cycles(60);
    fork
      check_stalled(0, 400);
      check_rate(1, 400);
    join
    read_status(data);
    if (data[9])
      fail($sformatf("R14: STATUS reads %h, a frame start wait", data));
    wait_ports_empty_port(1);

    // Reset and traffic again
    restart_after_stall(16, 2);
    check_status_register(1'b1);
    case_end("R14");
  endtask

  task automatic wait_ports_empty_port(input int port);
    int waited;
    waited = 0;
    while ((port_queue[port].size() > 0 || presented[port].ctx >= 0) && waited < 20000) begin
      @(negedge clk);
      waited++;
    end
  endtask

  // RUN: POWER
  task automatic check_no_acceptance(input longint expected, input string phase);
    if (accepted_blocks[0] + accepted_blocks[1] != expected)
      fail($sformatf("blocks accepted while the slices were %s", phase));
  endtask

  task automatic run_power();
    set_axi(10, 30, 0, 100, 100);
    query_percent = 20;

    // Valid through the end of rst_n
    phase("valid through the end of rst_n");
    fork
      core_reset(CORE_RESET_MIN + 4);
      reg_reset(REG_RESET_MIN + 1);
    join_none
    wait_cycles(2);
    define_frame(0, 0, 16, 2, KIND_MIXED, frames_scratch[0]);
    define_frame(1, 0, 16, 2, KIND_MIXED, frames_scratch[1]);
    push_frame(0, 0, 0, ORDER_RASTER);
    push_frame(1, 1, 0, ORDER_RASTER);
    wait_cycles(40);
    reg_expect(REG_STATUS, expected_status(1'b0, 1'b0), 32'h0007_FFFF);
    for (int c = 0; c < 2; c++) begin
      write_frame_set(c, 0, frames_scratch[c].base, frames_scratch[c].header_base, 16, 2);
      arm_frame(frames_scratch[c]);
    end
    wait_cycles(50);
    check_no_acceptance(0, "in reset after rst_n");

    // Clamps open with the slices still in reset, then the reverse
    phase("clamps open with the slices still in reset, then the reverse");
    write_ctrl(32'h2);
    wait_cycles(40);
    reg_expect(REG_STATUS, 32'h0, 32'h0000_0100);
    check_no_acceptance(0, "in reset");
    write_ctrl(32'h3);
    write_ctrl(32'h1);
    wait_cycles(40);
    check_no_acceptance(0, "clamped");
    write_ctrl(32'h0);
    wait_idle(20000);
    check_status_register(1'b1);

    // Power-down with valid held high
    phase("power-down with valid held high");
    write_ctrl(32'h1);
    define_frame(0, 1, 8, 2, KIND_NOISE, frames_scratch[0]);
    define_frame(1, 1, 8, 2, KIND_NOISE, frames_scratch[1]);
    for (int c = 0; c < 2; c++) begin
      write_frame_set(c, 1, frames_scratch[c].base, frames_scratch[c].header_base, 8, 2);
      arm_frame(frames_scratch[c]);
    end
    push_frame(0, 0, 1, ORDER_RASTER);
    push_frame(1, 1, 1, ORDER_RASTER);
    wait_cycles(30);
    check_no_acceptance(2 * 16 * 32, "clamped");
    write_ctrl(32'h3);
    reg_expect(REG_STATUS, 32'h0, 32'h0000_01FF);
    wait_cycles(60);
    check_no_acceptance(2 * 16 * 32, "off");

    // Power-up
    phase("power-up");
    write_ctrl(32'h1);
    wait_cycles(SLICE_RESET_MIN + 4);
    check_no_acceptance(2 * 16 * 32, "clamped");
    write_ctrl(32'h0);
    wait_idle(20000);
    check_all_released();
    check_counters();
    check_status_register(1'b1);

    // Test mode opens the clamps and releases the slice reset
    phase("test mode opens the clamps and releases the slice reset");
    power_down();
    reg_expect(REG_STATUS, 32'h0, 32'h0000_01FF);
    test_mode = 1'b1;
    wait_cycles(20);
    if (port_ready[0] !== 1'b1 || port_ready[1] !== 1'b1)
      fail("ingest not ready in test mode");
    reg_expect(REG_STATUS, 32'h0000_01FF, 32'h0000_01FF);
    test_mode = 1'b0;
    wait_cycles(20);
    reg_expect(REG_STATUS, 32'h0, 32'h0000_01FF);
    check_stalled_power_down();
  endtask

  // Slice k may read idle only once the AXI port has taken every write of its tiles. This is
  // stricter than the interface, under which a slice reads idle once its last write has reached
  // the address stage and the W register; it holds here because the readies stay high once raised.
  function automatic void check_idle_bits(logic [7:0] idle, string when);
    foreach (tiles[key])
      if (idle[tiles[key].tile_x % 8] && tiles[key].writes_seen < tiles[key].writes_total)
        fail($sformatf("STATUS reads slice %0d idle %s with %0d of %0d writes of tile %0d,%0d not taken",
                       tiles[key].tile_x % 8, when, tiles[key].writes_total - tiles[key].writes_seen,
                       tiles[key].writes_total, tiles[key].tile_x, tiles[key].tile_y));
  endfunction

  // One flat tile in each slice while the AXI port is not ready. The readies rise 400 cycles after
  // the last block whatever software does, and the documented power-down follows meanwhile.
  task automatic check_stalled_power_down();
    logic [31:0] data;
    longint accepted_before;
    longint ready_cycle;
    int attempts;
    phase("power-down with the AXI port stalled");
    set_axi(10, 30, 0, 0, 0);
    power_up();
    program_frame(0, 2, 8, 1, KIND_FLAT);
    accepted_before = accepted_blocks[0];
    push_frame(0, 0, 2, ORDER_RASTER);
    wait_ports_empty_port(0);
    if (accepted_blocks[0] - accepted_before != 128)
      fail($sformatf("bench: port 0 took %0d of 128 blocks", accepted_blocks[0] - accepted_before));
    ready_cycle = cycle + 400;
    fork
      begin
        wait_cycles(400);
        set_axi(10, 30, 0, 100, 100);
      end
    join_none

    // Idle bits with the writes held
    wait_cycles(16);
    read_status(data);
    if (cycle >= ready_cycle)
      fail("bench: STATUS read after the AXI readies rose");
    check_idle_bits(data[7:0], "with the AXI readies low");
    if (data[7:0] !== 8'h00)
      fail($sformatf("STATUS reads %h with every slice's writes held", data));

    // Documented power-down
    for (attempts = 1; attempts < 100 && data[7:0] !== 8'hFF; attempts++) begin
      read_status(data);
      check_idle_bits(data[7:0], "while polled");
    end
    $display("power: every slice idle after %0d STATUS reads at cycle %0d, AXI readies high from cycle %0d",
             attempts, cycle, ready_cycle);
    if (data[7:0] !== 8'hFF)
      fail($sformatf("STATUS reads %h after %0d reads", data, attempts));
    write_ctrl(32'h1);
    write_ctrl(32'h3);
    wait_idle(4000);
    check_all_released();
    if (frames[frame_key(0, 2)].complete_cycle < 0)
      fail($sformatf("frame 2 incomplete with %0d of 8 tiles released", frames[frame_key(0, 2)].tiles_released));

    // Every tile answers released, and a tile outside the frame does so only once the frame is complete.
    sweep_frame(0, 2);
    expect_answer(0, 2, 8, 0, 1'b1, "outside frame 2 after the power-down");
    check_counters();
    reg_expect(REG_STATUS, 32'h0, 32'h0000_01FF);
  endtask

  // RUN: DUPLICATES
  localparam int COPIES_PER_FRAME = 22;

  function automatic void push_copy(int port, int ctx, int serial, int tile_x, int blk, int variant);
    item_t item;
    item = make_item(ctx, serial, tile_x, 0, blk);
    item.variant = variant;
    port_queue[port].push_back(item);
  endfunction

  // Block rows run across the whole frame, so at 80 columns every slice holds ten open tiles of each
  // context and uses all its slots. Tiles of slices 0 and 7 get a copy of a landed block while open,
  // and tile 0 two copies once complete.
  function automatic void push_rows_with_copies(int port, int ctx, int serial, int delay);
    frame_record frame;
    int first;
    frame = frames[frame_key(ctx, serial)];
    first = port_queue[port].size();
    for (int block_row = 0; block_row < 4; block_row++)
      for (int x = 0; x < frame.cols; x++) begin
        if (block_row == 2 && (x % 8 == 0 || x % 8 == 7))
          push_copy(port, ctx, serial, x, 2, VARIANT_DROPPED);
        for (int block_col = 0; block_col < 4; block_col++)
          port_queue[port].push_back(make_item(ctx, serial, x, 0, 4 * block_row + block_col));
        if (block_row == 3 && x == 0) begin
          push_copy(port, ctx, serial, 0, 15, VARIANT_DROPPED);
          push_copy(port, ctx, serial, 0, 0, VARIANT_DROPPED);
        end
      end
    port_queue[port][first].gap = delay;
  endfunction

  task automatic run_duplicates();
    set_axi(5, 20, 0, 100, 100);
    query_percent = 30;
    bring_up();
    program_frame(0, 0, 80, 1, KIND_MIXED);
    program_frame(1, 0, 80, 1, KIND_MIXED);
    power_up();

    // Copies in open and complete tiles
    // The port that starts 16 cycles later takes the odd slots of each slice, so the two frames
    // give every slot to each context once.
    for (int serial = 0; serial < 2; serial++) begin
      phase($sformatf("copies in open and complete tiles, context %0d ahead", 1 - serial));
      if (serial > 0) begin
        program_frame(0, serial, 80, 1, KIND_MIXED);
        program_frame(1, serial, 80, 1, KIND_MIXED);
      end
      push_rows_with_copies(0, 0, serial, (serial == 0) ? 16 : 0);
      push_rows_with_copies(1, 1, serial, (serial == 0) ? 0 : 16);
      wait_idle(20000);
      check_counters();
    end

    // Copies after release
    // Each opens a stale slot, slots 0 to 5 in slice 0. The next frame of the other parity must
    // leave them alone, and the one after purges them.
    phase("copies after release");
    for (int c = 0; c < 2; c++) begin
      push_copy(c, c, 1, 0, 6, VARIANT_STALE);
      push_copy(c, c, 1, 8, 1, VARIANT_STALE);
      push_copy(c, c, 1, 16, 9, VARIANT_STALE);
      push_copy(c, c, 1, 7, 2, VARIANT_STALE);
    end
    wait_idle(10000);
    check_counters();

    // Clean frames of the other and then the same parity
    phase("clean frames of the other and then the same parity");
    for (int serial = 2; serial <= 3; serial++) begin
      program_frame(0, serial, 16, 1, KIND_MIXED);
      program_frame(1, serial, 16, 1, KIND_MIXED);
      push_frame(0, 0, serial, ORDER_RASTER);
      push_frame(1, 1, serial, ORDER_RASTER);
      wait_idle(10000);
      check_counters();
    end
    if (expected_errors != 2 * (2 * COPIES_PER_FRAME + 4))
      fail($sformatf("bench: %0d errors expected", expected_errors));

    // Write clears
    phase("write clears");
    reg_write(REG_ERR_COUNT, 32'hFFFF_FFFF);
    expected_errors = 0;
    check_counters();
    check_all_released();
    check_status_register(1'b1);
  endtask

  // RUN: AXI
  task automatic run_axi();
    set_axi(1, 1, 0, 60, 70);
    query_percent = 30;
    target_queries = 1;
    bring_up();
    program_frame(0, 0, 16, 4, KIND_MIXED);
    program_frame(1, 0, 16, 3, KIND_MIXED);
    power_up();
    push_frame(0, 0, 0, ORDER_RASTER);
    push_frame(1, 1, 0, ORDER_RASTER);
    wait_idle(20000);
    check_counters();

    set_axi(1, 120, 15, 50, 40);
    program_frame(0, 1, 24, 3, KIND_MIXED);
    program_frame(1, 1, 20, 3, KIND_NOISE);
    push_frame(0, 0, 1, ORDER_RASTER);
    push_frame(1, 1, 1, ORDER_RASTER);
    wait_idle(30000);
    check_counters();
    if (expected_axi_errors == 0)
      fail("bench: no error responses were sent");

    reg_write(REG_AXI_ERR_COUNT, 32'd1);
    expected_axi_errors = 0;
    set_axi(1, 40, 0, 90, 90);
    expected_attr = 12'hA5C;
    reg_write(REG_AXI_ATTR, 32'hFFFF_FA5C);
    reg_expect(REG_AXI_ATTR, 32'h0000_0A5C, '1);
    program_frame(0, 2, 8, 2, KIND_MIXED);
    program_frame(1, 2, 8, 2, KIND_MIXED);
    push_frame(0, 0, 2, ORDER_RASTER);
    push_frame(1, 1, 2, ORDER_RASTER);
    wait_idle(20000);
    check_counters();
    case_release_edge();
    check_all_released();
    check_counters();
    check_status_register(1'b1);
    check_stray_responses();
  endtask

  // Responses whose id names no entry in use, first with every entry idle after a core reset, then
  // while entry 0 waits for the line response of a flat tile.
  task automatic check_stray_responses();
    logic [1:0] codes [3];
    response_t stray;
    logic [31:0] data;
    int key;
    int waited;
    phase("responses for ids of no entry in use");
    core_reset(CORE_RESET_MIN + 4);
    wait_cycles(4);
    set_axi(1, 1, 0, 100, 100);
    power_up();
    wait_cycles(8);

    // Every id with each response code
    codes = '{RESP_OKAY, RESP_SLVERR, RESP_DECERR};
    stray.key = -1;
    stray.due = 0;
    foreach (codes[c])
      for (int id = 0; id < 64; id++) begin
        stray.id = 6'(id);
        stray.resp = codes[c];
        stray_responses.push_back(stray);
      end
    while (stray_responses.size() > 0)
      @(negedge clk);
    wait_cycles(8);
    reg_read(REG_AXI_ERR_COUNT, data);
    if (data !== 32'd0)
      fail($sformatf("AXI_ERR_COUNT reads %0d after responses for idle entries", data));
    reg_read(REG_AXI_ERR_TILE, data);
    if (data !== 32'd0)
      fail($sformatf("AXI_ERR_TILE reads %h after responses for idle entries", data));

    // Error for id 32 while entry 0 waits
    line_response_latency = 400;
    program_frame(0, 0, 1, 1, KIND_FLAT);
    push_tile(0, 0, 0, 0, 0);
    key = tile_key(0, 0, 0, 0);
    waited = 0;
    while (!(tiles.exists(key) && tiles[key].complete && tiles[key].responses_seen == tiles[key].writes_total - 1 &&
             tiles[key].writes_seen == tiles[key].writes_total) && waited < 1000) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= 1000 || tiles[key].writes_total != 2 || tiles[key].awid != 0)
      fail("bench: flat tile not waiting in entry 0 for its line response");
    stray.id = 6'd32;
    stray.resp = RESP_SLVERR;
    stray_responses.push_back(stray);
    wait_cycles(8);
    expect_answer(0, 0, 0, 0, 1'b0, "after an error response for id 32");
    reg_read(REG_AXI_ERR_COUNT, data);
    if (data !== 32'd0)
      fail($sformatf("AXI_ERR_COUNT reads %0d after an error response for id 32", data));
    reg_read(REG_AXI_ERR_TILE, data);
    if (data !== 32'd0)
      fail($sformatf("AXI_ERR_TILE reads %h after an error response for id 32", data));
    if (responses.size() != 1)
      fail("bench: line response sent before the checks of id 32 ended");
    wait_released(key, 1000);
    line_response_latency = 0;
    expect_answer(0, 0, 0, 0, 1'b1, "after its line response");
    check_all_released();
    check_counters();
  endtask

  // A flat tile packs into one line. Its header is answered at once and its line 50 cycles later,
  // and the tile is queried at every edge around the line's response.
  task automatic case_release_edge();
    int key;
    longint first_query;
    longint release_edge;
    case_begin("M1", "release seen from edge Bq + 2");
    set_axi(1, 1, 0, 100, 100);
    line_response_latency = 50;
    logging_answers = 1;
    program_frame(0, 3, 2, 1, KIND_FLAT);
    push_tile(0, 0, 3, 0, 0);
    key = tile_key(0, 3, 0, 0);
    while (!(tiles.exists(key) && tiles[key].complete && tiles[key].writes_seen == tiles[key].writes_total))
      @(negedge clk);
    if (tiles[key].writes_total != 2)
      fail($sformatf("bench: flat tile has %0d writes", tiles[key].writes_total));
    first_query = cycle + 2;
    for (int offset = 0; offset < 70; offset++) begin
      planned_query_t query;
      query.at = first_query + offset;
      query.ctx = 0;
      query.frame = 3;
      query.tile_x = 0;
      query.tile_y = 0;
      insert_planned(query);
    end
    wait_released(key, 200);
    wait_cycles(80);
    release_edge = tiles[key].release_edge;
    $display("M1: line response at edge %0d, queries from edge %0d to %0d", release_edge, first_query,
             first_query + 69);
    if (release_edge - 1 < first_query || release_edge + 2 > first_query + 69)
      fail("M1: queries do not cover edges Bq + 1 and Bq + 2");
    for (longint at = first_query; at < first_query + 70; at++)
      if (!answer_log.exists(at))
        fail($sformatf("M1: no answer to the query at edge %0d", at));
      else if (answer_log[at].released !== (at >= release_edge + 2))
        fail($sformatf("M1: query at edge %0d answered %0d, line response at edge %0d", at,
                       answer_log[at].released, release_edge));
    line_response_latency = 0;
    logging_answers = 0;
    push_tile(0, 0, 3, 1, 0);
    wait_idle(2000);
    case_end("M1");
  endtask

  // RUN: RESETS
  task automatic start_traffic(input int serial, input int cols, input int rows);
    program_frame(0, serial, cols, rows, KIND_MIXED);
    program_frame(1, serial, cols, rows, KIND_MIXED);
    push_frame(0, 0, serial, ORDER_RASTER);
    push_frame(1, 1, serial, ORDER_RASTER);
  endtask

  task automatic mark_in_flight_optional();
    foreach (tiles[key])
      if (!tiles[key].released)
        tiles[key].optional = 1;
  endtask

  task automatic plan_query(input longint at, input int ctx, input int frame_number);
    planned_query_t query;
    query.at = at;
    query.ctx = ctx;
    query.frame = frame_number;
    query.tile_x = 0;
    query.tile_y = 0;
    insert_planned(query);
  endtask

  // Core reset at its minimum length, with a register read, queries and ingest valid waiting for its end.
  task automatic core_reset_with_accesses(input int reg_offset);
    fork
      core_reset(CORE_RESET_MIN);
      begin
        wait_cycles(2);
        define_frame(0, 0, 8, 2, KIND_MIXED, frames_scratch[0]);
        define_frame(1, 0, 8, 2, KIND_MIXED, frames_scratch[1]);
        push_frame(0, 0, 0, ORDER_RASTER);
        push_frame(1, 1, 0, ORDER_RASTER);
        for (int i = 0; i < 6; i++)
          plan_query(cycle + 2 + 4 * i, i % 2, 0);
      end
      begin
        wait_cycles(CORE_RESET_MIN);
        for (int i = 0; i < 8; i++)
          plan_query(cycle + 1 + i, i % 2, 15 - i);
      end
      begin
        wait_cycles(reg_offset);
        reg_expect(REG_ID, ID_VALUE, '1);
      end
    join
    for (int c = 0; c < 2; c++) begin
      write_frame_set(c, 0, frames_scratch[c].base, frames_scratch[c].header_base, 8, 2);
      arm_frame(frames_scratch[c]);
    end
    wait_cycles(20);
    check_no_acceptance(0, "off after a core reset");
    power_up();
    wait_idle(20000);
    check_counters();
  endtask

  // The write is held until its acknowledge. Then reg_req drops, or a read of ID follows from Ra+1.
  // An acknowledge sampled before rst_n rises belongs to a write performed before the reset, which the
  // reset undoes. One sampled after it belongs to a write that waited for the core, and the write stays.
  task automatic core_reset_in_write(input int delay, output bit kept);
    reg_request_t request;
    logic [31:0] data;
    logic [31:0] expected;
    real fraction;
    bit follow;
    bit acknowledged;
    int write_ticket;
    realtime reset_end;
    string label;
    fraction = 0.125 + 0.25 * (delay % 4);
    follow = (delay / 4) % 2;
    label = $sformatf("reset %0d cycles into the write, reg_clk at %0.3f, %s", delay, fraction,
                      follow ? "read from Ra+1" : "reg_req dropped");
    reg_write(REG_AXI_ATTR, 32'h111);
    set_reg_phase(fraction);
    reg_ack_log.delete();
    logging_acks = 1;

    // Write, reset and read
    reg_hold_request = follow;
    request.write = 1'b1;
    request.address = REG_AXI_ATTR;
    request.data = 32'h722;
    reg_requests.push_back(request);
    reg_issued++;
    write_ticket = reg_issued;
    fork
      if (follow) begin
        reg_access(1'b0, REG_ID, 32'd0, data, acknowledged);
      end else begin
        wait (reg_finished >= write_ticket);
      end
      begin
        wait (reg_finished >= write_ticket);
        reg_hold_request = 0;
      end
      begin
        @(posedge reg_req);
        wait_cycles(delay);
        core_reset(CORE_RESET_MIN + 2);
        reset_end = $realtime;
      end
    join

    // A repeated transfer would be acknowledged about four reg_clk cycles after the reset.
    repeat (8) @(posedge reg_clk);
    logging_acks = 0;

    // Acknowledges and read data
    if (reg_ack_log.size() != 1 + follow)
      fail($sformatf("%0d acknowledges, expected %0d, %s", reg_ack_log.size(), 1 + follow, label));
    if (follow && (!acknowledged || data !== ID_VALUE))
      fail($sformatf("read of ID returned %h, %s", data, label));

    // Value that stays
    kept = reg_ack_log.size() > 0 && reg_ack_log[0] > reset_end;
    expected = kept ? 32'h722 : AXI_ATTR_RESET;
    reg_read(REG_AXI_ATTR, data);
    if (data !== expected)
      fail($sformatf("AXI_ATTR reads %h, expected %h after an acknowledge %s rst_n rose, %s", data, expected,
                     kept ? "after" : "before", label));
  endtask

  task automatic run_resets();
    logic [31:0] data;
    bit kept;
    int writes_kept;
    set_axi(4, 40, 0, 90, 90);
    query_percent = 30;
    reg_timeout = 400;
    bring_up();
    power_up();

    // Register-port reset alone in mid-traffic
    phase("register-port reset alone in mid-traffic");
    start_traffic(0, 16, 3);
    wait_cycles(300);
    reg_write(REG_SHARE, 32'd12);
    fork
      reg_write(REG_SHARE, 32'd9);
      begin
        wait_cycles(6);
        reg_reset(REG_RESET_MIN);
      end
    join
    reg_read(REG_SHARE, data);
    if (data !== 32'd12 && data !== 32'd9)
      fail($sformatf("SHARE reads %h after a register-port reset, expected 0c or 09", data));
    reg_write(REG_SHARE, 32'd10);
    wait_idle(20000);
    check_counters();

    // Core reset alone in mid-traffic
    phase("core reset alone in mid-traffic");
    start_traffic(1, 16, 2);
    wait_cycles(60 + sequence_below(200));
    core_reset_with_accesses(4);

    // Both resets together from a random point
    phase("both resets together from a random point");
    start_traffic(1, 12, 2);
    wait_cycles(20 + sequence_below(200));
    fork
      core_reset_with_accesses(CORE_RESET_MIN - 2);
      begin
        wait_cycles(sequence_below(8));
        reg_reset(REG_RESET_MIN);
      end
    join

    // Slice reset alone in mid-traffic
    phase("slice reset alone in mid-traffic");
    start_traffic(1, 16, 3);
    wait_cycles(250);
    port_queue[0].delete();
    port_queue[1].delete();
    wait_ports_empty();
    mark_in_flight_optional();
    write_ctrl(32'h2);
    wait_cycles(SLICE_RESET_MIN);
    write_ctrl(32'h0);
    wait_cycles(100);
    $display("resets: %0d writes of tiles caught by the slice reset not seen", expected_pending_optional());
    start_traffic(2, 8, 2);
    wait_idle(20000);
    check_counters();

    // Slice reset with both ports sending
    // The reset lands at a different point of the tile stream in each round, so some slice has a
    // descriptor between its start and its take in the write merge. Writes that still appear must
    // be whole and correct, and the core reset then recovers the slices.
    phase("slice reset with both ports sending");
    for (int round = 0; round < 3; round++) begin
      core_reset(CORE_RESET_MIN + 4);
      wait_cycles(4);
      program_frame(0, 0, 64, 2, KIND_NOISE);
      program_frame(1, 0, 64, 2, KIND_NOISE);
      power_up();
      push_frame(0, 0, 0, ORDER_RASTER);
      push_frame(1, 1, 0, ORDER_RASTER);
      wait_cycles(120 + 41 * round + sequence_below(32));
      write_ctrl(32'h2);
      mark_in_flight_optional();
      wait_cycles(80);
      if (accepted_blocks[0] + accepted_blocks[1] < 200)
        fail($sformatf("only %0d blocks taken before the slice reset", accepted_blocks[0] + accepted_blocks[1]));
    end
    core_reset(CORE_RESET_MIN + 4);
    wait_cycles(4);

    // Register-port reset in each cycle of a transfer
    phase("register-port reset in each cycle of a transfer");
    for (int offset = 0; offset < 48; offset += 2) begin
      logic [31:0] value;
      value = 32'(1 + offset % 19);
      fork
        reg_write(REG_SHARE, value);
        begin
          wait_cycles(offset);
          reg_reset(REG_RESET_MIN);
        end
      join
      reg_read(REG_SHARE, data);
      if (data !== 32'd10 && data !== value)
        fail($sformatf("SHARE reads %h after a reset %0d cycles into a write of %h", data, offset, value));
      reg_write(REG_SHARE, 32'd10);
    end

    // Core reset in each cycle of a transfer
    // One write for each clk cycle of its transfer, with reg_clk at one of four phases against clk
    phase("core reset in each cycle of a transfer");
    writes_kept = 0;
    for (int delay = 0; delay < 36; delay++) begin
      core_reset_in_write(delay, kept);
      writes_kept += kept;
    end
    $display("resets: %0d of 36 writes acknowledged after the core reset and kept, the others lost", writes_kept);
    reg_write(REG_AXI_ATTR, AXI_ATTR_RESET);
    power_up();
    start_traffic(0, 8, 1);
    wait_idle(20000);
    check_all_released();
    check_counters();
    check_status_register(1'b1);
    case_interleaved_sender();
  endtask

  // Context 0 sends tile 0,0 of frame 1, one block of frame 2 and then tile 1,0 of frame 1, which
  // the design can only take as frame 3. The bench books those blocks under frame 3.
  task automatic case_interleaved_sender();
    frame_record third;
    logic [31:0] data;
    case_begin("M7", "frames interleaved on one port");
    program_frame(0, 1, 2, 1, KIND_MIXED);
    program_frame(0, 2, 2, 1, KIND_MIXED);
    push_tile(0, 0, 1, 0, 0);
    port_queue[0].push_back(make_item(0, 2, 0, 0, 0));
    define_frame(0, 3, 2, 1, KIND_MIXED, third);
    for (int b = 0; b < tile_blocks; b++)
      port_queue[0].push_back(make_item(0, 3, 1, 0, b));
    wait_arm_clear(0, 1);
    write_frame_set(0, 1, third.base, third.header_base, 2, 1);
    arm_frame(third);

    // Port 0 stalls, port 1 goes on
    program_frame(1, 1, 32, 1, KIND_MIXED);
    push_frame(1, 1, 1, ORDER_RASTER);
    wait_cycles(60);
    fork
      check_stalled(0, 400);
      check_rate(1, 400);
    join
    read_status(data);
    if (!data[9] || data[14:11] != 4'd2)
      fail($sformatf("M7: STATUS reads %h while the block of frame 3 waits", data));
    wait_ports_empty_port(1);

    // Reset and traffic again
    restart_after_stall(8, 2);
    case_end("M7");
  endtask

  // RUN: REGS
  task automatic run_regs();
    logic [31:0] data;
    logic [31:0] value;
    logic [11:0] unused [$];
    bring_up();

    // Reset values
    phase("reset values");
    reg_expect(REG_ID, ID_VALUE, '1);
    reg_expect(REG_CTRL, CTRL_RESET, '1);
    reg_expect(REG_STATUS, expected_status(1'b0, 1'b0), '1);
    reg_expect(REG_SHARE, SHARE_RESET, '1);
    reg_expect(REG_ARM, 32'd0, '1);
    reg_expect(REG_AXI_ATTR, AXI_ATTR_RESET, '1);
    reg_expect(REG_ERR_COUNT, 32'd0, '1);
    reg_expect(REG_AXI_ERR_COUNT, 32'd0, '1);
    reg_expect(REG_AXI_ERR_TILE, 32'd0, '1);
    for (int c = 0; c < 2; c++)
      for (int p = 0; p < 2; p++)
        for (int f = 0; f < 6; f++)
          reg_expect(frame_reg(c, p, f), frame_reg_reset(f), '1);

    // Read-only registers ignore writes
    phase("read-only registers ignore writes");
    reg_write(REG_ID, 32'hFFFF_FFFF);
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    reg_write(REG_AXI_ERR_TILE, 32'hFFFF_FFFF);
    reg_expect(REG_ID, ID_VALUE, '1);
    reg_expect(REG_STATUS, expected_status(1'b0, 1'b0), '1);
    reg_expect(REG_AXI_ERR_TILE, 32'd0, '1);

    // Read and write
    phase("read and write");
    for (int round = 0; round < 2; round++) begin
      value = 32'(mix64(sequence_random ^ 64'(round)));
      sequence_random = mix64(sequence_random);
      reg_write(REG_SHARE, value);
      reg_expect(REG_SHARE, value, SHARE_MASK);
      reg_expect(REG_SHARE, 32'd0, ~SHARE_MASK);
      reg_write(REG_AXI_ATTR, ~value);
      reg_expect(REG_AXI_ATTR, ~value & AXI_ATTR_MASK, '1);
      for (int c = 0; c < 2; c++)
        for (int p = 0; p < 2; p++)
          for (int f = 0; f < 6; f++) begin
            logic [31:0] written;
            written = 32'(mix64(sequence_random ^ 64'(64 * c + 16 * p + f)));
            if (f >= FIELD_COLS)
              written = {23'(written[31:9]), 9'(1 + written[7:0])};
            reg_write(frame_reg(c, p, f), written);
            reg_expect(frame_reg(c, p, f), written & frame_reg_mask(f), '1);
          end
      sequence_random = mix64(sequence_random);
    end
    write_ctrl(32'hFFFF_FFFE);
    reg_expect(REG_CTRL, 32'h2, '1);
    write_ctrl(32'h1);
    reg_expect(REG_CTRL, 32'h1, '1);
    write_ctrl(32'h3);
    reg_expect(REG_CTRL, 32'h3, '1);

    // ARM sets bits and reads them back
    phase("arm sets bits and reads them back");
    reg_write(REG_ARM, 32'h0000_0005);
    reg_expect(REG_ARM, 32'h5, '1);
    reg_write(REG_ARM, 32'h0);
    reg_expect(REG_ARM, 32'h5, '1);
    reg_write(REG_ARM, 32'hFFFF_FFFA);
    reg_expect(REG_ARM, 32'hF, '1);

    // Unused addresses
    phase("unused addresses");
    for (int a = 'h024; a < 'h100; a += 4)
      unused.push_back(12'(a));
    for (int s = 0; s < 4; s++) begin
      unused.push_back(12'(12'h118 + 32 * s));
      unused.push_back(12'(12'h11C + 32 * s));
    end
    for (int a = 'h180; a < 'h1000; a += 4 * (1 + sequence_below(40)))
      unused.push_back(12'(a));
    unused.push_back(12'hFFC);
    foreach (unused[i]) begin
      reg_write(unused[i], 32'hFFFF_FFFF);
      reg_expect(unused[i], 32'd0, '1);
    end
    reg_expect(REG_ID, ID_VALUE, '1);
    reg_expect(REG_CTRL, 32'h3, '1);
    reg_expect(REG_ARM, 32'hF, '1);
    reg_expect(REG_AXI_ATTR, ~value & AXI_ATTR_MASK, '1);

    // Back-to-back transfers
    phase("back-to-back transfers");
    reg_hold_request = 1;
    reg_write(REG_SHARE, 32'd3);
    reg_write(REG_AXI_ATTR, 32'h0000_0003);
    reg_read(REG_SHARE, data);
    reg_hold_request = 0;
    reg_read(REG_AXI_ATTR, value);
    if (data !== 32'd3 || value !== 32'h3)
      fail($sformatf("back-to-back transfers read %h and %h", data, value));

    // A core reset restores the registers
    phase("a core reset restores the registers");
    core_reset(CORE_RESET_MIN);
    wait_cycles(4);
    reg_expect(REG_CTRL, CTRL_RESET, '1);
    reg_expect(REG_SHARE, SHARE_RESET, '1);
    reg_expect(REG_ARM, 32'd0, '1);
    reg_expect(REG_AXI_ATTR, AXI_ATTR_RESET, '1);
    reg_expect(frame_reg(1, 1, FIELD_COLS), DIMENSION_RESET, '1);
  endtask

  // RUN: STATUS
  task automatic run_status();
    set_axi(1, 12, 0, 100, 100);
    query_percent = 70;
    target_queries = 1;
    bring_up();
    program_frame(0, 0, 16, 20, KIND_FLAT);
    program_frame(1, 0, 8, 12, KIND_MIXED);
    power_up();
    push_frame(0, 0, 0, ORDER_COLUMNS);
    push_frame(1, 1, 0, ORDER_RASTER);
    wait_idle(30000);
    program_frame(0, 1, 4, 3, KIND_MIXED);
    push_frame(0, 0, 1, ORDER_RASTER);
    wait_idle(10000);

    // Far tiles of a full-size frame, which stays incomplete
    program_frame(1, 1, 256, 256, KIND_MIXED);
    push_tile(1, 1, 1, 255, 255);
    push_tile(1, 1, 1, 128, 200);
    push_tile(1, 1, 1, 3, 130);
    push_tile(1, 1, 1, 250, 5);
    push_tile(1, 1, 1, 0, 0);
    push_tile(1, 1, 1, 97, 7);
    wait_idle(10000);
    for (int i = 0; i < 6; i++) begin
      planned_query_t query;
      @(negedge clk);
      query.at = cycle + 2;
      query.ctx = 1;
      query.frame = 1;
      query.tile_x = (i < 3) ? 255 - i : 97;
      query.tile_y = (i < 3) ? 255 : i;
      insert_planned(query);
    end
    wait_cycles(8);
    $display("status: %0d answers checked, %0d ambiguous releases", queries_checked, model.ambiguous_releases);
    check_all_released();
    check_counters();
    check_status_register(1'b1);
  endtask

  // MAIN
  initial begin
    // Assertions stay off until the first core reset is released. From a random start the slice
    // reset reaches the slice flops through two registers of unknown value, so a check could
    // fire on state that no reset has cleared yet.
    $assertoff;
    errors = 0;
    cycle = 0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    monitor_random = mix64({32'd1, seed});
    sequence_random = mix64({32'd2, seed});
    reg_period_ns = 4.0 + 0.001 * real'(7 + seed % 11);
    reg_phase_ns = 0.1 + 0.001 * real'(seed % 977);
    reg_slip_ns = 0.0;
    max_cycles = (test_name == "resets") ? 60000 : 40000;
    superblock_blocks = 32;
    tile_blocks = TILE_BLOCKS;
    model = new();
    clear_traffic_state();
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    reg_hold_request = 0;
    reg_timeout = 200;
    judging = 0;
    asserting = 0;
    slices_off = 1;
    clamps_set = 1;
    slices_off_since = 0;
    test_mode_edges = 100;
    core_reset_edges = 0;
    core_up_edges = 0;
    reg_reset_edges = 0;
    ack_last = 0;
    last_rdata = 0;
    target_queries = 0;
    logging_answers = 0;
    logging_acks = 0;
    line_response_latency = 0;
    frozen_serial[0] = -1;
    frozen_serial[1] = -1;
    query_percent = 0;
    address_waiting = 0;
    data_waiting = 0;
    writes_done = 0;
    queries_checked = 0;
    for (int p = 0; p < 2; p++) begin
      presented[p].ctx = -1;
      gap_left[p] = 0;
      port_gap_percent[p] = 0;
      accepted_blocks[p] = 0;
      last_accept[p] = -1;
      stall_run[p] = 0;
      longest_stall[p] = 0;
      port_valid[p] = 1'b0;
      port_data[p] = '0;
      port_tag[p] = '0;
    end
    for (int i = 0; i < 8; i++)
      query_slots[i].mode = SLOT_NONE;
    st_req_valid = 1'b0;
    st_req_ctx = 1'b0;
    st_req_frame = '0;
    st_req_tile_x = '0;
    st_req_tile_y = '0;
    axi_awready = 1'b0;
    axi_wready = 1'b0;
    axi_bvalid = 1'b0;
    axi_bid = '0;
    axi_bresp = '0;
    set_axi(1, 1, 0, 100, 100);

    // CLOCKS
    // The clocks start here, after the plusargs are read, so that no edge falls at time zero. The
    // register clock runs 4.0 ns plus a few picoseconds, so its phase against clk drifts through a
    // whole clk period every hundred or so register cycles.
    clk = 1'b0;
    reg_clk = 1'b0;
    fork
      forever begin
        #(period_ns / 2.0);
        clk = ~clk;
      end
      begin
        #(reg_phase_ns);
        forever begin
          reg_half_ns = reg_period_ns / 2.0 + reg_slip_ns;
          reg_slip_ns = 0.0;
          #(reg_half_ns);
          reg_clk = ~reg_clk;
        end
      end
    join_none

    // POWER-ON RESET
    // Both resets fall a quarter period after time zero, before the first clock edge. The falling
    // edge clears the reset synchronisers whatever their start state, as the level does in silicon.
    #(period_ns / 4.0);
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    $display("test %s seed %0d clk %0.3f ns reg_clk %0.4f ns", test_name, seed, period_ns, reg_period_ns);

    case (test_name)
      "workload": run_workload();
      "orders": run_orders();
      "frames": run_frames();
      "shares": run_shares();
      "power": run_power();
      "duplicates": run_duplicates();
      "axi": run_axi();
      "resets": run_resets();
      "regs": run_regs();
      "status": run_status();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    $display("FIGURE cycles %0d", cycle);
    $display("%s: %0d writes checked, %0d status answers checked", test_name, writes_done, queries_checked);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule

package rfc_model_pkg;

  // GEOMETRY
  localparam int SAMPLE_BITS = 10;
  localparam int BLOCK_SAMPLES = 16;
  localparam int BLOCK_BITS = 160;
  localparam int TILE_BLOCKS = 16;
  localparam int LINE_BITS = 512;
  localparam int MAX_TILE_BITS = 2560;
  localparam int TILE_STRIDE = 320;
  localparam int HEADER_STRIDE = 8;
  localparam int WINDOW_ROWS = 8;

  // TIMING AT THE PORTS
  localparam int STATUS_LATENCY = 3;
  localparam int RELEASE_DELAY = 2;
  localparam int CORE_RESET_MIN = 16;
  localparam int REG_RESET_MIN = 4;
  localparam int SLICE_RESET_MIN = 8;

  // AXI
  localparam logic [7:0] AXI_LEN = 8'd0;
  localparam logic [2:0] AXI_SIZE = 3'b110;
  localparam logic [1:0] AXI_BURST = 2'b01;
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  // REGISTER MAP
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_SHARE = 12'h00C;
  localparam logic [11:0] REG_ARM = 12'h010;
  localparam logic [11:0] REG_AXI_ATTR = 12'h014;
  localparam logic [11:0] REG_ERR_COUNT = 12'h018;
  localparam logic [11:0] REG_AXI_ERR_COUNT = 12'h01C;
  localparam logic [11:0] REG_AXI_ERR_TILE = 12'h020;
  localparam logic [11:0] REG_FRAME_SETS = 12'h100;

  localparam int FIELD_BASE_LO = 0;
  localparam int FIELD_BASE_HI = 1;
  localparam int FIELD_HDR_LO = 2;
  localparam int FIELD_HDR_HI = 3;
  localparam int FIELD_COLS = 4;
  localparam int FIELD_ROWS = 5;

  localparam logic [31:0] ID_VALUE = 32'h5246_4301;
  localparam logic [31:0] CTRL_RESET = 32'h0000_0003;
  localparam logic [31:0] SHARE_RESET = 32'd10;
  localparam logic [31:0] AXI_ATTR_RESET = 32'h0000_0003;
  localparam logic [31:0] DIMENSION_RESET = 32'd256;

  localparam logic [31:0] CTRL_MASK = 32'h0000_0003;
  localparam logic [31:0] SHARE_MASK = 32'h0000_001F;
  localparam logic [31:0] ARM_MASK = 32'h0000_000F;
  localparam logic [31:0] AXI_ATTR_MASK = 32'h0000_0F7F;

  typedef logic [BLOCK_BITS-1:0] block_t;
  typedef logic [LINE_BITS-1:0] line_t;

  function automatic logic [11:0] frame_reg(int ctx, int parity, int field);
    return REG_FRAME_SETS + 12'(64 * ctx + 32 * parity + 4 * field);
  endfunction

  function automatic logic [31:0] frame_reg_mask(int field);
    case (field)
      FIELD_BASE_LO: return 32'hFFFF_FFC0;
      FIELD_HDR_LO: return 32'hFFFF_FFF8;
      FIELD_BASE_HI, FIELD_HDR_HI: return 32'h0000_00FF;
      default: return 32'h0000_01FF;
    endcase
  endfunction

  function automatic logic [31:0] frame_reg_reset(int field);
    return (field == FIELD_COLS || field == FIELD_ROWS) ? DIMENSION_RESET : 32'd0;
  endfunction

  // TAGS AND SAMPLES
  function automatic logic [20:0] make_tag(int parity, int tile_y, int tile_x, int blk);
    return {1'(parity), 8'(tile_y), 8'(tile_x), 4'(blk)};
  endfunction

  function automatic int sample(block_t data, int index);
    return int'(data[SAMPLE_BITS*index +: SAMPLE_BITS]);
  endfunction

  // Residual of sample i against its left neighbour, or the sample above in column 0.
  function automatic int residual(block_t data, int index);
    int above_or_left;
    above_or_left = (index % 4 != 0) ? index - 1 : index - 4;
    return sample(data, index) - sample(data, above_or_left);
  endfunction

  function automatic int signed_width(int value);
    int magnitude;
    int width;
    magnitude = (value < 0) ? -value - 1 : value;
    width = 0;
    while (magnitude != 0) begin
      width++;
      magnitude = magnitude >> 1;
    end
    return (value == 0) ? 0 : width + 1;
  endfunction

  function automatic int width_code(block_t data);
    int widest;
    widest = 0;
    for (int i = 1; i < BLOCK_SAMPLES; i++) begin
      int width;
      width = signed_width(residual(data, i));
      if (width > widest)
        widest = width;
    end
    return (widest <= 9) ? widest : 10;
  endfunction

  function automatic int group_bits(int code);
    return (code == 10) ? BLOCK_BITS : 10 + 15 * code;
  endfunction

  function automatic int header_bits(logic [63:0] header);
    int total;
    total = 0;
    for (int g = 0; g < TILE_BLOCKS; g++)
      total += group_bits(int'(header[4*g +: 4]));
    return total;
  endfunction

  function automatic int header_lines(logic [63:0] header);
    return (header_bits(header) + LINE_BITS - 1) / LINE_BITS;
  endfunction

  // PACKING
  // The stream is kept as 64-bit words so that no bit of it needs a variable index into a wide vector.
  typedef logic [63:0] stream_words_t [MAX_TILE_BITS / 64];

  function automatic void put_field(ref stream_words_t words, ref int position, input logic [10:0] value,
                                    input int width);
    logic [127:0] field;
    int word;
    int offset;
    if (width == 0)
      return;
    word = position / 64;
    offset = position % 64;
    field = 128'(value & 11'((1 << width) - 1)) << offset;
    words[word] = words[word] | field[63:0];
    if (word + 1 < MAX_TILE_BITS / 64)
      words[word + 1] = words[word + 1] | field[127:64];
    position += width;
  endfunction

  function automatic void pack_tile(input block_t blocks [TILE_BLOCKS], output stream_words_t words,
                                    output logic [63:0] header, output int lines);
    int position;
    foreach (words[w])
      words[w] = '0;
    header = '0;
    position = 0;
    for (int g = 0; g < TILE_BLOCKS; g++) begin
      int code;
      code = width_code(blocks[g]);
      header[4*g +: 4] = 4'(code);
      if (code == 10) begin
        for (int i = 0; i < BLOCK_SAMPLES; i++)
          put_field(words, position, 11'(sample(blocks[g], i)), SAMPLE_BITS);
      end else begin
        put_field(words, position, 11'(sample(blocks[g], 0)), SAMPLE_BITS);
        for (int i = 1; i < BLOCK_SAMPLES; i++)
          put_field(words, position, 11'(residual(blocks[g], i)), code);
      end
    end
    lines = (position + LINE_BITS - 1) / LINE_BITS;
  endfunction

  function automatic line_t stream_line(const ref stream_words_t words, input int line);
    line_t data;
    for (int w = 0; w < 8; w++)
      data[64*w +: 64] = words[8*line + w];
    return data;
  endfunction

  // ADDRESSES AND STROBES
  function automatic logic [39:0] line_address(logic [39:0] base, int cols, int tile_x, int tile_y, int line);
    logic [39:0] aligned;
    aligned = {base[39:6], 6'd0};
    return aligned + 40'((tile_y * cols + tile_x) * TILE_STRIDE + 64 * line);
  endfunction

  function automatic logic [39:0] header_address(logic [39:0] header_base, int cols, int tile_x, int tile_y);
    logic [39:0] aligned;
    aligned = {header_base[39:3], 3'd0};
    return aligned + 40'((tile_y * cols + tile_x) * HEADER_STRIDE);
  endfunction

  function automatic line_t header_data(logic [39:0] address, logic [63:0] header);
    line_t data;
    data = '0;
    data[8*address[5:0] +: 64] = header;
    return data;
  endfunction

  function automatic logic [63:0] header_strobe(logic [39:0] address);
    return 64'hFF << address[5:0];
  endfunction

  // TEST DATA
  function automatic logic [63:0] mix64(logic [63:0] value);
    logic [63:0] z;
    z = value + 64'h9E37_79B9_7F4A_7C15;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  localparam int KIND_NOISE = 0;
  localparam int KIND_MIXED = 1;
  localparam int KIND_FLAT = 2;

  // A mixed block draws its width from the block's hash, so every code 0 to 10 appears in a tile row.
  function automatic block_t make_block(logic [63:0] seed, int kind, int ctx, int serial,
                                        int tile_x, int tile_y, int blk, int variant);
    logic [63:0] state;
    int values [BLOCK_SAMPLES];
    int width;
    block_t data;
    state = mix64(seed ^ {4'(variant), 4'(kind), 1'(ctx), 15'(serial), 8'(tile_y), 8'(tile_x), 4'(blk), 20'h5A5A5});
    width = (kind == KIND_NOISE) ? 11 : (kind == KIND_FLAT) ? 0 : int'(state[63:56] % 8'd11);
    for (int i = 0; i < BLOCK_SAMPLES; i++) begin
      int offset;
      int above_or_left;
      state = mix64(state);
      if (i == 0 || width >= 10) begin
        values[i] = int'(state[9:0]);
      end else begin
        above_or_left = (i % 4 != 0) ? i - 1 : i - 4;
        offset = (width == 0) ? 0 : int'(state[20:0] % 21'(1 << width)) - (1 << (width - 1));
        values[i] = values[above_or_left] + offset;
        if (values[i] < 0 || values[i] > 1023)
          values[i] = values[above_or_left] - offset;
        if (values[i] < 0)
          values[i] = 0;
        if (values[i] > 1023)
          values[i] = 1023;
      end
    end
    for (int i = 0; i < BLOCK_SAMPLES; i++)
      data[SAMPLE_BITS*i +: SAMPLE_BITS] = 10'(values[i]);
    return data;
  endfunction

  // RELEASE AND STATUS
  typedef struct {
    bit started;
    int number;
    int cols;
    int rows;
    int base_row;
    logic [255:0] bits [WINDOW_ROWS];
    int row_count [WINDOW_ROWS];
    int frame_count;
    bit imprecise;
    int floor_row;
    longint settle_cycle;
    int retiring_low;
    int retiring_base;
    int retiring_outstanding;
  } context_state_t;

  localparam int ANSWER_NO = 0;
  localparam int ANSWER_YES = 1;
  localparam int ANSWER_EITHER = 2;

  // The bench applies a release at its visible cycle. The base row moves one row a cycle, so a release that
  // lands within ADVANCE_LAG cycles of a base move near the window edge can fall either side of it.
  class release_model;
    localparam int ADVANCE_LAG = 4;
    context_state_t state [2];
    bit released_newest [2][int];
    bit released_retiring [2][int];
    int ambiguous_releases;

    function new();
      ambiguous_releases = 0;
      reset();
    endfunction

    function void reset();
      for (int c = 0; c < 2; c++) begin
        state[c].started = 0;
        state[c].number = 15;
        state[c].cols = 1;
        state[c].rows = 1;
        state[c].base_row = 0;
        for (int r = 0; r < WINDOW_ROWS; r++) begin
          state[c].bits[r] = '0;
          state[c].row_count[r] = 0;
        end
        state[c].frame_count = 1;
        state[c].imprecise = 0;
        state[c].floor_row = 0;
        state[c].settle_cycle = 0;
        state[c].retiring_low = 0;
        state[c].retiring_base = 0;
        state[c].retiring_outstanding = 0;
        released_newest[c].delete();
        released_retiring[c].delete();
      end
    endfunction

    function int newest_number(int ctx);
      return state[ctx].number;
    endfunction

    // The retiring base lies between retiring_low and retiring_base when the start edge is not known.
    static function void start_state(ref context_state_t s, input int cols, input int rows, input int low_base);
      if (s.started) begin
        s.retiring_base = s.base_row;
        s.retiring_low = s.imprecise ? 0 : (low_base < s.base_row) ? low_base : s.base_row;
        s.retiring_outstanding = s.cols * s.rows - s.frame_count;
      end else begin
        s.retiring_low = 0;
        s.retiring_base = 0;
        s.retiring_outstanding = 0;
      end
      s.started = 1;
      s.number = (s.number + 1) % 16;
      s.cols = cols;
      s.rows = rows;
      s.base_row = 0;
      for (int r = 0; r < WINDOW_ROWS; r++) begin
        s.bits[r] = '0;
        s.row_count[r] = 0;
      end
      s.frame_count = 0;
      s.imprecise = 0;
      s.floor_row = 0;
      s.settle_cycle = 0;
    endfunction

    function void start_frame(int ctx, int cols, int rows, int low_base);
      start_state(state[ctx], cols, rows, low_base);
      released_retiring[ctx] = released_newest[ctx];
      released_newest[ctx].delete();
    endfunction

    // Returns 0 when the release matches no open frame.
    function bit release_tile(int ctx, int parity, int tile_x, int tile_y, longint cycle);
      int key;
      key = tile_y * 256 + tile_x;
      if (!state[ctx].started)
        return 0;
      if (parity != state[ctx].number % 2) begin
        if (state[ctx].retiring_outstanding == 0)
          return 0;
        state[ctx].retiring_outstanding--;
        released_retiring[ctx][key] = 1;
        return 1;
      end
      if (cycle > state[ctx].settle_cycle)
        state[ctx].floor_row = state[ctx].base_row;
      released_newest[ctx][key] = 1;
      if (tile_y >= state[ctx].floor_row + WINDOW_ROWS && tile_y < state[ctx].base_row + WINDOW_ROWS) begin
        state[ctx].imprecise = 1;
        ambiguous_releases++;
      end
      if (tile_y >= state[ctx].base_row && tile_y < state[ctx].base_row + WINDOW_ROWS) begin
        int row;
        row = tile_y % WINDOW_ROWS;
        if (!state[ctx].bits[row][tile_x]) begin
          state[ctx].bits[row][tile_x] = 1'b1;
          state[ctx].row_count[row]++;
        end
      end
      state[ctx].frame_count++;
      while (state[ctx].base_row < state[ctx].rows &&
             state[ctx].row_count[state[ctx].base_row % WINDOW_ROWS] == state[ctx].cols) begin
        state[ctx].bits[state[ctx].base_row % WINDOW_ROWS] = '0;
        state[ctx].row_count[state[ctx].base_row % WINDOW_ROWS] = 0;
        state[ctx].base_row++;
        state[ctx].settle_cycle = cycle + ADVANCE_LAG + (state[ctx].base_row - state[ctx].floor_row);
      end
      return 1;
    endfunction

    static function int answer_state(const ref context_state_t s, input int frame, input int tile_x,
                                     input int tile_y, input bit newest_released, input bit retiring_released);
      int distance;
      if (!s.started)
        return ANSWER_NO;
      distance = (s.number - frame + 16) % 16;
      if (distance == 0) begin
        if (s.frame_count == s.cols * s.rows)
          return ANSWER_YES;
        if (tile_x >= s.cols || tile_y >= s.rows)
          return ANSWER_NO;
        if (!newest_released)
          return ANSWER_NO;
        if (s.imprecise)
          return ANSWER_EITHER;
        if (tile_y < s.base_row)
          return ANSWER_YES;
        if (tile_y >= s.base_row + WINDOW_ROWS)
          return ANSWER_NO;
        return s.bits[tile_y % WINDOW_ROWS][tile_x] ? ANSWER_YES : ANSWER_NO;
      end
      if (distance == 1) begin
        if (s.retiring_outstanding == 0)
          return ANSWER_YES;
        if (tile_y < s.retiring_low)
          return ANSWER_YES;
        if (tile_y >= s.retiring_base)
          return ANSWER_NO;
        return ANSWER_EITHER;
      end
      return (distance <= 8) ? ANSWER_YES : ANSWER_NO;
    endfunction

    function int answer(int ctx, int frame, int tile_x, int tile_y);
      int key;
      key = tile_y * 256 + tile_x;
      return answer_state(state[ctx], frame, tile_x, tile_y, released_newest[ctx].exists(key),
                          released_retiring[ctx].exists(key));
    endfunction

    // Answer while a frame start may or may not have happened yet.
    function int answer_pending(int ctx, int frame, int tile_x, int tile_y, int cols, int rows, int low_base);
      context_state_t after;
      int key;
      int before_answer;
      int after_answer;
      key = tile_y * 256 + tile_x;
      before_answer = answer(ctx, frame, tile_x, tile_y);
      after = state[ctx];
      start_state(after, cols, rows, low_base);
      after_answer = answer_state(after, frame, tile_x, tile_y, 1'b0, released_newest[ctx].exists(key));
      if (before_answer == after_answer)
        return before_answer;
      return ANSWER_EITHER;
    endfunction
  endclass

endpackage

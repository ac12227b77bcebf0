// Input queue of one port, bypassed while it is empty.
module rfc_slice_queue
  import rfc_slice_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // INPUT REGISTER
  input  logic                  in_valid,
  input  logic                  in_purge,
  input  logic [TAG_BITS-1:0]   in_tag,
  input  logic [BLOCK_BITS-1:0] in_data,

  // HEAD
  input  logic                  serve,
  output logic                  head_valid,
  output logic                  head_purge,
  output logic [TAG_BITS-1:0]   head_tag,
  output logic [ENTRY_BITS-1:0] head_entry,

  // DATA READ
  input  logic [ENTRY_BITS-1:0] read_entry,
  output logic [BLOCK_BITS-1:0] read_data,

  output logic                  holding,
  output logic                  empty
);

  localparam int ENTRY_WIDTH = 1 + TAG_BITS + BLOCK_BITS;

  logic [ENTRY_BITS-1:0]  read_pointer;
  logic [ENTRY_BITS-1:0]  write_pointer;
  logic [ENTRY_BITS:0]    count;
  logic [ENTRY_BITS:0]    count_next;
  logic                   stored;                // count != 0, kept as a flop
  logic                   single;                // count == 1
  logic                   push;
  logic                   pop;
  logic [ENTRY_WIDTH-1:0] entry [QUEUE_DEPTH];
  logic [ENTRY_BITS-1:0]  next_pointer;
  logic [TAG_BITS:0]      next_word;
  logic [TAG_BITS:0]      head_word;

  // ENTRIES
  // Every block in the input register is written at the write pointer, also when it is served
  // by the bypass. The write stage then reads its data from the entry in the next cycle.
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
    logic                   entry_clk;
    logic [ENTRY_WIDTH-1:0] word;

    rfc_clock_gate u_gate (
      .clk         (clk),
      .enable      (in_valid && write_pointer == ENTRY_BITS'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= {in_purge, in_tag, in_data};
    end

    assign entry[i] = word;
  end

  // HEAD
  // The head of the stored entries is kept in its own register, loaded from the entry behind it
  // on a pop, so the tag compare starts from a flop instead of a six-way mux.
  assign head_valid   = stored || in_valid;
  assign next_pointer = (read_pointer == ENTRY_BITS'(QUEUE_DEPTH - 1)) ? '0 : read_pointer + 1'b1;

  always_comb begin
    next_word = '0;
    read_data = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (next_pointer == ENTRY_BITS'(i)) begin
        next_word = entry[i][ENTRY_WIDTH-1:BLOCK_BITS];
      end
      if (read_entry == ENTRY_BITS'(i)) begin
        read_data = entry[i][BLOCK_BITS-1:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!stored || (single && pop)) begin
      head_word <= {in_purge, in_tag};
    end else if (pop) begin
      head_word <= next_word;
    end
  end

  assign head_purge = stored ? head_word[TAG_BITS] : in_purge;
  assign head_tag   = stored ? head_word[TAG_BITS-1:0] : in_tag;
  assign head_entry = read_pointer;

  // POINTERS
  assign push = in_valid && !(serve && !stored);
  assign pop  = serve && stored;

  assign count_next = count + {3'b0, push} - {3'b0, pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer  <= '0;
      write_pointer <= '0;
      count         <= '0;
      stored        <= 1'b0;
      single        <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == ENTRY_BITS'(QUEUE_DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= next_pointer;
      end
      count  <= count_next;
      stored <= count_next != '0;
      single <= count_next == (ENTRY_BITS + 1)'(1);
    end
  end

  assign holding = stored;
  assign empty   = !head_valid;

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(in_valid && count == (ENTRY_BITS + 1)'(QUEUE_DEPTH)))
        else $error("input queue overflow");
    end
  end

endmodule

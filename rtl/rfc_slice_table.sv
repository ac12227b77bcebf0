// Tile table, arbiter and lookup stage of the slice.
module rfc_slice_table
  import rfc_slice_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic [4:0]                 share0,

  // QUEUE HEADS
  input  logic [1:0]                 head_valid,
  input  logic [1:0]                 head_purge,
  input  logic [1:0][TAG_BITS-1:0]   head_tag,
  input  logic [1:0][ENTRY_BITS-1:0] head_entry,
  output logic [1:0]                 serve,
  output logic [1:0]                 ready,
  output logic [1:0]                 duplicate,

  // WRITE STAGE
  output logic                       write_valid,
  output logic                       write_queue,
  output logic [ENTRY_BITS-1:0]      write_entry,
  output logic [SLOTS-1:0]           write_slots,
  output logic [3:0]                 write_block,
  input  logic [3:0]                 write_code,
  output logic                       complete_valid,
  output logic [SLOT_BITS-1:0]       complete_slot,

  // ERRORS
  output logic                       drop,
  output logic [SLOTS-1:0]           purged,

  // PACKER
  input  logic                       release_valid,
  input  logic [SLOT_BITS-1:0]       release_slot,
  input  logic [SLOT_BITS-1:0]       read_slot,
  output logic                       read_context,
  output logic [KEY_BITS-1:0]        read_key,
  output logic [63:0]                read_widths,

  output logic                       busy
);

  // SLOT STATE
  logic [SLOTS-1:0]          slot_valid;
  logic [SLOTS-1:0]          slot_context;
  logic [KEY_BITS-1:0]       slot_key [SLOTS];
  logic [15:0]               slot_mask [SLOTS];
  logic [63:0]               slot_widths [SLOTS];
  logic [SLOTS-1:0]          slot_full;
  logic [SLOTS-1:0]          free_first;
  logic                      any_free;

  // LOOKUP
  logic [1:0][KEY_BITS-1:0]  head_key;
  logic [1:0][3:0]           head_block;
  logic [1:0][SLOTS-1:0]     match;
  logic [1:0]                hit;
  logic [1:0]                landed;
  logic [1:0]                same_tile;
  logic [1:0]                share_room;
  logic [1:0]                can_allocate;

  // ARBITER
  logic                      last_queue;
  logic                      last_valid;
  logic [KEY_BITS-1:0]       last_key;
  logic                      stay;
  logic                      pick;
  logic                      go;

  // ACTIONS
  logic                      do_purge;
  logic                      do_drop;
  logic                      do_allocate;
  logic                      do_write;
  logic [SLOTS-1:0]          target;
  logic [SLOTS-1:0]          purge_vector;
  logic [SLOTS-1:0]          release_vector;
  logic [15:0]               block_bit;

  // WIDTH STAGE
  logic                      width_valid;
  logic [SLOTS-1:0]          width_slots;
  logic [3:0]                width_block;
  logic [3:0]                width_code;

  // SHARES
  logic [1:0][4:0]           share_limit;
  logic [1:0][4:0]           slots_held;
  logic [1:0]                below;
  logic [1:0]                below_by_two;
  logic [1:0]                allocated_last;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_full[s] = &slot_mask[s];
    end
  end

  assign free_first = ~slot_valid & (slot_valid + 1'b1);
  assign any_free   = ~&slot_valid;

  // TAG COMPARE
  always_comb begin
    for (int q = 0; q < 2; q++) begin
      head_key[q]   = head_tag[q][TAG_BITS-1:4];
      head_block[q] = head_tag[q][3:0];
      landed[q]     = 1'b0;
      for (int s = 0; s < SLOTS; s++) begin
        match[q][s] = slot_valid[s] && slot_context[s] == q[0] && slot_key[s] == head_key[q];
        landed[q]   = landed[q] | (match[q][s] & (slot_mask[s][head_block[q]] | slot_full[s]));
      end
      hit[q]          = |match[q];
      same_tile[q]    = last_valid && !head_purge[q] && head_key[q] == last_key;
      can_allocate[q] = any_free && share_room[q];
      ready[q]        = head_valid[q] && (head_purge[q] || hit[q] || can_allocate[q]);
      duplicate[q]    = hit[q] && landed[q];
    end
  end

  // ARBITER
  // Stay with the last queue while its head continues the tile just served, else alternate.
  assign stay = ready[last_queue] && same_tile[last_queue];
  assign pick = stay ? last_queue : (ready[!last_queue] ? !last_queue : last_queue);
  assign go   = ready[pick];

  assign serve[0] = go && !pick;
  assign serve[1] = go && pick;

  // ACTIONS
  assign do_purge    = go && head_purge[pick];
  assign do_drop     = go && !head_purge[pick] && duplicate[pick];
  assign do_allocate = go && !head_purge[pick] && !hit[pick];
  assign do_write    = go && !head_purge[pick] && !duplicate[pick];
  assign target      = do_allocate ? free_first : match[pick];
  assign block_bit   = 16'b1 << head_block[pick];

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      purge_vector[s]   = do_purge && slot_valid[s] && slot_context[s] == pick && !slot_full[s]
                          && slot_key[s][KEY_BITS-1] == head_key[pick][KEY_BITS-1];
      release_vector[s] = release_valid && release_slot == SLOT_BITS'(s);
    end
  end

  // SLOT VALID AND MASK
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
    end else begin
      slot_valid <= (slot_valid | (do_allocate ? free_first : '0)) & ~purge_vector & ~release_vector;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (do_write && target[s]) begin
        slot_mask[s] <= (do_allocate ? 16'b0 : slot_mask[s]) | block_bit;
      end
    end
  end

  // SLOT TAGS AND WIDTHS
  // The key is written into the first free slot whenever a head is waiting. It becomes part of
  // the table only if that cycle allocates, which keeps the gate enable off the lookup path.
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic                key_clk;
    logic                widths_clk;
    logic [KEY_BITS:0]   key_word;
    logic [63:0]         widths_word;

    rfc_clock_gate u_key_gate (
      .clk         (clk),
      .enable      (free_first[s] && |head_valid),
      .test_enable (scan_en),
      .gated_clk   (key_clk)
    );

    always_ff @(posedge key_clk) begin
      key_word <= {pick, head_key[pick]};
    end

    rfc_clock_gate u_widths_gate (
      .clk         (clk),
      .enable      (width_valid && width_slots[s]),
      .test_enable (scan_en),
      .gated_clk   (widths_clk)
    );

    always_ff @(posedge widths_clk) begin
      for (int b = 0; b < BLOCKS; b++) begin
        if (width_block == 4'(b)) begin
          widths_word[4*b +: 4] <= width_code;
        end
      end
    end

    assign slot_context[s] = key_word[KEY_BITS];
    assign slot_key[s]     = key_word[KEY_BITS-1:0];
    assign slot_widths[s]  = widths_word;
  end

  // SHARES
  // Held counts lag the table by one cycle. Adding the last allocation keeps the check safe,
  // and a slot freed in the last cycle is seen one cycle late.
  always_comb begin
    slots_held = '0;
    for (int s = 0; s < SLOTS; s++) begin
      slots_held[0] = slots_held[0] + {4'b0, slot_valid[s] & !slot_context[s]};
      slots_held[1] = slots_held[1] + {4'b0, slot_valid[s] & slot_context[s]};
    end
  end

  always_ff @(posedge clk) begin
    share_limit[0] <= (share0 > 5'd20) ? 5'd20 : share0;
    share_limit[1] <= (share0 > 5'd20) ? 5'd0 : 5'd20 - share0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      below          <= '0;
      below_by_two   <= '0;
      allocated_last <= '0;
    end else begin
      for (int c = 0; c < 2; c++) begin
        below[c]          <= slots_held[c] < share_limit[c];
        below_by_two[c]   <= slots_held[c] + 5'd1 < share_limit[c];
        allocated_last[c] <= do_allocate && pick == c[0];
      end
    end
  end

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      share_room[c] = allocated_last[c] ? below_by_two[c] : below[c];
    end
  end

  // LAST SERVED
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_queue <= 1'b0;
      last_valid <= 1'b0;
    end else if (go) begin
      last_queue <= pick;
      last_valid <= !head_purge[pick];
    end
  end

  always_ff @(posedge clk) begin
    if (go) begin
      last_key <= head_key[pick];
    end
  end

  // WRITE STAGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      drop        <= 1'b0;
      purged      <= '0;
    end else begin
      write_valid <= do_write;
      drop        <= do_drop;
      purged      <= purge_vector;
    end
  end

  always_ff @(posedge clk) begin
    write_queue <= pick;
    write_entry <= head_entry[pick];
    write_slots <= target;
    write_block <= head_block[pick];
  end

  // WIDTH STAGE
  // The width code of the block is stored one edge after its bank pins are loaded. A tile is
  // queued for packing on that edge, once its last code is in place.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      width_valid    <= 1'b0;
      complete_valid <= 1'b0;
    end else begin
      width_valid    <= write_valid;
      complete_valid <= write_valid && |(write_slots & slot_full);
    end
  end

  always_ff @(posedge clk) begin
    width_slots <= write_slots;
    width_block <= write_block;
    width_code  <= write_code;
  end

  assign complete_slot = slot_index(width_slots);

  // READ PORT
  always_comb begin
    read_context = 1'b0;
    read_key     = '0;
    read_widths  = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (read_slot == SLOT_BITS'(s)) begin
        read_context = slot_context[s];
        read_key     = slot_key[s];
        read_widths  = slot_widths[s];
      end
    end
  end

  assign busy = |slot_valid || write_valid || width_valid;

endmodule

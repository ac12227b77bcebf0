// Sizes and helpers shared by the slice modules.
package rfc_slice_pkg;

  // TABLE
  localparam int SLOTS       = 20;
  localparam int SLOT_BITS   = 5;
  localparam int BLOCKS      = 16;

  // QUEUES
  localparam int QUEUE_DEPTH = 6;
  localparam int ENTRY_BITS  = 3;

  // BLOCKS AND TAGS
  localparam int SAMPLE_BITS = 10;
  localparam int BLOCK_BITS  = 160;
  localparam int TAG_BITS    = 18;                 // {frame, tile_y, tile_col, blk}
  localparam int KEY_BITS    = TAG_BITS - 4;       // tag without blk

  // BANKS
  localparam int BANKS         = 4;
  localparam int ROWS_PER_SLOT = 12;
  localparam int WORD_BITS     = 64;

  // Raw group code
  localparam logic [3:0] CODE_RAW = 4'd10;

  function automatic logic [SLOT_BITS-1:0] slot_index(input logic [SLOTS-1:0] onehot);
    slot_index = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (onehot[s]) begin
        slot_index = slot_index | SLOT_BITS'(s);
      end
    end
  endfunction

endpackage

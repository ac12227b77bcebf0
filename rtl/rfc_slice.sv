// Hardened slice: gathers the blocks of its tiles and packs each complete tile.
module rfc_slice
  import rfc_slice_pkg::*;
#(
  parameter int LANES = 16
) (
  input  logic          clk,
  input  logic          rst_n,

  // BLOCK PORTS
  input  logic          blk0_valid,
  input  logic          blk0_purge,
  input  logic [159:0]  blk0_data,
  input  logic [17:0]   blk0_tag,
  input  logic          blk1_valid,
  input  logic          blk1_purge,
  input  logic [159:0]  blk1_data,
  input  logic [17:0]   blk1_tag,
  output logic          blk0_credit,
  output logic          blk1_credit,
  input  logic [4:0]    share0,

  // DESCRIPTOR
  output logic          desc_valid,
  input  logic          desc_ready,
  output logic          desc_ctx,
  output logic          desc_frame,
  output logic [7:0]    desc_tile_y,
  output logic [4:0]    desc_tile_col,
  output logic [63:0]   desc_width,

  // PACKED WORDS
  output logic          pk_valid,
  input  logic          pk_ready,
  output logic [127:0]  pk_data,
  output logic          pk_last,

  // STATUS
  output logic          err,
  output logic          idle,

  // TEST
  input  logic          test_mode,
  input  logic          scan_en,
  input  logic [5:0]    scan_in,
  output logic [5:0]    scan_out
);

  // RESET
  logic                        reset_n;

  // INPUT REGISTERS
  logic [1:0]                  in_valid;
  logic [1:0]                  in_purge;
  logic [1:0][TAG_BITS-1:0]    in_tag;
  logic [1:0][BLOCK_BITS-1:0]  in_data;
  logic [4:0]                  share0_q;

  // QUEUES
  logic [1:0]                  serve;
  logic [1:0]                  head_valid;
  logic [1:0]                  head_purge;
  logic [1:0][TAG_BITS-1:0]    head_tag;
  logic [1:0][ENTRY_BITS-1:0]  head_entry;
  logic [1:0][BLOCK_BITS-1:0]  entry_data;
  logic [1:0]                  queue_empty;
  logic [1:0]                  holding;

  // LOOKUP AND WRITE STAGE
  logic [1:0]                  ready;
  logic [1:0]                  duplicate;
  logic                        write_valid;
  logic                        write_queue;
  logic [ENTRY_BITS-1:0]       write_entry;
  logic [SLOTS-1:0]            write_slots;
  logic [SLOT_BITS-1:0]        write_slot;
  logic [3:0]                  write_block;
  logic                        complete_valid;
  logic [SLOT_BITS-1:0]        complete_slot;
  logic [BLOCK_BITS-1:0]       write_data;
  logic [3:0]                  write_code;
  logic                        table_busy;

  // ERRORS
  logic                        drop;
  logic [SLOTS-1:0]            purged;
  logic [5:0]                  purged_count;
  logic [6:0]                  err_pending;
  logic [6:0]                  err_total;

  // DESCRIPTOR AND PACKER
  logic [SLOT_BITS-1:0]        table_read_slot;
  logic                        table_read_context;
  logic [KEY_BITS-1:0]         table_read_key;
  logic [63:0]                 table_read_widths;
  logic                        job_valid;
  logic [SLOT_BITS-1:0]        job_slot;
  logic                        job_take;
  logic                        descriptor_busy;
  logic                        read_valid;
  logic [SLOT_BITS-1:0]        read_slot;
  logic [3:0]                  read_block;
  logic [BLOCK_BITS-1:0]       read_data;
  logic                        release_valid;
  logic                        packer_busy;

  // BANK PINS
  logic [BANKS-1:0]            pin_write;

  // RESET
  // The slice reset is registered once here and fans out from this flop.
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // INPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_valid <= '0;
    end else begin
      in_valid <= {blk1_valid, blk0_valid};
    end
  end

  always_ff @(posedge clk) begin
    in_purge <= {blk1_purge, blk0_purge};
    in_tag   <= {blk1_tag, blk0_tag};
    in_data  <= {blk1_data, blk0_data};
    share0_q <= share0;
  end

  // QUEUES
  for (genvar q = 0; q < 2; q++) begin : g_queue
    rfc_slice_queue u_queue (
      .clk        (clk),
      .rst_n      (reset_n),
      .scan_en    (scan_en),
      .in_valid   (in_valid[q]),
      .in_purge   (in_purge[q]),
      .in_tag     (in_tag[q]),
      .in_data    (in_data[q]),
      .serve      (serve[q]),
      .head_valid (head_valid[q]),
      .head_purge (head_purge[q]),
      .head_tag   (head_tag[q]),
      .head_entry (head_entry[q]),
      .read_entry (write_entry),
      .read_data  (entry_data[q]),
      .holding    (holding[q]),
      .empty      (queue_empty[q])
    );
  end

  // TILE TABLE
  rfc_slice_table u_table (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .share0          (share0_q),
    .head_valid      (head_valid),
    .head_purge      (head_purge),
    .head_tag        (head_tag),
    .head_entry      (head_entry),
    .serve           (serve),
    .ready           (ready),
    .duplicate       (duplicate),
    .write_valid     (write_valid),
    .write_queue     (write_queue),
    .write_entry     (write_entry),
    .write_slots     (write_slots),
    .write_block     (write_block),
    .write_code      (write_code),
    .complete_valid  (complete_valid),
    .complete_slot   (complete_slot),
    .drop            (drop),
    .purged          (purged),
    .release_valid   (release_valid),
    .release_slot    (read_slot),
    .read_slot       (table_read_slot),
    .read_context    (table_read_context),
    .read_key        (table_read_key),
    .read_widths     (table_read_widths),
    .busy            (table_busy)
  );

  // WRITE STAGE
  assign write_data = entry_data[write_queue];
  assign write_slot = slot_index(write_slots);

  rfc_slice_width u_width (
    .samples (write_data),
    .code    (write_code)
  );

  // BANKS
  rfc_slice_banks u_banks (
    .clk         (clk),
    .rst_n       (reset_n),
    .scan_en     (scan_en),
    .write_valid (write_valid),
    .write_slot  (write_slot),
    .write_block (write_block),
    .write_data  (write_data),
    .read_valid  (read_valid),
    .read_slot   (read_slot),
    .read_block  (read_block),
    .read_data   (read_data),
    .pin_write   (pin_write)
  );

  // DESCRIPTOR
  rfc_slice_descriptor u_descriptor (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .complete_valid (complete_valid),
    .complete_slot  (complete_slot),
    .read_slot      (table_read_slot),
    .read_context   (table_read_context),
    .read_key       (table_read_key),
    .read_widths    (table_read_widths),
    .desc_ready     (desc_ready),
    .desc_valid     (desc_valid),
    .desc_ctx       (desc_ctx),
    .desc_frame     (desc_frame),
    .desc_tile_y    (desc_tile_y),
    .desc_tile_col  (desc_tile_col),
    .desc_width     (desc_width),
    .job_valid      (job_valid),
    .job_slot       (job_slot),
    .job_take       (job_take),
    .busy           (descriptor_busy)
  );

  // PACKER
  rfc_slice_packer #(
    .LANES (LANES)
  ) u_packer (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .job_valid     (job_valid),
    .job_slot      (job_slot),
    .job_widths    (desc_width),
    .job_take      (job_take),
    .write_busy    (write_valid),
    .read_valid    (read_valid),
    .read_slot     (read_slot),
    .read_block    (read_block),
    .read_data     (read_data),
    .release_valid (release_valid),
    .pk_ready      (pk_ready),
    .pk_valid      (pk_valid),
    .pk_data       (pk_data),
    .pk_last       (pk_last),
    .busy          (packer_busy)
  );

  // ERRORS
  // A purge can free many slots at once. Its pulses are counted here and sent one per cycle.
  always_comb begin
    purged_count = '0;
    for (int s = 0; s < SLOTS; s++) begin
      purged_count = purged_count + {5'b0, purged[s]};
    end
  end

  assign err_total = err_pending + {1'b0, purged_count} + {6'b0, drop};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      err         <= 1'b0;
      err_pending <= '0;
    end else begin
      err         <= err_total != '0;
      err_pending <= err_total - {6'b0, err_total != '0};
    end
  end

  // CREDITS AND IDLE
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      blk0_credit <= 1'b0;
      blk1_credit <= 1'b0;
      idle        <= 1'b0;
    end else begin
      blk0_credit <= serve[0];
      blk1_credit <= serve[1];
      idle        <= &queue_empty && !table_busy && !descriptor_busy && !packer_busy
                     && err_total == '0;
    end
  end

  // TEST
  // The chains are stitched in layout, so the scan outputs are tied off here.
  assign scan_out = '0;

  // LATENCY
  // A block that enters the input register while its queue holds nothing, and finds no ready head
  // on the other queue, is at the pins of its three banks after the second edge (E4) and is
  // written on the third (E5).
  for (genvar q = 0; q < 2; q++) begin : g_latency
    logic             uncontended;
    logic [1:0]       free_bank;
    logic [BANKS-1:0] expected;

    assign uncontended = in_valid[q] && !holding[q] && !in_purge[q] && ready[q] && !ready[1-q]
                         && !duplicate[q];
    assign free_bank   = 2'd3 - in_tag[q][1:0];
    assign expected    = ~(BANKS'(1) << free_bank);

    assert property (@(posedge clk) disable iff (!reset_n)
                     $past(uncontended, 2) |-> pin_write == $past(expected, 2))
      else $error("block of port %0d missed its bank write at E5", q);
  end

  // UNUSED
  // test_mode and scan_in have no function inside the slice.
  logic unused;
  assign unused = ^{test_mode, scan_in};

endmodule

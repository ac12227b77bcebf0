// Packer: reads each complete tile from the banks and packs its groups.
module rfc_slice_packer
  import rfc_slice_pkg::*;
#(
  parameter int LANES = 16
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // JOB
  input  logic                  job_valid,
  input  logic [SLOT_BITS-1:0]  job_slot,
  input  logic [63:0]           job_widths,
  output logic                  job_take,

  // BANK READS
  input  logic                  write_busy,
  output logic                  read_valid,
  output logic [SLOT_BITS-1:0]  read_slot,
  output logic [3:0]            read_block,
  input  logic [BLOCK_BITS-1:0] read_data,
  output logic                  release_valid,

  // PACKED WORDS
  input  logic                  pk_ready,
  output logic                  pk_valid,
  output logic [127:0]          pk_data,
  output logic                  pk_last,

  output logic                  busy
);

  localparam int CHUNKS       = BLOCKS / LANES;
  localparam int CHUNK_BITS   = SAMPLE_BITS * LANES;
  localparam int INDEX_BITS   = (CHUNKS > 1) ? $clog2(CHUNKS) : 1;
  localparam int COARSE_BITS  = CHUNK_BITS + 112;
  localparam int BUFFERED     = 4;
  localparam int BUFFER_WIDTH = BLOCK_BITS + 6;

  // JOB
  logic                    active;
  logic [63:0]             codes;
  logic                    last_read;

  // READ PIPELINE
  logic                    pin_valid;
  logic                    sram_valid;
  logic [5:0]              pin_tag;
  logic [5:0]              sram_tag;
  logic [2:0]              in_flight;

  // BLOCK BUFFER
  logic [BUFFER_WIDTH-1:0] buffer [BUFFERED];
  logic [1:0]              buffer_read;
  logic [1:0]              buffer_write;
  logic [2:0]              buffer_count;
  logic [BUFFER_WIDTH-1:0] head;
  logic [3:0]              head_code;
  logic                    head_first;
  logic                    head_last;

  // CHUNK STAGE
  logic [INDEX_BITS-1:0]   chunk_index;
  logic                    chunk_final;
  logic                    produce;
  logic                    pop;
  logic [CHUNK_BITS-1:0]   chunk_bits;
  logic [8:0]              chunk_length;
  logic [6:0]              offset;
  logic [8:0]              chunk_end;
  logic                    tile_first;
  logic                    tile_last;

  // PACKED STAGE
  logic                    packed_valid;
  logic [CHUNK_BITS-1:0]   packed_bits;
  logic [6:0]              packed_offset;
  logic [8:0]              packed_end;
  logic                    packed_first;
  logic                    packed_last;
  logic                    packed_move;
  logic                    packed_clk;

  // STREAM STAGE
  logic                    stage_valid;
  logic [COARSE_BITS-1:0]  stage_coarse;
  logic [3:0]              stage_fine;
  logic [8:0]              stage_end;
  logic                    stage_first;
  logic                    stage_last;
  logic                    stage_accept;
  logic                    stage_clk;
  logic                    stream_busy;

  // JOB
  assign job_take      = job_valid && !active;
  assign read_valid    = active && !write_busy && in_flight < 3'(BUFFERED);
  assign last_read     = read_block == 4'd15;
  assign release_valid = read_valid && last_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active     <= 1'b0;
      read_block <= '0;
    end else begin
      if (job_take) begin
        active     <= 1'b1;
        read_block <= '0;
      end else if (read_valid) begin
        active     <= !last_read;
        read_block <= read_block + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (job_take) begin
      read_slot <= job_slot;
      codes     <= job_widths;
    end else if (read_valid) begin
      codes     <= {4'b0, codes[63:4]};
    end
  end

  // READ PIPELINE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_valid  <= 1'b0;
      sram_valid <= 1'b0;
    end else begin
      pin_valid  <= read_valid;
      sram_valid <= pin_valid;
    end
  end

  always_ff @(posedge clk) begin
    pin_tag  <= {codes[3:0], read_block == 4'd0, last_read};
    sram_tag <= pin_tag;
  end

  // BLOCK BUFFER
  // Reads are issued only while the buffer has room for every read in flight.
  for (genvar i = 0; i < BUFFERED; i++) begin : g_buffer
    logic                    entry_clk;
    logic [BUFFER_WIDTH-1:0] word;

    rfc_clock_gate u_gate (
      .clk         (clk),
      .enable      (sram_valid && buffer_write == 2'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= {sram_tag, read_data};
    end

    assign buffer[i] = word;
  end

  assign head       = buffer[buffer_read];
  assign head_code  = head[BUFFER_WIDTH-1 -: 4];
  assign head_first = head[BLOCK_BITS + 1];
  assign head_last  = head[BLOCK_BITS];

  // CHUNK STAGE
  rfc_slice_chunk #(
    .LANES      (LANES),
    .INDEX_BITS (INDEX_BITS)
  ) u_chunk (
    .samples (head[BLOCK_BITS-1:0]),
    .code    (head_code),
    .index   (chunk_index),
    .bits    (chunk_bits),
    .length  (chunk_length)
  );

  // A group of width 0 has only its base, so its later chunks are skipped.
  assign chunk_final = chunk_index == INDEX_BITS'(CHUNKS - 1) || head_code == 4'd0;
  assign tile_first  = head_first && chunk_index == '0;
  assign tile_last   = head_last && chunk_final;
  assign chunk_end   = {2'b0, offset} + chunk_length;
  assign produce     = buffer_count != '0 && (!packed_valid || packed_move);
  assign pop         = produce && chunk_final;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_read  <= '0;
      buffer_write <= '0;
      buffer_count <= '0;
      in_flight    <= '0;
      chunk_index  <= '0;
      offset       <= '0;
    end else begin
      if (sram_valid) begin
        buffer_write <= buffer_write + 1'b1;
      end
      if (pop) begin
        buffer_read <= buffer_read + 1'b1;
      end
      buffer_count <= buffer_count + {2'b0, sram_valid} - {2'b0, pop};
      in_flight    <= in_flight + {2'b0, read_valid} - {2'b0, pop};
      if (produce) begin
        chunk_index <= chunk_final ? '0 : chunk_index + 1'b1;
        offset      <= tile_last ? 7'd0 : chunk_end[6:0];
      end
    end
  end

  // PACKED STAGE
  rfc_clock_gate u_packed_gate (
    .clk         (clk),
    .enable      (produce),
    .test_enable (scan_en),
    .gated_clk   (packed_clk)
  );

  always_ff @(posedge packed_clk) begin
    packed_bits   <= chunk_bits;
    packed_offset <= offset;
    packed_end    <= chunk_end;
    packed_first  <= tile_first;
    packed_last   <= tile_last;
  end

  assign packed_move = packed_valid && (!stage_valid || stage_accept);

  // COARSE SHIFT
  // The shift to the bit offset is split: steps of 16 bits here, the rest in the stream stage.
  rfc_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (packed_move),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_coarse <= {112'b0, packed_bits} << {packed_offset[6:4], 4'b0};
    stage_fine   <= packed_offset[3:0];
    stage_end    <= packed_end;
    stage_first  <= packed_first;
    stage_last   <= packed_last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packed_valid <= 1'b0;
      stage_valid  <= 1'b0;
    end else begin
      if (produce) begin
        packed_valid <= 1'b1;
      end else if (packed_move) begin
        packed_valid <= 1'b0;
      end
      if (packed_move) begin
        stage_valid <= 1'b1;
      end else if (stage_accept) begin
        stage_valid <= 1'b0;
      end
    end
  end

  rfc_slice_stream #(
    .COARSE_BITS (COARSE_BITS)
  ) u_stream (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .chunk_valid  (stage_valid),
    .chunk_coarse (stage_coarse),
    .chunk_fine   (stage_fine),
    .chunk_end    (stage_end),
    .chunk_first  (stage_first),
    .chunk_last   (stage_last),
    .chunk_accept (stage_accept),
    .pk_ready     (pk_ready),
    .pk_valid     (pk_valid),
    .pk_data      (pk_data),
    .pk_last      (pk_last),
    .busy         (stream_busy)
  );

  assign busy = active || in_flight != '0 || packed_valid || stage_valid || stream_busy;

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(sram_valid && buffer_count == 3'(BUFFERED)))
        else $error("packer block buffer overflow");
    end
  end

endmodule

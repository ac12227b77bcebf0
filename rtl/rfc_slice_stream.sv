// Assembly of packed chunks into the 128-bit word stream of a tile.
module rfc_slice_stream #(
  parameter int COARSE_BITS = 272
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // CHUNKS
  input  logic                   chunk_valid,
  input  logic [COARSE_BITS-1:0] chunk_coarse,
  input  logic [3:0]             chunk_fine,
  input  logic [8:0]             chunk_end,
  input  logic                   chunk_first,
  input  logic                   chunk_last,
  output logic                   chunk_accept,

  // WORDS
  input  logic                   pk_ready,
  output logic                   pk_valid,
  output logic [127:0]           pk_data,
  output logic                   pk_last,

  output logic                   busy
);

  localparam int QUEUE_WORDS = 4;

  logic [383:0]   spread;
  logic [127:0]   current;
  logic [127:0]   base;
  logic [127:0]   word0;
  logic [127:0]   word1;
  logic [127:0]   word2;
  logic [1:0]     chunk_words;
  logic [1:0]     tile_words;
  logic [1:0]     words_total;
  logic           partial;
  logic [1:0]     padding;
  logic [2:0]     flush_words;
  logic           closes;
  logic           flushing;
  logic [2:0]     flush_left;
  logic           flush_partial;
  logic           room;
  logic           flush_push;
  logic           current_clk;

  // OUTPUT QUEUE
  logic [128:0]   queue [QUEUE_WORDS];
  logic [1:0]     queue_read;
  logic [1:0]     queue_write;
  logic [2:0]     queue_count;
  logic [1:0]     push_count;
  logic [128:0]   push_first;
  logic [128:0]   push_second;
  logic           take;
  logic           pop;
  logic           output_clk;

  // FINE SHIFT
  assign spread = 384'({15'b0, chunk_coarse} << chunk_fine);

  // WORDS OF THE CHUNK
  assign base        = chunk_first ? '0 : current;
  assign word0       = base | spread[127:0];
  assign word1       = spread[255:128];
  assign word2       = spread[383:256];
  assign chunk_words = chunk_end[8:7];
  assign words_total = (chunk_first ? 2'd0 : tile_words) + chunk_words;

  // TILE END
  // The tile is padded with zero words to a whole number of 512-bit lines.
  assign partial     = chunk_end[6:0] != '0;
  assign padding     = 2'd0 - (words_total + {1'b0, partial});
  assign flush_words = {2'b0, partial} + {1'b0, padding};
  assign closes      = chunk_last && flush_words == '0;

  // Room is judged on the registered count, so a push never waits on this cycle's pop.
  assign room         = queue_count <= 3'(QUEUE_WORDS - 2);
  assign chunk_accept = chunk_valid && !flushing && room;
  assign flush_push   = flushing && room;

  assign push_count  = chunk_accept ? chunk_words : (flush_push ? 2'd1 : 2'd0);
  assign push_first  = flush_push ? {flush_left == 3'd1, flush_partial ? current : 128'b0}
                                  : {closes && chunk_words == 2'd1, word0};
  assign push_second = {closes && chunk_words == 2'd2, word1};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flushing      <= 1'b0;
      flush_left    <= '0;
      flush_partial <= 1'b0;
      tile_words    <= '0;
    end else begin
      if (chunk_accept) begin
        tile_words <= words_total;
        if (chunk_last && !closes) begin
          flushing      <= 1'b1;
          flush_left    <= flush_words;
          flush_partial <= partial;
        end
      end else if (flush_push) begin
        flushing      <= flush_left != 3'd1;
        flush_left    <= flush_left - 1'b1;
        flush_partial <= 1'b0;
      end
    end
  end

  rfc_clock_gate u_current_gate (
    .clk         (clk),
    .enable      (chunk_accept),
    .test_enable (scan_en),
    .gated_clk   (current_clk)
  );

  always_ff @(posedge current_clk) begin
    case (chunk_words)
      2'd0:    current <= word0;
      2'd1:    current <= word1;
      default: current <= word2;
    endcase
  end

  // OUTPUT QUEUE
  for (genvar i = 0; i < QUEUE_WORDS; i++) begin : g_queue
    logic         entry_clk;
    logic         first_here;
    logic         second_here;
    logic [128:0] word;

    assign first_here  = push_count != 2'd0 && queue_write == 2'(i);
    assign second_here = push_count == 2'd2 && queue_write + 2'd1 == 2'(i);

    rfc_clock_gate u_gate (
      .clk         (clk),
      .enable      (first_here || second_here),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= first_here ? push_first : push_second;
    end

    assign queue[i] = word;
  end

  // OUTPUT REGISTER
  // pk_ready is the load enable of the output register, so a word is replaced in the cycle it is
  // taken. It drives the clock gate of the data bits rather than 129 enables, to keep its path short.
  assign take = !pk_valid || pk_ready;
  assign pop  = take && queue_count != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pk_valid    <= 1'b0;
      queue_read  <= '0;
      queue_write <= '0;
      queue_count <= '0;
    end else begin
      if (take) begin
        pk_valid <= queue_count != '0;
      end
      if (pop) begin
        queue_read <= queue_read + 1'b1;
      end
      queue_write <= queue_write + push_count;
      queue_count <= queue_count + {1'b0, push_count} - {2'b0, pop};
    end
  end

  rfc_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    {pk_last, pk_data} <= queue[queue_read];
  end

  assign busy = flushing || queue_count != '0 || pk_valid;

endmodule

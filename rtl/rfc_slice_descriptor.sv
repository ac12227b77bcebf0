// Queue of completed tiles and the descriptor output register.
module rfc_slice_descriptor
  import rfc_slice_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // COMPLETED TILES
  input  logic                 complete_valid,
  input  logic [SLOT_BITS-1:0] complete_slot,

  // TABLE READ
  output logic [SLOT_BITS-1:0] read_slot,
  input  logic                 read_context,
  input  logic [KEY_BITS-1:0]  read_key,
  input  logic [63:0]          read_widths,

  // DESCRIPTOR
  input  logic                 desc_ready,
  output logic                 desc_valid,
  output logic                 desc_ctx,
  output logic                 desc_frame,
  output logic [7:0]           desc_tile_y,
  output logic [4:0]           desc_tile_col,
  output logic [63:0]          desc_width,

  // JOB
  output logic                 job_valid,
  output logic [SLOT_BITS-1:0] job_slot,
  input  logic                 job_take,

  output logic                 busy
);

  logic [SLOT_BITS-1:0] order [SLOTS];
  logic [SLOT_BITS-1:0] order_read;
  logic [SLOT_BITS-1:0] order_write;
  logic [SLOT_BITS:0]   order_count;
  logic                 load;
  logic                 accepted;
  logic                 desc_clk;
  logic [SLOT_BITS-1:0] desc_slot;

  // COMPLETION ORDER
  // Tiles are packed in the order in which they completed.
  always_ff @(posedge clk) begin
    if (complete_valid) begin
      order[order_write] <= complete_slot;
    end
  end

  always_comb begin
    read_slot = '0;
    for (int i = 0; i < SLOTS; i++) begin
      if (order_read == SLOT_BITS'(i)) begin
        read_slot = order[i];
      end
    end
  end

  assign load      = !desc_valid && !accepted && order_count != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_read  <= '0;
      order_write <= '0;
      order_count <= '0;
    end else begin
      if (complete_valid) begin
        order_write <= (order_write == SLOT_BITS'(SLOTS - 1)) ? '0 : order_write + 1'b1;
      end
      if (load) begin
        order_read <= (order_read == SLOT_BITS'(SLOTS - 1)) ? '0 : order_read + 1'b1;
      end
      order_count <= order_count + {5'b0, complete_valid} - {5'b0, load};
    end
  end

  // DESCRIPTOR REGISTER
  // After the handshake the register holds the tile until the packer takes it.
  rfc_clock_gate u_desc_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (desc_clk)
  );

  always_ff @(posedge desc_clk) begin
    desc_slot     <= read_slot;
    desc_ctx      <= read_context;
    desc_frame    <= read_key[13];
    desc_tile_y   <= read_key[12:5];
    desc_tile_col <= read_key[4:0];
    desc_width    <= read_widths;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_valid <= 1'b0;
      accepted   <= 1'b0;
    end else begin
      desc_valid <= desc_valid ? !desc_ready : load;
      accepted   <= accepted ? !job_take : (desc_valid && desc_ready);
    end
  end

  assign job_valid = accepted;
  assign job_slot  = desc_slot;
  assign busy      = order_count != '0 || desc_valid || accepted;

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(complete_valid && order_count == (SLOT_BITS + 1)'(SLOTS)))
        else $error("completion order overflow");
    end
  end

endmodule

// Four SRAM banks of the slice with their pin registers.
module rfc_slice_banks
  import rfc_slice_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // WRITE
  input  logic                  write_valid,
  input  logic [SLOT_BITS-1:0]  write_slot,
  input  logic [3:0]            write_block,
  input  logic [BLOCK_BITS-1:0] write_data,

  // READ
  input  logic                  read_valid,
  input  logic [SLOT_BITS-1:0]  read_slot,
  input  logic [3:0]            read_block,
  output logic [BLOCK_BITS-1:0] read_data,

  output logic [BANKS-1:0]      pin_write
);

  logic [3:0][59:0]              write_word;
  logic [7:0]                    write_base;
  logic [7:0]                    read_base;
  logic [BANKS-1:0]              bank_ce;
  logic [BANKS-1:0]              bank_we;
  logic [BANKS-1:0][7:0]         bank_addr;
  logic [BANKS-1:0][WORD_BITS-1:0] bank_wdata;
  logic [BANKS-1:0][WORD_BITS-1:0] bank_rdata;
  logic [1:0]                    pin_block;
  logic [1:0]                    sram_block;

  // WORDS
  // Word k of a block holds samples 6k to 6k+5. Word 2 holds only four samples, and the bank
  // that would take word 3 is not written.
  assign write_word[0] = write_data[59:0];
  assign write_word[1] = write_data[119:60];
  assign write_word[2] = {20'b0, write_data[159:120]};
  assign write_word[3] = '0;

  assign write_base = 8'(ROWS_PER_SLOT) * {3'b0, write_slot};
  assign read_base  = 8'(ROWS_PER_SLOT) * {3'b0, read_slot};

  // PIN REGISTERS
  // Word w = 3*blk + k lies in bank w mod 4 at row 12*slot + w div 4, so bank b holds word
  // (b + blk) mod 4 of the block, and the bank that would hold word 3 is left alone.
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [1:0] write_k;
    logic [1:0] read_k;
    logic       write_use;
    logic       read_use;
    logic [3:0] write_offset;
    logic [3:0] read_offset;
    logic       data_clk;
    logic [59:0] data_word;

    assign write_k     = 2'(b) + write_block[1:0];
    assign read_k      = 2'(b) + read_block[1:0];
    assign write_use   = write_k != 2'd3;
    assign read_use    = read_k != 2'd3;
    assign write_offset = 4'((6'd3 * {2'b0, write_block} + {4'b0, write_k}) >> 2);
    assign read_offset  = 4'((6'd3 * {2'b0, read_block} + {4'b0, read_k}) >> 2);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bank_ce[b] <= 1'b0;
        bank_we[b] <= 1'b0;
      end else begin
        bank_ce[b] <= write_valid ? write_use : (read_valid && read_use);
        bank_we[b] <= write_valid && write_use;
      end
    end

    always_ff @(posedge clk) begin
      if (write_valid || read_valid) begin
        bank_addr[b] <= write_valid ? write_base + {4'b0, write_offset}
                                    : read_base + {4'b0, read_offset};
      end
    end

    rfc_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (write_valid && write_use),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      data_word <= write_word[write_k];
    end

    assign bank_wdata[b] = {4'b0, data_word};

    rfc_bank u_bank (
      .clk   (clk),
      .ce    (bank_ce[b]),
      .we    (bank_we[b]),
      .addr  (bank_addr[b]),
      .wdata (bank_wdata[b]),
      .rdata (bank_rdata[b])
    );
  end

  // READ DATA
  // Word k of the block read two cycles ago comes from bank (k - blk) mod 4.
  always_ff @(posedge clk) begin
    pin_block  <= read_block[1:0];
    sram_block <= pin_block;
  end

  assign read_data = {bank_rdata[2'd2 - sram_block][39:0],
                      bank_rdata[2'd1 - sram_block][59:0],
                      bank_rdata[2'd0 - sram_block][59:0]};

  assign pin_write = bank_we;

endmodule

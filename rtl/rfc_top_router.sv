// Router of one ingest port onto its broadcast register to the eight slices.
module rfc_top_router (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              slices_on,
  input  logic              slice_rst_n,

  // ACCEPTANCE, FOR THE LATENCY CHECK
  input  logic              accept_direct,
  input  logic [20:0]       accept_tag,

  // SKID HEAD
  input  logic              head_valid,
  input  logic [159:0]      head_data,
  input  logic [17:0]       head_tag,           // slice tag {frame, tile_y, tile_col, blk}
  input  logic [3:0]        head_route,         // {frame, tile_x[2:0]}
  output logic              head_pop,

  // CREDITS
  input  logic [7:0]        credit_return,

  // FRAMES
  input  logic              retiring_complete,
  input  logic [1:0]        armed,              // by parity
  output logic              frame_start,        // one cycle after the purge launch
  output logic              frame_start_parity,
  output logic [3:0]        frame_number,
  output logic              frame_wait,

  // BROADCAST REGISTERS
  output logic [7:0]        blk_valid,
  output logic [1:0]        blk_purge,          // by die half, west and east
  output logic [1:0][159:0] blk_data,
  output logic [1:0][17:0]  blk_tag
);

  localparam logic [2:0] CREDITS = 3'd6;

  logic [7:0][2:0] credit;
  logic [7:0]      credit_nonzero;
  logic [2:0]      head_slice;
  logic            head_parity;
  logic            new_frame;
  logic            frame_ready;
  logic            launch_block;
  logic            launch_purge;
  logic [7:0]      take;

  // LAUNCH DECISION
  assign head_slice = head_route[2:0];
  assign head_parity = head_route[3];
  assign new_frame = head_parity != frame_number[0];

  // A new frame waits for the frame two back (the retiring one) and for its armed set.
  // The start pulse of the previous frame blocks it for one cycle, because the bitmap
  // moves its newest frame to the retiring set on that edge.
  assign frame_ready = retiring_complete && armed[head_parity] && !frame_start;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      credit_nonzero[k] = credit[k] != 3'd0;
    end
  end

  assign launch_block = slices_on && head_valid && !new_frame && credit_nonzero[head_slice];
  assign launch_purge = slices_on && head_valid && new_frame && frame_ready && (&credit_nonzero);
  assign head_pop = launch_block;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      take[k] = launch_purge || (launch_block && head_slice == 3'(k));
    end
  end

  // CREDIT COUNTERS
  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      if (!rst_n || !slice_rst_n) begin
        credit[k] <= CREDITS;
      end else begin
        credit[k] <= credit[k] - 3'(take[k]) + 3'(credit_return[k]);
      end
    end
  end

  // FRAME NUMBER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_number <= 4'd15;
      frame_start <= 1'b0;
      frame_start_parity <= 1'b0;
      frame_wait <= 1'b0;
    end else begin
      if (launch_purge) begin
        frame_number <= frame_number + 4'd1;
      end
      frame_start <= launch_purge;
      frame_start_parity <= head_parity;
      frame_wait <= head_valid && new_frame && !frame_ready;
    end
  end

  // BROADCAST REGISTERS
  // The purge carries the head's tag, whose frame bit is the parity to purge. Each half of
  // the die has its own copy of the register, so that the copy can sit between the skid
  // head and its four slices and split the flight to the far slices over two cycles.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      blk_valid <= 8'd0;
      blk_purge <= 2'd0;
    end else begin
      blk_valid <= take;
      blk_purge <= {2{launch_purge}};
    end
  end

  // Data and tag follow the head in every cycle. Only the valid bits say that a block is sent.
  always_ff @(posedge clk) begin
    blk_data <= {2{head_data}};
    blk_tag <= {2{head_tag}};
  end

  // LATENCY CHECK
  // A block that is accepted into an otherwise empty skid buffer, and that finds a credit
  // for its slice in the next cycle, is on the slice pins after the next edge.
  assert property (@(posedge clk) disable iff (!rst_n)
    $past(accept_direct, 2) && $past(head_valid && !new_frame && credit_nonzero[head_slice] && slices_on)
      |-> blk_valid[$past(accept_tag[6:4], 2)] && !blk_purge[0]
          && blk_tag[0] == $past({accept_tag[20:12], accept_tag[11:7], accept_tag[3:0]}, 2))
    else $error("accepted block missed the slice pins after one edge");

endmodule

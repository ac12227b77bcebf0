// Two-entry skid buffer of one ingest port.
module rfc_top_ingest (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         slices_on,

  // PORT
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [159:0] in_data,
  input  logic [20:0]  in_tag,

  // HEAD
  output logic         head_valid,
  output logic [159:0] head_data,
  output logic [17:0]  head_tag,          // slice tag {frame, tile_y, tile_col, blk}
  output logic [3:0]   head_route,        // {frame, tile_x[2:0]} of the head, own register
  input  logic         head_pop,
  output logic         accept_direct      // accepted block becomes the head alone
);

  logic [1:0][180:0] entry;
  logic              write_pointer;
  logic              read_pointer;
  logic [1:0]        count;
  logic [1:0]        count_next;
  logic              accept;
  logic              entry_ready;        // copy of in_ready for the entry enables

  assign accept = in_valid && in_ready;
  assign accept_direct = accept && (count == 2'd0 || (count == 2'd1 && head_pop));
  assign count_next = count + 2'(accept) - 2'(head_pop);

  // ENTRIES
  // The free entry loads on a copy of the registered ready alone, so in_valid and the
  // router's pop reach only the pointers, and the ready port drives no enables. Without a
  // block the entry stays free and is written again.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (entry_ready && write_pointer == 1'(i)) begin
        entry[i] <= {in_tag, in_data};
      end
    end
  end

  assign head_data = entry[read_pointer][159:0];
  assign head_tag = {entry[read_pointer][180:167], entry[read_pointer][163:160]};

  // ROUTING BITS
  // The router decides on the frame bit and the slice of the head. They are kept in a
  // register of their own, so the decision does not wait for the wide head multiplexer.
  logic read_next;

  assign read_next = read_pointer ^ head_pop;

  always_ff @(posedge clk) begin
    if (entry_ready && write_pointer == read_next) begin
      head_route <= {in_tag[20], in_tag[6:4]};
    end else begin
      head_route <= {entry[read_next][180], entry[read_next][166:164]};
    end
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      count <= 2'd0;
      head_valid <= 1'b0;
      in_ready <= 1'b0;
      entry_ready <= 1'b0;
    end else begin
      write_pointer <= write_pointer ^ accept;
      read_pointer <= read_next;
      count <= count_next;
      head_valid <= count_next != 2'd0;
      in_ready <= count_next != 2'd2 && slices_on;
      entry_ready <= count_next != 2'd2 && slices_on;
    end
  end

endmodule

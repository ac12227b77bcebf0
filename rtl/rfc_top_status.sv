// Status query port, answered on the third edge after the query.
module rfc_top_status (
  input  logic       clk,
  input  logic       rst_n,

  // PORT
  input  logic       st_req_valid,
  input  logic       st_req_ctx,
  input  logic [3:0] st_req_frame,
  input  logic [7:0] st_req_tile_x,
  input  logic [7:0] st_req_tile_y,
  output logic       st_rsp_valid,
  output logic       st_rsp_released,

  // QUERY TO THE BITMAPS
  output logic [3:0] query_frame,
  output logic [7:0] query_x,
  output logic [7:0] query_y,
  input  logic [1:0] query_released    // by context, two edges after the query
);

  logic       query_valid;
  logic       query_ctx;
  logic [1:0] stage_valid;
  logic [1:0] stage_ctx;

  // QUERY REGISTER
  always_ff @(posedge clk) begin
    query_frame <= st_req_frame;
    query_x <= st_req_tile_x;
    query_y <= st_req_tile_y;
    query_ctx <= st_req_ctx;
  end

  // PIPELINE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      query_valid <= 1'b0;
      stage_valid <= 2'd0;
      st_rsp_valid <= 1'b0;
      st_rsp_released <= 1'b0;
    end else begin
      query_valid <= st_req_valid;
      stage_valid <= {stage_valid[0], query_valid};
      st_rsp_valid <= stage_valid[1];
      st_rsp_released <= stage_valid[1] && query_released[stage_ctx[1]];
    end
  end

  always_ff @(posedge clk) begin
    stage_ctx <= {stage_ctx[0], query_ctx};
  end

  // LATENCY CHECK
  // The answer is registered on the third edge after the query, so the check samples it
  // at the fourth.
  assert property (@(posedge clk) disable iff (!rst_n) $past(st_req_valid && rst_n, 4) |-> st_rsp_valid)
    else $error("status answer not registered three edges after the query");

endmodule

// Register port in reg_clk and its side of the four-phase crossing.
module rfc_top_regport (
  input  logic        reg_clk,
  input  logic        reg_rst_n,

  // PORT
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:2] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // CROSSING
  output logic        request_level,
  output logic        hold_we,
  output logic [9:0]  hold_addr,
  output logic [31:0] hold_wdata,
  input  logic        acknowledge_level,
  input  logic [31:0] core_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT_ACK,
    WAIT_DROP
  } state_t;

  state_t      state;
  logic        req_in;
  logic        we_in;
  logic [9:0]  addr_in;
  logic [31:0] wdata_in;
  logic        acknowledge_sync;

  // INPUT REGISTERS
  // The request sampled at Ra+1, while reg_ack is high, belongs to the transfer just
  // acknowledged, so it is never taken as a request, however soon the handshake ends.
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      req_in <= 1'b0;
    end else begin
      req_in <= reg_req && !reg_ack;
    end
  end

  always_ff @(posedge reg_clk) begin
    we_in <= reg_we;
    addr_in <= reg_addr;
    wdata_in <= reg_wdata;
  end

  // The acknowledge synchroniser has no reset, so that the port sees the true level
  // as soon as its own reset ends.
  rfc_sync #(
    .RESET_VALUE(1'b0)
  ) u_acknowledge_sync (
    .clk   (reg_clk),
    .rst_n (1'b1),
    .d     (acknowledge_level),
    .q     (acknowledge_sync)
  );

  // HANDSHAKE
  // A reset waits for the acknowledge to fall, so a transfer that the core already took
  // completes there before the held request can change.
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      state <= WAIT_DROP;
      request_level <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= 1'b0;
      case (state)
        IDLE: begin
          if (req_in) begin
            request_level <= 1'b1;
            state <= WAIT_ACK;
          end
        end
        WAIT_ACK: begin
          if (acknowledge_sync) begin
            request_level <= 1'b0;
            reg_ack <= 1'b1;
            state <= WAIT_DROP;
          end
        end
        default: begin
          if (!acknowledge_sync) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // HELD REQUEST
  // Address and data stay unreset and change only while no transfer is open.
  always_ff @(posedge reg_clk) begin
    if (state == IDLE && req_in) begin
      hold_we <= we_in;
      hold_addr <= addr_in;
      hold_wdata <= wdata_in;
    end
  end

  // READ DATA
  // The core data is stable while the acknowledge level is high.
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      reg_rdata <= 32'd0;
    end else if (state == WAIT_ACK && acknowledge_sync) begin
      reg_rdata <= core_rdata;
    end
  end

endmodule

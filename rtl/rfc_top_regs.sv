// Core side of the register crossing and the configuration and status registers.
module rfc_top_regs (
  input  logic             clk,
  input  logic             rst_n,

  // CROSSING
  input  logic             request_level,
  input  logic             hold_we,
  input  logic [9:0]       hold_addr,
  input  logic [31:0]      hold_wdata,
  output logic             acknowledge_level,
  output logic [31:0]      core_rdata,

  // POWER CONTROL
  output logic             ctrl_write,
  output logic [1:0]       ctrl_wdata,        // {slice_reset, iso}
  input  logic             iso,
  input  logic             slice_reset,
  input  logic             slices_on,

  // FRAME SETS
  output logic             frame_write,
  output logic [1:0]       frame_set,
  output logic [2:0]       frame_field,
  output logic [31:0]      frame_wdata,
  input  logic [31:0]      frame_rdata,
  input  logic [1:0]       frame_start,       // by context
  input  logic [1:0]       frame_start_parity,
  output logic [3:0]       armed,             // by {ctx, parity}

  // STATUS SOURCES
  input  logic [7:0]       slice_idle,
  input  logic [7:0]       slice_err,
  input  logic [1:0]       frame_wait,
  input  logic [1:0][3:0]  frame_number,
  input  logic             axi_error,
  input  logic             axi_error_ctx,
  input  logic             axi_error_parity,
  input  logic [1:0][3:0]  bitmap_frame,     // newest frame, as the status port sees it
  input  logic [7:0]       axi_error_x,
  input  logic [7:0]       axi_error_y,

  // CONFIGURATION
  output logic [4:0]       share0,
  output logic [3:0]       awcache,
  output logic [2:0]       awprot,
  output logic [3:0]       awqos
);

  localparam logic [31:0] ID_VALUE = 32'h5246_4301;
  localparam logic [9:0]  ID            = 10'h000;
  localparam logic [9:0]  CTRL          = 10'h001;
  localparam logic [9:0]  STATUS        = 10'h002;
  localparam logic [9:0]  SHARE         = 10'h003;
  localparam logic [9:0]  ARM           = 10'h004;
  localparam logic [9:0]  AXI_ATTR      = 10'h005;
  localparam logic [9:0]  ERR_COUNT     = 10'h006;
  localparam logic [9:0]  AXI_ERR_COUNT = 10'h007;
  localparam logic [9:0]  AXI_ERR_TILE  = 10'h008;

  // SATURATING COUNT
  // The upper bits take their increment from the register alone, and the small addend
  // only picks it through the carry of the low four bits. A cleared count cannot carry.
  function automatic logic [31:0] count_up(input logic [31:0] count, input logic clear, input logic [3:0] addend);
    logic [4:0]  low;
    logic [27:0] upper;
    logic        carry;
    low = {1'b0, clear ? 4'd0 : count[3:0]} + {1'b0, addend};
    carry = low[4];
    upper = clear ? 28'd0 : (carry ? count[31:4] + 28'd1 : count[31:4]);
    if (!clear && carry && (&count[31:4])) begin
      count_up = 32'hFFFF_FFFF;
    end else begin
      count_up = {upper, low[3:0]};
    end
  endfunction

  // ACCESS SEQUENCE
  // The held address and data are stable from the request edge on, so they are sampled
  // once the synchronised request is seen. The access is done on the next edge, and the
  // acknowledge rises with it.
  logic        request_sync;
  logic        start;
  logic        access;
  logic        access_we;
  logic [9:0]  access_addr;
  logic [31:0] access_wdata;

  rfc_sync #(
    .RESET_VALUE(1'b0)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request_level),
    .q     (request_sync)
  );

  assign start = request_sync && !acknowledge_level && !access;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access <= 1'b0;
      acknowledge_level <= 1'b0;
    end else begin
      access <= start;
      if (access) begin
        acknowledge_level <= 1'b1;
      end else if (!request_sync) begin
        acknowledge_level <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      access_we <= hold_we;
      access_addr <= hold_addr;
      access_wdata <= hold_wdata;
    end
  end

  // DECODE
  logic frame_region;
  logic write;

  assign write = access && access_we;
  assign frame_region = access_addr[9:6] == 4'b0001 && !access_addr[5];

  assign ctrl_write = write && access_addr == CTRL;
  assign ctrl_wdata = access_wdata[1:0];
  assign frame_write = write && frame_region;
  assign frame_set = access_addr[4:3];
  assign frame_field = access_addr[2:0];
  assign frame_wdata = access_wdata;

  // SHARE AND ATTRIBUTES
  logic [4:0]  share;
  logic [10:0] attributes;             // {awqos, awprot, awcache}

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      share <= 5'd10;
      attributes <= 11'h003;
      share0 <= 5'd10;
    end else begin
      if (write && access_addr == SHARE) begin
        share <= access_wdata[4:0];
      end
      if (write && access_addr == AXI_ATTR) begin
        attributes <= {access_wdata[11:8], access_wdata[6:0]};
      end
      share0 <= (share > 5'd20) ? 5'd20 : share;
    end
  end

  assign awcache = attributes[3:0];
  assign awprot = attributes[6:4];
  assign awqos = attributes[10:7];

  // ARM
  // A frame start clears its bit, and wins over a software set on the same edge.
  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (!rst_n) begin
        armed[s] <= 1'b0;
      end else if (frame_start[s / 2] && frame_start_parity[s / 2] == 1'(s % 2)) begin
        armed[s] <= 1'b0;
      end else if (write && access_addr == ARM && access_wdata[s]) begin
        armed[s] <= 1'b1;
      end
    end
  end

  // SLICE ERROR COUNT
  logic [7:0]  err_pulse;
  logic [3:0]  err_sum;
  logic [31:0] err_count;
  logic [3:0]  err_pulses;

  always_comb begin
    err_pulses = 4'd0;
    for (int k = 0; k < 8; k++) begin
      err_pulses = err_pulses + 4'(err_pulse[k]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_pulse <= 8'd0;
      err_sum <= 4'd0;
    end else begin
      err_pulse <= slice_err;
      err_sum <= err_pulses;
    end
  end

  // The clear acts one edge after the write, which the crossing cannot observe. It drops
  // the count before it, and pulses already in the adder are still counted.
  logic err_clear;
  logic axi_err_clear;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_clear <= 1'b0;
      axi_err_clear <= 1'b0;
    end else begin
      err_clear <= write && access_addr == ERR_COUNT;
      axi_err_clear <= write && access_addr == AXI_ERR_COUNT;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_count <= 32'd0;
    end else begin
      err_count <= count_up(err_count, err_clear, err_sum);
    end
  end

  // AXI ERROR COUNT AND TILE
  logic [31:0] axi_err_count;
  logic [21:0] axi_err_tile;         // {valid, ctx, frame, y, x}
  logic [3:0]  newest;
  logic [3:0]  error_frame;

  // A tile of the other parity than the newest frame belongs to the frame before it.
  assign newest = bitmap_frame[axi_error_ctx];
  assign error_frame = newest - 4'(axi_error_parity != newest[0]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_err_count <= 32'd0;
      axi_err_tile <= 22'd0;
    end else begin
      axi_err_count <= count_up(axi_err_count, axi_err_clear, 4'(axi_error));
      if (axi_error) begin
        axi_err_tile <= {1'b1, axi_error_ctx, error_frame, axi_error_y, axi_error_x};
      end
    end
  end

  // STATUS
  logic [7:0] idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle <= 8'd0;
    end else begin
      idle <= slice_idle;
    end
  end

  // READ
  logic [31:0] read_data;

  always_comb begin
    read_data = 32'd0;
    if (frame_region) begin
      read_data = frame_rdata;
    end else begin
      case (access_addr)
        ID:            read_data = ID_VALUE;
        CTRL:          read_data = {30'd0, slice_reset, iso};
        STATUS:        read_data = {13'd0, frame_number[1], frame_number[0], frame_wait, slices_on, idle};
        SHARE:         read_data = {27'd0, share};
        ARM:           read_data = {28'd0, armed};
        AXI_ATTR:      read_data = {20'd0, attributes[10:7], 1'b0, attributes[6:0]};
        ERR_COUNT:     read_data = err_count;
        AXI_ERR_COUNT: read_data = axi_err_count;
        AXI_ERR_TILE:  read_data = {axi_err_tile[21], 10'd0, axi_err_tile[20:0]};
        default:       read_data = 32'd0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (access) begin
      core_rdata <= read_data;
    end
  end

endmodule

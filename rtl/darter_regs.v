// Fabric register file with shadows of the core status.
module darter_regs #(
  parameter RANGE_LOG2 = 7
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        write,
  input  wire [3:0]  index,
  input  wire [15:0] wdata,
  output reg  [31:0] rdata,
  input  wire        core_rst_in_fab_n,
  input  wire [3:0]  core_events,          // bits 0 to 3: DONE, OVERRUN, DROP, OVERFLOW
  input  wire [2:0]  core_state,
  input  wire [15:0] core_snap_count,
  input  wire [15:0] core_overrun_count,
  input  wire [15:0] core_drop_count,
  input  wire [31:0] core_last_result,
  output reg         enable,
  output reg  [1:0]  train_log2,
  output reg  [1:0]  guard,
  output reg  [7:0]  alpha,
  output reg  [10:0] det_cap,
  output reg         irq
);

  localparam [3:0] INDEX_ID = 4'd0;
  localparam [3:0] INDEX_CTRL = 4'd1;
  localparam [3:0] INDEX_STATUS = 4'd2;
  localparam [3:0] INDEX_CFAR_CFG = 4'd3;
  localparam [3:0] INDEX_DET_CAP = 4'd4;
  localparam [3:0] INDEX_IRQ_STATUS = 4'd5;
  localparam [3:0] INDEX_IRQ_ENABLE = 4'd6;
  localparam [3:0] INDEX_SNAP_COUNT = 4'd7;
  localparam [3:0] INDEX_OVERRUN_COUNT = 4'd8;
  localparam [3:0] INDEX_DROP_COUNT = 4'd9;
  localparam [3:0] INDEX_LAST_RESULT = 4'd10;

  // The short-range part reads "DRSS" where the 128-bin part reads "DRSP".
  localparam [31:0] ID_VALUE = (RANGE_LOG2 == 7) ? 32'h44525350 : 32'h44525353;

  reg [4:0]  irq_status;
  reg [4:0]  irq_enable;
  reg [2:0]  state_shadow;
  reg [15:0] snap_count_shadow;
  reg [15:0] overrun_count_shadow;
  reg [15:0] drop_count_shadow;
  reg [31:0] last_result_shadow;

  wire [4:0] irq_clear;
  wire [4:0] irq_set;

  // RW1C clear mask; an event in the same cycle keeps its bit set
  assign irq_clear = (write && index == INDEX_IRQ_STATUS) ? wdata[4:0] : 5'd0;

  // CAPPED comes with DONE when the trailer counts dropped detections. The core takes the trailer into
  // LAST_RESULT at the edge that raises the DONE event, so it is read there.
  assign irq_set = {core_events[0] & (core_last_result[26:14] != 13'd0), core_events};

  // WRITABLE REGISTERS
  always @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b0;
      train_log2 <= 2'd2;
      guard <= 2'd1;
      alpha <= 8'h40;
      det_cap <= 11'd1024;
      irq_status <= 5'd0;
      irq_enable <= 5'd0;
      irq <= 1'b0;
    end else begin
      if (write && index == INDEX_CTRL) begin
        enable <= wdata[0];
      end
      if (write && index == INDEX_CFAR_CFG) begin
        train_log2 <= wdata[1:0];
        guard <= wdata[5:4];
        alpha <= wdata[15:8];
      end
      if (write && index == INDEX_DET_CAP) begin
        det_cap <= wdata[10:0];
      end
      if (write && index == INDEX_IRQ_ENABLE) begin
        irq_enable <= wdata[4:0];
      end
      irq_status <= (irq_status & ~irq_clear) | irq_set;
      irq <= |(irq_status & irq_enable);
    end
  end

  // CORE SHADOWS
  // Copied every cycle, so AHB read data always starts at a fabric register.
  always @(posedge clk) begin
    if (!rst_n) begin
      state_shadow <= 3'd0;
      snap_count_shadow <= 16'd0;
      overrun_count_shadow <= 16'd0;
      drop_count_shadow <= 16'd0;
      last_result_shadow <= 32'd0;
    end else begin
      state_shadow <= core_state;
      snap_count_shadow <= core_snap_count;
      overrun_count_shadow <= core_overrun_count;
      drop_count_shadow <= core_drop_count;
      last_result_shadow <= core_last_result;
    end
  end

  // READ MUX
  always @(*) begin
    case (index)
      INDEX_ID: rdata = ID_VALUE;
      INDEX_CTRL: rdata = {31'd0, enable};
      INDEX_STATUS: rdata = {23'd0, ~core_rst_in_fab_n, 5'd0, state_shadow};
      INDEX_CFAR_CFG: rdata = {16'd0, alpha, 2'd0, guard, 2'd0, train_log2};
      INDEX_DET_CAP: rdata = {21'd0, det_cap};
      INDEX_IRQ_STATUS: rdata = {27'd0, irq_status};
      INDEX_IRQ_ENABLE: rdata = {27'd0, irq_enable};
      INDEX_SNAP_COUNT: rdata = {16'd0, snap_count_shadow};
      INDEX_OVERRUN_COUNT: rdata = {16'd0, overrun_count_shadow};
      INDEX_DROP_COUNT: rdata = {16'd0, drop_count_shadow};
      INDEX_LAST_RESULT: rdata = last_result_shadow;
      default: rdata = 32'd0;
    endcase
  end

endmodule

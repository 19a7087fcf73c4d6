// Shared FFT engine: parallel butterflies, the stage shift and the block exponent.
module darter_engine #(
  parameter NUM_BFLY = 2,
  parameter RANGE_LOG2 = 7
) (
  input  wire                   clk,
  input  wire                   rst_n,

  input  wire                   stage_start,
  input  wire [3:0]             stage_num,
  input  wire [1:0]             stage_shift,
  output reg  [4:0]             exponent,

  input  wire [NUM_BFLY-1:0]    rd_valid,
  input  wire [NUM_BFLY*32-1:0] rd_a,
  input  wire [NUM_BFLY*32-1:0] rd_b,
  input  wire [NUM_BFLY*6-1:0]  rd_tw,

  output wire [NUM_BFLY-1:0]    wr_valid,
  output wire [NUM_BFLY*32-1:0] wr_p,
  output wire [NUM_BFLY*32-1:0] wr_q
);

  // The power is written in the last elevation stage, after the range stages and three azimuth stages.
  localparam [3:0] LAST_STAGE = RANGE_LOG2 + 4;

  // STAGE SETTINGS

  // The exponent restarts at stage 0, so the engine clock need not run when acquisition starts.
  reg [1:0] shift;
  reg       magnitude;

  always @(posedge clk) begin
    if (!rst_n) begin
      shift <= 2'd0;
      magnitude <= 1'b0;
      exponent <= 5'd0;
    end else if (stage_start) begin
      shift <= stage_shift;
      magnitude <= stage_num == LAST_STAGE;
      if (stage_num == 4'd0) begin
        exponent <= {3'd0, stage_shift};
      end else begin
        exponent <= exponent + {3'd0, stage_shift};
      end
    end
  end

  // BUTTERFLIES

  genvar index;
  generate
    for (index = 0; index < NUM_BFLY; index = index + 1) begin : gen_bfly
      darter_bfly u_bfly (
        .clk           (clk),
        .rst_n         (rst_n),
        .twiddle_index (rd_tw[6*index +: 6]),
        .in_valid      (rd_valid[index]),
        .in_a          (rd_a[32*index +: 32]),
        .in_b          (rd_b[32*index +: 32]),
        .shift         (shift),
        .magnitude     (magnitude),
        .out_valid     (wr_valid[index]),
        .out_p         (wr_p[32*index +: 32]),
        .out_q         (wr_q[32*index +: 32])
      );
    end
  endgenerate

endmodule

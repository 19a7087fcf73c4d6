// One CFAR lane: sliding window of powers along range, threshold test and magnitude float.
module darter_cfar_lane (
  input             clk,
  input      [1:0]  train_log2,
  input      [1:0]  guard,
  input      [7:0]  alpha,

  // POWER STREAM
  input             shift,           // power holds the next range cell
  input             first,           // first cell of a round
  input             mask_upper,       // a power of this round leaves the upper training cells
  input             mask_enter,      // a power of this round enters the lower training cells
  input             mask_leave,      // a power of this round leaves the lower training cells
  input      [31:0] power,

  // RESULT, four edges after the shift
  output reg        detect,
  output reg [15:0] magnitude
);

  // CONFIGURATION
  // The settings hold for the whole pass, and the clock runs for several edges before the first
  // shift, so local copies are refreshed every edge and feed the wide selects from nearby flops.
  reg       insert_one;            // N = 1
  reg       insert_two;            // N = 2
  reg       insert_four;           // N = 4
  reg       guard_zero;
  reg       guard_one;
  reg       guard_two;
  reg [1:0] shift_log2;
  reg [7:0] factor;

  always @(posedge clk) begin
    insert_one <= train_log2 == 2'd0;
    insert_two <= train_log2 == 2'd1;
    insert_four <= train_log2 == 2'd2;
    guard_zero <= guard == 2'd0;
    guard_one <= guard == 2'd1;
    guard_two <= guard == 2'd2;
    shift_log2 <= train_log2;
    factor <= alpha;
  end

  // DELAY LINE
  // The window is a chain of segments: upper training cells, upper guard cells, the cell
  // under test, lower guard cells and lower training cells. Each segment has a fixed output
  // and takes its input at the position that gives the configured length, so no wide tap mux
  // is needed. A guard length of zero bypasses the guard segment.
  reg  [255:0] upper_cells;
  reg  [95:0]  upper_guard;
  reg  [31:0]  under_test;
  reg  [95:0]  lower_guard;
  reg  [255:0] lower_cells;
  wire [31:0]  upper_out;
  wire [31:0]  guard_out;
  wire [31:0]  lower_in;
  wire [31:0]  lower_out;

  assign upper_out = upper_cells[31:0];
  assign guard_out = guard_zero ? upper_out : upper_guard[31:0];
  assign lower_in = guard_zero ? under_test : lower_guard[31:0];
  assign lower_out = lower_cells[31:0];

  always @(posedge clk) begin
    if (shift) begin
      upper_cells[31:0] <= insert_one ? power : upper_cells[63:32];
      upper_cells[63:32] <= insert_two ? power : upper_cells[95:64];
      upper_cells[95:64] <= upper_cells[127:96];
      upper_cells[127:96] <= insert_four ? power : upper_cells[159:128];
      upper_cells[223:128] <= upper_cells[255:160];
      upper_cells[255:224] <= power;

      upper_guard[31:0] <= guard_one ? upper_out : upper_guard[63:32];
      upper_guard[63:32] <= guard_two ? upper_out : upper_guard[95:64];
      upper_guard[95:64] <= upper_out;

      under_test <= guard_out;

      lower_guard[31:0] <= guard_one ? under_test : lower_guard[63:32];
      lower_guard[63:32] <= guard_two ? under_test : lower_guard[95:64];
      lower_guard[95:64] <= under_test;

      lower_cells[31:0] <= insert_one ? lower_in : lower_cells[63:32];
      lower_cells[63:32] <= insert_two ? lower_in : lower_cells[95:64];
      lower_cells[95:64] <= lower_cells[127:96];
      lower_cells[127:96] <= insert_four ? lower_in : lower_cells[159:128];
      lower_cells[223:128] <= lower_cells[255:160];
      lower_cells[255:224] <= lower_in;
    end
  end

  // RUNNING SUMS
  // Cells left over from the previous round are masked out until powers of this round reach them.
  // Each update is one carry-save step and one adder, subtracting by inversion and a carry in.
  reg  [34:0] upper_sum;
  reg  [34:0] lower_sum;
  wire [34:0] upper_base;
  wire [34:0] upper_add;
  wire [34:0] upper_drop_n;
  wire [34:0] upper_save_sum;
  wire [33:0] upper_save_carry;
  wire [34:0] lower_base;
  wire [34:0] lower_add;
  wire [34:0] lower_drop_n;
  wire [34:0] lower_save_sum;
  wire [33:0] lower_save_carry;

  assign upper_base = first ? 35'd0 : upper_sum;
  assign upper_add = {3'd0, power};
  assign upper_drop_n = ~(mask_upper ? {3'd0, upper_out} : 35'd0);
  assign upper_save_sum = upper_base ^ upper_add ^ upper_drop_n;
  assign upper_save_carry = (upper_base[33:0] & upper_add[33:0]) | (upper_base[33:0] & upper_drop_n[33:0]) | (upper_add[33:0] & upper_drop_n[33:0]);

  assign lower_base = first ? 35'd0 : lower_sum;
  assign lower_add = mask_enter ? {3'd0, lower_in} : 35'd0;
  assign lower_drop_n = ~(mask_leave ? {3'd0, lower_out} : 35'd0);
  assign lower_save_sum = lower_base ^ lower_add ^ lower_drop_n;
  assign lower_save_carry = (lower_base[33:0] & lower_add[33:0]) | (lower_base[33:0] & lower_drop_n[33:0]) | (lower_add[33:0] & lower_drop_n[33:0]);

  always @(posedge clk) begin
    if (shift) begin
      upper_sum <= upper_save_sum + {upper_save_carry, 1'b1};
      lower_sum <= lower_save_sum + {lower_save_carry, 1'b1};
    end
  end

  // TRAINING SUM
  reg [35:0] total;
  reg [31:0] test_power;

  always @(posedge clk) begin
    total <= {1'b0, upper_sum} + {1'b0, lower_sum};
    test_power <= under_test;
  end

  // THRESHOLD PRODUCT
  // ALPHA * S is taken as two 4-bit partial products to fit the cycle.
  reg [39:0] product_low;
  reg [39:0] product_high;
  reg [31:0] compare_power;

  always @(posedge clk) begin
    product_low <= total * factor[3:0];
    product_high <= total * factor[7:4];
    compare_power <= test_power;
  end

  // COMPARISON
  // P << (TRAIN_LOG2 + 5) > low + (high << 4) holds exactly when scaled - low - (high << 4) - 1
  // is not negative. The two subtractions are one carry-save step, so the test is a single
  // carry chain.
  wire [45:0] scaled_power;
  wire [45:0] low_n;
  wire [45:0] high_n;
  wire [45:0] test_save_sum;
  wire [44:0] test_save_carry;
  wire [45:0] difference;

  assign scaled_power = {14'd0, compare_power} << ({2'd0, shift_log2} + 4'd5);
  assign low_n = ~{6'd0, product_low};
  assign high_n = ~{2'd0, product_high, 4'd0};
  assign test_save_sum = scaled_power ^ low_n ^ high_n;
  assign test_save_carry = (scaled_power[44:0] & low_n[44:0]) | (scaled_power[44:0] & high_n[44:0]) | (low_n[44:0] & high_n[44:0]);
  assign difference = test_save_sum + {test_save_carry, 1'b1};

  // MAGNITUDE FLOAT
  // Normalize in shifts of 16, 8, 4, 2 and 1 bits. Each step keeps only the bits that can still
  // reach the 11-bit mantissa below the top set bit.
  wire        zero16;
  wire        zero8;
  wire        zero4;
  wire        zero2;
  wire        zero1;
  wire [26:0] normal16;
  wire [18:0] normal8;
  wire [14:0] normal4;
  wire [12:0] normal2;
  wire [10:0] mantissa;
  wire [4:0]  top_bit;

  assign zero16 = ~|compare_power[31:16];
  assign normal16 = zero16 ? {compare_power[15:0], 11'd0} : compare_power[31:5];
  assign zero8 = ~|normal16[26:19];
  assign normal8 = zero8 ? normal16[18:0] : normal16[26:8];
  assign zero4 = ~|normal8[18:15];
  assign normal4 = zero4 ? normal8[14:0] : normal8[18:4];
  assign zero2 = ~|normal4[14:13];
  assign normal2 = zero2 ? normal4[12:0] : normal4[14:2];
  assign zero1 = ~normal2[12];
  assign mantissa = zero1 ? normal2[10:0] : normal2[11:1];
  assign top_bit = ~{zero16, zero8, zero4, zero2, zero1};

  always @(posedge clk) begin
    detect <= $signed(difference) >= 46'sd0;
    magnitude <= {top_bit, mantissa};
  end

endmodule

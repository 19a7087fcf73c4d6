// Radix-2 decimation-in-time butterfly with block scaling and an optional squared magnitude.
module darter_bfly (
  input  wire        clk,
  input  wire        rst_n,

  input  wire [5:0]  twiddle_index, // one cycle ahead of the operands
  input  wire        in_valid,
  input  wire [31:0] in_a,          // {Q, I} of the p cell
  input  wire [31:0] in_b,          // {Q, I} of the q cell
  input  wire [1:0]  shift,
  input  wire        magnitude,

  output wire        out_valid,
  output wire [31:0] out_p,
  output wire [31:0] out_q
);

  // VALID PIPELINE

  reg product_valid;
  reg twiddled_valid;
  reg scaled_valid;
  reg square_valid;

  always @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      twiddled_valid <= 1'b0;
      scaled_valid <= 1'b0;
      square_valid <= 1'b0;
    end else begin
      product_valid <= in_valid;
      twiddled_valid <= product_valid;
      scaled_valid <= twiddled_valid;
      square_valid <= scaled_valid;
    end
  end

  // TWIDDLE LOOKUP

  wire [31:0] rom_weight;

  darter_twiddle_rom u_twiddle_rom (
    .index  (twiddle_index),
    .weight (rom_weight)
  );

  reg [31:0] weight;

  always @(posedge clk) begin
    weight <= rom_weight;
  end

  // PARTIAL PRODUCTS

  // Each 16x16 product is split at bit 8 of the twiddle, so that the halves are formed in
  // this cycle and added in the next. Operands are sign-extended to the product width.
  wire signed [23:0] b_real    = {{8{in_b[15]}}, in_b[15:0]};
  wire signed [23:0] b_imag    = {{8{in_b[31]}}, in_b[31:16]};
  wire signed [23:0] real_high = {{16{weight[15]}}, weight[15:8]};
  wire signed [23:0] real_low  = {16'd0, weight[7:0]};
  wire signed [23:0] imag_high = {{16{weight[31]}}, weight[31:24]};
  wire signed [23:0] imag_low  = {16'd0, weight[23:16]};

  reg signed [23:0] br_wr_high;
  reg signed [23:0] br_wr_low;
  reg signed [23:0] bi_wi_high;
  reg signed [23:0] bi_wi_low;
  reg signed [23:0] br_wi_high;
  reg signed [23:0] br_wi_low;
  reg signed [23:0] bi_wr_high;
  reg signed [23:0] bi_wr_low;
  reg        [31:0] a_product;

  always @(posedge clk) begin
    br_wr_high <= b_real * real_high;
    br_wr_low <= b_real * real_low;
    bi_wi_high <= b_imag * imag_high;
    bi_wi_low <= b_imag * imag_low;
    br_wi_high <= b_real * imag_high;
    br_wi_low <= b_real * imag_low;
    bi_wr_high <= b_imag * real_high;
    bi_wr_low <= b_imag * real_low;
    a_product <= in_a;
  end

  // TWIDDLE PRODUCT

  wire [33:0] br_wr = {{2{br_wr_high[23]}}, br_wr_high, 8'd0} + {{10{br_wr_low[23]}}, br_wr_low};
  wire [33:0] bi_wi = {{2{bi_wi_high[23]}}, bi_wi_high, 8'd0} + {{10{bi_wi_low[23]}}, bi_wi_low};
  wire [33:0] br_wi = {{2{br_wi_high[23]}}, br_wi_high, 8'd0} + {{10{br_wi_low[23]}}, br_wi_low};
  wire [33:0] bi_wr = {{2{bi_wr_high[23]}}, bi_wr_high, 8'd0} + {{10{bi_wr_low[23]}}, bi_wr_low};

  wire [33:0] t_real_sum = br_wr - bi_wi + 34'd16384;
  wire [33:0] t_imag_sum = br_wi + bi_wr + 34'd16384;

  // The rounding bias of the stage shift is added to a here, where a only waits, so that the
  // next cycle has a plain two-operand sum. Sums stay within 18 bits, since |a| <= 32768 and
  // |t| <= 46341.
  wire [17:0] bias        = (shift == 2'd0) ? 18'd0 : (shift == 2'd1) ? 18'd1 : 18'd2;
  wire [17:0] a_real_wide = {{2{a_product[15]}}, a_product[15:0]};
  wire [17:0] a_imag_wide = {{2{a_product[31]}}, a_product[31:16]};

  reg [17:0] t_real;
  reg [17:0] t_imag;
  reg [17:0] a_real_biased;
  reg [17:0] a_imag_biased;

  always @(posedge clk) begin
    t_real <= t_real_sum[32:15];
    t_imag <= t_imag_sum[32:15];
    a_real_biased <= a_real_wide + bias;
    a_imag_biased <= a_imag_wide + bias;
  end

  // ADD, SUBTRACT AND SCALE

  wire [17:0] sum_real        = a_real_biased + t_real;
  wire [17:0] sum_imag        = a_imag_biased + t_imag;
  wire [17:0] difference_real = a_real_biased - t_real;
  wire [17:0] difference_imag = a_imag_biased - t_imag;

  function automatic [15:0] scaled;
    input [17:0] value;
    input [1:0]  amount;
    begin
      case (amount)
        2'd0:    scaled = value[15:0];
        2'd1:    scaled = value[16:1];
        default: scaled = value[17:2];
      endcase
    end
  endfunction

  reg [31:0] scaled_p;
  reg [31:0] scaled_q;

  always @(posedge clk) begin
    scaled_p <= {scaled(sum_imag, shift), scaled(sum_real, shift)};
    scaled_q <= {scaled(difference_imag, shift), scaled(difference_real, shift)};
  end

  // SQUARED MAGNITUDE

  // x * x = (h * 256 + l)^2 with h = x[15:8] signed and l = x[7:0] unsigned, so the power
  // I * I + Q * Q is the sum of the squared high parts << 16, the cross products << 9 and
  // the squared low parts. The squarer sees zeros outside the magnitude stage, so that its
  // products and the power sums stay still while the other stages run.
  wire [31:0] square_p = scaled_p & {32{magnitude}};
  wire [31:0] square_q = scaled_q & {32{magnitude}};

  wire signed [17:0] p_real_high = {{10{square_p[15]}}, square_p[15:8]};
  wire signed [17:0] p_imag_high = {{10{square_p[31]}}, square_p[31:24]};
  wire signed [17:0] q_real_high = {{10{square_q[15]}}, square_q[15:8]};
  wire signed [17:0] q_imag_high = {{10{square_q[31]}}, square_q[31:24]};
  wire signed [17:0] p_real_low  = {10'd0, square_p[7:0]};
  wire signed [17:0] p_imag_low  = {10'd0, square_p[23:16]};
  wire signed [17:0] q_real_low  = {10'd0, square_q[7:0]};
  wire signed [17:0] q_imag_low  = {10'd0, square_q[23:16]};

  reg signed [17:0] p_high_square;
  reg signed [17:0] p_cross;
  reg signed [17:0] p_low_square;
  reg signed [17:0] q_high_square;
  reg signed [17:0] q_cross;
  reg signed [17:0] q_low_square;
  reg        [31:0] held_p;
  reg        [31:0] held_q;

  always @(posedge clk) begin
    p_high_square <= p_real_high * p_real_high + p_imag_high * p_imag_high;
    p_cross <= p_real_high * p_real_low + p_imag_high * p_imag_low;
    p_low_square <= p_real_low * p_real_low + p_imag_low * p_imag_low;
    q_high_square <= q_real_high * q_real_high + q_imag_high * q_imag_high;
    q_cross <= q_real_high * q_real_low + q_imag_high * q_imag_low;
    q_low_square <= q_real_low * q_real_low + q_imag_low * q_imag_low;
    held_p <= scaled_p;
    held_q <= scaled_q;
  end

  // The high squares sum to at most 32768 and the low squares to at most 130050, so both
  // are taken as unsigned; the cross products are signed.
  wire [31:0] power_p = {p_high_square[15:0], 16'd0} + {{5{p_cross[17]}}, p_cross, 9'd0} + {14'd0, p_low_square};
  wire [31:0] power_q = {q_high_square[15:0], 16'd0} + {{5{q_cross[17]}}, q_cross, 9'd0} + {14'd0, q_low_square};

  // Bits below the rounding point, and the high square bits that stay zero.
  wire unused_bits = ^{t_real_sum[33], t_real_sum[14:0], t_imag_sum[33], t_imag_sum[14:0],
                       p_high_square[17:16], q_high_square[17:16]};

  // RESULTS

  // The results leave unregistered, since the crossbar's bank registers take them at the end
  // of this cycle.
  assign out_valid = square_valid;
  assign out_p = magnitude ? power_p : held_p;
  assign out_q = magnitude ? power_q : held_q;

endmodule

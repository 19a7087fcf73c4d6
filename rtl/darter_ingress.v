// ADC ingress: clock crossing, snapshot framing, window multiply and cube write requests.
module darter_ingress #(
  parameter RANGE_LOG2 = 7
) (
  // ADC SIDE
  input         clk_adc,
  input         clk_adc_write,     // gated, for the FIFO write side
  input         fifo_adc_block_n,
  input         fifo_adc_clear_n,
  input         adc_valid,
  input         adc_first,
  input  [47:0] adc_data,          // {q1, i1, q0, i0}

  // CORE SIDE
  input         clk_core,
  input         clk_ingress,       // gated, for the pipeline
  output        ingress_clk_en,
  input         rst_n,
  input         fifo_core_rst_n,
  input  [2:0]  state,             // sequencer state
  output        ev_first_armed,
  output        ev_restart,
  output reg    ev_last_beat,
  output        ev_overrun,
  output        ev_overflow,
  output        ev_fifo_reset,
  output        ing_busy,

  // CUBE WRITE REQUEST
  output        ing_wr_valid,
  output [RANGE_LOG2+4:0] ing_wr_cell0,
  output [RANGE_LOG2+4:0] ing_wr_cell1,
  input         ing_wr_ready,
  output        ing_next_valid,    // the request of the next cycle
  output [RANGE_LOG2+4:0] ing_next_cell0,
  output [31:0] ing_next_data0,
  output [RANGE_LOG2+4:0] ing_next_cell1,
  output [31:0] ing_next_data1
);

  localparam STATE_IDLE = 3'd0;
  localparam STATE_ARMED = 3'd1;
  localparam STATE_ACQUIRE = 3'd2;

  // A snapshot is four chirps of eight receivers, two receivers a beat.
  localparam BEAT_BITS = RANGE_LOG2 + 4;
  localparam CELL_BITS = RANGE_LOG2 + 5;

  // The short-range part also counts each beat that it discards during processing, so that an
  // AFE still sending 128 samples a chirp shows as overruns.
  localparam COUNT_DISCARDS = RANGE_LOG2 < 7;

  // CONTROL RESET
  // A reset of the queue alone also empties the pipeline and clears the beat count.
  wire pipe_rst_n;

  assign pipe_rst_n = rst_n & fifo_core_rst_n;

  // CLOCK CROSSING
  wire        advance;             // every stage before the request register moves
  wire        fifo_valid;
  wire [48:0] fifo_word;
  wire        overflow_synced;

  darter_async_fifo #(
    .WIDTH(49)
  ) u_fifo (
    .clk_write(clk_adc),
    .clk_write_gated(clk_adc_write),
    .write_block_n(fifo_adc_block_n),
    .write_clear_n(fifo_adc_clear_n),
    .write_valid(adc_valid),
    .write_data({adc_first, adc_data}),
    .clk_read(clk_core),
    .read_rst_n(fifo_core_rst_n),
    .read_pop(advance & rst_n),
    .read_valid(fifo_valid),
    .read_data(fifo_word),
    .read_overflow(overflow_synced)
  );

  // BEAT REGISTER
  reg        beat_valid;
  reg        beat_first;
  reg [47:0] beat_data;

  always @(posedge clk_ingress) begin
    if (!pipe_rst_n) begin
      beat_valid <= 1'b0;
    end else if (advance) begin
      beat_valid <= fifo_valid;
    end
  end

  // Queue words are taken only while the synchronized pointers show them written.
  always @(posedge clk_ingress) begin
    if (advance & fifo_valid) begin
      beat_first <= fifo_word[48];
      beat_data <= fifo_word[47:0];
    end
  end

  // FRAMING
  // The sequencer changes state at the edge that ends an event cycle, so the next beat already
  // sees the new state. A count of zero in ACQUIRE means the snapshot is complete.
  reg  [BEAT_BITS-1:0] beat_count;  // index of the next beat in ACQUIRE
  wire        in_armed;
  wire        in_acquire;
  wire        acquiring;
  wire        take;
  wire        consume;
  wire        discard_counts;
  wire [BEAT_BITS-1:0] beat_index;

  assign in_armed = state == STATE_ARMED;
  assign in_acquire = state == STATE_ACQUIRE;
  assign acquiring = in_acquire & (beat_count != {BEAT_BITS{1'b0}});
  assign take = beat_valid & (beat_first ? (in_armed | acquiring) : acquiring);
  assign consume = beat_valid & advance & pipe_rst_n;
  assign beat_index = beat_first ? {BEAT_BITS{1'b0}} : beat_count;
  assign discard_counts = COUNT_DISCARDS & (state != STATE_IDLE);

  assign ev_first_armed = consume & beat_first & in_armed;
  assign ev_restart = consume & beat_first & acquiring;
  assign ev_overrun = consume & (beat_first | discard_counts) & ~in_armed & ~acquiring;

  always @(posedge clk_ingress) begin
    if (!pipe_rst_n) begin
      beat_count <= {BEAT_BITS{1'b0}};
    end else if (consume & take) begin
      beat_count <= beat_index + 1'b1;
    end else if (!in_acquire) begin
      beat_count <= {BEAT_BITS{1'b0}};
    end
  end

  // WINDOW WEIGHT
  wire [RANGE_LOG2-1:0] sample;
  wire [RANGE_LOG2-2:0] weight_index;
  wire [15:0] weight;

  assign sample = beat_index[RANGE_LOG2+1:2];
  assign weight_index = sample[RANGE_LOG2-1] ? ~sample[RANGE_LOG2-2:0] : sample[RANGE_LOG2-2:0];

  generate
    if (RANGE_LOG2 == 7) begin : gen_window
      darter_window_rom u_window_rom (
        .index(weight_index),
        .weight(weight)
      );
    end else begin : gen_window_short
      darter_window_rom_short u_window_rom (
        .index(weight_index),
        .weight(weight)
      );
    end
  endgenerate

  // OPERAND REGISTER
  reg        operand_valid;
  reg [BEAT_BITS-1:0] operand_beat;
  reg [15:0] operand_weight;
  reg [47:0] operand_data;

  always @(posedge clk_ingress) begin
    if (!pipe_rst_n) begin
      operand_valid <= 1'b0;
    end else if (advance) begin
      operand_valid <= take;
    end
  end

  always @(posedge clk_ingress) begin
    if (advance) begin
      operand_beat <= beat_index;
      operand_weight <= weight;
      operand_data <= beat_data;
    end
  end

  // PARTIAL PRODUCTS
  // Each 12-bit sample is split into three 4-bit slices, so a cycle holds three 4 x 16 products
  // per sample. The low product carries the rounding constant of the final shift by 12.
  reg        partial_valid;
  reg [BEAT_BITS-1:0] partial_beat;
  reg [79:0] partial_low;          // four unsigned 20-bit products of sample bits 3:0
  reg [79:0] partial_middle;       // four unsigned 20-bit products of sample bits 7:4
  reg [79:0] partial_high;         // four signed 20-bit products of sample bits 11:8
  integer    part;

  always @(posedge clk_ingress) begin
    if (!pipe_rst_n) begin
      partial_valid <= 1'b0;
    end else if (ev_restart) begin
      partial_valid <= 1'b0;
    end else if (advance) begin
      partial_valid <= operand_valid;
    end
  end

  always @(posedge clk_ingress) begin
    if (advance) begin
      partial_beat <= operand_beat;
      for (part = 0; part < 4; part = part + 1) begin
        partial_low[20*part +: 20] <= operand_data[12*part +: 4] * operand_weight + 20'd2048;
        partial_middle[20*part +: 20] <= operand_data[12*part+4 +: 4] * operand_weight;
        partial_high[20*part +: 20] <= $signed(operand_data[12*part+8 +: 4]) * $signed({1'b0, operand_weight});
      end
    end
  end

  // PRODUCT SUM
  // y = (high * 256 + middle * 16 + low) >>> 12 = (high * 16 + middle + low[19:4]) >>> 8, so the
  // low four bits of the low product and the low eight bits of the sum never reach the result.
  reg  [95:0] product_sum;
  wire [63:0] product;
  wire        unused_low_bits;
  integer     sum_part;

  always @* begin
    for (sum_part = 0; sum_part < 4; sum_part = sum_part + 1) begin
      product_sum[24*sum_part +: 24] = {partial_high[20*sum_part +: 20], 4'd0} + {4'd0, partial_middle[20*sum_part +: 20]} + {8'd0, partial_low[20*sum_part+4 +: 16]};
    end
  end

  assign product = {product_sum[95:80], product_sum[71:56], product_sum[47:32], product_sum[23:8]};
  assign unused_low_bits = ^{product_sum[79:72], product_sum[55:48], product_sum[31:24], product_sum[7:0],
                             partial_low[63:60], partial_low[43:40], partial_low[23:20], partial_low[3:0]};

  // REQUEST REGISTER AND SPARE
  // The spare register takes a result while the window holds port 0, so every stage before it
  // stalls on a registered flag and the crossbar's ready never reaches the queue.
  reg        request_valid;
  reg [BEAT_BITS-1:0] request_beat;
  reg [63:0] request_samples;
  reg        held_valid;
  reg [BEAT_BITS-1:0] held_beat;
  reg [63:0] held_samples;
  wire       request_taken;

  wire       request_from_held;
  wire       request_from_partial;
  wire       request_valid_next;
  wire [BEAT_BITS-1:0] request_beat_next;
  wire [63:0] request_samples_next;

  assign advance = ~held_valid;
  assign request_taken = request_valid & ing_wr_ready;

  // The crossbar loads its bank write registers from the next request, one cycle ahead of the
  // write. With the pipeline clock stopped every valid flag is clear, so the next request is
  // the present one.
  assign request_from_held = held_valid & request_taken;
  assign request_from_partial = ~held_valid & (~request_valid | request_taken);
  assign request_valid_next = pipe_rst_n & ~ev_restart & (request_from_partial ? partial_valid : request_valid);
  assign request_beat_next = request_from_held ? held_beat : request_from_partial ? partial_beat : request_beat;
  assign request_samples_next = request_from_held ? held_samples : request_from_partial ? product : request_samples;

  always @(posedge clk_ingress) begin
    request_valid <= request_valid_next;
  end

  always @(posedge clk_ingress) begin
    if (!pipe_rst_n) begin
      held_valid <= 1'b0;
    end else if (ev_restart) begin
      held_valid <= 1'b0;
    end else if (held_valid) begin
      if (request_taken) begin
        held_valid <= 1'b0;
      end
    end else if (request_valid & ~request_taken) begin
      held_valid <= partial_valid;
    end
  end

  always @(posedge clk_ingress) begin
    request_beat <= request_beat_next;
    request_samples <= request_samples_next;
    if (!held_valid && request_valid && !request_taken) begin
      held_beat <= partial_beat;
      held_samples <= product;
    end
  end

  // CUBE CELLS
  // Chirp, receiver and sample indices go in bit-reversed, so the in-place transforms end in
  // natural order. The two receivers of a beat differ in bit 2 of the azimuth index.
  function automatic [CELL_BITS-1:0] cell_of;
    input [BEAT_BITS-1:0] beat;
    input                 receiver;
    integer               position;
    begin
      for (position = 0; position < RANGE_LOG2; position = position + 1) begin
        cell_of[position] = beat[RANGE_LOG2+1-position];
      end
      cell_of[RANGE_LOG2 +: 3] = {receiver, beat[0], beat[1]};
      cell_of[RANGE_LOG2+3 +: 2] = {beat[RANGE_LOG2+2], beat[RANGE_LOG2+3]};
    end
  endfunction

  assign ing_wr_valid = request_valid;
  assign ing_wr_cell0 = cell_of(request_beat, 1'b0);
  assign ing_wr_cell1 = cell_of(request_beat, 1'b1);

  assign ing_next_valid = request_valid_next;
  assign ing_next_cell0 = cell_of(request_beat_next, 1'b0);
  assign ing_next_cell1 = cell_of(request_beat_next, 1'b1);
  assign ing_next_data0 = request_samples_next[31:0];
  assign ing_next_data1 = request_samples_next[63:32];

  assign ing_busy = take | operand_valid | partial_valid | request_valid | held_valid;

  // CLOCK ENABLE
  // The gate passes the edge after the enable rises. A word shown by the
  // queue opens it in time for the beat register, and every register below
  // keeps its clock until its valid flag, the beat count and the last-beat
  // event are clear. Data registers with a clear valid flag keep old values.
  assign ingress_clk_en = fifo_valid | beat_valid | operand_valid | partial_valid | request_valid | held_valid |
                          ev_last_beat | (beat_count != {BEAT_BITS{1'b0}}) | ~pipe_rst_n;

  // EVENTS
  reg overflow_seen;
  reg fifo_run_last;               // fifo_core_rst_n one cycle ago

  always @(posedge clk_ingress) begin
    if (!pipe_rst_n) begin
      ev_last_beat <= 1'b0;
    end else begin
      ev_last_beat <= request_taken & (&request_beat);
    end
  end

  always @(posedge clk_core) begin
    if (!rst_n) begin
      overflow_seen <= 1'b0;
      fifo_run_last <= 1'b0;
    end else begin
      overflow_seen <= overflow_synced;
      fifo_run_last <= fifo_core_rst_n;
    end
  end

  assign ev_overflow = overflow_synced & ~overflow_seen & rst_n;
  assign ev_fifo_reset = fifo_run_last & ~fifo_core_rst_n;

  // CHECKS
  // Checks start at the first reset, since the state before it is arbitrary.
`ifndef SYNTHESIS
  reg checks_on = 1'b0;

  always @(posedge clk_ingress) begin
    if (!pipe_rst_n) begin
      checks_on <= 1'b1;
    end
  end

  always @(posedge clk_ingress) begin
    if (checks_on && pipe_rst_n) begin
      assert (!held_valid | request_valid);
    end
  end
`endif

endmodule

// CFAR pass: power cube reads, four range lanes, detection cap and the detection stream.
module darter_cfar #(
  parameter RANGE_LOG2 = 7
) (
  input              clk,
  input              rst_n,

  // PASS CONTROL
  input              start,
  input      [1:0]   train_log2,
  input      [1:0]   guard,
  input      [7:0]   alpha,
  input      [10:0]  cap,
  input      [4:0]   exponent,
  output reg         done,
  output     [31:0]  trailer,

  // CUBE READS
  output reg         cf_rd_valid,
  output reg [1:0]   cf_rd_t,
  output reg         cf_rd_agrp,
  output reg [RANGE_LOG2-1:0] cf_rd_r,
  input      [127:0] cf_rd_data,
  input              cf_rd_data_valid,

  // DETECTIONS
  output reg         det_valid,
  output reg [31:0]  det_data,
  output reg         det_last,
  input              det_ready
);

  localparam QUEUE_LOG2 = 3;
  localparam QUEUE_DEPTH = 1 << QUEUE_LOG2;

  // A round reads up to 22 cells beyond the range axis, so a read index needs one bit more than a
  // range bin.
  localparam POSITION_BITS = RANGE_LOG2 + 1;
  localparam QUEUE_WIDTH = RANGE_LOG2 + 71;  // lanes kept, four magnitudes, range, round

  // WINDOW GEOMETRY
  // The settings hold for the whole pass, so these copies are refreshed every edge.
  reg [3:0]  train;                // training cells a side, N
  reg [3:0]  span;                 // N + G
  reg [POSITION_BITS-1:0] round_last;  // last read index of a round, range bins - 1 + 2(N + G)
  reg [4:0]  enter_from;           // first read whose power enters the lower cells
  reg [4:0]  leave_from;           // first read whose power leaves the lower cells
  reg [4:0]  test_from;            // first read that completes a window
  reg [3:0]  exponent_field;

  always @(posedge clk) begin
    train <= 4'd1 << train_log2;
    span <= (4'd1 << train_log2) + {2'd0, guard};
    round_last <= {1'b0, {RANGE_LOG2{1'b1}}} + {{(RANGE_LOG2-4){1'b0}}, (4'd1 << train_log2) + {2'd0, guard}, 1'b0};
    enter_from <= {1'b0, 4'd1 << train_log2} + {2'd0, guard, 1'b0} + 5'd1;
    leave_from <= {4'd1 << train_log2, 1'b0} + {2'd0, guard, 1'b0} + 5'd1;
    test_from <= {(4'd1 << train_log2) + {2'd0, guard}, 1'b0};
    exponent_field <= (exponent > 5'd15) ? 4'd15 : exponent[3:0];
  end

  // PASS STATE
  reg        active;               // from start until the trailer is taken
  reg        reading;              // reads left to request
  reg [2:0]  round;                // {t, agrp}
  reg [POSITION_BITS-1:0] position;    // read index within the round
  reg [3:0]  outstanding;          // reads requested and not yet through the lanes
  reg [10:0] sent;                 // detections queued for the port
  reg [10:0] room;                 // detections still allowed under the cap
  reg [12:0] dropped;
  reg        trailer_loaded;
  wire       read_now;
  wire       cap_reached;
  wire       credit;
  wire       complete;
  wire [QUEUE_LOG2:0] queue_count;

  // Each read can add one group to the queue, so a read is requested only while the queue has room
  // for every read in flight. Once the cap is reached nothing more is queued.
  assign cap_reached = room == 11'd0;
  assign credit = ({1'b0, queue_count} + {1'b0, outstanding}) < QUEUE_DEPTH;
  assign read_now = reading & (credit | cap_reached);

  always @(posedge clk) begin
    if (!rst_n) begin
      reading <= 1'b0;
      round <= 3'd0;
      position <= {POSITION_BITS{1'b0}};
      cf_rd_valid <= 1'b0;
    end else if (start) begin
      reading <= 1'b1;
      round <= 3'd0;
      position <= {POSITION_BITS{1'b0}};
      cf_rd_valid <= 1'b0;
    end else begin
      cf_rd_valid <= read_now;
      if (read_now) begin
        if (position == round_last) begin
          position <= {POSITION_BITS{1'b0}};
          round <= round + 3'd1;
          if (round == 3'd7) begin
            reading <= 1'b0;
          end
        end else begin
          position <= position + 1'b1;
        end
      end
    end
  end

  // READ REQUEST
  // Lanes start G + N cells before range 0 and wrap, so the window is cyclic along range.
  reg [POSITION_BITS-1:0] read_position;

  always @(posedge clk) begin
    if (read_now) begin
      cf_rd_t <= round[2:1];
      cf_rd_agrp <= round[0];
      cf_rd_r <= position[RANGE_LOG2-1:0] - {{(RANGE_LOG2-4){1'b0}}, span};
      read_position <= position;
    end
  end

  // READ TAGS
  // The crossbar returns the powers two edges after the request.
  reg       memory_valid;
  reg [POSITION_BITS-1:0] memory_position;
  reg [2:0] memory_round;

  always @(posedge clk) begin
    if (!rst_n) begin
      memory_valid <= 1'b0;
    end else begin
      memory_valid <= cf_rd_valid;
    end
  end

  always @(posedge clk) begin
    memory_position <= read_position;
    memory_round <= {cf_rd_t, cf_rd_agrp};
  end

  // LANE CONTROL
  reg       lane_shift;
  reg       lane_test;             // the shift completes a window
  reg [RANGE_LOG2-1:0] lane_range; // range of the cell under test
  reg [2:0] lane_round;

  always @(posedge clk) begin
    if (!rst_n) begin
      lane_shift <= 1'b0;
      lane_test <= 1'b0;
    end else begin
      lane_shift <= memory_valid;
      lane_test <= memory_valid & (memory_position >= {{(POSITION_BITS-5){1'b0}}, test_from});
    end
  end

  always @(posedge clk) begin
    lane_range <= memory_position[RANGE_LOG2-1:0] - {{(RANGE_LOG2-5){1'b0}}, test_from};
    lane_round <= memory_round;
  end

  // LANES
  wire [3:0]  lane_detect;
  wire [63:0] lane_magnitude;
  wire [3:0]  lane_shift_on;
  wire [3:0]  lane_power_on;

  genvar lane;
  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : gen_lane

      // Each lane takes its own copy of the window controls. A shared copy sits at the clock hub, and its
      // paths into the lane adders then moved by up to 1 ns with the leaf cuts.
      reg shift;
      reg first;
      reg mask_upper;
      reg mask_enter;
      reg mask_leave;
      reg power_on;

      // The read slots also carry the engine's operands, so outside the pass the lane sees
      // zero powers and its adders stay still while its clock is stopped.
      always @(posedge clk) begin
        if (!rst_n) begin
          shift <= 1'b0;
          power_on <= 1'b0;
        end else begin
          shift <= memory_valid;
          power_on <= active;
        end
      end

      always @(posedge clk) begin
        first <= memory_position == {POSITION_BITS{1'b0}};
        mask_upper <= memory_position >= {{(POSITION_BITS-4){1'b0}}, train};
        mask_enter <= memory_position >= {{(POSITION_BITS-5){1'b0}}, enter_from};
        mask_leave <= memory_position >= {{(POSITION_BITS-5){1'b0}}, leave_from};
      end

      assign lane_shift_on[lane] = shift;
      assign lane_power_on[lane] = power_on;

      darter_cfar_lane u_lane (
        .clk(clk),
        .train_log2(train_log2),
        .guard(guard),
        .alpha(alpha),
        .shift(shift),
        .first(first),
        .mask_upper(mask_upper),
        .mask_enter(mask_enter),
        .mask_leave(mask_leave),
        .power(cf_rd_data[32*lane +: 32] & {32{power_on}}),
        .detect(lane_detect[lane]),
        .magnitude(lane_magnitude[16*lane +: 16])
      );
    end
  endgenerate

  // RESULT TAGS
  reg [3:0]  result_valid;
  reg [3:0]  result_test;
  reg [4*RANGE_LOG2-1:0] result_range;
  reg [11:0] result_round;

  always @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 4'd0;
      result_test <= 4'd0;
    end else begin
      result_valid <= {result_valid[2:0], lane_shift};
      result_test <= {result_test[2:0], lane_test};
    end
  end

  always @(posedge clk) begin
    result_range <= {result_range[3*RANGE_LOG2-1:0], lane_range};
    result_round <= {result_round[8:0], lane_round};
  end

  // CAP
  // Detections are kept in lane order within a cell while the cap has room. The rest are counted
  // as dropped and take no queue space.
  wire [3:0] found;
  wire [1:0] found_before2;
  wire [1:0] found_before3;
  wire [3:0] kept;
  wire [2:0] found_count;
  wire [2:0] kept_count;

  assign found = lane_detect & {4{result_test[3]}};
  assign found_before2 = {1'b0, found[0]} + {1'b0, found[1]};
  assign found_before3 = found_before2 + {1'b0, found[2]};
  assign kept[0] = found[0] & (room != 11'd0);
  assign kept[1] = found[1] & (room > {10'd0, found[0]});
  assign kept[2] = found[2] & (room > {9'd0, found_before2});
  assign kept[3] = found[3] & (room > {9'd0, found_before3});
  assign found_count = {2'd0, found[0]} + {2'd0, found[1]} + {2'd0, found[2]} + {2'd0, found[3]};
  assign kept_count = {2'd0, kept[0]} + {2'd0, kept[1]} + {2'd0, kept[2]} + {2'd0, kept[3]};
  assign complete = result_valid[3];

  // DETECTION QUEUE
  wire        queue_push;
  wire        queue_pop;
  wire [QUEUE_WIDTH-1:0] queue_head;
  wire [3:0]  head_kept;
  wire [63:0] head_magnitude;
  wire [RANGE_LOG2-1:0] head_range;
  wire [6:0]  head_range_field;
  wire [2:0]  head_round;

  assign queue_push = |kept;

  darter_cfar_fifo #(
    .WIDTH(QUEUE_WIDTH),
    .DEPTH_LOG2(QUEUE_LOG2)
  ) u_queue (
    .clk(clk),
    .rst_n(rst_n),
    .push(queue_push),
    .push_data({kept, lane_magnitude, result_range[4*RANGE_LOG2-1:3*RANGE_LOG2], result_round[11:9]}),
    .pop(queue_pop),
    .head(queue_head),
    .count(queue_count)
  );

  assign head_kept = queue_head[QUEUE_WIDTH-1:QUEUE_WIDTH-4];
  assign head_magnitude = queue_head[RANGE_LOG2+66:RANGE_LOG2+3];
  assign head_range = queue_head[RANGE_LOG2+2:3];
  assign head_round = queue_head[2:0];

  // The range field of a detection word has seven bits in either cube.
  generate
    if (RANGE_LOG2 == 7) begin : gen_range_field
      assign head_range_field = head_range;
    end else begin : gen_range_field_short
      assign head_range_field = {{(7-RANGE_LOG2){1'b0}}, head_range};
    end
  endgenerate

  // COUNTS
  always @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= 4'd0;
      sent <= 11'd0;
      dropped <= 13'd0;
      room <= 11'd0;
    end else if (start) begin
      outstanding <= 4'd0;
      sent <= 11'd0;
      dropped <= 13'd0;
      room <= (cap > 11'd1024) ? 11'd1024 : cap;
    end else begin
      outstanding <= outstanding + {3'd0, read_now} - {3'd0, complete};
      sent <= sent + {8'd0, kept_count};
      dropped <= dropped + {10'd0, found_count - kept_count};
      room <= room - {8'd0, kept_count};
    end
  end

  // DETECTION WORDS
  // The head group is sent lane by lane, lowest lane first, and popped with its last lane.
  reg  [3:0]  head_sent;
  wire [3:0]  head_left;
  wire [3:0]  head_next;
  wire [1:0]  head_lane;
  wire        head_ready;
  wire        head_final;
  wire        port_free;
  wire        send_detection;
  wire        send_trailer;
  wire [31:0] detection_word;

  assign head_ready = queue_count != 0;
  assign head_left = head_kept & ~head_sent;
  assign head_next = head_left & (~head_left + 4'd1);
  assign head_lane = {head_next[3] | head_next[2], head_next[3] | head_next[1]};
  assign head_final = (head_left & ~head_next) == 4'd0;
  assign port_free = ~det_valid | det_ready;
  assign send_detection = port_free & head_ready;
  assign send_trailer = port_free & active & ~reading & ~trailer_loaded & (outstanding == 4'd0) & ~head_ready;
  assign queue_pop = send_detection & head_final;

  assign detection_word = {exponent_field, head_round[2:1], head_round[0], head_lane, head_range_field,
                           head_magnitude[16*head_lane +: 16]};
  assign trailer = {exponent, dropped, 3'd0, sent};

  always @(posedge clk) begin
    if (!rst_n) begin
      head_sent <= 4'd0;
    end else if (send_detection) begin
      head_sent <= head_final ? 4'd0 : (head_sent | head_next);
    end
  end

  // DETECTION PORT
  always @(posedge clk) begin
    if (!rst_n) begin
      det_valid <= 1'b0;
      det_last <= 1'b0;
    end else if (send_detection) begin
      det_valid <= 1'b1;
      det_last <= 1'b0;
    end else if (send_trailer) begin
      det_valid <= 1'b1;
      det_last <= 1'b1;
    end else if (det_ready) begin
      det_valid <= 1'b0;
      det_last <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (send_detection) begin
      det_data <= detection_word;
    end else if (send_trailer) begin
      det_data <= trailer;
    end
  end

  // PASS END
  wire trailer_taken;

  assign trailer_taken = det_valid & det_ready & det_last;

  always @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      trailer_loaded <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= trailer_taken;
      if (start) begin
        active <= 1'b1;
        trailer_loaded <= 1'b0;
      end else if (trailer_taken) begin
        active <= 1'b0;
      end else if (send_trailer) begin
        trailer_loaded <= 1'b1;
      end
    end
  end

  // CHECKS
  // Checks start at the first reset, since the state before it is arbitrary.
`ifndef SYNTHESIS
  reg checks_on = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (checks_on && rst_n) begin
      assert (cf_rd_data_valid == lane_shift);
      assert (!start | !active);
      assert (!complete | (outstanding != 4'd0));
      assert ((lane_shift_on & ~lane_power_on) == 4'd0);
    end
  end
`endif

endmodule

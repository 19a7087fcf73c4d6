// Butterfly address generator that dispatches each FFT stage in bank-conflict-free groups of four.
module darter_addrgen #(
  parameter NUM_BFLY = 2,
  parameter RANGE_LOG2 = 7
) (
  input  wire                  clk,
  input  wire                  rst_n,

  input  wire                  stage_start,
  input  wire [3:0]            stage_num,
  output reg  [3:0]            stage,
  output wire                  busy,

  output reg  [NUM_BFLY-1:0]   dispatch_valid,
  output reg                   dispatch_last,
  output reg  [NUM_BFLY*3-1:0] dispatch_bank,     // bank of each butterfly's p cell
  output reg  [NUM_BFLY*(RANGE_LOG2+2)-1:0] dispatch_address,  // bank address of each p cell
  output reg  [NUM_BFLY*6-1:0] dispatch_twiddle
);

  // STAGE TABLES

  // Cell index bits are {t[1:0], a[2:0], r}, and stage k pairs cells on bit k: the range
  // stages come first, then three azimuth and two elevation stages.
  localparam CELL_BITS = RANGE_LOG2 + 5;

  localparam [CELL_BITS-1:0] RANGE_0   = 1;
  localparam [CELL_BITS-1:0] RANGE_1   = 2;
  localparam [CELL_BITS-1:0] RANGE_2   = 4;
  localparam [CELL_BITS-1:0] AZIMUTH_0 = RANGE_0 << RANGE_LOG2;
  localparam [CELL_BITS-1:0] AZIMUTH_1 = RANGE_1 << RANGE_LOG2;
  localparam [CELL_BITS-1:0] AZIMUTH_2 = RANGE_2 << RANGE_LOG2;

  function automatic [CELL_BITS-1:0] stage_mask;
    input [3:0] stage_index;
    begin
      stage_mask = RANGE_0 << stage_index;
    end
  endfunction

  // Group bits u and v of each stage, returned as {v mask, u mask}: two azimuth bits for a
  // range stage, two of the three lowest range bits for an azimuth or elevation stage.
  function automatic [2*CELL_BITS-1:0] group_bit_masks;
    input [3:0] stage_index;
    begin
      if (RANGE_LOG2 == 7) begin
        case (stage_index)
          4'd0:    group_bit_masks = {AZIMUTH_2, AZIMUTH_1};
          4'd1:    group_bit_masks = {AZIMUTH_2, AZIMUTH_0};
          4'd2:    group_bit_masks = {AZIMUTH_1, AZIMUTH_0};
          4'd3:    group_bit_masks = {AZIMUTH_2, AZIMUTH_1};
          4'd4:    group_bit_masks = {AZIMUTH_2, AZIMUTH_0};
          4'd5:    group_bit_masks = {AZIMUTH_1, AZIMUTH_0};
          4'd6:    group_bit_masks = {AZIMUTH_1, AZIMUTH_0};
          4'd7:    group_bit_masks = {RANGE_2, RANGE_1};
          4'd8:    group_bit_masks = {RANGE_2, RANGE_0};
          4'd9:    group_bit_masks = {RANGE_1, RANGE_0};
          4'd10:   group_bit_masks = {RANGE_1, RANGE_0};
          4'd11:   group_bit_masks = {RANGE_2, RANGE_0};
          default: group_bit_masks = {2*CELL_BITS{1'b0}};
        endcase
      end else begin
        case (stage_index)
          4'd0:    group_bit_masks = {AZIMUTH_2, AZIMUTH_1};
          4'd1:    group_bit_masks = {AZIMUTH_2, AZIMUTH_0};
          4'd2:    group_bit_masks = {AZIMUTH_1, AZIMUTH_0};
          4'd3:    group_bit_masks = {AZIMUTH_2, AZIMUTH_1};
          4'd4:    group_bit_masks = {AZIMUTH_2, AZIMUTH_0};
          4'd5:    group_bit_masks = {AZIMUTH_1, AZIMUTH_0};
          4'd6:    group_bit_masks = {RANGE_2, RANGE_1};
          4'd7:    group_bit_masks = {RANGE_2, RANGE_0};
          4'd8:    group_bit_masks = {RANGE_1, RANGE_0};
          4'd9:    group_bit_masks = {RANGE_1, RANGE_0};
          4'd10:   group_bit_masks = {RANGE_2, RANGE_0};
          default: group_bit_masks = {2*CELL_BITS{1'b0}};
        endcase
      end
    end
  endfunction

  // The bank is a ^ g(r) ^ h(t), and a seventh range bit flips all three bank bits.
  function automatic [2:0] bank_of;
    input [CELL_BITS-1:0] cell_index;
    begin
      bank_of = cell_index[RANGE_LOG2 +: 3] ^ cell_index[2:0] ^ cell_index[5:3];
      if (RANGE_LOG2 == 7) begin
        bank_of = bank_of ^ {3{cell_index[RANGE_LOG2-1]}};
      end
      bank_of = bank_of ^ {cell_index[RANGE_LOG2+3], cell_index[RANGE_LOG2+4], 1'b0};
    end
  endfunction

  // Twiddle index (pos mod 2^s) << (6 - s) of a p cell in the 128-point table, s being the stage
  // bit within its dimension; only the low coordinate bits below the stage bit matter.
  function automatic [5:0] twiddle_of;
    input [3:0] stage_index;
    input [5:0] range_low;
    input [1:0] azimuth_low;
    input       elevation_low;
    begin
      if (RANGE_LOG2 == 7) begin
        case (stage_index)
          4'd1:    twiddle_of = {range_low[0], 5'd0};
          4'd2:    twiddle_of = {range_low[1:0], 4'd0};
          4'd3:    twiddle_of = {range_low[2:0], 3'd0};
          4'd4:    twiddle_of = {range_low[3:0], 2'd0};
          4'd5:    twiddle_of = {range_low[4:0], 1'd0};
          4'd6:    twiddle_of = range_low;
          4'd8:    twiddle_of = {azimuth_low[0], 5'd0};
          4'd9:    twiddle_of = {azimuth_low, 4'd0};
          4'd11:   twiddle_of = {elevation_low, 5'd0};
          default: twiddle_of = 6'd0;
        endcase
      end else begin
        case (stage_index)
          4'd1:    twiddle_of = {range_low[0], 5'd0};
          4'd2:    twiddle_of = {range_low[1:0], 4'd0};
          4'd3:    twiddle_of = {range_low[2:0], 3'd0};
          4'd4:    twiddle_of = {range_low[3:0], 2'd0};
          4'd5:    twiddle_of = {range_low[4:0], 1'd0};
          4'd7:    twiddle_of = {azimuth_low[0], 5'd0};
          4'd8:    twiddle_of = {azimuth_low, 4'd0};
          4'd10:   twiddle_of = {elevation_low, 5'd0};
          default: twiddle_of = 6'd0;
        endcase
      end
    end
  endfunction

  // Next group base: count up over the bits that are not the stage bit or the group bits u and v.
  function automatic [CELL_BITS-1:0] next_group;
    input [CELL_BITS-1:0] base;
    input [CELL_BITS-1:0] fixed;
    begin
      next_group = ((base | fixed) + 1'b1) & ~fixed;
    end
  endfunction

  wire [CELL_BITS-1:0]   k_mask     = stage_mask(stage);
  wire [2*CELL_BITS-1:0] group_bits = group_bit_masks(stage);
  wire [CELL_BITS-1:0]   u_mask     = group_bits[CELL_BITS-1:0];
  wire [CELL_BITS-1:0]   v_mask     = group_bits[2*CELL_BITS-1:CELL_BITS];
  wire [CELL_BITS-1:0]   fixed_mask = k_mask | u_mask | v_mask;
  wire [CELL_BITS-1:0]   last_base  = ~fixed_mask;

  always @(posedge clk) begin
    if (stage_start) begin
      stage <= stage_num;
    end
  end

  // DISPATCH ORDER

  reg                   running;
  reg [NUM_BFLY-1:0]    slot_valid;
  reg                   slot_last;
  reg [NUM_BFLY*CELL_BITS-1:0] slot_cell;

  generate
    if (NUM_BFLY == 2) begin : gen_two

      // Half a group a cycle: (base, base^u), then (base^v, base^u^v).
      reg [CELL_BITS-1:0] base;
      reg                 second_half;

      wire                 last_group = base == last_base;
      wire [CELL_BITS-1:0] half_mask  = second_half ? v_mask : {CELL_BITS{1'b0}};

      always @(posedge clk) begin
        if (!rst_n) begin
          running <= 1'b0;
          second_half <= 1'b0;
        end else if (stage_start) begin
          running <= 1'b1;
          second_half <= 1'b0;
        end else if (running) begin
          second_half <= ~second_half;
          if (second_half && last_group) begin
            running <= 1'b0;
          end
        end
      end

      always @(posedge clk) begin
        if (stage_start) begin
          base <= {CELL_BITS{1'b0}};
        end else if (running && second_half) begin
          base <= next_group(base, fixed_mask);
        end
      end

      always @(posedge clk) begin
        if (!rst_n) begin
          slot_valid <= 2'b00;
          slot_last <= 1'b0;
        end else begin
          slot_valid <= {2{running}};
          slot_last <= running && second_half && last_group;
        end
      end

      always @(posedge clk) begin
        slot_cell[CELL_BITS-1:0] <= base ^ half_mask;
        slot_cell[2*CELL_BITS-1:CELL_BITS] <= base ^ u_mask ^ half_mask;
      end

    end else begin : gen_three

      // Three a cycle from the stream of groups. A group that shares its first cycle with the
      // previous group's last butterflies puts the butterflies whose bank pair matches one of
      // those last, so no bank is used twice in a cycle.
      localparam NATURAL_ORDER = 8'hE4;  // indices 0, 1, 2, 3

      reg [1:0]  position;   // butterflies of the head group already dispatched
      reg [7:0]  order;      // dispatch order of the head group, index u + 2v per entry
      reg [CELL_BITS-1:0] head_base;
      reg [CELL_BITS-1:0] next_base;

      wire       last_group = head_base == last_base;
      wire [2:0] k_bank     = bank_of(k_mask);
      wire [2:0] u_bank     = bank_of(u_mask);
      wire [2:0] v_bank     = bank_of(v_mask);
      wire [2:0] head_bank  = bank_of(head_base);
      wire [2:0] next_bank  = bank_of(next_base);

      wire [2*CELL_BITS-1:0] start_group_bits = group_bit_masks(stage_num);
      wire [CELL_BITS-1:0]   start_fixed_mask = stage_mask(stage_num) | start_group_bits[CELL_BITS-1:0] |
                                                start_group_bits[2*CELL_BITS-1:CELL_BITS];

      reg [3:0]  late;
      reg [7:0]  next_order;
      reg [2:0]  pair_difference;
      reg [1:0]  head_index;
      reg [1:0]  next_index;
      reg [1:0]  chosen_index;
      reg [CELL_BITS-1:0] chosen_base;
      reg [NUM_BFLY*CELL_BITS-1:0] chosen_cell;
      reg [NUM_BFLY-1:0]    chosen_valid;

      // Butterflies of the next group whose bank pair equals a pending pair of the head group.
      always @* begin : late_pairs
        integer pending;
        integer candidate;

        late = 4'b0000;
        for (candidate = 0; candidate < 4; candidate = candidate + 1) begin
          for (pending = 0; pending < 4; pending = pending + 1) begin
            head_index = order[2*pending +: 2];
            next_index = candidate[1:0];
            pair_difference = head_bank ^ next_bank;
            if (head_index[0] ^ next_index[0]) begin
              pair_difference = pair_difference ^ u_bank;
            end
            if (head_index[1] ^ next_index[1]) begin
              pair_difference = pair_difference ^ v_bank;
            end
            if (position[1] && pending >= position &&
                (pair_difference == 3'd0 || pair_difference == k_bank)) begin
              late[candidate] = 1'b1;
            end
          end
        end
      end

      // Stable partition: butterflies that are not late, then the late ones.
      always @* begin : partition
        integer candidate;
        integer entry;

        next_order = 8'h00;
        entry = 0;
        for (candidate = 0; candidate < 4; candidate = candidate + 1) begin
          if (!late[candidate]) begin
            next_order[2*entry +: 2] = candidate[1:0];
            entry = entry + 1;
          end
        end
        for (candidate = 0; candidate < 4; candidate = candidate + 1) begin
          if (late[candidate]) begin
            next_order[2*entry +: 2] = candidate[1:0];
            entry = entry + 1;
          end
        end
      end

      always @* begin : slot_cells
        integer slot;
        integer flat;

        chosen_cell = {NUM_BFLY*CELL_BITS{1'b0}};
        chosen_valid = {NUM_BFLY{1'b0}};
        for (slot = 0; slot < NUM_BFLY; slot = slot + 1) begin
          flat = {30'd0, position} + slot;
          if (flat < 4) begin
            chosen_index = order[2*flat +: 2];
            chosen_base = head_base;
            chosen_valid[slot] = running;
          end else begin
            chosen_index = next_order[2*(flat-4) +: 2];
            chosen_base = next_base;
            chosen_valid[slot] = running && !last_group;
          end
          if (chosen_index[0]) begin
            chosen_base = chosen_base ^ u_mask;
          end
          if (chosen_index[1]) begin
            chosen_base = chosen_base ^ v_mask;
          end
          chosen_cell[CELL_BITS*slot +: CELL_BITS] = chosen_base;
        end
      end

      always @(posedge clk) begin
        if (!rst_n) begin
          running <= 1'b0;
          position <= 2'd0;
          order <= NATURAL_ORDER;
        end else if (stage_start) begin
          running <= 1'b1;
          position <= 2'd0;
          order <= NATURAL_ORDER;
        end else if (running) begin
          if (position == 2'd0) begin
            position <= 2'd3;
          end else begin
            position <= position - 2'd1;
            order <= next_order;
            if (last_group) begin
              running <= 1'b0;
            end
          end
        end
      end

      always @(posedge clk) begin
        if (stage_start) begin
          head_base <= {CELL_BITS{1'b0}};
          next_base <= next_group({CELL_BITS{1'b0}}, start_fixed_mask);
        end else if (running && position != 2'd0) begin
          head_base <= next_base;
          next_base <= next_group(next_base, fixed_mask);
        end
      end

      always @(posedge clk) begin
        if (!rst_n) begin
          slot_valid <= 3'b000;
          slot_last <= 1'b0;
        end else begin
          slot_valid <= chosen_valid;
          slot_last <= running && position != 2'd0 && last_group;
        end
      end

      always @(posedge clk) begin
        slot_cell <= chosen_cell;
      end

    end
  endgenerate

  assign busy = running || |slot_valid || |dispatch_valid;

  // BANK AND ADDRESS REGISTER

  always @(posedge clk) begin
    if (!rst_n) begin
      dispatch_valid <= {NUM_BFLY{1'b0}};
      dispatch_last <= 1'b0;
    end else begin
      dispatch_valid <= slot_valid;
      dispatch_last <= slot_last;
    end
  end

  always @(posedge clk) begin : dispatch_fields
    integer slot_index;

    for (slot_index = 0; slot_index < NUM_BFLY; slot_index = slot_index + 1) begin
      dispatch_bank[3*slot_index +: 3] <= bank_of(slot_cell[CELL_BITS*slot_index +: CELL_BITS]);
      dispatch_address[(RANGE_LOG2+2)*slot_index +: RANGE_LOG2+2] <= {slot_cell[CELL_BITS*slot_index+RANGE_LOG2+3 +: 2],
                                                                      slot_cell[CELL_BITS*slot_index +: RANGE_LOG2]};
      dispatch_twiddle[6*slot_index +: 6] <= twiddle_of(stage, slot_cell[CELL_BITS*slot_index +: 6],
                                                        slot_cell[CELL_BITS*slot_index+RANGE_LOG2 +: 2],
                                                        slot_cell[CELL_BITS*slot_index+RANGE_LOG2+3]);
    end
  end

endmodule

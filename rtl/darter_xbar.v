// Bank crossbar between the radar cube and the engine, CFAR, ingress and the AHB window.
module darter_xbar #(
  parameter NUM_BFLY = 2
) (
  input  wire                   clk,
  input  wire                   rst_n,

  // stage control
  input  wire                   stage_start,
  input  wire [3:0]             stage_num,
  output reg                    stage_done,
  input  wire                   max_clear,
  output wire [1:0]             stage_shift,

  // engine
  output wire [NUM_BFLY-1:0]    rd_valid,
  output wire [NUM_BFLY*32-1:0] rd_a,
  output wire [NUM_BFLY*32-1:0] rd_b,
  output reg  [NUM_BFLY*6-1:0]  rd_tw,
  input  wire [NUM_BFLY-1:0]    wr_valid,
  input  wire [NUM_BFLY*32-1:0] wr_p,
  input  wire [NUM_BFLY*32-1:0] wr_q,

  // CFAR
  input  wire                   cf_rd_valid,
  input  wire [1:0]             cf_rd_t,
  input  wire                   cf_rd_agrp,
  input  wire [6:0]             cf_rd_r,
  output wire [127:0]           cf_rd_data,
  output reg                    cf_rd_data_valid,

  // AHB window
  input  wire                   win_req,
  input  wire                   win_write,
  input  wire [11:0]            win_cell,
  input  wire [31:0]            win_wdata,
  output reg                    win_done,
  output wire [31:0]            win_rdata,

  // ingress
  input  wire                   ing_wr_valid,
  input  wire [11:0]            ing_wr_cell0,
  input  wire [31:0]            ing_wr_data0,
  input  wire [11:0]            ing_wr_cell1,
  input  wire [31:0]            ing_wr_data1,
  output wire                   ing_wr_ready,

  // banks
  output reg  [7:0]             bank_csb0,
  output reg  [71:0]            bank_addr0,
  output reg  [255:0]           bank_din0,
  output reg  [7:0]             bank_csb1,
  output reg  [71:0]            bank_addr1,
  input  wire [255:0]           bank_dout1
);

  localparam OPERANDS = 2 * NUM_BFLY;
  localparam SLOTS    = (OPERANDS > 4) ? OPERANDS : 4;
  localparam READERS  = OPERANDS + 5;  // engine operands, four CFAR lanes, window
  localparam WRITERS  = OPERANDS + 3;  // engine results, two ingress words, window
  localparam DELAY    = 7;             // read address to write address, in cycles

  function automatic [2:0] bank_of;
    input [11:0] cell_index;
    begin
      bank_of = cell_index[9:7] ^ cell_index[2:0] ^ cell_index[5:3] ^ {3{cell_index[6]}} ^
                {cell_index[10], cell_index[11], 1'b0};
    end
  endfunction

  // Component magnitude above a threshold, on a {Q, I} word.
  function automatic above;
    input [31:0] word;
    input [15:0] threshold;
    reg signed [16:0] real_part;
    reg signed [16:0] imag_part;
    reg signed [16:0] limit;
    begin
      real_part = {word[15], word[15:0]};
      imag_part = {word[31], word[31:16]};
      limit = {1'b0, threshold};
      above = real_part > limit || real_part < -limit || imag_part > limit || imag_part < -limit;
    end
  endfunction

  // ADDRESS GENERATOR

  wire [3:0]            stage;
  wire                  generator_busy;
  wire [NUM_BFLY-1:0]   dispatch_valid;
  wire                  dispatch_last;
  wire [NUM_BFLY*3-1:0] dispatch_bank;
  wire [NUM_BFLY*9-1:0] dispatch_address;
  wire [NUM_BFLY*6-1:0] dispatch_twiddle;

  darter_addrgen #(
    .NUM_BFLY (NUM_BFLY)
  ) u_addrgen (
    .clk              (clk),
    .rst_n            (rst_n),
    .stage_start      (stage_start),
    .stage_num        (stage_num),
    .stage            (stage),
    .busy             (generator_busy),
    .dispatch_valid   (dispatch_valid),
    .dispatch_last    (dispatch_last),
    .dispatch_bank    (dispatch_bank),
    .dispatch_address (dispatch_address),
    .dispatch_twiddle (dispatch_twiddle)
  );

  // The q cell of a butterfly differs from its p cell in the stage bit only.
  wire [11:0] k_mask    = 12'h001 << stage;
  wire [2:0]  k_bank    = bank_of(k_mask);
  wire [8:0]  k_address = {k_mask[11:10], k_mask[6:0]};

  // WRITE ADDRESS DELAY LINE

  reg [NUM_BFLY-1:0]   delay_valid   [1:DELAY];
  reg                  delay_last    [1:DELAY];
  reg [NUM_BFLY*3-1:0] delay_bank    [1:DELAY];
  reg [NUM_BFLY*9-1:0] delay_address [1:DELAY];

  always @(posedge clk) begin : delay_control
    integer step;

    if (!rst_n) begin
      for (step = 1; step <= DELAY; step = step + 1) begin
        delay_valid[step] <= {NUM_BFLY{1'b0}};
        delay_last[step] <= 1'b0;
      end
    end else begin
      delay_valid[1] <= dispatch_valid;
      delay_last[1] <= dispatch_last;
      for (step = 2; step <= DELAY; step = step + 1) begin
        delay_valid[step] <= delay_valid[step-1];
        delay_last[step] <= delay_last[step-1];
      end
    end
  end

  always @(posedge clk) begin : delay_data
    integer step;

    delay_bank[1] <= dispatch_bank;
    delay_address[1] <= dispatch_address;
    for (step = 2; step <= DELAY; step = step + 1) begin
      delay_bank[step] <= delay_bank[step-1];
      delay_address[step] <= delay_address[step-1];
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      stage_done <= 1'b0;
    end else begin
      stage_done <= delay_last[DELAY];
    end
  end

  reg pipeline_busy;

  always @* begin : pipeline_state
    integer step;

    pipeline_busy = generator_busy;
    for (step = 1; step <= DELAY; step = step + 1) begin
      pipeline_busy = pipeline_busy || delay_valid[step] != {NUM_BFLY{1'b0}};
    end
  end

  // WINDOW REQUESTS

  // A window read of the word that ingress writes in the same cycle goes out one cycle later,
  // because the macro gives an unknown word when both ports meet on one address at one edge.
  wire ingress_write     = ing_wr_valid && ing_wr_ready;
  wire window_write      = win_req && win_write;
  wire window_collision  = ingress_write && (ing_wr_cell0 == win_cell || ing_wr_cell1 == win_cell);
  wire window_read_now   = win_req && !win_write && !window_collision;

  reg        deferred_read;
  reg [11:0] deferred_cell;
  reg        window_sent;

  always @(posedge clk) begin
    if (!rst_n) begin
      deferred_read <= 1'b0;
      window_sent <= 1'b0;
      win_done <= 1'b0;
    end else begin
      deferred_read <= win_req && !win_write && window_collision;
      window_sent <= window_write || window_read_now || deferred_read;
      win_done <= window_sent;
    end
  end

  always @(posedge clk) begin
    if (win_req) begin
      deferred_cell <= win_cell;
    end
  end

  wire        window_read      = window_read_now || deferred_read;
  wire [11:0] window_read_cell = deferred_read ? deferred_cell : win_cell;

  assign ing_wr_ready = !window_write;

  // READ PORT

  reg [READERS-1:0]   read_valid;
  reg [READERS*3-1:0] read_bank;
  reg [READERS*9-1:0] read_address;

  always @* begin : read_requests
    integer reader;
    integer lane;

    for (reader = 0; reader < OPERANDS; reader = reader + 1) begin
      read_valid[reader] = dispatch_valid[reader/2];
      read_bank[3*reader +: 3] = dispatch_bank[3*(reader/2) +: 3];
      read_address[9*reader +: 9] = dispatch_address[9*(reader/2) +: 9];
      if (reader % 2 == 1) begin
        read_bank[3*reader +: 3] = dispatch_bank[3*(reader/2) +: 3] ^ k_bank;
        read_address[9*reader +: 9] = dispatch_address[9*(reader/2) +: 9] | k_address;
      end
    end
    for (lane = 0; lane < 4; lane = lane + 1) begin
      read_valid[OPERANDS+lane] = cf_rd_valid;
      read_bank[3*(OPERANDS+lane) +: 3] = bank_of({cf_rd_t, cf_rd_agrp, lane[1:0], cf_rd_r});
      read_address[9*(OPERANDS+lane) +: 9] = {cf_rd_t, cf_rd_r};
    end
    read_valid[READERS-1] = window_read;
    read_bank[3*(READERS-1) +: 3] = bank_of(window_read_cell);
    read_address[9*(READERS-1) +: 9] = {window_read_cell[11:10], window_read_cell[6:0]};
  end

  always @* begin : read_select
    integer reader;
    integer bank;

    bank_csb1 = 8'hFF;
    bank_addr1 = 72'd0;
    for (bank = 0; bank < 8; bank = bank + 1) begin
      for (reader = 0; reader < READERS; reader = reader + 1) begin
        if (read_valid[reader] && read_bank[3*reader +: 3] == bank[2:0]) begin
          bank_csb1[bank] = !rst_n;
          bank_addr1[9*bank +: 9] = bank_addr1[9*bank +: 9] | read_address[9*reader +: 9];
        end
      end
    end
  end

  // READ DATA

  // Slots 0 to 3 serve the engine operands, the CFAR lanes or the window (slot 0);
  // the clients never read in the same cycle.
  reg [SLOTS*3-1:0]  slot_bank;
  reg [SLOTS*3-1:0]  slot_bank_held;
  reg [SLOTS*32-1:0] slot_data;

  always @* begin : slot_select
    integer slot;

    for (slot = 0; slot < SLOTS; slot = slot + 1) begin
      slot_bank[3*slot +: 3] = 3'd0;
      if (slot < OPERANDS) begin
        if (dispatch_valid[slot/2]) begin
          slot_bank[3*slot +: 3] = read_bank[3*slot +: 3];
        end
      end
      if (slot < 4) begin
        if (cf_rd_valid) begin
          slot_bank[3*slot +: 3] = read_bank[3*(OPERANDS+slot) +: 3];
        end
      end
      if (slot == 0) begin
        if (window_read) begin
          slot_bank[2:0] = read_bank[3*(READERS-1) +: 3];
        end
      end
    end
  end

  always @(posedge clk) begin : slot_capture
    integer slot;

    slot_bank_held <= slot_bank;
    for (slot = 0; slot < SLOTS; slot = slot + 1) begin
      slot_data[32*slot +: 32] <= bank_dout1[32*slot_bank_held[3*slot +: 3] +: 32];
    end
  end

  reg cfar_sent;

  always @(posedge clk) begin
    if (!rst_n) begin
      cfar_sent <= 1'b0;
      cf_rd_data_valid <= 1'b0;
    end else begin
      cfar_sent <= cf_rd_valid;
      cf_rd_data_valid <= cfar_sent;
    end
  end

  always @(posedge clk) begin
    rd_tw <= dispatch_twiddle;
  end

  genvar operand;
  generate
    for (operand = 0; operand < NUM_BFLY; operand = operand + 1) begin : gen_operand
      assign rd_a[32*operand +: 32] = slot_data[64*operand +: 32];
      assign rd_b[32*operand +: 32] = slot_data[64*operand+32 +: 32];
    end
  endgenerate

  assign rd_valid   = delay_valid[2];
  assign cf_rd_data = slot_data[127:0];
  assign win_rdata  = slot_data[31:0];

  // WRITE PORT

  reg [WRITERS-1:0]    write_valid;
  reg [WRITERS*3-1:0]  write_bank;
  reg [WRITERS*9-1:0]  write_address;
  reg [WRITERS*32-1:0] write_data;

  always @* begin : write_requests
    integer writer;

    for (writer = 0; writer < OPERANDS; writer = writer + 1) begin
      write_valid[writer] = delay_valid[DELAY][writer/2];
      write_bank[3*writer +: 3] = delay_bank[DELAY][3*(writer/2) +: 3];
      write_address[9*writer +: 9] = delay_address[DELAY][9*(writer/2) +: 9];
      write_data[32*writer +: 32] = wr_p[32*(writer/2) +: 32];
      if (writer % 2 == 1) begin
        write_bank[3*writer +: 3] = delay_bank[DELAY][3*(writer/2) +: 3] ^ k_bank;
        write_address[9*writer +: 9] = delay_address[DELAY][9*(writer/2) +: 9] | k_address;
        write_data[32*writer +: 32] = wr_q[32*(writer/2) +: 32];
      end
    end
    write_valid[OPERANDS] = ingress_write;
    write_bank[3*OPERANDS +: 3] = bank_of(ing_wr_cell0);
    write_address[9*OPERANDS +: 9] = {ing_wr_cell0[11:10], ing_wr_cell0[6:0]};
    write_data[32*OPERANDS +: 32] = ing_wr_data0;
    write_valid[OPERANDS+1] = ingress_write;
    write_bank[3*(OPERANDS+1) +: 3] = bank_of(ing_wr_cell1);
    write_address[9*(OPERANDS+1) +: 9] = {ing_wr_cell1[11:10], ing_wr_cell1[6:0]};
    write_data[32*(OPERANDS+1) +: 32] = ing_wr_data1;
    write_valid[OPERANDS+2] = window_write;
    write_bank[3*(OPERANDS+2) +: 3] = bank_of(win_cell);
    write_address[9*(OPERANDS+2) +: 9] = {win_cell[11:10], win_cell[6:0]};
    write_data[32*(OPERANDS+2) +: 32] = win_wdata;
  end

  always @* begin : write_select
    integer bank;
    integer writer;

    bank_csb0 = 8'hFF;
    bank_addr0 = 72'd0;
    bank_din0 = 256'd0;
    for (bank = 0; bank < 8; bank = bank + 1) begin
      for (writer = 0; writer < WRITERS; writer = writer + 1) begin
        if (write_valid[writer] && write_bank[3*writer +: 3] == bank[2:0]) begin
          bank_csb0[bank] = !rst_n;
          bank_addr0[9*bank +: 9] = bank_addr0[9*bank +: 9] | write_address[9*writer +: 9];
          bank_din0[32*bank +: 32] = bank_din0[32*bank +: 32] | write_data[32*writer +: 32];
        end
      end
    end
  end

  // BLOCK SCALING

  // The next stage shifts by 1 when a written component exceeds 13568 and by 2 when one
  // exceeds 27136, which is the same as comparing the largest magnitude with both limits.
  reg over_first;
  reg over_second;
  reg write_over_first;
  reg write_over_second;

  always @* begin : over_limit
    integer writer;

    write_over_first = 1'b0;
    write_over_second = 1'b0;
    for (writer = 0; writer < WRITERS; writer = writer + 1) begin
      if (write_valid[writer] && above(write_data[32*writer +: 32], 16'd13568)) begin
        write_over_first = 1'b1;
      end
      if (write_valid[writer] && above(write_data[32*writer +: 32], 16'd27136)) begin
        write_over_second = 1'b1;
      end
    end
  end

  // The engine takes the shift at stage_start, at the same edge that clears the tracker.
  always @(posedge clk) begin
    if (!rst_n || max_clear || stage_start) begin
      over_first <= 1'b0;
      over_second <= 1'b0;
    end else begin
      over_first <= over_first || write_over_first;
      over_second <= over_second || write_over_second;
    end
  end

  assign stage_shift = over_second ? 2'd2 : over_first ? 2'd1 : 2'd0;

  // CHECKS

  reg [8*4-1:0] readers_of_bank;
  reg [8*4-1:0] writers_of_bank;

  always @* begin : bank_users
    integer reader;
    integer bank;
    integer writer;

    readers_of_bank = 32'd0;
    writers_of_bank = 32'd0;
    for (bank = 0; bank < 8; bank = bank + 1) begin
      for (reader = 0; reader < READERS; reader = reader + 1) begin
        if (read_valid[reader] && read_bank[3*reader +: 3] == bank[2:0]) begin
          readers_of_bank[4*bank +: 4] = readers_of_bank[4*bank +: 4] + 4'd1;
        end
      end
      for (writer = 0; writer < WRITERS; writer = writer + 1) begin
        if (write_valid[writer] && write_bank[3*writer +: 3] == bank[2:0]) begin
          writers_of_bank[4*bank +: 4] = writers_of_bank[4*bank +: 4] + 4'd1;
        end
      end
    end
  end

  // Every bank serves at most one read and one write a cycle, and a read never shares its
  // capture edge with a write to the same word.
  // Checks start at the first reset, since the state before it is arbitrary.
`ifndef SYNTHESIS
  reg checks_on = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  always @(posedge clk) begin : bank_checks
    integer bank;

    if (checks_on && rst_n) begin
      for (bank = 0; bank < 8; bank = bank + 1) begin
        assert (readers_of_bank[4*bank +: 4] <= 4'd1);
        assert (writers_of_bank[4*bank +: 4] <= 4'd1);
        assert (bank_csb0[bank] || bank_csb1[bank] || bank_addr0[9*bank +: 9] != bank_addr1[9*bank +: 9]);
      end
      assert (wr_valid == delay_valid[DELAY]);
      assert (!(stage_start && pipeline_busy));
      assert (!(win_req && deferred_read));
    end
  end
`endif

endmodule

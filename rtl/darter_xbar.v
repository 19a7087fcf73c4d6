// Bank crossbar between the radar cube and the engine, CFAR, ingress and the AHB window.
module darter_xbar #(
  parameter NUM_BFLY = 2,
  parameter RANGE_LOG2 = 7
) (
  input  wire                   clk,
  input  wire                   rst_n,
  input  wire                   scan_en,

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
  input  wire [NUM_BFLY-1:0]    wr_valid,  // results one cycle ahead of their write
  input  wire [NUM_BFLY*32-1:0] wr_p,
  input  wire [NUM_BFLY*32-1:0] wr_q,

  // CFAR
  input  wire                   cf_rd_valid,
  input  wire [1:0]             cf_rd_t,
  input  wire                   cf_rd_agrp,
  input  wire [RANGE_LOG2-1:0]  cf_rd_r,
  output wire [127:0]           cf_rd_data,
  output reg                    cf_rd_data_valid,

  // AHB window
  input  wire                   win_req,
  input  wire                   win_write,
  input  wire [RANGE_LOG2+4:0]  win_cell,
  input  wire [31:0]            win_wdata,
  input  wire                   win_next_write,
  input  wire [RANGE_LOG2+4:0]  win_next_cell,
  output reg                    win_done,
  output wire [31:0]            win_rdata,

  // ingress
  input  wire                   ing_wr_valid,
  input  wire [RANGE_LOG2+4:0]  ing_wr_cell0,
  input  wire [RANGE_LOG2+4:0]  ing_wr_cell1,
  output wire                   ing_wr_ready,
  input  wire                   ing_next_valid,
  input  wire [RANGE_LOG2+4:0]  ing_next_cell0,
  input  wire [31:0]            ing_next_data0,
  input  wire [RANGE_LOG2+4:0]  ing_next_cell1,
  input  wire [31:0]            ing_next_data1,

  // banks
  output reg  [7:0]             bank_csb0,
  output reg  [8*(RANGE_LOG2+2)-1:0] bank_addr0,
  output reg  [255:0]           bank_din0,
  output reg  [7:0]             bank_csb1,
  output reg  [8*(RANGE_LOG2+2)-1:0] bank_addr1,
  input  wire [255:0]           bank_dout1
);

  localparam OPERANDS = 2 * NUM_BFLY;
  localparam SLOTS    = (OPERANDS > 4) ? OPERANDS : 4;
  localparam READERS  = OPERANDS + 5;  // engine operands, four CFAR lanes, window
  localparam DELAY    = 7;             // read address to write address, in cycles

  // Cells are {t[1:0], a[2:0], r}, and a bank address is {t[1:0], r}.
  localparam CELL_BITS    = RANGE_LOG2 + 5;
  localparam ADDRESS_BITS = RANGE_LOG2 + 2;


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
  wire [NUM_BFLY*ADDRESS_BITS-1:0] dispatch_address;
  wire [NUM_BFLY*6-1:0] dispatch_twiddle;

  darter_addrgen #(
    .NUM_BFLY   (NUM_BFLY),
    .RANGE_LOG2 (RANGE_LOG2)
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
  wire [CELL_BITS-1:0]    k_mask    = {{(CELL_BITS-1){1'b0}}, 1'b1} << stage;
  wire [2:0]              k_bank    = bank_of(k_mask);
  wire [ADDRESS_BITS-1:0] k_address = {k_mask[RANGE_LOG2+3 +: 2], k_mask[RANGE_LOG2-1:0]};

  // WRITE ADDRESS DELAY LINE

  // The bank registers of the write port load in the cycle before the write, from a bank
  // choice decoded one cycle earlier still.
  reg [NUM_BFLY-1:0]   delay_valid   [1:DELAY];
  reg                  delay_last    [1:DELAY];
  reg [NUM_BFLY*3-1:0] delay_bank    [1:DELAY-2];
  reg [NUM_BFLY*ADDRESS_BITS-1:0] delay_address [1:DELAY-1];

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
    for (step = 2; step <= DELAY - 2; step = step + 1) begin
      delay_bank[step] <= delay_bank[step-1];
    end
    for (step = 2; step <= DELAY - 1; step = step + 1) begin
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
  reg [CELL_BITS-1:0] deferred_cell;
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
  wire [CELL_BITS-1:0] window_read_cell = deferred_read ? deferred_cell : win_cell;

  assign ing_wr_ready = !window_write;

  // READ PORT

  reg [READERS-1:0]   read_valid;
  reg [READERS*3-1:0] read_bank;
  reg [READERS*ADDRESS_BITS-1:0] read_address;

  always @* begin : read_requests
    integer reader;
    integer lane;

    for (reader = 0; reader < OPERANDS; reader = reader + 1) begin
      read_valid[reader] = dispatch_valid[reader/2];
      read_bank[3*reader +: 3] = dispatch_bank[3*(reader/2) +: 3];
      read_address[ADDRESS_BITS*reader +: ADDRESS_BITS] = dispatch_address[ADDRESS_BITS*(reader/2) +: ADDRESS_BITS];
      if (reader % 2 == 1) begin
        read_bank[3*reader +: 3] = dispatch_bank[3*(reader/2) +: 3] ^ k_bank;
        read_address[ADDRESS_BITS*reader +: ADDRESS_BITS] = dispatch_address[ADDRESS_BITS*(reader/2) +: ADDRESS_BITS] |
                                                            k_address;
      end
    end
    for (lane = 0; lane < 4; lane = lane + 1) begin
      read_valid[OPERANDS+lane] = cf_rd_valid;
      read_bank[3*(OPERANDS+lane) +: 3] = bank_of({cf_rd_t, cf_rd_agrp, lane[1:0], cf_rd_r});
      read_address[ADDRESS_BITS*(OPERANDS+lane) +: ADDRESS_BITS] = {cf_rd_t, cf_rd_r};
    end
    read_valid[READERS-1] = window_read;
    read_bank[3*(READERS-1) +: 3] = bank_of(window_read_cell);
    read_address[ADDRESS_BITS*(READERS-1) +: ADDRESS_BITS] = {window_read_cell[RANGE_LOG2+3 +: 2],
                                                              window_read_cell[RANGE_LOG2-1:0]};
  end

  always @* begin : read_select
    integer reader;
    integer bank;

    bank_csb1 = 8'hFF;
    bank_addr1 = {8*ADDRESS_BITS{1'b0}};
    for (bank = 0; bank < 8; bank = bank + 1) begin
      for (reader = 0; reader < READERS; reader = reader + 1) begin
        if (read_valid[reader] && read_bank[3*reader +: 3] == bank[2:0]) begin
          bank_csb1[bank] = !rst_n;
          bank_addr1[ADDRESS_BITS*bank +: ADDRESS_BITS] = bank_addr1[ADDRESS_BITS*bank +: ADDRESS_BITS] |
                                                          read_address[ADDRESS_BITS*reader +: ADDRESS_BITS];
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

  // Every bank has registers for its write select, address and data, which drive the port 0
  // pins. The select loads in every cycle, so that a port is deselected in the cycle after its
  // write and in reset. The address and data load only in the cycle before a write to the bank,
  // behind a clock gate of their own, so an idle port shows the pins of its last write.
  reg [OPERANDS*8-1:0] engine_choice;  // per bank, the engine result written next cycle
  reg [7:0]            write_csb;
  reg [8*ADDRESS_BITS-1:0] write_address;
  reg [255:0]          write_data;
  reg [7:0]            window_owns;    // a window write on the data pins this cycle

  // The engine's choice of bank comes from the delay line a cycle ahead, so that the results,
  // which arrive late in their cycle, pass only an AND-OR on their way to the bank registers.
  always @(posedge clk) begin : engine_decode
    integer bank;
    integer writer;

    if (!rst_n) begin
      engine_choice <= {OPERANDS*8{1'b0}};
    end else begin
      for (bank = 0; bank < 8; bank = bank + 1) begin
        for (writer = 0; writer < OPERANDS; writer = writer + 1) begin
          engine_choice[OPERANDS*bank+writer] <= delay_valid[DELAY-2][writer/2] &&
            (delay_bank[DELAY-2][3*(writer/2) +: 3] ^ ((writer % 2 == 1) ? k_bank : 3'd0)) == bank[2:0];
        end
      end
    end
  end

  // Ingress and window writes of the next cycle come from the values that their own registers
  // are about to take.
  wire window_next_write  = rst_n && win_next_write;
  wire ingress_next_write = ing_next_valid && !win_next_write;

  reg [7:0]   write_next;
  reg [7:0]   data_write_next;  // engine and ingress writes, whose data passes the held register
  reg [8*ADDRESS_BITS-1:0] address_next;
  reg [255:0] data_next;
  reg [7:0]   window_next;

  always @* begin : write_requests
    integer bank;
    integer writer;
    reg engine_next;
    reg ingress_next0;
    reg ingress_next1;
    reg [ADDRESS_BITS-1:0] engine_address;
    reg [31:0] result;

    for (bank = 0; bank < 8; bank = bank + 1) begin
      engine_next = |engine_choice[OPERANDS*bank +: OPERANDS];
      ingress_next0 = ingress_next_write && bank_of(ing_next_cell0) == bank[2:0];
      ingress_next1 = ingress_next_write && bank_of(ing_next_cell1) == bank[2:0];
      window_next[bank] = window_next_write && bank_of(win_next_cell) == bank[2:0];
      data_write_next[bank] = engine_next || ingress_next0 || ingress_next1;
      write_next[bank] = data_write_next[bank] || window_next[bank];

      address_next[ADDRESS_BITS*bank +: ADDRESS_BITS] = {ADDRESS_BITS{1'b0}};
      data_next[32*bank +: 32] = 32'd0;
      for (writer = 0; writer < OPERANDS; writer = writer + 1) begin
        engine_address = delay_address[DELAY-1][ADDRESS_BITS*(writer/2) +: ADDRESS_BITS];
        result = wr_p[32*(writer/2) +: 32];
        if (writer % 2 == 1) begin
          engine_address = engine_address | k_address;
          result = wr_q[32*(writer/2) +: 32];
        end
        address_next[ADDRESS_BITS*bank +: ADDRESS_BITS] = address_next[ADDRESS_BITS*bank +: ADDRESS_BITS] |
                                                          ({ADDRESS_BITS{engine_choice[OPERANDS*bank+writer]}} & engine_address);
        data_next[32*bank +: 32] = data_next[32*bank +: 32] |
                                   ({32{engine_choice[OPERANDS*bank+writer]}} & result);
      end
      address_next[ADDRESS_BITS*bank +: ADDRESS_BITS] =
        address_next[ADDRESS_BITS*bank +: ADDRESS_BITS] |
        ({ADDRESS_BITS{ingress_next0}} & {ing_next_cell0[RANGE_LOG2+3 +: 2], ing_next_cell0[RANGE_LOG2-1:0]}) |
        ({ADDRESS_BITS{ingress_next1}} & {ing_next_cell1[RANGE_LOG2+3 +: 2], ing_next_cell1[RANGE_LOG2-1:0]}) |
        ({ADDRESS_BITS{window_next[bank]}} & {win_next_cell[RANGE_LOG2+3 +: 2], win_next_cell[RANGE_LOG2-1:0]});
      data_next[32*bank +: 32] = data_next[32*bank +: 32] |
                                 ({32{ingress_next0}} & ing_next_data0) |
                                 ({32{ingress_next1}} & ing_next_data1);
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      write_csb <= 8'hFF;
      window_owns <= 8'd0;
    end else begin
      write_csb <= ~write_next;
      window_owns <= window_next;
    end
  end

  // HELD ADDRESS AND DATA

  // A window write loads the held address only. Its data comes from a fabric register that
  // loads at the edge that starts the write, so it reaches the pins through the window's own
  // select, and the pins return to the held word after it.
  genvar held;
  generate
    for (held = 0; held < 8; held = held + 1) begin : gen_held
      wire address_clk;
      wire data_clk;

      darter_clkgate u_address_clkgate (
        .clk         (clk),
        .enable      (write_next[held]),
        .test_enable (scan_en),
        .gated_clk   (address_clk)
      );

      darter_clkgate u_data_clkgate (
        .clk         (clk),
        .enable      (data_write_next[held]),
        .test_enable (scan_en),
        .gated_clk   (data_clk)
      );

      always @(posedge address_clk) begin
        write_address[ADDRESS_BITS*held +: ADDRESS_BITS] <= address_next[ADDRESS_BITS*held +: ADDRESS_BITS];
      end

      always @(posedge data_clk) begin
        write_data[32*held +: 32] <= data_next[32*held +: 32];
      end
    end
  endgenerate

  // A reset deselects both ports at once, as it stops every client in the same cycle.
  always @* begin : write_pins
    integer bank;

    bank_csb0 = write_csb | {8{!rst_n}};
    bank_addr0 = write_address;
    for (bank = 0; bank < 8; bank = bank + 1) begin
      bank_din0[32*bank +: 32] = window_owns[bank] ? win_wdata : write_data[32*bank +: 32];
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
    integer bank;

    write_over_first = 1'b0;
    write_over_second = 1'b0;
    for (bank = 0; bank < 8; bank = bank + 1) begin
      if (!bank_csb0[bank] && above(bank_din0[32*bank +: 32], 16'd13568)) begin
        write_over_first = 1'b1;
      end
      if (!bank_csb0[bank] && above(bank_din0[32*bank +: 32], 16'd27136)) begin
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

  // Writers are counted in the cycle before their write, from the requests that load the bank
  // registers.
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
      for (writer = 0; writer < OPERANDS; writer = writer + 1) begin
        writers_of_bank[4*bank +: 4] = writers_of_bank[4*bank +: 4] + {3'd0, engine_choice[OPERANDS*bank+writer]};
      end
      writers_of_bank[4*bank +: 4] = writers_of_bank[4*bank +: 4] +
                                     {3'd0, ingress_next_write && bank_of(ing_next_cell0) == bank[2:0]} +
                                     {3'd0, ingress_next_write && bank_of(ing_next_cell1) == bank[2:0]} +
                                     {3'd0, window_next[bank]};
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
        assert (bank_csb0[bank] || bank_csb1[bank] ||
                bank_addr0[ADDRESS_BITS*bank +: ADDRESS_BITS] != bank_addr1[ADDRESS_BITS*bank +: ADDRESS_BITS]);
      end
      assert (wr_valid == delay_valid[DELAY-1]);
      assert (!(stage_start && pipeline_busy));
      assert (!(win_req && deferred_read));
    end
  end
`endif

endmodule

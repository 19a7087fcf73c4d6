// Snapshot sequencer with the AHB-Lite register slave and the cube window.
module darter_seq #(
  parameter RANGE_LOG2 = 7
) (
  input  wire        clk_core,
  input  wire        clk_fab,
  input  wire        core_rst_n,
  input  wire        fab_rst_n,
  input  wire        core_rst_in_fab_n,
  input  wire        fab_rst_in_core_n,
  // AHB-Lite
  input  wire        ahb_hsel,
  input  wire        ahb_hwrite,
  input  wire        ahb_hready,
  input  wire [15:0] ahb_haddr,
  input  wire [1:0]  ahb_htrans,
  input  wire [2:0]  ahb_hsize,
  input  wire [31:0] ahb_hwdata,
  output wire        ahb_hreadyout,
  output wire        ahb_hresp,
  output wire [31:0] ahb_hrdata,
  output wire        irq,
  // ingress
  input  wire        ev_first_armed,
  input  wire        ev_restart,
  input  wire        ev_last_beat,
  input  wire        ev_overrun,
  input  wire        ev_overflow,
  input  wire        ev_fifo_reset,
  input  wire        ing_busy,
  output reg  [2:0]  state,
  // FFT stages
  output reg         stage_start,
  output reg  [3:0]  stage_num,
  input  wire        stage_done,
  output reg         max_clear,
  // CFAR
  output reg         cfar_start,
  input  wire        cfar_done,
  input  wire [31:0] cfar_trailer,
  output reg  [1:0]  cfar_train_log2,
  output reg  [1:0]  cfar_guard,
  output reg  [7:0]  cfar_alpha,
  output reg  [10:0] cfar_cap,
  // cube window
  output wire        win_req,
  output wire        win_write,
  output wire [RANGE_LOG2+4:0] win_cell,
  output wire [31:0] win_wdata,
  output wire        win_next_write,
  output wire [RANGE_LOG2+4:0] win_next_cell,
  input  wire        win_done,
  input  wire [31:0] win_rdata,
  // root clock gate enables
  output reg         eng_clk_en,
  output reg         cube_clk_en,
  output reg         cfar_clk_en
);

  localparam [2:0] IDLE = 3'd0;
  localparam [2:0] ARMED = 3'd1;
  localparam [2:0] ACQUIRE = 3'd2;
  localparam [2:0] RANGE = 3'd3;
  localparam [2:0] AZIMUTH = 3'd4;
  localparam [2:0] ELEVATION = 3'd5;
  localparam [2:0] CFAR = 3'd6;

  localparam [3:0] LAST_RANGE_STAGE = RANGE_LOG2 - 1;
  localparam [3:0] LAST_AZIMUTH_STAGE = RANGE_LOG2 + 2;
  localparam [3:0] LAST_STAGE = RANGE_LOG2 + 4;

  // fabric registers
  wire        fab_enable;
  wire [1:0]  fab_train_log2;
  wire [1:0]  fab_guard;
  wire [7:0]  fab_alpha;
  wire [10:0] fab_det_cap;

  // slave to register file and bridge
  wire        reg_write;
  wire [3:0]  reg_index;
  wire [31:0] reg_rdata;
  wire        window_start;
  wire        window_write;
  wire [RANGE_LOG2+4:0] window_cell;
  wire        window_ok;
  wire [31:0] window_rdata;

  // core side of the bridge
  wire        window_open;
  wire        window_granting;
  wire        window_busy_next;
  wire        window_busy;

  // core status, read by the fabric
  reg  [15:0] snap_count;
  reg  [15:0] overrun_count;
  reg  [15:0] drop_count;
  reg  [31:0] last_result;
  reg  [3:0]  irq_event;

  reg  [3:0]  event_last;
  reg         last_beat_seen;
  reg         stage_pending;
  reg         stage_running;
  reg         cfar_pending;
  reg  [2:0]  state_next;

  wire        enable_seen;
  wire        acquire_entry;
  wire        acquire_abort;
  wire        window_idle;
  wire        acquire_done;
  wire        stage_finish;
  wire        snapshot_done;
  wire        drop;
  wire [3:0]  event_now;

  // AHB-LITE SLAVE
  darter_ahb_slave #(
    .RANGE_LOG2(RANGE_LOG2)
  ) u_ahb_slave (
    .clk(clk_fab),
    .fab_rst_n(fab_rst_n),
    .core_rst_in_fab_n(core_rst_in_fab_n),
    .hsel(ahb_hsel),
    .hwrite(ahb_hwrite),
    .hready(ahb_hready),
    .haddr(ahb_haddr),
    .htrans(ahb_htrans),
    .hsize(ahb_hsize),
    .hreadyout(ahb_hreadyout),
    .hresp(ahb_hresp),
    .hrdata(ahb_hrdata),
    .reg_write(reg_write),
    .reg_index(reg_index),
    .reg_rdata(reg_rdata),
    .window_start(window_start),
    .window_write(window_write),
    .window_cell(window_cell),
    .window_ok(window_ok),
    .window_rdata(window_rdata)
  );

  // REGISTER FILE
  darter_regs #(
    .RANGE_LOG2(RANGE_LOG2)
  ) u_regs (
    .clk(clk_fab),
    .rst_n(fab_rst_n),
    .write(reg_write),
    .index(reg_index),
    .wdata(ahb_hwdata[15:0]),
    .rdata(reg_rdata),
    .core_rst_in_fab_n(core_rst_in_fab_n),
    .core_events(irq_event),
    .core_state(state),
    .core_snap_count(snap_count),
    .core_overrun_count(overrun_count),
    .core_drop_count(drop_count),
    .core_last_result(last_result),
    .enable(fab_enable),
    .train_log2(fab_train_log2),
    .guard(fab_guard),
    .alpha(fab_alpha),
    .det_cap(fab_det_cap),
    .irq(irq)
  );

  // CUBE WINDOW BRIDGE
  assign window_open = (state == IDLE) | (state == ARMED) | (state == ACQUIRE);

  darter_window_bridge #(
    .RANGE_LOG2(RANGE_LOG2)
  ) u_window_bridge (
    .clk_fab(clk_fab),
    .fab_rst_n(fab_rst_n),
    .start(window_start),
    .start_write(window_write),
    .start_cell(window_cell),
    .hwdata(ahb_hwdata),
    .window_ok(window_ok),
    .response_data(window_rdata),
    .clk_core(clk_core),
    .core_rst_n(core_rst_n),
    .fab_rst_in_core_n(fab_rst_in_core_n),
    .window_open(window_open),
    .granting(window_granting),
    .busy_next(window_busy_next),
    .busy(window_busy),
    .win_req(win_req),
    .win_write(win_write),
    .win_cell(win_cell),
    .win_wdata(win_wdata),
    .win_next_write(win_next_write),
    .win_next_cell(win_next_cell),
    .win_done(win_done),
    .win_rdata(win_rdata)
  );

  // SNAPSHOT CONTROL
  // The fabric enable counts as off while the fabric is in reset.
  assign enable_seen = fab_enable & fab_rst_in_core_n;

  // Ingress raises its beat events from the state of the same cycle.
  assign acquire_entry = ev_first_armed | ev_restart;
  assign acquire_abort = (state == ACQUIRE) & ev_fifo_reset;

  // RANGE waits while a granted window access is outstanding.
  assign window_idle = ~window_busy & ~window_granting;
  assign acquire_done = (state == ACQUIRE) & (last_beat_seen | ev_last_beat) & window_idle & ~ev_restart & ~ev_fifo_reset;

  assign stage_finish = stage_running & stage_done;
  assign snapshot_done = (state == CFAR) & cfar_done;
  assign drop = ev_restart | acquire_abort;

  always @(*) begin
    state_next = state;
    case (state)
      IDLE: begin
        if (enable_seen) begin
          state_next = ARMED;
        end
      end
      ARMED: begin
        if (ev_first_armed) begin
          state_next = ACQUIRE;
        end else if (!enable_seen) begin
          state_next = IDLE;
        end
      end
      ACQUIRE: begin
        if (acquire_abort) begin
          state_next = ARMED;
        end else if (acquire_done) begin
          state_next = RANGE;
        end
      end
      RANGE, AZIMUTH, ELEVATION: begin
        if (stage_finish && stage_num == LAST_RANGE_STAGE) begin
          state_next = AZIMUTH;
        end else if (stage_finish && stage_num == LAST_AZIMUTH_STAGE) begin
          state_next = ELEVATION;
        end else if (stage_finish && stage_num == LAST_STAGE) begin
          state_next = CFAR;
        end
      end
      CFAR: begin
        if (snapshot_done) begin
          state_next = enable_seen ? ARMED : IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always @(posedge clk_core) begin
    if (!core_rst_n) begin
      state <= IDLE;
      last_beat_seen <= 1'b0;
    end else begin
      state <= state_next;
      if (state_next != ACQUIRE || acquire_entry) begin
        last_beat_seen <= 1'b0;
      end else if (ev_last_beat) begin
        last_beat_seen <= 1'b1;
      end
    end
  end

  // CONFIGURATION COPY
  always @(posedge clk_core) begin
    if (!core_rst_n) begin
      cfar_train_log2 <= 2'd0;
      cfar_guard <= 2'd0;
      cfar_alpha <= 8'd0;
      cfar_cap <= 11'd0;
    end else if (ev_first_armed) begin
      cfar_train_log2 <= fab_train_log2;
      cfar_guard <= fab_guard;
      cfar_alpha <= fab_alpha;
      cfar_cap <= fab_det_cap;
    end
  end

  // STAGE SEQUENCING
  always @(posedge clk_core) begin
    if (!core_rst_n) begin
      stage_start <= 1'b0;
      stage_num <= 4'd0;
      stage_pending <= 1'b0;
      stage_running <= 1'b0;
      cfar_start <= 1'b0;
      cfar_pending <= 1'b0;
    end else begin
      stage_start <= stage_pending;
      cfar_start <= cfar_pending;
      cfar_pending <= 1'b0;
      if (acquire_done) begin
        stage_num <= 4'd0;
        stage_pending <= 1'b1;
      end else if (stage_pending) begin
        stage_pending <= 1'b0;
        stage_running <= 1'b1;
      end else if (stage_finish) begin
        stage_running <= 1'b0;
        if (stage_num == LAST_STAGE) begin
          cfar_pending <= 1'b1;
        end else begin
          stage_num <= stage_num + 4'd1;
          stage_pending <= 1'b1;
        end
      end
    end
  end

  // BLOCK SCALING CLEAR
  // A restart clears the tracker too, since the dropped beats are overwritten.
  always @(posedge clk_core) begin
    if (!core_rst_n) begin
      max_clear <= 1'b0;
    end else begin
      max_clear <= acquire_entry;
    end
  end

  // ROOT CLOCK GATE ENABLES
  // Each enable is registered from the next state, so it is high in the cycle
  // before the first edge that a unit needs.
  always @(posedge clk_core) begin
    if (!core_rst_n) begin
      eng_clk_en <= 1'b0;
      cube_clk_en <= 1'b0;
      cfar_clk_en <= 1'b0;
    end else begin
      eng_clk_en <= (state_next == RANGE) | (state_next == AZIMUTH) | (state_next == ELEVATION);
      cube_clk_en <= ((state_next != IDLE) & (state_next != ARMED)) | ing_busy | window_busy_next;
      cfar_clk_en <= state_next == CFAR;
    end
  end

  // COUNTERS AND LAST RESULT
  always @(posedge clk_core) begin
    if (!core_rst_n) begin
      snap_count <= 16'd0;
      overrun_count <= 16'd0;
      drop_count <= 16'd0;
      last_result <= 32'd0;
    end else begin
      if (snapshot_done && snap_count != 16'hFFFF) begin
        snap_count <= snap_count + 16'd1;
      end
      if (ev_overrun && overrun_count != 16'hFFFF) begin
        overrun_count <= overrun_count + 16'd1;
      end
      if (drop && drop_count != 16'hFFFF) begin
        drop_count <= drop_count + 16'd1;
      end
      if (snapshot_done) begin
        last_result <= cfar_trailer;
      end
    end
  end

  // INTERRUPT EVENTS
  // Each event is held for two core cycles, so exactly one fabric edge takes it.
  assign event_now = {ev_overflow, drop, ev_overrun, snapshot_done};

  always @(posedge clk_core) begin
    if (!core_rst_n) begin
      event_last <= 4'd0;
      irq_event <= 4'd0;
    end else begin
      event_last <= event_now;
      irq_event <= event_now | event_last;
    end
  end

endmodule

`timescale 1ns/1ps

module darter_rsp_tb;

  // REGISTER MAP
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CTRL = 16'h0004;
  localparam logic [15:0] REG_STATUS = 16'h0008;
  localparam logic [15:0] REG_CFAR_CFG = 16'h000C;
  localparam logic [15:0] REG_DET_CAP = 16'h0010;
  localparam logic [15:0] REG_IRQ_STATUS = 16'h0014;
  localparam logic [15:0] REG_IRQ_ENABLE = 16'h0018;
  localparam logic [15:0] REG_SNAP_COUNT = 16'h001C;
  localparam logic [15:0] REG_OVERRUN_COUNT = 16'h0020;
  localparam logic [15:0] REG_DROP_COUNT = 16'h0024;
  localparam logic [15:0] REG_LAST_RESULT = 16'h0028;
`ifdef DARTER_SHORT_RANGE
  localparam logic [31:0] ID_VALUE = 32'h44525353;
`else
  localparam logic [31:0] ID_VALUE = 32'h44525350;
`endif
  localparam logic [31:0] CFAR_CFG_RESET = 32'h00004012;
  localparam logic [31:0] DET_CAP_RESET = 32'h00000400;

  localparam int IDLE = 0;
  localparam int ARMED = 1;
  localparam int ACQUIRE = 2;
  localparam int RANGE = 3;
  localparam int AZIMUTH = 4;
  localparam int ELEVATION = 5;
  localparam int CFAR = 6;

  localparam logic [4:0] IRQ_DONE = 5'b00001;
  localparam logic [4:0] IRQ_OVERRUN = 5'b00010;
  localparam logic [4:0] IRQ_DROP = 5'b00100;
  localparam logic [4:0] IRQ_OVERFLOW = 5'b01000;
  localparam logic [4:0] IRQ_CAPPED = 5'b10000;

  localparam logic [1:0] TRANS_IDLE = 2'b00;
  localparam logic [1:0] TRANS_BUSY = 2'b01;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam logic [1:0] TRANS_SEQ = 2'b11;

  localparam logic [1:0] EXPECT_ANY = 2'd0;
  localparam logic [1:0] EXPECT_OKAY = 2'd1;
  localparam logic [1:0] EXPECT_ERROR = 2'd2;

  localparam int GAPS_NONE = 0;
  localparam int GAPS_CHIRP = 1;
  localparam int GAPS_RANDOM = 2;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_PERIODIC = 2;
  localparam int READY_LOW = 3;
  localparam int READY_HOLD_TRAILER = 4;

  localparam int DET_COMPARE = 0;
  localparam int DET_DISCARD = 1;
  localparam int DET_FORBID = 2;

  localparam real RESET_NS = 200.0;
  localparam int AHB_SLOTS = 8192;

  // RUN SETTINGS
  string test_name = "";
  string step = "start";
  int unsigned seed = 1;
  real core_period = 12.5;
  real adc_period = 25.0025;
  real adc_offset = 3.7;
  real watchdog_ns = 3.0e6;
  int errors = 0;

  // PORTS
  logic        clk_core = 0;
  logic        clk_fab = 0;
  logic        clk_adc = 0;
  logic        clk_scan = 0;
  logic        rst_core_n = 0;
  logic        rst_fab_n = 0;
  logic        rst_adc_n = 0;
  logic        scan_mode = 0;
  logic        scan_en = 0;
  logic [7:0]  scan_in = 0;
  wire  [7:0]  scan_out;
  logic        adc_valid = 0;
  logic        adc_first = 0;
  logic [47:0] adc_data = 0;
  logic        ahb_hsel = 0;
  logic        ahb_hwrite = 0;
  wire         ahb_hready;
  logic [15:0] ahb_haddr = 0;
  logic [1:0]  ahb_htrans = 0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [2:0]  ahb_hburst = 0;
  logic [3:0]  ahb_hprot = 0;
  logic [31:0] ahb_hwdata = 0;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire  [31:0] ahb_hrdata;
  wire         irq;
  wire         det_valid;
  wire         det_last;
  wire  [31:0] det_data;
  logic        det_ready = 0;

  // Only the RTL has NUM_BFLY. The netlist benches leave DARTER_NUM_BFLY undefined.
`ifdef DARTER_SHORT_RANGE
`ifdef DARTER_NUM_BFLY
  darter_rsp_short #(.NUM_BFLY(`DARTER_NUM_BFLY)) dut (
`else
  darter_rsp_short dut (
`endif
`else
`ifdef DARTER_NUM_BFLY
  darter_rsp #(.NUM_BFLY(`DARTER_NUM_BFLY)) dut (
`else
  darter_rsp dut (
`endif
`endif
    .clk_core(clk_core),
    .clk_fab(clk_fab),
    .clk_adc(clk_adc),
    .clk_scan(clk_scan),
    .rst_core_n(rst_core_n),
    .rst_fab_n(rst_fab_n),
    .rst_adc_n(rst_adc_n),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .adc_valid(adc_valid),
    .adc_first(adc_first),
    .adc_data(adc_data),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hburst(ahb_hburst),
    .ahb_hprot(ahb_hprot),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .irq(irq),
    .det_valid(det_valid),
    .det_data(det_data),
    .det_last(det_last),
    .det_ready(det_ready)
  );

  // PROTOCOL CHECKERS
  int ahb_protocol_errors;
  int ahb_windows_cut;
  int det_protocol_errors;
`ifdef DARTER_SHORT_RANGE
  bit outputs_undefined = 0;                  // from the first shift edge until the resets after shift have acted
`endif

  darter_tb_ahb_check u_ahb_check (
    .clk_fab(clk_fab),
    .clk_scan(clk_scan),
    .scan_mode(scan_mode),
    .rst_fab_n(rst_fab_n),
    .hsel(ahb_hsel),
    .hready(ahb_hready),
    .hwrite(ahb_hwrite),
    .htrans(ahb_htrans),
    .hsize(ahb_hsize),
    .haddr(ahb_haddr),
`ifdef DARTER_SHORT_RANGE
    .hreadyout(ahb_hreadyout | outputs_undefined),
    .hresp(ahb_hresp & !outputs_undefined),
`else
    .hreadyout(ahb_hreadyout),
    .hresp(ahb_hresp),
`endif
    .hrdata(ahb_hrdata),
    .errors(ahb_protocol_errors),
    .windows_cut(ahb_windows_cut)
  );

  darter_tb_det_check u_det_check (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
`ifdef DARTER_SHORT_RANGE
    .det_valid(det_valid & !outputs_undefined),
`else
    .det_valid(det_valid),
`endif
    .det_ready(det_ready),
    .det_last(det_last),
    .det_data(det_data),
    .errors(det_protocol_errors)
  );

  // REPORTING
  // The simulator pads the shorter string of a conditional to the longer one, so messages pick their words here.
  function automatic string pick(input bit condition, input string when_true, input string when_false);
    return condition ? when_true : when_false;
  endfunction

  function automatic void fail(input string check, input string detail);
    errors++;
    if (errors <= 40)
      $display("ERROR %0.1f ns %s %s [%s]: %s", $realtime, test_name, check, step, detail);
  endfunction

  // irq is a registered output, so it is judged at quiet points only, and low soon after rst_fab_n falls
  bit irq_checking = 0;
  int fab_reset_edges = 0;
  always @(posedge clk_fab) begin
    fab_reset_edges = rst_fab_n === 1'b1 ? 0 : fab_reset_edges + 1;
    if (irq_checking && $isunknown(irq))
      fail("irq_known", "irq unknown after reset");
    else if (fab_reset_edges > 4 && irq !== 1'b0)
      fail("irq_reset", "irq high more than 4 clk_fab edges after rst_fab_n fell");
  end

  // GATED BRANCHES
  // The branches are seen only in the RTL's hierarchy, so run_bench.sh defines GATE_PROBES and builds on the
  // netlists leave these checks out. Gaps of more than a microsecond between rising edges are logged for each
  // branch, and for clk_adc edges that take a beat.
  localparam int BRANCHES = 5;
  localparam int BEATS_OFFERED = 5;

  string       watched_name [6] = '{"clk_eng", "clk_cube", "clk_cfar", "clk_ingress", "clk_adc_write", "adc_valid"};
  real         watched_last [6] = '{0.0, 0.0, 0.0, 0.0, 0.0, 0.0};
  int          gap_signal [$];
  real         gap_start [$];
  real         gap_end [$];
  logic        adc_valid_before_edge = 0;
`ifdef GATE_PROBES
  localparam bit GATES_PROBED = 1;

  always @(posedge dut.u_clkrst.clk_eng)
    watched_edge(0);

  always @(posedge dut.u_clkrst.clk_cube)
    watched_edge(1);

  always @(posedge dut.u_clkrst.clk_cfar)
    watched_edge(2);

  always @(posedge dut.u_clkrst.clk_ingress)
    watched_edge(3);

  always @(posedge dut.u_clkrst.clk_adc_write)
    watched_edge(4);
`else
  localparam bit GATES_PROBED = 0;
`endif

  function automatic void watched_edge(input int signal);
    if ($realtime - watched_last[signal] > 1000.0) begin
      gap_signal.push_back(signal);
      gap_start.push_back(watched_last[signal]);
      gap_end.push_back($realtime);
    end
    watched_last[signal] = $realtime;
  endfunction

  // adc_valid changes just after a rising clk_adc edge, so at the falling edge it holds what the next rising one takes
  always @(negedge clk_adc)
    adc_valid_before_edge = adc_valid;

  always @(posedge clk_adc)
    if (!scan_mode && adc_valid_before_edge === 1'b1)
      watched_edge(BEATS_OFFERED);

  // first rising edge after a time; within a microsecond of it when no gap is logged there
  function automatic real first_edge_after(input int signal, input real time_ns);
    if (watched_last[signal] <= time_ns)
      return 1.0e18;
    foreach (gap_signal[i])
      if (gap_signal[i] == signal && gap_start[i] <= time_ns && gap_end[i] > time_ns)
        return gap_end[i];
    return time_ns;
  endfunction

  // last rising edge before a time; within a microsecond of it when no gap is logged there
  function automatic real last_edge_before(input int signal, input real time_ns);
    if (watched_last[signal] < time_ns)
      return watched_last[signal];
    foreach (gap_signal[i])
      if (gap_signal[i] == signal && gap_start[i] < time_ns && gap_end[i] >= time_ns)
        return gap_start[i];
    return time_ns;
  endfunction

  bit gates_noted = 0;

  // Every branch must be without a rising edge from start to stop, clk_adc_write only while no beat is offered.
  function automatic void check_gates_closed(input real start, input real stop, input string what,
                                             input bit [BRANCHES-1:0] branches = '1);
    real edge_time;
    if (!GATES_PROBED) begin
      if (!gates_noted)
        $display("NOTE clock gate checks left out: the bench was built without GATE_PROBES");
      gates_noted = 1;
      return;
    end
    if (stop - start < 2000.0)
      fail("gate_setup", $sformatf("%s: a window of %0.1f ns is too short to judge", what, stop - start));
    edge_time = first_edge_after(BEATS_OFFERED, start);
    if (edge_time <= stop)
      fail("gate_setup", $sformatf("%s: a beat was offered at %0.1f ns", what, edge_time));
    for (int branch = 0; branch < BRANCHES; branch++) begin
      edge_time = first_edge_after(branch, start);
      if (branches[branch] && edge_time <= stop)
        fail("clock_gate", $sformatf("%s: %s is not stopped from %0.1f to %0.1f ns, it has a rising edge %s %0.1f ns",
                                     what, watched_name[branch], start, stop, pick(edge_time == start, "within 1 us of", "at"),
                                     edge_time));
    end
  endfunction

  // waits in the current state with no traffic, then checks that every gate has closed
  task automatic settle_gates(input int cycles, input string what);
    real start;
    start = $realtime;
    repeat (cycles) @(posedge clk_core);
    check_gates_closed(start + 0.25 * (cycles * core_period), $realtime, what);
  endtask

  // RANDOM NUMBERS
  // One generator per process keeps every run repeatable in any simulator.
  logic [63:0] random_test = 64'h0;
  logic [63:0] random_adc = 64'h0;
  logic [63:0] random_bus = 64'h0;
  logic [63:0] random_ready = 64'h0;

  function automatic logic [31:0] next_random(inout logic [63:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    return state[63:32] ^ state[31:0];
  endfunction

  function automatic int unsigned below(input int unsigned limit);
    logic [31:0] value;
    value = next_random(random_test);
    return limit == 0 ? 0 : value % limit;
  endfunction

  // CLOCKS
  // Both clocks change in one process and one time step, so that no clk_fab register samples a clk_core register
  // after its update at a shared edge.
  real fab_origin = 0.0;

  initial begin : core_and_fabric_clocks
    real half;
    void'($value$plusargs("period_ns=%f", core_period));
    half = core_period / 2.0;
    fab_origin = half;
    forever begin
      #(half);
      clk_core = 1'b1;
      clk_fab = !clk_fab;
      #(half);
      clk_core = 1'b0;
    end
  end

  // Asks for the next rising edge of clk_adc at this phase after a rising edge of clk_fab.
  real adc_align_phase = -1.0;
  real adc_next_rise = 0.0;

  function automatic real aligned_time(input real earliest, input real phase);
    real fab_period;
    real count;
    fab_period = 2.0 * core_period;
    count = $ceil((earliest - fab_origin - phase) / fab_period);
    return fab_origin + phase + count * fab_period;
  endfunction

  // Each entry delays one rising edge of clk_adc, in order, without moving the edges after it.
  real adc_edge_delay [$];

  initial begin : adc_clock
    real next_edge;
    real delay;
    #0;
    next_edge = adc_offset;
    adc_next_rise = next_edge;
    forever begin
      delay = adc_edge_delay.size() != 0 ? adc_edge_delay.pop_front() : 0.0;
      #(next_edge + delay - $realtime);
      clk_adc = 1'b1;
      next_edge = next_edge + adc_period / 2.0;
      adc_next_rise = next_edge + adc_period / 2.0;
      #(next_edge - $realtime);
      clk_adc = 1'b0;
      next_edge = next_edge + adc_period / 2.0;
      if (adc_align_phase >= 0.0) begin
        next_edge = aligned_time(next_edge, adc_align_phase);
        adc_align_phase = -1.0;
      end
      adc_next_rise = next_edge;
    end
  end

  initial begin : scan_clock
    forever #20.0 clk_scan = !clk_scan;
  end

  // CASE FILES
  string       case_name = "";
  logic [51:0] case_adc [0:2047];
  logic [35:0] case_det [0:4199];
  logic [31:0] case_cfg [0:1];
  logic [31:0] case_cube [0:4095];
  int          case_det_length = 0;

  task automatic load_case(input string name, input string det_file = "det.hex", input string cfg_file = "cfg.hex");
    string folder;
`ifdef DARTER_SHORT_RANGE
    folder = {"tests/cases/short/", name, "/"};
`else
    folder = {"tests/cases/", name, "/"};
`endif
    case_name = name;
    for (int i = 0; i < 2048; i++)
      case_adc[i] = '1;
    for (int i = 0; i < 4200; i++)
      case_det[i] = '1;
    case_cfg[0] = '1;
    case_cfg[1] = '1;
    $readmemh({folder, "adc.hex"}, case_adc);
    $readmemh({folder, det_file}, case_det);
    $readmemh({folder, cfg_file}, case_cfg);
    $readmemh({folder, "cube.hex"}, case_cube);
`ifdef DARTER_SHORT_RANGE
    if (case_adc[1023][51:49] != 0 || case_adc[1024] !== '1 || case_adc[0][48] !== 1'b1)
      fail("case_files", {folder, "adc.hex is not 1024 beats starting with adc_first"});
`else
    if (case_adc[2047][51:49] != 0 || case_adc[0][48] !== 1'b1)
      fail("case_files", {folder, "adc.hex is not 2048 beats starting with adc_first"});
`endif
    case_det_length = 0;
    for (int i = 0; i < 4200; i++)
      if (case_det_length == 0 && case_det[i] !== '1 && case_det[i][32] === 1'b1)
        case_det_length = i + 1;
    if (case_det_length == 0)
      fail("case_files", {folder, det_file, " has no trailer word"});
    if (case_cfg[1] === '1)
      fail("case_files", {folder, cfg_file, " needs two lines"});
  endtask

  // INGRESS ARITHMETIC
  function automatic int window_weight(input int sample);
    int index;
    real s;
`ifdef DARTER_SHORT_RANGE
    index = sample < 32 ? sample : 63 - sample;
    s = $sin(3.14159265358979323846 * (index + 0.5) / 64.0);
`else
    index = sample < 64 ? sample : 127 - sample;
    s = $sin(3.14159265358979323846 * (index + 0.5) / 128.0);
`endif
    return int'($floor(65535.0 * s * s + 0.5));
  endfunction

  function automatic logic [15:0] windowed(input logic [11:0] x, input int weight);
    longint product;
    product = longint'($signed(x)) * longint'(weight);
    return 16'((product + 2048) >>> 12);
  endfunction

  function automatic logic [11:0] cube_cell(input int beat, input int half);
    int chirp;
    int sample;
    int receiver;
    logic [1:0] t;
    logic [2:0] a;
    logic [6:0] r;
`ifdef DARTER_SHORT_RANGE
    chirp = beat / 256;
    sample = (beat % 256) >> 2;
    receiver = 2 * (beat % 4) + half;
    t = {chirp[0], chirp[1]};
    a = {receiver[0], receiver[1], receiver[2]};
    r = {1'b0, sample[0], sample[1], sample[2], sample[3], sample[4], sample[5]};
    return {1'b0, t, a, r[5:0]};
`else
    chirp = beat / 512;
    sample = (beat % 512) >> 2;
    receiver = 2 * (beat % 4) + half;
    t = {chirp[0], chirp[1]};
    a = {receiver[0], receiver[1], receiver[2]};
    r = {sample[0], sample[1], sample[2], sample[3], sample[4], sample[5], sample[6]};
    return {t, a, r};
`endif
  endfunction

  function automatic logic [31:0] cube_word(input int beat, input logic [47:0] data, input int half);
    int weight;
    logic [23:0] pair;
`ifdef DARTER_SHORT_RANGE
    weight = window_weight((beat % 256) >> 2);
`else
    weight = window_weight((beat % 512) >> 2);
`endif
    pair = half == 0 ? data[23:0] : data[47:24];
    return {windowed(pair[23:12], weight), windowed(pair[11:0], weight)};
  endfunction

  function automatic logic [15:0] window_address(input logic [11:0] target);
    return {2'b01, target, 2'b00};
  endfunction

  // CUBE MODEL
  // A read may still see the older word until the newer one has settled.
  logic [31:0] cube_now [0:4095];
  logic [31:0] cube_before [0:4095];
  bit          cube_known [0:4095];
  bit          cube_before_known [0:4095];
  real         cube_since [0:4095];
  real         cube_settle [0:4095];

  initial
    for (int c = 0; c < 4096; c++) begin
      cube_now[c] = 0;
      cube_before[c] = 0;
      cube_known[c] = 0;
      cube_before_known[c] = 0;
      cube_since[c] = 0.0;
      cube_settle[c] = 0.0;
    end

  function automatic void cube_set(input int c, input logic [31:0] value, input real settle, input real since = -1.0);
    cube_before[c] = cube_now[c];
    cube_before_known[c] = cube_known[c];
    cube_now[c] = value;
    cube_known[c] = 1;
    cube_since[c] = since < 0.0 ? $realtime : since;
    cube_settle[c] = settle;
  endfunction

  function automatic void cube_forget_all();
    for (int c = 0; c < 4096; c++)
      cube_known[c] = 0;
  endfunction

  // cells written shortly before a reset may or may not hold the new word
  function automatic void cube_blur_after(input real time_ns);
    for (int c = 0; c < 4096; c++)
      if (cube_known[c] && cube_since[c] >= time_ns)
        cube_settle[c] = 1.0e12;
  endfunction

  function automatic void cube_take_case();
    for (int c = 0; c < 4096; c++) begin
      cube_now[c] = case_cube[c];
      cube_known[c] = 1;
      cube_before_known[c] = 0;
      cube_since[c] = $realtime;
      cube_settle[c] = 0.0;
    end
  endfunction

  // 0: no judgement, 1: newer word, 2: older word, 3: either
  function automatic int cube_expectation(input int c, input real accepted, input real ended);
    if (!cube_known[c])
      return 0;
    if (accepted >= cube_since[c] + cube_settle[c])
      return 1;
    if (!cube_before_known[c])
      return 0;
    if (ended < cube_since[c])
      return 2;
    return 3;
  endfunction

  // ADC DRIVER
  typedef struct packed {
    logic        valid;
    logic        first;
    logic [47:0] data;
    logic [15:0] beat;
    logic        acquire;
    logic        last;
    logic        align;
    logic [2:0]  phase;
  } adc_item_t;

  adc_item_t adc_queue [$];
  adc_item_t adc_current = '0;
  real       adc_hold_until = 0.0;
  real       beat_time [0:2047];
  int        adc_beats_taken = 0;
  int        adc_aligned = 0;
  real       adc_aligned_presented = 0.0;
  real       last_beat_time = 0.0;
  bit        last_beat_pending = 0;

  initial
    for (int i = 0; i < 2048; i++)
      beat_time[i] = 0.0;

  // In scan mode clk_scan drives every tree, so the ADC driver and the AHB manager follow it.
  always @(posedge clk_adc)
    if (!scan_mode)
      adc_edge();

  always @(posedge clk_scan)
    if (scan_mode)
      adc_edge();

  function automatic void adc_edge();
    logic [31:0] noise;
    if (adc_current.valid) begin
      adc_beats_taken++;
      beat_time[adc_current.beat[10:0]] = $realtime;
      if (adc_current.acquire) begin
        cube_set(cube_cell(adc_current.beat, 0), cube_word(adc_current.beat, adc_current.data, 0), 500.0);
        cube_set(cube_cell(adc_current.beat, 1), cube_word(adc_current.beat, adc_current.data, 1), 500.0);
      end
      if (adc_current.last) begin
        last_beat_time = $realtime;
        last_beat_pending = 1;
      end
    end
    adc_current = '0;
    if (adc_queue.size() != 0 && $realtime + adc_period > adc_hold_until) begin
      adc_current = adc_queue.pop_front();
      if (adc_current.align) begin
        adc_align_phase = 1.0 + 3.125 * adc_current.phase;
        adc_aligned_presented = $realtime;
        adc_aligned++;
      end
    end
    noise = next_random(random_adc);
    adc_valid <= adc_current.valid;
    adc_first <= adc_current.valid ? adc_current.first : noise[0];
    adc_data <= adc_current.valid ? adc_current.data : {noise[15:0], noise};
  endfunction

  function automatic adc_item_t beat_item(input int beat, input bit first, input bit acquire);
    adc_item_t item;
    item = '0;
    item.valid = 1;
    item.first = first;
    item.data = case_adc[beat][47:0];
    item.beat = 16'(beat);
    item.acquire = acquire;
    return item;
  endfunction

  task automatic push_gap(input int cycles);
    for (int i = 0; i < cycles; i++)
      adc_queue.push_back('0);
  endtask

  // Beats from..to of the loaded case; adc_first only where the case has it and first is set.
  task automatic do_push_beats(input int from, input int to, input bit first, input bit acquire, input int gaps,
                            input bit measure = 0);
    adc_item_t item;
    for (int beat = from; beat <= to; beat++) begin
      item = beat_item(beat, first && case_adc[beat][48], acquire);
`ifdef DARTER_SHORT_RANGE
      item.last = measure && beat == 1023;
      adc_queue.push_back(item);
      if (gaps == GAPS_CHIRP && beat % 256 == 255 && beat != to)
        push_gap(40);
      if (gaps == GAPS_RANDOM) begin
        if (below(16) == 0)
          push_gap(1 + below(3));
        if (beat % 256 == 255 && beat != to)
          push_gap(below(80));
      end
`else
      item.last = measure && beat == 2047;
      adc_queue.push_back(item);
      if (gaps == GAPS_CHIRP && beat % 512 == 511 && beat != to)
        push_gap(40);
      if (gaps == GAPS_RANDOM) begin
        if (below(16) == 0)
          push_gap(1 + below(3));
        if (beat % 512 == 511 && beat != to)
          push_gap(below(80));
      end
`endif
    end
  endtask

  task automatic adc_stop();
    adc_queue.delete();
  endtask

  function automatic void adc_queue_discarded();
    for (int i = 0; i < adc_queue.size(); i++)
      adc_queue[i].acquire = 0;
  endfunction

  task automatic wait_beats(input int count);
    while (adc_beats_taken < count)
      @(posedge clk_adc);
  endtask

  task automatic wait_adc_idle();
    while (adc_queue.size() != 0 || adc_current.valid)
      @(posedge clk_adc);
    @(posedge clk_adc);
  endtask

  // AHB-LITE MASTER
  typedef struct packed {
    logic        select;
    logic [1:0]  trans;
    logic        write;
    logic [2:0]  size;
    logic [2:0]  burst;
    logic [3:0]  prot;
    logic [15:0] addr;
    logic [31:0] wdata;
    logic [3:0]  other_wait;
    logic [1:0]  expect_resp;
    logic        check_data;
    logic [31:0] expect_data;
    logic [31:0] expect_mask;
    logic [31:0] id;
  } ahb_request_t;

  ahb_request_t ahb_queue [$];
  real          ahb_progress_time = 0.0;
  ahb_request_t bus_address = '0;
  ahb_request_t bus_data = '0;
  logic         bus_address_valid = 0;
  logic         bus_data_valid = 0;
  logic [3:0]   other_wait_left = 0;
  int           ahb_pushed = 0;
  int           ahb_completed = 0;
  logic [31:0]  ahb_result_data [0:AHB_SLOTS-1];
  bit           ahb_result_error [0:AHB_SLOTS-1];
  bit           ahb_result_done [0:AHB_SLOTS-1];
  real          ahb_result_accepted [0:AHB_SLOTS-1];
  real          ahb_result_ended [0:AHB_SLOTS-1];

  initial
    for (int i = 0; i < AHB_SLOTS; i++) begin
      ahb_result_data[i] = 0;
      ahb_result_error[i] = 0;
      ahb_result_done[i] = 0;
      ahb_result_accepted[i] = 0.0;
      ahb_result_ended[i] = 0.0;
    end

  // the bus multiplexor gives hready from the slave that owns the data phase
  assign ahb_hready = !bus_data_valid ? 1'b1 : (bus_data.select ? ahb_hreadyout : other_wait_left == 0);

  function automatic bit has_data_phase(input ahb_request_t request);
    return request.select || request.trans[1];
  endfunction

  function automatic void finish_transfer(input ahb_request_t request, input logic [31:0] data, input logic error);
    int slot;
    slot = request.id % AHB_SLOTS;
    ahb_result_data[slot] = data;
    ahb_result_error[slot] = error;
    ahb_result_ended[slot] = $realtime;
    ahb_result_done[slot] = 1;
    ahb_completed++;
    ahb_progress_time = $realtime;
    if (request.expect_resp == EXPECT_OKAY && error !== 1'b0)
      fail("ahb_response", $sformatf("0x%04h %s gave ERROR, expected OKAY", request.addr, request.write ? "write" : "read"));
    else if (request.expect_resp == EXPECT_ERROR && error !== 1'b1)
      fail("ahb_response", $sformatf("0x%04h %s gave OKAY, expected ERROR", request.addr, request.write ? "write" : "read"));
    else if (request.check_data && !error && ((data ^ request.expect_data) & request.expect_mask) !== 0)
      fail("ahb_read_data", $sformatf("0x%04h read 0x%08h, expected 0x%08h (mask 0x%08h)", request.addr, data,
                                       request.expect_data, request.expect_mask));
  endfunction

  function automatic void present(input ahb_request_t next);
    bus_address <= next;
    bus_address_valid <= 1;
    ahb_hsel <= next.select;
    ahb_htrans <= next.trans;
    ahb_hwrite <= next.write;
    ahb_hsize <= next.size;
    ahb_hburst <= next.burst;
    ahb_hprot <= next.prot;
    ahb_haddr <= next.addr;
  endfunction

  function automatic void present_idle(input logic [31:0] noise);
    bus_address_valid <= 0;
    ahb_hsel <= 0;
    ahb_htrans <= TRANS_IDLE;
    ahb_hwrite <= noise[0];
    ahb_hsize <= noise[3:1];
    ahb_haddr <= noise[31:16];
  endfunction

  // The manager runs on across rst_fab_n, as one on another reset would.
  always @(posedge clk_fab)
    if (!scan_mode)
      ahb_master_edge();

  always @(posedge clk_scan)
    if (scan_mode)
      ahb_master_edge();

  function automatic void ahb_master_edge();
    logic [31:0] noise;
    noise = next_random(random_bus);
    if (ahb_hready === 1'b1) begin
      if (bus_data_valid)
        finish_transfer(bus_data, bus_data.select ? ahb_hrdata : noise, bus_data.select ? ahb_hresp : 1'b0);
      if (bus_address_valid) begin
        ahb_result_accepted[bus_address.id % AHB_SLOTS] = $realtime;
        if (!has_data_phase(bus_address))
          finish_transfer(bus_address, 0, 0);
      end
      bus_data_valid <= bus_address_valid && has_data_phase(bus_address);
      bus_data <= bus_address;
      other_wait_left <= bus_address.select ? 4'd0 : bus_address.other_wait;
      ahb_hwdata <= bus_address_valid && bus_address.write ? bus_address.wdata : noise;
      if (ahb_queue.size() != 0)
        present(ahb_queue.pop_front());
      else
        present_idle(noise);
    end else if (bus_data_valid && !bus_data.select && other_wait_left != 0) begin
      other_wait_left <= other_wait_left - 1;
    end
  endfunction

  function automatic int ahb_push(input logic select, input logic [1:0] trans, input logic write, input logic [2:0] size,
                                  input logic [15:0] addr, input logic [31:0] wdata, input logic [1:0] expect_resp,
                                  input logic check_data = 0, input logic [31:0] expect_data = 0,
                                  input logic [31:0] expect_mask = 32'hFFFFFFFF, input logic [3:0] other_wait = 0);
    ahb_request_t request;
    logic [31:0] noise;
    noise = next_random(random_test);
    request = '0;
    request.select = select;
    request.trans = trans;
    request.write = write;
    request.size = size;
    request.burst = noise[2:0];
    request.prot = noise[6:3];
    request.addr = addr;
    request.wdata = wdata;
    request.other_wait = other_wait;
    request.expect_resp = expect_resp;
    request.check_data = check_data;
    request.expect_data = expect_data;
    request.expect_mask = expect_mask;
    request.id = ahb_pushed;
    if (ahb_pushed == ahb_completed)
      ahb_progress_time = $realtime;
    ahb_result_done[ahb_pushed % AHB_SLOTS] = 0;
    ahb_pushed++;
    ahb_queue.push_back(request);
    return request.id;
  endfunction

  function automatic int push_read(input logic [15:0] addr, input logic [1:0] expect_resp = EXPECT_OKAY);
    return ahb_push(1, TRANS_NONSEQ, 0, 3'd2, addr, 0, expect_resp);
  endfunction

  function automatic int push_write(input logic [15:0] addr, input logic [31:0] data,
                                    input logic [1:0] expect_resp = EXPECT_OKAY);
    return ahb_push(1, TRANS_NONSEQ, 1, 3'd2, addr, data, expect_resp);
  endfunction

  function automatic int push_check(input logic [15:0] addr, input logic [31:0] value,
                                    input logic [31:0] mask = 32'hFFFFFFFF);
    return ahb_push(1, TRANS_NONSEQ, 0, 3'd2, addr, 0, EXPECT_OKAY, 1, value, mask);
  endfunction

  function automatic int push_other(input logic write, input int wait_states);
    return ahb_push(0, TRANS_NONSEQ, write, 3'd2, 16'(next_random(random_test)), next_random(random_test),
                    EXPECT_ANY, 0, 0, 0, 4'(wait_states));
  endfunction

  task automatic ahb_wait(input int id);
    while (!ahb_result_done[id % AHB_SLOTS])
      @(posedge clk_fab);
  endtask

  task automatic ahb_drain();
    while (ahb_completed != ahb_pushed)
      @(posedge clk_fab);
  endtask

  // No transfer lasts more than 16 cycles, so two microseconds without one ending is a hang.
  always @(posedge clk_fab) begin : ahb_hang_watch
    if (ahb_pushed != ahb_completed && $realtime - ahb_progress_time > 2000.0) begin
      fail("ahb_hang", $sformatf("no transfer ended for %0.0f ns with %0d waiting", $realtime - ahb_progress_time,
                                 ahb_pushed - ahb_completed));
      finish_run();
    end
  end

  // drops requests that are not yet on the bus
  function automatic void ahb_flush();
    ahb_pushed -= ahb_queue.size();
    ahb_queue.delete();
  endfunction

  // Waits until a request pushed now is presented at the last clk_fab edge before a time and taken at the first one after.
  task automatic wait_to_push_across(input real time_ns);
    wait_until(fab_edge_before(time_ns) - core_period);
  endtask

  task automatic ahb_read(input logic [15:0] addr, output logic [31:0] data, output logic error);
    int id;
    id = push_read(addr, EXPECT_ANY);
    ahb_wait(id);
    data = ahb_result_data[id % AHB_SLOTS];
    error = ahb_result_error[id % AHB_SLOTS];
  endtask

  task automatic ahb_write(input logic [15:0] addr, input logic [31:0] data, input logic [1:0] expect_resp = EXPECT_OKAY);
    int id;
    id = push_write(addr, data, expect_resp);
    ahb_wait(id);
  endtask

  task automatic read_register(input logic [15:0] addr, output logic [31:0] data);
    logic error;
    ahb_read(addr, data, error);
    if (error)
      fail("register_read", $sformatf("register 0x%02h gave ERROR", addr));
  endtask

  task automatic do_expect_register(input logic [15:0] addr, input logic [31:0] value, input string what,
                                 input logic [31:0] mask = 32'hFFFFFFFF);
    logic [31:0] data;
    read_register(addr, data);
    if (((data ^ value) & mask) !== 0)
      fail("register_value", $sformatf("%s (0x%02h) reads 0x%08h, expected 0x%08h", what, addr, data, value & mask));
  endtask

  task automatic read_state(output int state, output bit core_reset);
    logic [31:0] data;
    read_register(REG_STATUS, data);
    state = int'(data[2:0]);
    core_reset = data[8];
  endtask

  task automatic do_wait_state(input int wanted, input real timeout_ns = 400000.0);
    int state;
    bit core_reset;
    real limit;
    limit = $realtime + timeout_ns;
    forever begin
      read_state(state, core_reset);
      if (state == wanted)
        break;
      if ($realtime > limit) begin
        fail("state_timeout", $sformatf("STATUS state %0d, waited for %0d", state, wanted));
        break;
      end
      repeat (3) @(posedge clk_fab);
    end
  endtask

  task automatic wait_fab(input int cycles);
    repeat (cycles) @(posedge clk_fab);
  endtask

  task automatic wait_until(input real time_ns);
    if (time_ns > $realtime)
      #(time_ns - $realtime);
  endtask

  // last rising edge of clk_fab at or before a time
  function automatic real fab_edge_before(input real time_ns);
    real fab_period;
    fab_period = 2.0 * core_period;
    return fab_origin + $floor((time_ns - fab_origin) / fab_period) * fab_period;
  endfunction

  // A request pushed here is presented at the next rising edge of clk_fab and taken at the one after.
  task automatic at_fab_negedge();
    @(negedge clk_fab);
  endtask

  // DETECTION MONITOR
  logic [32:0] det_expected [$];
  int          det_mode = DET_COMPARE;
  int          det_words = 0;
  int          det_trailers = 0;
  int          det_mismatches = 0;
  int          det_index = 0;
  real         det_last_time = 0.0;
  logic [31:0] det_last_word = 0;
  int          core_cycle = 0;
  int          measure_start = -1;
  int          processing_max = 0;
  int          processing_count = 0;
  int          ready_mode = READY_ALWAYS;
  int          ready_percent = 50;
  int          ready_period = 8;
  logic [4:0]  model_irq_status = 0;

  // register model, fields as the registers hold them
  logic        model_enable = 0;
  logic [31:0] model_cfar_cfg = CFAR_CFG_RESET;
  logic [31:0] model_det_cap = DET_CAP_RESET;
  logic [4:0]  model_irq_enable = 0;
  int          model_snap = 0;
  int          model_overrun = 0;
  int          model_drop = 0;
  logic [31:0] model_last_result = 0;

  // words are judged once the power-up reset has acted, since the block may start in any state
  int core_reset_edges = 0;

  always @(posedge clk_core) begin : detection_monitor
    logic [32:0] wanted;
    logic [31:0] noise;
    core_cycle++;
    if (core_reset_edges < 8)
      core_reset_edges = rst_core_n === 1'b0 ? core_reset_edges + 1 : 0;
    if (last_beat_pending && $realtime > last_beat_time) begin
      measure_start = core_cycle;
      last_beat_pending = 0;
    end
    if (det_valid === 1'b1 && det_ready === 1'b1 && core_reset_edges >= 8) begin
      det_words++;
      if (det_mode == DET_FORBID) begin
        fail("det_unexpected", $sformatf("word %0d/%08h accepted where no snapshot can be running", det_last, det_data));
      end else if (det_mode == DET_COMPARE) begin
        if (det_expected.size() == 0) begin
          fail("det_unexpected", $sformatf("word %0d/%08h accepted with no snapshot expected", det_last, det_data));
        end else begin
          wanted = det_expected.pop_front();
          if ({det_last, det_data} !== wanted) begin
            det_mismatches++;
            if (det_mismatches <= 8)
              fail("det_stream", $sformatf("%s word %0d: got %0d/%08h, expected %0d/%08h", case_name, det_index,
                                           det_last, det_data, wanted[32], wanted[31:0]));
          end
          det_index++;
          if (wanted[32] && !det_last)
            fail("det_stream", $sformatf("%s: trailer expected at word %0d, stream goes on", case_name, det_index - 1));
        end
      end
      if (det_last === 1'b1) begin
        det_trailers++;
        det_last_time = $realtime;
        det_last_word = det_data;
        if (det_mode == DET_COMPARE) begin
          model_snap++;
          model_last_result = det_data;
          model_irq_status = model_irq_status | IRQ_DONE;
          if (det_data[26:14] != 0)
            model_irq_status = model_irq_status | IRQ_CAPPED;
          while (det_expected.size() != 0 && !det_expected[0][32])
            void'(det_expected.pop_front());
        end
        if (measure_start >= 0) begin
          processing_count++;
          if (core_cycle - measure_start > processing_max)
            processing_max = core_cycle - measure_start;
          $display("NOTE %0.1f ns processing took %0d clk_core cycles", $realtime, core_cycle - measure_start);
          measure_start = -1;
        end
      end
    end
    noise = next_random(random_ready);
    case (ready_mode)
      READY_ALWAYS: det_ready <= 1'b1;
      READY_RANDOM: det_ready <= noise % 100 < ready_percent;
      READY_PERIODIC: det_ready <= core_cycle % ready_period == 0;
      // each detection is taken a cycle after it is offered, and the trailer waits
      READY_HOLD_TRAILER: det_ready <= det_valid === 1'b1 && det_last !== 1'b1 && det_ready !== 1'b1;
      default: det_ready <= 1'b0;
    endcase
  end

  task automatic expect_stream();
    for (int i = 0; i < case_det_length; i++)
      det_expected.push_back(case_det[i][32:0]);
    det_index = 0;
    det_mismatches = 0;
  endtask

  task automatic wait_trailers(input int count, input real timeout_ns = 600000.0);
    real limit;
    limit = $realtime + timeout_ns;
    while (det_trailers < count && $realtime < limit)
      @(posedge clk_core);
    if (det_trailers < count)
      fail("snapshot_timeout", $sformatf("%s: no trailer after %0.0f ns", case_name, timeout_ns));
    if (det_expected.size() != 0 && det_mode == DET_COMPARE) begin
      fail("det_stream", $sformatf("%s: %0d expected words not seen", case_name, det_expected.size()));
      det_expected.delete();
    end
  endtask

  // SETUP
  task automatic do_write_register(input logic [15:0] addr, input logic [31:0] value);
    ahb_write(addr, value, EXPECT_OKAY);
    case (addr)
      REG_CTRL: model_enable = value[0];
      REG_CFAR_CFG: model_cfar_cfg = value & 32'h0000FF33;
      REG_DET_CAP: model_det_cap = value & 32'h000007FF;
      REG_IRQ_ENABLE: model_irq_enable = value[4:0];
      REG_IRQ_STATUS: model_irq_status = model_irq_status & ~value[4:0];
      default: ;
    endcase
  endtask

  task automatic write_case_config();
    write_register(REG_CFAR_CFG, case_cfg[0]);
    write_register(REG_DET_CAP, case_cfg[1]);
  endtask

  task automatic arm(input logic [4:0] irq_enable);
    write_case_config();
    write_register(REG_IRQ_ENABLE, {27'd0, irq_enable});
    write_register(REG_CTRL, 32'd1);
    wait_state(ARMED);
  endtask

  function automatic void model_fabric_reset();
    model_enable = 0;
    model_cfar_cfg = CFAR_CFG_RESET;
    model_det_cap = DET_CAP_RESET;
    model_irq_enable = 0;
    model_irq_status = 0;
  endfunction

  function automatic void model_core_reset();
    model_snap = 0;
    model_overrun = 0;
    model_drop = 0;
    model_last_result = 0;
  endfunction

  function automatic void model_overrun_event();
    model_overrun++;
    model_irq_status = model_irq_status | IRQ_OVERRUN;
  endfunction

  function automatic void model_drop_event();
    model_drop++;
    model_irq_status = model_irq_status | IRQ_DROP;
  endfunction

  // Compares every register and irq with the model; call only when no event is in flight.
  task automatic do_check_registers(input string what);
    string saved;
    saved = step;
    step = {saved, ", ", what};
    wait_fab(6);
    do_expect_register(REG_ID, ID_VALUE, "ID");
    do_expect_register(REG_CTRL, {31'd0, model_enable}, "CTRL");
    do_expect_register(REG_CFAR_CFG, model_cfar_cfg, "CFAR_CFG");
    do_expect_register(REG_DET_CAP, model_det_cap, "DET_CAP");
    do_expect_register(REG_IRQ_ENABLE, {27'd0, model_irq_enable}, "IRQ_ENABLE");
    do_expect_register(REG_IRQ_STATUS, {27'd0, model_irq_status}, "IRQ_STATUS");
    do_expect_register(REG_SNAP_COUNT, model_snap, "SNAP_COUNT");
    do_expect_register(REG_OVERRUN_COUNT, model_overrun, "OVERRUN_COUNT");
    do_expect_register(REG_DROP_COUNT, model_drop, "DROP_COUNT");
    do_expect_register(REG_LAST_RESULT, model_last_result, "LAST_RESULT");
    wait_fab(2);
    if (irq !== |(model_irq_status & model_irq_enable))
      fail("irq", $sformatf("irq %b with IRQ_STATUS %05b and IRQ_ENABLE %05b", irq, model_irq_status, model_irq_enable));
    step = saved;
  endtask

  task automatic do_expect_state(input int wanted, input string what);
    int state;
    bit core_reset;
    read_state(state, core_reset);
    if (state != wanted || core_reset)
      fail("state", $sformatf("%s: STATUS state %0d core_reset %0d, expected state %0d", what, state, core_reset, wanted));
  endtask

  // Reads cells through the window and compares them with the cube model.
  task automatic do_check_window_reads(input int ids [$], input int cells [$], input string what);
    for (int i = 0; i < ids.size(); i++) begin
      int slot;
      int expectation;
      logic [31:0] data;
      ahb_wait(ids[i]);
      slot = ids[i] % AHB_SLOTS;
      data = ahb_result_data[slot];
      if (ahb_result_error[slot]) begin
        fail("window_read", $sformatf("%s: cell 0x%03h read gave ERROR", what, cells[i]));
        continue;
      end
      expectation = cube_expectation(cells[i], ahb_result_accepted[slot], ahb_result_ended[slot]);
      if ((expectation == 1 && data !== cube_now[cells[i]]) ||
          (expectation == 2 && data !== cube_before[cells[i]]) ||
          (expectation == 3 && data !== cube_now[cells[i]] && data !== cube_before[cells[i]]))
        fail("window_data", $sformatf("%s: cell 0x%03h read 0x%08h, expected 0x%08h%s", what, cells[i], data,
                                      expectation == 2 ? cube_before[cells[i]] : cube_now[cells[i]],
                                      expectation == 3 ? $sformatf(" or 0x%08h", cube_before[cells[i]]) : ""));
    end
  endtask

  task automatic do_read_cells(input int cells [$], input string what);
    int ids [$];
    ids = {};
    foreach (cells[i])
      ids.push_back(push_read(window_address(12'(cells[i])), EXPECT_OKAY));
    do_check_window_reads(ids, cells, what);
  endtask

  task automatic write_cell(input int target, input logic [31:0] value);
    int id;
    id = push_write(window_address(12'(target)), value, EXPECT_OKAY);
    ahb_wait(id);
    if (!ahb_result_error[id % AHB_SLOTS])
      cube_set(target, value, 0.0, ahb_result_ended[id % AHB_SLOTS]);
  endtask

  // Reads every cell in chunks and compares it with the loaded case's cube.
  task automatic do_check_cube(input int stride, input string what);
    int cells [$];
    int errors_before;
    errors_before = errors;
    cube_take_case();
`ifdef DARTER_SHORT_RANGE
    for (int base = 0; base < 2048; base += 256) begin
`else
    for (int base = 0; base < 4096; base += 512) begin
`endif
      cells = {};
`ifdef DARTER_SHORT_RANGE
      for (int c = base; c < base + 256; c += stride)
`else
      for (int c = base; c < base + 512; c += stride)
`endif
        cells.push_back(c);
      do_read_cells(cells, what);
      if (errors - errors_before > 10)
        break;
    end
  endtask

  // cells that span the eight banks and both halves of the bank address
  function automatic int spread_cell(input int index, input int salt);
    logic [11:0] target;
`ifdef DARTER_SHORT_RANGE
    target = 12'((index * 1163 + salt * 389) % 2048);
`else
    target = 12'((index * 1163 + salt * 389) % 4096);
`endif
    return int'(target);
  endfunction

  // RESETS
  // A pin that changes on a rising clk_core edge would race the synchronizer in a simulator without setup time,
  // so rst_fab_n moves at least 0.25 ns away from one.
  function automatic real off_edge(input real time_ns);
    real phase;
    phase = time_ns - fab_origin - core_period * $floor((time_ns - fab_origin) / core_period);
    if (phase < 0.25)
      return time_ns + 0.25 - phase;
    if (phase > core_period - 0.25)
      return time_ns + core_period - phase + 0.25;
    return time_ns;
  endfunction

  // a time at a random phase of clk_fab, from the earliest on
  function automatic real random_phase(input real earliest);
    return off_edge(earliest + below(25000) / 1000.0);
  endfunction

  // clk_fab edges after a pin change, up to and including the edge at a time
  function automatic int fab_edges_after(input real pin_time, input real edge_time);
    real fab_period;
    fab_period = 2.0 * core_period;
    return int'($floor((edge_time - fab_origin) / fab_period + 0.001)) - int'($floor((pin_time - fab_origin) / fab_period));
  endfunction

  task automatic release_all_resets();
    real start;
    start = $realtime;
    wait_until(start + 250.0 + below(10));
    rst_core_n = 1;
    wait_until(random_phase($realtime));
    rst_fab_n = 1;
    #(3.3 + below(9));
    rst_adc_n = 1;
    wait_fab(16);
  endtask

  // Pulls one or more resets low from now for the minimum length.
  task automatic pulse_reset(input bit core, input bit fabric, input bit adc, input real length = RESET_NS);
    if (core)
      rst_core_n = 0;
    if (fabric)
      rst_fab_n = 0;
    if (adc)
      rst_adc_n = 0;
    #(length);
    if (core)
      rst_core_n = 1;
    if (adc)
      rst_adc_n = 1;
    if (fabric) begin
      wait_until(off_edge($realtime));
      rst_fab_n = 1;
    end
  endtask

  // SERVICES
  // Checks used at many places run in one process, which keeps the compiled bench small.
  localparam int DO_EXPECT_REGISTER = 1;
  localparam int DO_CHECK_REGISTERS = 2;
  localparam int DO_EXPECT_STATE = 3;
  localparam int DO_WAIT_STATE = 4;
  localparam int DO_CHECK_WINDOW_READS = 5;
  localparam int DO_READ_CELLS = 6;
  localparam int DO_CHECK_CUBE = 7;
  localparam int DO_WRITE_REGISTER = 8;
  localparam int DO_PUSH_BEATS = 9;

  int          service_op = 0;
  int          service_calls = 0;
  int          service_done = 0;
  string       service_what = "";
  logic [15:0] service_addr = 0;
  logic [31:0] service_value = 0;
  logic [31:0] service_mask = 0;
  int          service_number = 0;
  real         service_time = 0.0;
  int          service_ids [$];
  int          service_cells [$];
  int          service_from = 0;
  int          service_to = 0;
  bit          service_first = 0;
  bit          service_acquire = 0;
  int          service_gaps = 0;
  bit          service_measure = 0;

  task automatic service(input int op);
    int call;
    service_op = op;
    service_calls++;
    call = service_calls;
    wait (service_done == call);
  endtask

  initial begin : services
    forever begin
      wait (service_calls != service_done);
      case (service_op)
        DO_EXPECT_REGISTER: do_expect_register(service_addr, service_value, service_what, service_mask);
        DO_CHECK_REGISTERS: do_check_registers(service_what);
        DO_EXPECT_STATE: do_expect_state(service_number, service_what);
        DO_WAIT_STATE: do_wait_state(service_number, service_time);
        DO_CHECK_WINDOW_READS: do_check_window_reads(service_ids, service_cells, service_what);
        DO_READ_CELLS: do_read_cells(service_cells, service_what);
        DO_CHECK_CUBE: do_check_cube(service_number, service_what);
        DO_WRITE_REGISTER: do_write_register(service_addr, service_value);
        DO_PUSH_BEATS: do_push_beats(service_from, service_to, service_first, service_acquire, service_gaps, service_measure);
        default: ;
      endcase
      service_done++;
    end
  end

  task automatic expect_register(input logic [15:0] addr, input logic [31:0] value, input string what,
                                 input logic [31:0] mask = 32'hFFFFFFFF);
    service_addr = addr;
    service_value = value;
    service_what = what;
    service_mask = mask;
    service(DO_EXPECT_REGISTER);
  endtask

  task automatic check_registers(input string what);
    service_what = what;
    service(DO_CHECK_REGISTERS);
  endtask

  task automatic expect_state(input int wanted, input string what);
    service_number = wanted;
    service_what = what;
    service(DO_EXPECT_STATE);
  endtask

  task automatic wait_state(input int wanted, input real timeout_ns = 400000.0);
    service_number = wanted;
    service_time = timeout_ns;
    service(DO_WAIT_STATE);
  endtask

  task automatic check_window_reads(input int ids [$], input int cells [$], input string what);
    service_ids = ids;
    service_cells = cells;
    service_what = what;
    service(DO_CHECK_WINDOW_READS);
  endtask

  task automatic read_cells(input int cells [$], input string what);
    service_cells = cells;
    service_what = what;
    service(DO_READ_CELLS);
  endtask

  task automatic check_cube(input int stride, input string what);
    service_number = stride;
    service_what = what;
    service(DO_CHECK_CUBE);
  endtask

  task automatic write_register(input logic [15:0] addr, input logic [31:0] value);
    service_addr = addr;
    service_value = value;
    service(DO_WRITE_REGISTER);
  endtask

  task automatic push_beats(input int from, input int to, input bit first, input bit acquire, input int gaps,
                            input bit measure = 0);
    service_from = from;
    service_to = to;
    service_first = first;
    service_acquire = acquire;
    service_gaps = gaps;
    service_measure = measure;
    service(DO_PUSH_BEATS);
  endtask

  // RUN: WORKLOAD
`ifndef DARTER_SHORT_RANGE
  task automatic run_workload();
    real first_a;
    real done_a;
    real first_b;
    real last_b;
    real done_b;
    real idle_start;
    real idle_end;
    real load_start;
    real load_end;
    int trailers;

    step = "scene_a";
    load_case("scene_a");
    arm(IRQ_DONE);
    trailers = det_trailers;
    expect_stream();
    push_beats(0, 2047, 1, 1, GAPS_CHIRP, 1);
    wait_beats(1);
    first_a = beat_time[0];

    // scene_b's settings go in while scene_a runs, since ARMED stays free of bus traffic
    wait_beats(200);
    load_case("scene_b");
    write_case_config();
    wait_trailers(trailers + 1);
    done_a = det_last_time;

    step = "scene_b";
    wait_until(first_a + 24000.0 * core_period - 2.0 * adc_period);
    trailers = det_trailers;
    expect_stream();
    push_beats(0, 2047, 1, 1, GAPS_CHIRP, 1);
    wait_beats(adc_beats_taken + 1);
    first_b = beat_time[0];
    wait_beats(adc_beats_taken + 2047);
    last_b = beat_time[2047];
    wait_trailers(trailers + 1);
    done_b = det_last_time;

    if (first_b - first_a - 24000.0 * core_period > 4.0 * adc_period ||
        first_b - first_a - 24000.0 * core_period < -4.0 * adc_period)
      fail("workload_spacing", $sformatf("snapshots %0.1f ns apart", first_b - first_a));
    idle_start = done_a + 1000.0;
    idle_end = first_b - 1000.0;
    load_start = last_b + 1000.0;
    load_end = load_start + (idle_end - idle_start);
    if (idle_end - idle_start < 20000.0)
      fail("workload_idle", $sformatf("ARMED window of %0.1f ns between snapshots", first_b - done_a));
    if (processing_count != 2)
      fail("workload_measure", $sformatf("%0d snapshots measured", processing_count));
    if (processing_max > 16000)
      fail("throughput", $sformatf("processing took %0d clk_core cycles, above the limit of 16,000", processing_max));
    // every gate closed in ARMED, and long enough before scene_b's first beat
    check_gates_closed(idle_start, idle_end, "ARMED window of the workload");
    if (GATES_PROBED) begin
      real closed_from;
      int closed_cycles;
      closed_from = done_a;
      for (int branch = 0; branch < BRANCHES; branch++)
        if (last_edge_before(branch, first_b) > closed_from)
          closed_from = last_edge_before(branch, first_b);
      closed_cycles = int'($floor((first_b - closed_from) / core_period));
      $display("NOTE scene_b's first beat came after %0d clk_core cycles of ARMED with every gate closed", closed_cycles);
      if (closed_cycles <= 4000)
        fail("clock_gate", $sformatf("scene_b's first beat came after %0d clk_core cycles of ARMED with every gate closed, not more than 4,000",
                                     closed_cycles));
    end
    $display("FIGURE processing_cycles %0d", processing_max);
    $display("FIGURE idle_start_ns %0d", longint'(idle_start));
    $display("FIGURE idle_end_ns %0d", longint'(idle_end));
    $display("FIGURE load_start_ns %0d", longint'(load_start));
    $display("FIGURE load_end_ns %0d", longint'(load_end));

    step = "after";
    check_registers("two snapshots done");
    expect_state(ARMED, "after the workload");
    check_cube(4, "scene_b cube");
  endtask
`endif

  // RUN: BURST
`ifndef DARTER_SHORT_RANGE
  task automatic run_burst();
    int trailers;
    int ids [$];
    int cells [$];
    int reads;
    int writes;

    step = "burst";
    load_case("scene_b");
    arm(4'b1111);
    trailers = det_trailers;
    expect_stream();
    push_beats(0, 2047, 1, 1, GAPS_NONE, 1);
    wait_beats(1);

    // window traffic for the whole acquisition: reads of written cells, zero writes ahead of ingress
    reads = 0;
    writes = 0;
    while (adc_beats_taken < 2047) begin
      int taken;
      int beat;
      int half;
      taken = adc_beats_taken;
      half = below(2);
      if (taken > 40 && below(2) == 0) begin
        beat = below(taken - 40);
        ids.push_back(push_read(window_address(cube_cell(beat, half)), EXPECT_OKAY));
        cells.push_back(cube_cell(beat, half));
        reads++;
      end else if (taken / 512 < 3 && taken % 512 < 500) begin
        beat = (taken / 512 + 1 + below(3 - taken / 512)) * 512 + below(512);
        void'(push_write(window_address(cube_cell(beat, half)), 0, EXPECT_OKAY));
        writes++;
      end
      while (ahb_pushed - ahb_completed > 1)
        @(posedge clk_fab);
      if (ids.size() > 64) begin
        check_window_reads(ids, cells, "reads during the burst");
        ids = {};
        cells = {};
      end
    end
    check_window_reads(ids, cells, "reads during the burst");
    $display("NOTE burst took %0d window reads and %0d window writes", reads, writes);
    wait_trailers(trailers + 1);
    check_registers("after the burst");
    check_cube(8, "scene_b cube after the burst");
    held_beats();
  endtask
`endif

  // clk_adc, 100 ppm fast, slips by one clk_core cycle every 5,000 beats, so the beat after the slip
  // reaches ingress one cycle behind the beat before it. A window write in that cycle makes ingress hold it.
  // In the last five rounds the edge after the slip comes 5 ps late, as jitter can make it, so the next beat
  // reaches ingress three cycles after the pair and waits in the beat register while the pair is held.
  task automatic held_beats();
    int sources [5];
    sources = '{262, 524, 655, 1048, 1310};
    for (int round = 0; round < 25; round++) begin
      real first_edge;
      real target;
      int slip;
      int id;
      int c;
      logic [31:0] value;
      int cells [$];

      // beat b is taken b + 2 ADC edges after the aligned one, and each edge comes 2.5 ps earlier against clk_core
      step = $sformatf("held beats, round %0d", round);
      slip = round / 5 % 2 == 0 ? 19 : 22;
      wait_adc_idle();
      adc_align_phase = 0.001 + 0.0025 * (slip + 1);
      wait (adc_align_phase < 0.0);
      @(posedge clk_adc);
      first_edge = $realtime;
      if (round >= 20) begin
        for (int edge_count = 1; edge_count < slip + 3; edge_count++)
          adc_edge_delay.push_back(0.0);
        adc_edge_delay.push_back(0.005);
      end
      #1;
      for (int beat = 0; beat < 32; beat++) begin
        adc_item_t item;
        item = beat_item(beat, beat == 0, 1);
`ifdef DARTER_SHORT_RANGE
        item.data = case_adc[(beat + sources[round / 5]) % 1024][47:0];
`else
        item.data = case_adc[(beat + sources[round / 5]) % 2048][47:0];
`endif
        adc_queue.push_back(item);
      end
      if (round != 0)
        model_drop_event();

      // one window write, moved by a clk_fab cycle from round to round
      target = fab_edge_before(first_edge + (slip + 2) * adc_period) + (round % 5) * 2.0 * core_period;
      wait_until(target - 3.0 * core_period);
`ifdef DARTER_SHORT_RANGE
      c = cube_cell(512 + round, round % 2);
`else
      c = cube_cell(1024 + round, round % 2);
`endif
      value = next_random(random_test);
      id = push_write(window_address(12'(c)), value, EXPECT_OKAY);
      ahb_wait(id);
      cube_set(c, value, 0.0, ahb_result_ended[id % AHB_SLOTS]);

      wait_adc_idle();
      wait_fab(20);
      cells = {};
      for (int beat = 15; beat < 29; beat++) begin
        cells.push_back(cube_cell(beat, 0));
        cells.push_back(cube_cell(beat, 1));
      end
      read_cells(cells, "beats around a window write");
    end

    step = "after the held beats";
    pulse_reset(0, 0, 1);
    model_drop_event();
    wait_adc_idle();
    wait_fab(20);
    check_registers("after rst_adc_n ends the last round");
    expect_state(ARMED, "after rst_adc_n in ACQUIRE");
  endtask

  // RUN: EDGE CASES
`ifndef DARTER_SHORT_RANGE
  task automatic run_edge_cases();
    string names [7];
    names = '{"empty", "single", "strong_weak", "fullscale", "strong_pairs", "wide_window", "guard_two"};
    write_register(REG_IRQ_ENABLE, {27'd0, IRQ_DONE});
    write_register(REG_CTRL, 1);
    wait_state(ARMED);
    foreach (names[i]) begin
      int trailers;
      step = names[i];
      load_case(names[i]);
      write_case_config();
      trailers = det_trailers;
      expect_stream();
      ready_mode = i == 1 ? READY_RANDOM : READY_ALWAYS;
      push_beats(0, 2047, 1, 1, i % 2 == 0 ? GAPS_RANDOM : GAPS_NONE, 1);
      wait_trailers(trailers + 1);
      ready_mode = READY_ALWAYS;
      check_registers("after the snapshot");
      if (names[i] == "fullscale" || names[i] == "strong_pairs")
        check_cube(16, {names[i], " cube"});
    end
  endtask
`endif

  // RUN: BACK-PRESSURE
`ifndef DARTER_SHORT_RANGE
  task automatic run_backpressure();
    string caps [3];
    caps = '{"1024", "1", "0"};
    write_register(REG_IRQ_ENABLE, {27'd0, IRQ_DONE | IRQ_OVERRUN});
    write_register(REG_CTRL, 1);
    wait_state(ARMED);
    foreach (caps[i]) begin
      int trailers;
      real first_time;
      int state;
      bit core_reset;
      step = {"cap ", caps[i]};
      load_case("dense", {"det_cap", caps[i], ".hex"}, {"cfg_cap", caps[i], ".hex"});
      write_case_config();
      if (i == 0)
        write_register(REG_DET_CAP, 32'h7FF);
      trailers = det_trailers;
      expect_stream();
      ready_mode = READY_PERIODIC;
      ready_period = 8;
      push_beats(0, 2047, 1, 1, GAPS_CHIRP, 0);
      wait_beats(adc_beats_taken + 1);
      first_time = $realtime;

      // hold det_ready low from the first word until the next snapshot has arrived
      // det_ready is registered, so it goes low once the last beat is in, long before the first word. Waiting for
      // det_valid before lowering it would let through a word offered in a ready cycle, which at cap 0 is the trailer.
      wait_beats(adc_beats_taken + 2047);
      ready_mode = READY_LOW;
      while (det_valid !== 1'b1)
        @(posedge clk_core);
      if (i == 0)
        wait_until(first_time + 24000.0 * core_period);
      else
        wait_fab(200);
      read_state(state, core_reset);
      if (state != CFAR)
        fail("backpressure_setup", $sformatf("state %0d when the next snapshot arrives, not CFAR", state));
      push_beats(0, 63, 1, 0, GAPS_NONE);
      wait_adc_idle();
      model_overrun_event();
      wait_fab(40);
      ready_mode = READY_PERIODIC;
      ready_period = i == 0 ? 3 : 8;
      wait_trailers(trailers + 1);
      ready_mode = READY_ALWAYS;
      check_registers("after the snapshot and its overrun");
      expect_state(ARMED, "after the snapshot");
    end
  endtask
`endif

  // RUN: FRAMING
`ifndef DARTER_SHORT_RANGE
  // Beats after beat 2,047 are discarded, and one with adc_first counts an overrun, also while a window access keeps
  // the state at ACQUIRE. A trial sends the snapshot and eight more beats back to back, with one window access whose
  // address phase comes at a chosen clk_fab edge around beat 2,047. A trial that does not run on to its trailer reads
  // the registers and cuts the pass short by rst_core_n.
  task automatic beats_after_last(input int edge_offset, input int phase, input bit write_access, input int first_at,
                                  input bit run_on, output real served_past);
    int aligned_before;
    int trailers;
    int id;
    int slot;
    int target;
    real last_pin;
    logic [47:0] extra [8];

    // Each extra sample is 1,024 or more in magnitude, so it stays nonzero under the window weight of beat 0, and no
    // extra beat gives the words of beat 0, whose cells a beat taken by mistake would overwrite.
    for (int k = 0; k < 8; k++) begin
      extra[k] = {16'(next_random(random_test)), next_random(random_test)};
      for (int part = 0; part < 4; part++)
        extra[k][12 * part + 10 +: 2] = extra[k][12 * part + 11] ? 2'b10 : 2'b01;
      if (cube_word(0, extra[k], 0) == cube_word(0, case_adc[0][47:0], 0) ||
          cube_word(0, extra[k], 1) == cube_word(0, case_adc[0][47:0], 1))
        extra[k] = extra[k] ^ 48'hC00C00C00C00;
    end

    trailers = det_trailers;
    if (run_on)
      expect_stream();
    aligned_before = adc_aligned;
    for (int beat = 0; beat < 2048; beat++) begin
      adc_item_t item;
      item = beat_item(beat, beat == 0, 1);
      if (beat == 2040) begin
        item.align = 1;
        item.phase = 3'(phase);
      end
      adc_queue.push_back(item);
    end
    for (int k = 0; k < 8; k++) begin
      adc_item_t item;
      item = '0;
      item.valid = 1;
      item.first = k + 1 == first_at;
      item.data = extra[k];
      item.beat = 16'(2048 + k);
      adc_queue.push_back(item);
    end

    // window access
    while (adc_aligned == aligned_before) begin
      @(posedge clk_adc);
      #0.1;
    end
    last_pin = aligned_time(adc_aligned_presented + adc_period, 1.0 + 3.125 * phase) + 7.0 * adc_period;
    wait_to_push_across(fab_edge_before(last_pin) + edge_offset * 2.0 * core_period - 1.0);
    if (write_access) begin
      target = int'(cube_cell(1024 + 16 * phase + edge_offset, edge_offset % 2));
      id = push_write(window_address(12'(target)), run_on ? 32'd0 : next_random(random_test), EXPECT_ANY);
    end else begin
      target = int'(cube_cell(0, edge_offset % 2));
      id = push_read(window_address(12'(target)), EXPECT_ANY);
    end
    wait_adc_idle();
    wait_fab(20);
    ahb_wait(id);

    if (beat_time[2047] < last_pin - 1.0 || beat_time[2047] > last_pin + 1.0)
      fail("framing_setup", $sformatf("beat 2,047 at %0.3f ns, planned at %0.3f ns", beat_time[2047], last_pin));
    slot = id % AHB_SLOTS;
    served_past = -1.0e6;
    if (ahb_result_error[slot]) begin
      if (ahb_result_accepted[slot] < last_pin)
        fail("window_grant", $sformatf("window %s taken %0.1f ns before beat 2,047 gave ERROR", pick(write_access, "write", "read"),
                                       last_pin - ahb_result_accepted[slot]));
    end else begin
      served_past = ahb_result_accepted[slot] - last_pin;
      if (!write_access)
        check_window_reads('{id}, '{target}, "read around beat 2,047");
    end
    $display("NOTE window %s taken %0.1f ns from beat 2,047 with %s, %s", pick(write_access, "write", "read"),
             ahb_result_accepted[slot] - last_pin, pick(ahb_result_error[slot], "ERROR", "OKAY"),
             pick(first_at == 0, "no adc_first", $sformatf("adc_first on extra beat %0d", first_at)));

    // registers and state
    if (first_at != 0)
      model_overrun_event();
    if (run_on) begin
      wait_trailers(trailers + 1);
      check_registers("after a snapshot followed by extra beats");
      expect_state(ARMED, "after a snapshot followed by extra beats");
      check_cube(64, "cube with the extra beats discarded");
    end else begin
      check_registers("after the extra beats");
      expect_state(RANGE, "after the extra beats");
      pulse_reset(1, 0, 0);
      wait_fab(20);
      model_core_reset();
      expect_state(ARMED, "after rst_core_n in RANGE");
    end
  endtask

  task automatic run_framing();
    int trailers;
    int state;
    bit core_reset;
    real latest_served;
    real served_past;

    step = "adc_first in IDLE";
    load_case("scene_a");
    write_register(REG_IRQ_ENABLE, {27'd0, IRQ_OVERRUN | IRQ_DROP});
    push_beats(0, 3, 1, 0, GAPS_NONE);
    wait_adc_idle();
    model_overrun_event();
    check_registers("overrun in IDLE");
    write_register(REG_IRQ_STATUS, {27'd0, IRQ_OVERRUN});
    check_registers("overrun cleared");

    step = "adc_first missing";
    write_case_config();
    write_register(REG_CTRL, 1);
    wait_state(ARMED);
    push_beats(0, 2047, 0, 0, GAPS_NONE);
    wait_adc_idle();
    wait_fab(20);
    expect_state(ARMED, "after a snapshot without adc_first");
    check_registers("no count for a snapshot without adc_first");

    step = "adc_first late and early";
    push_beats(700, 999, 0, 0, GAPS_RANDOM);
    push_beats(0, 699, 1, 1, GAPS_RANDOM);
    wait_adc_idle();
    trailers = det_trailers;
    expect_stream();
    push_beats(0, 2047, 1, 1, GAPS_CHIRP, 1);
    wait_beats(adc_beats_taken + 20);
    model_drop_event();

    // beats after the end of the snapshot, then adc_first in RANGE and in CFAR
    wait_adc_idle();
    push_beats(0, 99, 0, 0, GAPS_NONE);
    push_gap(20);
    push_beats(0, 9, 1, 0, GAPS_NONE);
    wait_adc_idle();
    model_overrun_event();
    step = "adc_first in CFAR";
    ready_mode = READY_LOW;
    wait_state(CFAR);
    push_beats(0, 9, 1, 0, GAPS_NONE);
    wait_adc_idle();
    model_overrun_event();
    wait_fab(40);
    read_state(state, core_reset);
    if (state != CFAR)
      fail("framing_setup", $sformatf("state %0d after adc_first under back-pressure, not CFAR", state));
    ready_mode = READY_ALWAYS;
    wait_trailers(trailers + 1);
    check_registers("after the snapshot with overruns and a drop");

    step = "irq";
    write_register(REG_IRQ_STATUS, {27'd0, IRQ_DROP});
    check_registers("DROP cleared");
    write_register(REG_IRQ_STATUS, {27'd0, IRQ_OVERRUN});
    check_registers("OVERRUN cleared");
    write_register(REG_IRQ_ENABLE, {27'd0, IRQ_DONE});
    check_registers("DONE enabled");
    write_register(REG_IRQ_STATUS, 32'hFFFFFFFF);
    check_registers("all cleared");

    // Extra beats after beat 2,047. The window access is taken at the second, third or fourth clk_fab edge after the
    // last beat, and the ADC phase moves by half a clk_fab cycle for the last two trials, which puts the address phases
    // from about 2 to 7 clk_core cycles after beat 2,047 reaches the pins. adc_first goes on a later extra beat as the
    // access moves later.
    det_mode = DET_DISCARD;
    latest_served = -1.0e6;
    for (int trial = 0; trial < 4; trial++) begin
      step = $sformatf("extra beats, trial %0d", trial);
      beats_after_last(2 + (trial + 1) / 2, 4 * (trial / 2), trial % 2 == 0, trial < 2 ? trial + 1 : 3, 0, served_past);
      if (served_past > latest_served)
        latest_served = served_past;
    end
    if (latest_served < adc_period)
      fail("framing_setup", $sformatf("no window access served after the first extra beat reached the pins (latest %0.1f ns after beat 2,047)",
                                      latest_served));
    det_mode = DET_COMPARE;
    cube_forget_all();

    // An extra beat taken into the empty case would leave power in every cell.
    step = "extra beats, snapshot runs on";
    load_case("empty");
    write_case_config();
    beats_after_last(3, 4, 0, 0, 1, served_past);
  endtask
`endif

  // RUN: WINDOW
`ifndef DARTER_SHORT_RANGE
  task automatic run_window();
    int trailers;
    int cells [$];
    logic [31:0] values [$];
    int ids [$];
    int sweep_ids [80];
    int sweep_cells [80];
    real sweep_beat [80];
    int sweep_result [80];
    int late_ids [$];
    int late_cells [$];
    int busy_ids [$];
    int busy_cells [$];
    logic [31:0] busy_values [$];
    int status_ids [$];
    real last_time;
    real quiet_from;

    // IDLE and ARMED: write then read back, across every bank
    for (int pass = 0; pass < 2; pass++) begin
      step = pass == 0 ? "IDLE" : "ARMED";
      if (pass == 1) begin
        load_case("window_write");
        arm(IRQ_DONE);
        settle_gates(400, "ARMED before the window accesses");
        quiet_from = $realtime;
      end
      cells = {};
      values = {};
      for (int i = 0; i < 16; i++) begin
        int c;
        c = i == 0 ? 0 : (i == 1 ? 4095 : spread_cell(i, pass));
        cells.push_back(c);
        values.push_back(next_random(random_test) ^ (c << 20));
        void'(push_write(window_address(12'(c)), values[i]));
      end
      ahb_drain();
      foreach (cells[i])
        cube_set(cells[i], values[i], 0.0);
      read_cells(cells, "read back");

      // a write followed at once by a read of the same cell
      for (int i = 0; i < 8; i++) begin
        int c;
        logic [31:0] value;
        c = spread_cell(i + 40, pass);
        value = next_random(random_test);
        void'(push_write(window_address(12'(c)), value));
        void'(ahb_push(1, TRANS_NONSEQ, 0, 3'd2, window_address(12'(c)), 0, EXPECT_OKAY, 1, value));
        cube_set(c, value, 0.0);
      end
      ahb_drain();
    end

    // single accesses in ARMED, each meeting a closed cube gate; ingress and the ADC side stay stopped
    step = "ARMED, gates closed";
    for (int i = 0; i < 16; i++) begin
      int c;
      logic [31:0] value;
      c = spread_cell(i / 2 + 60, 3);
      value = next_random(random_test);
      repeat (40) @(posedge clk_core);
      if (GATES_PROBED && watched_last[1] > $realtime - 30.0 * core_period)
        fail("clock_gate", $sformatf("clk_cube still runs %0.1f ns after a window access in ARMED", $realtime - watched_last[1]));
      if (i % 2 == 0)
        write_cell(c, value);
      else
        read_cells('{c}, "single read in ARMED");
    end
    check_gates_closed(quiet_from, $realtime, "window accesses in ARMED", 5'b11000);

    // cells read around their ingress write start from a known word
    step = "prefill";
    for (int j = 0; j < 80; j++) begin
      int beat;
      beat = 128 + 16 * j;
      sweep_cells[j] = cube_cell(beat, j % 2);
      write_cell(sweep_cells[j], 32'hA5A50000 | sweep_cells[j]);
    end

    step = "ACQUIRE";
    trailers = det_trailers;
    expect_stream();
    for (int beat = 0; beat < 2048; beat++) begin
      adc_item_t item;
      item = beat_item(beat, beat == 0, 1);
      item.last = beat == 2047;
      if (beat >= 128 && beat < 128 + 16 * 80 && beat % 16 == 0) begin
        item.align = 1;
        item.phase = 3'((beat - 128) / 16 % 8);
      end
      adc_queue.push_back(item);
    end

    // the first beat after ARMED lands in the cube
    wait_beats(40);
    read_cells('{int'(cube_cell(0, 0)), int'(cube_cell(0, 1))}, "first beat");

    // reads that meet the ingress write of their cell at each clk_core phase
    for (int j = 0; j < 80; j++) begin
      real taken;
      real target;
      while (adc_aligned < j + 1) begin
        @(posedge clk_adc);
        #0.1;
      end
      taken = aligned_time(adc_aligned_presented + adc_period, 1.0 + 3.125 * (j % 8));
      sweep_beat[j] = taken;
      target = fab_edge_before(taken) + (2 + j / 8) * 2.0 * core_period;
      wait_until(target - 3.0 * core_period);
      sweep_ids[j] = push_read(window_address(12'(sweep_cells[j])), EXPECT_OKAY);
    end

    // the cell write of the case in the last ACQUIRE cycles, then reads as ACQUIRE ends
    step = "end of ACQUIRE";
    wait_beats(2041);
    at_fab_negedge();
    begin
      int id;
      id = push_write(window_address(12'h005), 32'h7FFF7FFF, EXPECT_OKAY);
      late_cells = '{0, 5, int'(cube_cell(2047, 0)), int'(cube_cell(2047, 1)), int'(cube_cell(1024, 0)), 1};
      foreach (late_cells[i])
        late_ids.push_back(push_read(window_address(12'(late_cells[i])), EXPECT_ANY));
      ahb_wait(id);
      if (adc_beats_taken >= 2048 && ahb_result_accepted[id % AHB_SLOTS] >= beat_time[2047])
        fail("window_setup", "the cell write was not taken before the last beat");
      cube_set(5, 32'h7FFF7FFF, 0.0, ahb_result_ended[id % AHB_SLOTS]);
    end
    wait_beats(2048);
    last_time = beat_time[2047];
    foreach (late_ids[i]) begin
      int slot;
      ahb_wait(late_ids[i]);
      slot = late_ids[i] % AHB_SLOTS;
      if (!ahb_result_error[slot])
        check_window_reads('{late_ids[i]}, '{late_cells[i]}, "read as ACQUIRE ends");
      else if (ahb_result_accepted[slot] < last_time)
        fail("window_grant", $sformatf("read of cell 0x%03h taken before the last beat gave ERROR", late_cells[i]));
    end

    // sweep outcome: the older or the newer word, and the newer one once settled
    for (int j = 0; j < 80; j++) begin
      int slot;
      logic [31:0] data;
      logic [31:0] fresh;
      int beat;
      beat = 128 + 16 * j;
      slot = sweep_ids[j] % AHB_SLOTS;
      data = ahb_result_data[slot];
      fresh = cube_word(beat, case_adc[beat][47:0], j % 2);
      sweep_result[j] = data === fresh ? 1 : (data === (32'hA5A50000 | sweep_cells[j]) ? 0 : -1);
      if (ahb_result_error[slot])
        fail("window_sweep", $sformatf("read of cell 0x%03h gave ERROR in ACQUIRE", sweep_cells[j]));
      else if (sweep_result[j] < 0)
        fail("window_sweep", $sformatf("cell 0x%03h read 0x%08h, %0.1f ns after its beat: neither 0x%08h nor 0x%08h",
                                       sweep_cells[j], data, ahb_result_accepted[slot] - sweep_beat[j], 32'hA5A50000 | sweep_cells[j], fresh));
      else if (sweep_result[j] == 0 && ahb_result_accepted[slot] > sweep_beat[j] + 500.0)
        fail("window_sweep", $sformatf("cell 0x%03h still old %0.1f ns after its beat", sweep_cells[j],
                                       ahb_result_accepted[slot] - sweep_beat[j]));
      if (j >= 8 && sweep_result[j] == 0 && sweep_result[j - 8] == 1)
        fail("window_sweep", $sformatf("cell 0x%03h old where an earlier read at the same phase saw the new word", sweep_cells[j]));
    end
    begin
      int olds;
      olds = 0;
      for (int j = 0; j < 80; j++)
        olds += sweep_result[j] == 0;
      $display("NOTE window sweep: %0d of 80 reads saw the word before ingress", olds);
    end

    // processing: every window access is refused and changes nothing
    step = "processing";
    cube_forget_all();
    while (det_trailers == trailers) begin
      int c;
      logic [31:0] value;
      c = int'(below(4096));
      value = next_random(random_test);
      busy_cells.push_back(below(2) == 0 ? -1 : c);
      busy_values.push_back(value);
      if (busy_cells[$] < 0)
        busy_ids.push_back(push_read(window_address(12'(c)), EXPECT_ANY));
      else
        busy_ids.push_back(push_write(window_address(12'(c)), value, EXPECT_ANY));
      if (below(4) == 0)
        status_ids.push_back(push_read(REG_STATUS, EXPECT_OKAY));
      while (ahb_pushed - ahb_completed > 1)
        @(posedge clk_fab);
      if (busy_ids.size() > 4000)
        break;
    end
    wait_trailers(trailers + 1);
    ahb_drain();
    begin
      int refused;
      int previous;
      bit [7:0] seen;
      refused = 0;
      foreach (busy_ids[i]) begin
        int slot;
        slot = busy_ids[i] % AHB_SLOTS;
        if (ahb_result_accepted[slot] > last_time + 1000.0 && ahb_result_ended[slot] < det_last_time) begin
          refused++;
          if (!ahb_result_error[slot])
            fail("window_refusal", $sformatf("window access at %0.1f ns, between RANGE and the trailer, gave OKAY",
                                             ahb_result_accepted[slot]));
        end
        // a write that meets the step back to ARMED may be served, and the cube then holds it
        if (!ahb_result_error[slot] && busy_cells[i] >= 0)
          case_cube[busy_cells[i]] = busy_values[i];
      end
      previous = ACQUIRE;
      seen = 0;
      foreach (status_ids[i]) begin
        int state;
        state = int'(ahb_result_data[status_ids[i] % AHB_SLOTS][2:0]);
        seen[state] = 1;
        if (state < previous && !(state == ARMED && previous == CFAR))
          fail("state_order", $sformatf("STATUS state %0d after %0d", state, previous));
        previous = state;
      end
      if (seen[6:3] != 4'b1111)
        fail("state_order", $sformatf("states seen during processing: %08b", seen));
      $display("NOTE %0d window accesses refused during processing", refused);
    end

    step = "after";
    check_registers("after the snapshot");
    settle_gates(400, "ARMED after the snapshot");
    quiet_from = $realtime;
    check_cube(1, "window_write cube");
    check_gates_closed(quiet_from, $realtime, "reading the whole cube in ARMED", 5'b11000);
    write_register(REG_CTRL, 0);
    wait_state(IDLE);
    read_cells('{0, 5, 4095}, "IDLE after the snapshot");
  endtask
`endif

  // RUN: REGISTERS
`ifndef DARTER_SHORT_RANGE
  task automatic run_registers();
    logic [31:0] data;
    logic error;
    int ids [$];
    int results [16];
    logic [15:0] read_only [6];
    logic [15:0] unmapped [7];

    step = "reset values";
    check_registers("reset values");
    expect_state(IDLE, "after reset");

    step = "read-write fields";
    for (int i = 0; i < 6; i++) begin
      logic [31:0] value;
      value = i == 0 ? 32'hFFFFFFFF : (i == 1 ? 32'h0 : next_random(random_test));
      write_register(REG_CFAR_CFG, value);
      write_register(REG_DET_CAP, value);
      write_register(REG_IRQ_ENABLE, value);
      write_register(REG_CTRL, i == 0 ? value : value & 32'hFFFFFFFE);
      check_registers($sformatf("pattern %08h", value));
    end
    wait_state(IDLE);

    step = "read-only registers";
    read_only = '{REG_ID, REG_STATUS, REG_SNAP_COUNT, REG_OVERRUN_COUNT, REG_DROP_COUNT, REG_LAST_RESULT};
    foreach (read_only[i])
      ahb_write(read_only[i], 32'hFFFFFFFF);
    write_register(REG_IRQ_STATUS, 32'hFFFFFFFF);
    check_registers("after writes to read-only registers");

    step = "unmapped addresses";
    unmapped = '{16'h002C, 16'h0030, 16'h0100, 16'h3FFC, 16'h8000, 16'hC004, 16'hFFFC};
    foreach (unmapped[i]) begin
      void'(push_read(unmapped[i], EXPECT_ERROR));
      void'(push_write(unmapped[i], 32'hFFFFFFFF, EXPECT_ERROR));
    end
    ahb_drain();

    step = "non-word accesses";
    write_cell(0, 32'h12345678);
    for (int size = 0; size < 8; size++)
      if (size != 2) begin
        void'(ahb_push(1, TRANS_NONSEQ, 1, 3'(size), REG_CTRL, 32'hFFFFFFFF, EXPECT_ERROR));
        void'(ahb_push(1, TRANS_NONSEQ, 0, 3'(size), REG_ID, 0, EXPECT_ERROR));
        void'(ahb_push(1, TRANS_NONSEQ, 1, 3'(size), window_address(0), 32'hFFFFFFFF, EXPECT_ERROR));
      end
    for (int offset = 1; offset < 4; offset++) begin
      void'(ahb_push(1, TRANS_NONSEQ, 1, 3'd2, REG_CFAR_CFG + 16'(offset), 32'hFFFFFFFF, EXPECT_ERROR));
      void'(ahb_push(1, TRANS_NONSEQ, 1, 3'd2, window_address(0) + 16'(offset), 32'hFFFFFFFF, EXPECT_ERROR));
    end
    ahb_drain();
    check_registers("after refused writes");
    read_cells('{0}, "cell 0 after refused writes");

    step = "IDLE and BUSY";
    void'(ahb_push(1, TRANS_IDLE, 1, 3'd2, REG_CTRL, 32'h1, EXPECT_OKAY));
    void'(ahb_push(1, TRANS_NONSEQ, 0, 3'd2, REG_ID, 0, EXPECT_OKAY, 1, ID_VALUE));
    void'(ahb_push(1, TRANS_BUSY, 1, 3'd2, REG_CTRL, 32'h1, EXPECT_OKAY));
    void'(ahb_push(1, TRANS_SEQ, 0, 3'd2, REG_CTRL, 0, EXPECT_OKAY, 1, 0));
    void'(ahb_push(1, TRANS_BUSY, 1, 3'd2, window_address(0), 32'h0, EXPECT_OKAY));
    void'(ahb_push(1, TRANS_SEQ, 0, 3'd2, window_address(0), 0, EXPECT_OKAY, 1, 32'h12345678));
    ahb_drain();
    check_registers("after IDLE and BUSY transfers");

    // another slave owns hready during our address phase, with and without wait states
    step = "hready from another slave";
    for (int i = 0; i < 24; i++) begin
      logic [31:0] value;
      value = next_random(random_test);
      void'(push_other(i % 2, i % 5));
      if (i % 3 == 0)
        void'(ahb_push(1, TRANS_IDLE, 1, 3'd2, REG_IRQ_ENABLE, 32'hF, EXPECT_OKAY));
      void'(push_write(REG_CFAR_CFG, value));
      void'(push_other(0, i % 4));
      void'(push_check(REG_CFAR_CFG, value & 32'h0000FF33));
      void'(push_write(window_address(12'(i)), value));
      void'(push_other(1, (i + 2) % 5));
      void'(ahb_push(1, TRANS_NONSEQ, 0, 3'd2, window_address(12'(i)), 0, EXPECT_OKAY, 1, value));
      model_cfar_cfg = value & 32'h0000FF33;
      cube_set(i, value, 0.0);
    end
    ahb_drain();

    // pipelined transfers with an ERROR in between
    void'(push_write(REG_DET_CAP, 32'h155));
    void'(push_read(16'h0031, EXPECT_ERROR));
    void'(push_check(REG_DET_CAP, 32'h155));
    void'(push_write(16'h9000, 32'h1, EXPECT_ERROR));
    void'(push_write(REG_DET_CAP, 32'h2AA));
    void'(push_check(REG_DET_CAP, 32'h2AA));
    ahb_drain();
    model_det_cap = 32'h2AA;
    check_registers("after pipelined transfers");

    // an event and a clearing write meet, at each offset; the beat is held so that the clear can come first
    step = "event and clear";
    write_register(REG_IRQ_ENABLE, {27'd0, IRQ_OVERRUN});
    load_case("empty");
    for (int offset = 0; offset < 16; offset++) begin
      int id;
      real hold;
      real taken;
      real target;
      hold = $realtime + 400.0;
      taken = adc_next_rise + $ceil((hold - adc_next_rise) / adc_period) * adc_period;
      adc_hold_until = hold;
      push_beats(0, 0, 1, 0, GAPS_NONE);
      target = fab_edge_before(taken) + (offset - 4) * 2.0 * core_period;
      wait_until(target - 3.0 * core_period);
      id = push_write(REG_IRQ_STATUS, {27'd0, IRQ_OVERRUN});
      wait_adc_idle();
      adc_hold_until = 0.0;
      if (beat_time[0] < taken - 1.0 || beat_time[0] > taken + 1.0)
        fail("event_setup", $sformatf("beat taken at %0.3f ns, planned for %0.3f ns", beat_time[0], taken));
      ahb_wait(id);
      wait_fab(10);
      model_overrun++;
      read_register(REG_IRQ_STATUS, data);
      results[offset] = data[1];
      if (offset > 0 && results[offset] == 1 && results[offset - 1] == 0)
        fail("event_and_clear", $sformatf("OVERRUN set again by a later clear at offset %0d", offset));
      write_register(REG_IRQ_STATUS, {27'd0, IRQ_OVERRUN});
    end
    if (results[0] != 1 || results[15] != 0)
      fail("event_and_clear", $sformatf("a clear 100 ns before the event left OVERRUN at %0d, one 275 ns after it at %0d",
                                        results[0], results[15]));
    model_irq_status = 0;
    check_registers("after the event and clear sweep");

    // DROP by a restart, then DONE
    step = "drop and done";
    write_case_config();
    write_register(REG_IRQ_ENABLE, {27'd0, IRQ_DROP | IRQ_DONE});
    write_register(REG_CTRL, 1);
    wait_state(ARMED);
    push_beats(0, 10, 1, 1, GAPS_NONE);
    push_beats(0, 2047, 1, 1, GAPS_NONE, 1);
    expect_stream();
    wait_beats(adc_beats_taken + 20);
    model_drop_event();
    wait_trailers(det_trailers + 1);
    check_registers("after a drop and a snapshot");
    write_register(REG_IRQ_STATUS, {27'd0, IRQ_DROP});
    check_registers("DROP cleared");
    write_register(REG_IRQ_ENABLE, 0);
    check_registers("irq disabled");

    // the core's reset as the fabric sees it
    step = "CORE_RESET";
    at_fab_negedge();
    fork
      pulse_reset(1, 0, 0);
      begin
        int state;
        bit core_reset;
        #(120.0);
        read_state(state, core_reset);
        if (!core_reset)
          fail("core_reset_flag", "STATUS.CORE_RESET low while rst_core_n is low");
      end
    join
    model_core_reset();
    wait_fab(20);
    check_registers("after rst_core_n");
    scan_capture();
    capped_interrupt();
  endtask
`endif

  // Scan capture holds scan_en low, so every flip-flop takes its functional input, clocked by clk_scan.
  task automatic scan_capture();
    int cells [$];
    logic [31:0] data;

    step = "before scan capture";
    for (int i = 0; i < 8; i++) begin
      cells.push_back(spread_cell(i, 23));
      write_cell(cells[i], 32'hC0DE0000 | cells[i]);
    end
    ahb_drain();

    // enter scan mode with every domain in reset, so the switch of the clock roots only meets reset
    step = "scan capture";
    rst_core_n = 0;
    rst_fab_n = 0;
    rst_adc_n = 0;
    #(RESET_NS);
    scan_mode = 1;
    scan_en = 0;
    scan_reset_release(1, 1, 1);
    model_fabric_reset();
    model_core_reset();
    check_registers("reset values in scan capture");
    expect_state(IDLE, "in scan capture");

    // the sequencer, the counters and irq on clk_scan
    write_register(REG_IRQ_ENABLE, {27'd0, IRQ_OVERRUN});
    write_register(REG_CFAR_CFG, 32'h00008133);
    write_register(REG_CTRL, 1);
    repeat (8) @(posedge clk_scan);
    expect_state(ARMED, "ENABLE set in scan capture");
    write_register(REG_CTRL, 0);
    repeat (8) @(posedge clk_scan);
    expect_state(IDLE, "ENABLE cleared in scan capture");
    load_case("empty");
    push_beats(0, 0, 1, 0, GAPS_NONE);
    wait_adc_idle();
    repeat (12) @(posedge clk_scan);
    model_overrun_event();
    check_registers("overrun in scan capture");

    // the reset pins act at once, without their synchronizers
    rst_fab_n = 0;
    scan_reset_release(0, 1, 0);
    model_fabric_reset();
    check_registers("after rst_fab_n in scan capture");
    rst_core_n = 0;
    repeat (3) @(posedge clk_scan);
    read_register(REG_STATUS, data);
    if (data[8] !== 1'b1)
      fail("core_reset_flag", "STATUS.CORE_RESET low while rst_core_n is low in scan capture");
    scan_reset_release(1, 0, 0);
    model_core_reset();
    check_registers("after rst_core_n in scan capture");

    // back to function with every domain in reset
    step = "after scan capture";
    rst_core_n = 0;
    rst_fab_n = 0;
    rst_adc_n = 0;
    repeat (4) @(posedge clk_scan);
    scan_mode = 0;
    #(RESET_NS);
    release_all_resets();
    model_fabric_reset();
    model_core_reset();
    check_registers("reset values after scan capture");
    expect_state(IDLE, "after scan capture");
    read_cells(cells, "cells kept through scan capture");
  endtask

  // Holds the chosen pins low for five clk_scan cycles and releases them just after a rising clk_scan edge.
  // Only function mode holds a transfer taken at the first edges after rst_fab_n rises, so none comes before the fourth.
  task automatic scan_reset_release(input bit core, input bit fabric, input bit adc);
    if (core)
      rst_core_n = 0;
    if (fabric)
      rst_fab_n = 0;
    if (adc)
      rst_adc_n = 0;
    repeat (5) @(posedge clk_scan);
    #(1.5);
    if (core)
      rst_core_n = 1;
    if (fabric)
      rst_fab_n = 1;
    if (adc)
      rst_adc_n = 1;
    repeat (4) @(posedge clk_scan);
  endtask

  // RUN: RESET_CORE
  // An access on each port in the first clk_fab and clk_adc cycles after rst_core_n rises at a time.
  task automatic first_accesses_after_core_reset(input real released, input int target);
    int register_id;
    int early_id;
    int served_id;
    ahb_drain();
    wait_to_push_across(released);
    adc_stop();
    register_id = push_check(REG_ID, ID_VALUE);
    early_id = push_read(window_address(12'(target)), EXPECT_ERROR);
    void'(ahb_push(0, TRANS_IDLE, 0, 3'd2, 0, 0, EXPECT_ANY));
    served_id = push_read(window_address(12'(target)), EXPECT_OKAY);
    adc_hold_until = released;
    push_beats(0, 63, 1, 0, GAPS_NONE);
    ahb_drain();
    if (ahb_result_accepted[register_id % AHB_SLOTS] > released + 2.0 * core_period)
      fail("reset_setup", "the register read was not taken at the first clk_fab edge after rst_core_n rose");
    if (ahb_result_accepted[served_id % AHB_SLOTS] < released + 14.0 * core_period)
      fail("reset_setup", "the served window read came before the eighth clk_fab edge");
    check_window_reads('{served_id}, '{target}, "window read from the eighth edge after rst_core_n");
    wait_adc_idle();
    adc_hold_until = 0.0;
  endtask

`ifndef DARTER_SHORT_RANGE
  task automatic run_reset_core();
    int trailers;
    int prefill [$];
    int written [$];
    real fall;
    int read_id;
    int states [3];
    int target;

    step = "overrun and drop";
    load_case("scene_b");
    push_beats(0, 2, 1, 0, GAPS_NONE);
    wait_adc_idle();
    model_overrun_event();
    arm(4'b1111);
    for (int i = 0; i < 16; i++) begin
      prefill.push_back(cube_cell(1600 + 27 * i, i % 2));
      write_cell(prefill[i], 32'h5A000000 | (i << 12) | prefill[i]);
    end
    push_beats(0, 19, 1, 1, GAPS_NONE);

    // rst_core_n in ACQUIRE with a window read in flight
    step = "rst_core_n in ACQUIRE";
    push_beats(0, 2047, 1, 1, GAPS_NONE);
    wait_beats(40);
    model_drop_event();
    wait_beats(20 + 800);
    at_fab_negedge();
    read_id = push_read(window_address(cube_cell(100, 0)), EXPECT_ANY);
    @(posedge clk_fab);
    @(posedge clk_fab);
    #(2.0 * core_period + 1.5);
    fall = $realtime;
    rst_core_n = 0;
    adc_queue_discarded();
    cube_blur_after(fall - 1000.0);
    fork
      begin
        #(RESET_NS);
        rst_core_n = 1;
      end
      begin
        int state;
        bit core_reset;
        ahb_wait(read_id);
        wait_until(fall + 100.0);
        read_state(state, core_reset);
        if (!core_reset)
          fail("core_reset_flag", "STATUS.CORE_RESET low while rst_core_n is low");
        first_accesses_after_core_reset(fall + RESET_NS, cube_cell(200, 0));
      end
    join
    if (!ahb_result_error[read_id % AHB_SLOTS])
      check_window_reads('{read_id}, '{int'(cube_cell(100, 0))}, "read in flight at the reset");
    wait_fab(20);
    model_core_reset();
    check_registers("after rst_core_n in ACQUIRE");
    expect_state(ARMED, "after rst_core_n with ENABLE set and a dropped first beat");
    read_cells(prefill, "cells kept through rst_core_n");
    written = {};
    for (int i = 0; i < 16; i++)
      written.push_back(cube_cell(37 * i, i % 2));
    read_cells(written, "ingress cells kept through rst_core_n");

    // rst_core_n in each pass; no word may follow
    states = '{RANGE, AZIMUTH, ELEVATION};
    foreach (states[i]) begin
      step = $sformatf("rst_core_n in state %0d", states[i]);
      push_beats(0, 2047, 1, 0, GAPS_NONE);
      wait_state(states[i]);
      wait_fab(100 + below(200));
      #(below(25000) / 1000.0);
      pulse_reset(1, 0, 0);
      wait_fab(20);
      expect_state(ARMED, "after rst_core_n in a pass");
      check_registers("after rst_core_n in a pass");
    end
    cube_forget_all();

    // rst_core_n in CFAR while a word waits
    step = "rst_core_n in CFAR";
    trailers = det_trailers;
    expect_stream();
    ready_mode = READY_LOW;
    push_beats(0, 2047, 1, 1, GAPS_NONE);
    wait_state(CFAR);
    while (det_valid !== 1'b1)
      @(posedge clk_core);
    wait_fab(4);
    det_mode = DET_DISCARD;
    det_expected.delete();
    ready_mode = READY_RANDOM;
    #(1.5);
    fork
      pulse_reset(1, 0, 0);
      begin
        #(6.0 * core_period);
        det_mode = DET_FORBID;
      end
    join
    wait_fab(400);
    if (det_trailers != trailers)
      fail("reset_core_cfar", "a trailer came out of a snapshot cut by rst_core_n");
    ready_mode = READY_ALWAYS;
    check_registers("after rst_core_n in CFAR");
    expect_state(ARMED, "after rst_core_n in CFAR");

    // alone in ARMED with every gate closed and an access on each port in the first cycles after it, before the
    // snapshot below
    step = "rst_core_n in ARMED, gates closed";
    target = spread_cell(5, 17);
    write_cell(target, 32'h6B000000 | target);
    settle_gates(400, "ARMED before rst_core_n");
    fall = random_phase($realtime);
    wait_until(fall);
    rst_core_n = 0;
    fork
      begin
        #(RESET_NS);
        rst_core_n = 1;
      end
      first_accesses_after_core_reset(fall + RESET_NS, target);
    join
    model_core_reset();
    settle_gates(400, "ARMED after rst_core_n and the first accesses");
    check_registers("after rst_core_n in ARMED with every gate closed");
    expect_state(ARMED, "after rst_core_n in ARMED with every gate closed");

    step = "after the resets";
    det_mode = DET_COMPARE;
    load_case("single");
    write_case_config();
    trailers = det_trailers;
    expect_stream();
    push_beats(0, 2047, 1, 1, GAPS_NONE);
    wait_trailers(trailers + 1);
    check_registers("after a snapshot that follows the resets");

    // the counters and LAST_RESULT belong to the core, and the window refuses while the fabric sees the reset
    step = "rst_core_n in ARMED";
    fall = $realtime;
    fork
      pulse_reset(1, 0, 0);
      begin
        wait_until(fall + 140.0);
        void'(push_read(window_address(12'h123), EXPECT_ERROR));
      end
    join
    model_core_reset();
    check_registers("after rst_core_n in ARMED");
    expect_state(ARMED, "after rst_core_n in ARMED");
    beats_cut_by_core_reset();
  endtask
`endif

  // rst_core_n at each clk_core phase of the beat stream. The SRAMs are deselected in reset and ingress writes
  // both words of a beat in one cycle, so each beat near the reset must hold both its words or neither.
  task automatic beats_cut_by_core_reset();
    for (int k = 0; k < 32; k++) begin
      int start;
      int first;
      int ids [$];
      real fall;

      step = $sformatf("rst_core_n among beats, %0.1f ns after beat 41", 1.5 + k * core_period);
      first = 37 + k / 2;
      for (int beat = first; beat < first + 8; beat++)
        for (int half = 0; half < 2; half++)
          void'(push_write(window_address(cube_cell(beat, half)), 32'h5AA50000 | (beat << 4) | half));
      ahb_drain();

      start = adc_beats_taken;
      push_beats(0, 63, 1, 1, GAPS_NONE);
      wait_beats(start + 42);
      #(1.5 + k * core_period);
      fall = $realtime;
      rst_core_n = 0;
      adc_queue_discarded();
      #(RESET_NS);
      rst_core_n = 1;
      wait_adc_idle();
      wait_fab(20);

      for (int beat = first; beat < first + 8; beat++)
        for (int half = 0; half < 2; half++)
          ids.push_back(push_read(window_address(cube_cell(beat, half)), EXPECT_OKAY));
      ahb_drain();
      for (int beat = first; beat < first + 8; beat++) begin
        int written [2];
        for (int half = 0; half < 2; half++) begin
          logic [31:0] data;
          data = ahb_result_data[ids[2 * (beat - first) + half] % AHB_SLOTS];
          if (data === cube_word(beat, case_adc[beat][47:0], half))
            written[half] = 1;
          else if (data === (32'h5AA50000 | (beat << 4) | half))
            written[half] = 0;
          else
            written[half] = -1;
        end
        if (written[0] < 0 || written[1] < 0)
          fail("beat_reset", $sformatf("beat %0d reads neither its samples nor the earlier words", beat));
        else if (written[0] != written[1])
          fail("beat_reset", $sformatf("beat %0d has one word written and the other not, taken %0.1f ns before rst_core_n fell",
                                       beat, fall - beat_time[beat]));
        else if (written[0] == 0 && beat_time[beat] < fall - 500.0)
          fail("beat_reset", $sformatf("beat %0d not written, taken %0.1f ns before rst_core_n fell", beat, fall - beat_time[beat]));
        else if (written[0] == 1 && beat_time[beat] > fall)
          fail("beat_reset", $sformatf("beat %0d written, taken %0.1f ns after rst_core_n fell", beat, beat_time[beat] - fall));
      end
      model_core_reset();
    end
    check_registers("after the beats cut by rst_core_n");
    expect_state(ARMED, "after the beats cut by rst_core_n");
  endtask

  // RUN: RESET_FAB
  // How an address phase at an edge meets a fabric reset pulse: served, either, or in reset. After the fall the
  // first edge is served, the second and third either, and later ones are in reset. After the rise the first two
  // edges are in reset, the third either, and later ones are served.
  localparam int FAB_SERVED = 0;
  localparam int FAB_EITHER = 1;
  localparam int FAB_IN_RESET = 2;

  function automatic int fab_class(input real fall, input real rise, input real accepted);
    int edges;
    edges = fab_edges_after(fall, accepted);
    if (edges <= 0)
      return FAB_SERVED;
    if (accepted < rise)
      return edges == 1 ? FAB_SERVED : (edges <= 3 ? FAB_EITHER : FAB_IN_RESET);
    edges = fab_edges_after(rise, accepted);
    return edges <= 2 ? FAB_IN_RESET : (edges == 3 ? FAB_EITHER : FAB_SERVED);
  endfunction

  task automatic pulse_fab(input real fall, input real rise);
    wait_until(fall);
    rst_fab_n = 0;
    wait_until(rise);
    rst_fab_n = 1;
  endtask

  // A transfer at the first clk_fab edge after rst_fab_n rises is refused, at the third either, from the fourth served.
  task automatic first_accesses_after_fab_reset(input real rise, input logic [15:0] refused_addr, input bit refused_write);
    int refused_id;
    int either_id;
    ahb_drain();
    wait_to_push_across(rise);
    if (refused_write)
      refused_id = push_write(refused_addr, 32'h1, EXPECT_ERROR);
    else
      refused_id = push_read(refused_addr, EXPECT_ERROR);
    either_id = ahb_push(1, TRANS_NONSEQ, 0, 3'd2, REG_ID, 0, EXPECT_ANY, 1, ID_VALUE);
    void'(push_check(REG_ID, ID_VALUE));
    ahb_drain();
    if (fab_edges_after(rise, ahb_result_accepted[refused_id % AHB_SLOTS]) != 1 ||
        fab_edges_after(rise, ahb_result_accepted[either_id % AHB_SLOTS]) != 3)
      fail("reset_setup", "the first transfers were not taken at the first and third clk_fab edges after rst_fab_n rose");
  endtask

  // One transfer at the k-th clk_fab edge after rst_fab_n rises, for each kind: a refused one has no effect, and
  // a served one has its effect and reads valid data.
  task automatic transfers_after_fab_rise();
    for (int round = 0; round < 16; round++) begin
      int position;
      int kind;
      int c;
      int id;
      int slot;
      real fall;
      real rise;
      logic [31:0] value;
      logic [1:0] expected;

      position = 1 + round % 4;
      kind = round / 4;
      step = $sformatf("transfer at clk_fab edge %0d after rst_fab_n rises, kind %0d", position, kind);
      c = spread_cell(round, 29);
      value = next_random(random_test);
      write_cell(c, 32'h0F0F0000 | c);
      ahb_drain();
      fall = random_phase($realtime + 50.0);
      rise = random_phase(fall + RESET_NS);
      expected = position <= 2 ? EXPECT_ERROR : (position == 3 ? EXPECT_ANY : EXPECT_OKAY);
      fork
        pulse_fab(fall, rise);
        begin
          wait_to_push_across(rise + (position - 1) * 2.0 * core_period);
          case (kind)
            0: id = push_write(REG_CFAR_CFG, value, expected);
            1: id = ahb_push(1, TRANS_NONSEQ, 0, 3'd2, REG_ID, 0, expected, 1, ID_VALUE);
            2: id = push_write(window_address(12'(c)), value, expected);
            default: id = push_read(window_address(12'(c)), expected);
          endcase
          ahb_drain();
        end
      join
      slot = id % AHB_SLOTS;
      if (fab_edges_after(rise, ahb_result_accepted[slot]) != position)
        fail("reset_setup", $sformatf("transfer taken at edge %0d after rst_fab_n rose, planned for %0d",
                                      fab_edges_after(rise, ahb_result_accepted[slot]), position));
      model_fabric_reset();
      if (kind == 0 && !ahb_result_error[slot])
        model_cfar_cfg = value & 32'h0000FF33;
      if (kind == 2 && !ahb_result_error[slot])
        cube_set(c, value, 0.0, ahb_result_ended[slot]);
      if (kind == 3 && !ahb_result_error[slot])
        check_window_reads('{id}, '{c}, "window read at an edge after rst_fab_n rises");
      expect_register(REG_CFAR_CFG, model_cfar_cfg, $sformatf("CFAR_CFG after a write that gave %s",
                                                              pick(ahb_result_error[slot], "ERROR", "OKAY")));
      read_cells('{c}, $sformatf("cell after a transfer that gave %s", pick(ahb_result_error[slot], "ERROR", "OKAY")));
    end
    check_registers("after the transfers at the first edges");
  endtask

  // rst_fab_n falls at a random phase in one cycle around a leading transfer, a register write (kind 0) or a window
  // read (kind 1), and the manager runs on with a mix of transfers while the pin is low and after it rises.
  // cycle 0 is the leading transfer's address phase, 1 to 5 its data phase, below 0 earlier cycles.
  localparam int ITEM_REGISTER_WRITE = 0;
  localparam int ITEM_REGISTER_READ = 1;
  localparam int ITEM_WINDOW_WRITE = 2;
  localparam int ITEM_WINDOW_READ = 3;
  localparam int ITEM_OTHER = 4;
  localparam int ITEM_IDLE = 5;

  task automatic transfers_across_fab_reset(input int lead, input int cycle);
    int ids [$];
    int kinds [$];
    logic [15:0] addrs [$];
    logic [31:0] values [$];
    int cells [2];
    int in_reset;
    real taken;
    real fall;
    real rise;
    logic [31:0] lead_value;

    cells[0] = spread_cell(lead * 16 + cycle + 2, 31);
    cells[1] = spread_cell(lead * 16 + cycle + 602, 31);
    write_cell(cells[0], 32'h0A0A0000 | cells[0]);
    write_cell(cells[1], 32'h0B0B0000 | cells[1]);
    ahb_drain();
    lead_value = 32'h00002200 | next_random(random_test) & 32'h00000033;
    taken = fab_edge_before($realtime) + 8.0 * core_period;
    fall = off_edge(taken + (cycle - 1) * 2.0 * core_period + 0.25 + below(24500) / 1000.0);
    rise = random_phase(fall + 300.0 + below(400));

    fork
      pulse_fab(fall, rise);
      begin
        wait_to_push_across(taken - 1.0);

        // the leading transfer, and a read of what it may have changed
        if (lead == 0) begin
          ids.push_back(push_write(REG_CFAR_CFG, lead_value, EXPECT_OKAY));
          kinds.push_back(ITEM_REGISTER_WRITE);
          addrs.push_back(REG_CFAR_CFG);
          values.push_back(lead_value);
          ids.push_back(push_read(REG_CFAR_CFG, EXPECT_ANY));
          kinds.push_back(ITEM_REGISTER_READ);
          addrs.push_back(REG_CFAR_CFG);
          values.push_back(lead_value);
        end else begin
          ids.push_back(push_read(window_address(12'(cells[0])), EXPECT_ANY));
          kinds.push_back(ITEM_WINDOW_READ);
          addrs.push_back(window_address(12'(cells[0])));
          values.push_back(0);
        end

        // the manager runs on
        ids.push_back(push_write(REG_CTRL, 32'h1, EXPECT_ANY));
        kinds.push_back(ITEM_REGISTER_WRITE);
        addrs.push_back(REG_CTRL);
        values.push_back(32'h1);
        ids.push_back(ahb_push(1, TRANS_NONSEQ, 0, 3'd2, REG_ID, 0, EXPECT_ANY, 1, ID_VALUE));
        kinds.push_back(ITEM_OTHER);
        addrs.push_back(REG_ID);
        values.push_back(0);
        ids.push_back(push_write(window_address(12'(cells[1])), 32'h0C0C0000 | cells[1], EXPECT_ANY));
        kinds.push_back(ITEM_WINDOW_WRITE);
        addrs.push_back(window_address(12'(cells[1])));
        values.push_back(32'h0C0C0000 | cells[1]);
        ids.push_back(push_write(REG_IRQ_ENABLE, 32'hF, EXPECT_ANY));
        kinds.push_back(ITEM_REGISTER_WRITE);
        addrs.push_back(REG_IRQ_ENABLE);
        values.push_back(32'hF);
        ids.push_back(ahb_push(1, TRANS_IDLE, 1, 3'd2, REG_CTRL, 32'h1, EXPECT_OKAY));
        kinds.push_back(ITEM_IDLE);
        addrs.push_back(REG_CTRL);
        values.push_back(0);
        ids.push_back(push_read(window_address(12'(cells[0])), EXPECT_ANY));
        kinds.push_back(ITEM_WINDOW_READ);
        addrs.push_back(window_address(12'(cells[0])));
        values.push_back(0);
        ids.push_back(ahb_push(1, TRANS_NONSEQ, 0, 3'd0, REG_ID, 0, EXPECT_ERROR));
        kinds.push_back(ITEM_OTHER);
        addrs.push_back(REG_ID);
        values.push_back(0);
        ids.push_back(push_write(REG_DET_CAP, 32'h123, EXPECT_ANY));
        kinds.push_back(ITEM_REGISTER_WRITE);
        addrs.push_back(REG_DET_CAP);
        values.push_back(32'h123);
        ids.push_back(push_read(REG_CFAR_CFG, EXPECT_ANY));
        kinds.push_back(ITEM_REGISTER_READ);
        addrs.push_back(REG_CFAR_CFG);
        values.push_back(lead == 0 ? lead_value : CFAR_CFG_RESET);
        ids.push_back(push_read(window_address(12'(cells[1])), EXPECT_ANY));
        kinds.push_back(ITEM_WINDOW_READ);
        addrs.push_back(window_address(12'(cells[1])));
        values.push_back(0);
        ids.push_back(ahb_push(1, TRANS_NONSEQ, 0, 3'd2, REG_ID, 0, EXPECT_ANY, 1, ID_VALUE));
        kinds.push_back(ITEM_OTHER);
        addrs.push_back(REG_ID);
        values.push_back(0);
        ahb_drain();
      end
    join
    if (ahb_result_accepted[ids[0] % AHB_SLOTS] < taken - 0.01 || ahb_result_accepted[ids[0] % AHB_SLOTS] > taken + 0.01)
      fail("reset_setup", $sformatf("the leading transfer was taken at %0.2f ns, planned for %0.2f ns",
                                    ahb_result_accepted[ids[0] % AHB_SLOTS], taken));
    wait_fab(8);

    // judge each transfer by where its address phase met the reset
    model_fabric_reset();
    in_reset = 0;
    foreach (ids[i]) begin
      int slot;
      int where;
      bit error;
      slot = ids[i] % AHB_SLOTS;
      where = fab_class(fall, rise, ahb_result_accepted[slot]);
      error = ahb_result_error[slot];
      in_reset += where == FAB_IN_RESET && kinds[i] != ITEM_IDLE;
      if (where == FAB_IN_RESET && !error && kinds[i] != ITEM_IDLE)
        fail("fab_reset", $sformatf("transfer to 0x%04h in the fabric reset gave OKAY", addrs[i]));
      case (kinds[i])
        ITEM_REGISTER_WRITE: begin
          // a write served before the reset took hold is cleared by it
          if (!error && ahb_result_accepted[slot] > rise)
            case (addrs[i])
              REG_CTRL: model_enable = values[i][0];
              REG_IRQ_ENABLE: model_irq_enable = values[i][4:0];
              REG_DET_CAP: model_det_cap = values[i] & 32'h000007FF;
              default: model_cfar_cfg = values[i] & 32'h0000FF33;
            endcase
        end
        ITEM_REGISTER_READ: begin
          logic [31:0] data;
          data = ahb_result_data[slot];
          if (!error && ahb_result_accepted[slot] > rise && data !== model_cfar_cfg)
            fail("fab_reset_read", $sformatf("CFAR_CFG read 0x%08h after rst_fab_n rose, expected 0x%08h", data, model_cfar_cfg));
          else if (!error && ahb_result_accepted[slot] < rise && where == FAB_SERVED && data !== (values[i] & 32'h0000FF33))
            fail("fab_reset_read", $sformatf("CFAR_CFG read 0x%08h before the reset took hold, expected 0x%08h",
                                             data, values[i] & 32'h0000FF33));
          else if (!error && ahb_result_accepted[slot] < rise && data !== (values[i] & 32'h0000FF33) && data !== CFAR_CFG_RESET)
            fail("fab_reset_read", $sformatf("CFAR_CFG read 0x%08h across rst_fab_n, neither 0x%08h nor the reset value",
                                             data, values[i] & 32'h0000FF33));
        end
        ITEM_WINDOW_WRITE: begin
          // made when OKAY, not made when refused in reset, either when cut short by the reset
          if (!error)
            cube_set(cells[1], values[i], 0.0, ahb_result_ended[slot]);
          else if (where != FAB_IN_RESET)
            cube_set(cells[1], values[i], 1.0e12, ahb_result_accepted[slot]);
        end
        default: ;
      endcase
    end
    foreach (ids[i])
      if (kinds[i] == ITEM_WINDOW_READ && !ahb_result_error[ids[i] % AHB_SLOTS])
        check_window_reads('{ids[i]}, '{int'(addrs[i][13:2])},
                           $sformatf("window read taken at clk_fab edge %0d after rst_fab_n fell (%0d after it rose), OKAY after %0d cycles",
                                     fab_edges_after(fall, ahb_result_accepted[ids[i] % AHB_SLOTS]),
                                     fab_edges_after(rise, ahb_result_accepted[ids[i] % AHB_SLOTS]),
                                     int'((ahb_result_ended[ids[i] % AHB_SLOTS] - ahb_result_accepted[ids[i] % AHB_SLOTS]) / (2.0 * core_period))));
    if (in_reset == 0)
      fail("reset_setup", "no transfer was taken while the fabric was in reset");
    check_registers($sformatf("after rst_fab_n %0.2f ns from the leading transfer", fall - taken));
    read_cells('{cells[0], cells[1]}, "cells after rst_fab_n");
  endtask

`ifndef DARTER_SHORT_RANGE
  task automatic run_reset_fab();
    int trailers;
    int states [4];
    int target;
    int write_id;
    real fall;
    real rise;

    step = "setup";
    load_case("dense", "det_cap1.hex", "cfg_cap1.hex");
    arm(4'b1111);
    target = cube_cell(1800, 1);
    write_cell(target, 32'h3C3C0000 | target);

    // alone in ARMED with every gate closed, which sends the block to IDLE
    step = "rst_fab_n in ARMED, gates closed";
    settle_gates(400, "ARMED before rst_fab_n");
    fall = random_phase($realtime + 50.0);
    rise = random_phase(fall + RESET_NS);
    fork
      pulse_fab(fall, rise);
      first_accesses_after_fab_reset(rise, REG_CTRL, 1);
    join
    model_fabric_reset();
    check_registers("after rst_fab_n in ARMED");
    expect_state(IDLE, "after rst_fab_n in ARMED");
    settle_gates(400, "IDLE after rst_fab_n");

    transfers_after_fab_rise();

    for (int lead = 0; lead < 2; lead++)
      for (int cycle = lead == 0 ? 0 : -2; cycle <= (lead == 0 ? 1 : 5); cycle++)
        for (int repeat_count = 0; repeat_count < (lead == 0 ? 4 : 2); repeat_count++) begin
          step = $sformatf("rst_fab_n in cycle %0d of a %s", cycle, pick(lead == 0, "register write", "window read"));
          transfers_across_fab_reset(lead, cycle);
        end

    // in ACQUIRE with a window write in flight
    step = "rst_fab_n in ACQUIRE";
    arm(4'b1111);
    trailers = det_trailers;
    expect_stream();
    push_beats(0, 2047, 1, 1, GAPS_NONE);
    wait_beats(adc_beats_taken + 600);
    at_fab_negedge();
    write_id = push_write(window_address(12'(target)), 32'h0, EXPECT_ANY);
    fall = off_edge($realtime + 5.0 * core_period + 1.5);
    rise = random_phase(fall + RESET_NS);
    fork
      pulse_fab(fall, rise);
      first_accesses_after_fab_reset(rise, REG_CTRL, 1);
    join
    model_fabric_reset();
    if (ahb_result_error[write_id % AHB_SLOTS])
      cube_set(target, 32'h0, 1.0e12, ahb_result_accepted[write_id % AHB_SLOTS]);
    else
      cube_set(target, 32'h0, 0.0, ahb_result_ended[write_id % AHB_SLOTS]);
    check_registers("after rst_fab_n in ACQUIRE");
    read_cells('{target}, "cell written as rst_fab_n fell");

    // one reset in each pass; the running snapshot keeps its copied settings
    states = '{RANGE, AZIMUTH, ELEVATION, CFAR};
    foreach (states[i]) begin
      step = $sformatf("rst_fab_n in state %0d", states[i]);
      if (states[i] == CFAR)
        ready_mode = READY_LOW;
      wait_state(states[i]);
      fall = random_phase($realtime + 20.0);
      rise = random_phase(fall + RESET_NS);
      fork
        pulse_fab(fall, rise);
        first_accesses_after_fab_reset(rise, i % 2 == 0 ? REG_STATUS : window_address(12'h010), 0);
      join
      model_fabric_reset();
      check_registers("after rst_fab_n");
    end
    ready_mode = READY_ALWAYS;
    wait_trailers(trailers + 1);
    check_registers("after the snapshot");
    expect_state(IDLE, "after the snapshot with ENABLE cleared by rst_fab_n");
  endtask
`endif

  // RUN: RESET_ADC
`ifndef DARTER_SHORT_RANGE
  task automatic run_reset_adc();
    int trailers;
    real fall;
    int ids [$];
    int cells [$];

    step = "rst_adc_n in ARMED";
    load_case("scene_b");
    arm(4'b1111);
    push_beats(0, 199, 0, 0, GAPS_NONE);
    wait_beats(adc_beats_taken + 100);
    pulse_reset(0, 0, 1);
    wait_adc_idle();
    wait_fab(20);
    expect_state(ARMED, "after rst_adc_n in ARMED");
    check_registers("after rst_adc_n in ARMED");

    step = "rst_adc_n in ACQUIRE";
    push_beats(0, 2047, 1, 1, GAPS_NONE);
    wait_beats(adc_beats_taken + 1000);
    for (int i = 0; i < 6; i++) begin
      cells.push_back(cube_cell(100 * i, i % 2));
      ids.push_back(push_read(window_address(cube_cell(100 * i, i % 2)), EXPECT_OKAY));
    end
    @(posedge clk_adc);
    #(5.0);
    fall = $realtime;
    rst_adc_n = 0;
    adc_queue_discarded();
    cube_blur_after(fall - 1000.0);
    model_drop_event();
    wait_until(fall + RESET_NS - 100.0);
    adc_stop();
    adc_hold_until = fall + RESET_NS;
    push_beats(0, 63, 1, 0, GAPS_NONE);
    wait_until(fall + RESET_NS);
    rst_adc_n = 1;
    check_window_reads(ids, cells, "reads across rst_adc_n");
    wait_adc_idle();
    adc_hold_until = 0.0;
    wait_fab(20);
    expect_state(ARMED, "after rst_adc_n in ACQUIRE and a first beat in the first cycle after it");
    check_registers("after rst_adc_n in ACQUIRE");

    // alone in ARMED with every gate closed, and beats at the first edges after it
    step = "rst_adc_n in ARMED, gates closed";
    settle_gates(400, "ARMED before rst_adc_n");
    fall = random_phase($realtime);
    wait_until(fall);
    rst_adc_n = 0;
    adc_stop();
    adc_hold_until = fall + RESET_NS;
    push_beats(0, 3, 1, 0, GAPS_NONE);
    wait_until(fall + RESET_NS);
    rst_adc_n = 1;
    wait_adc_idle();
    adc_hold_until = 0.0;
    if (beat_time[0] > fall + RESET_NS + adc_period)
      fail("reset_setup", "the first beat after rst_adc_n was not taken at the first clk_adc edge");
    settle_gates(400, "ARMED after rst_adc_n and the first beats");
    expect_state(ARMED, "after rst_adc_n in ARMED and beats at the first edges after it");
    check_registers("after rst_adc_n in ARMED with every gate closed");

    // the next snapshot is the first after the reset in ARMED
    step = "rst_adc_n in RANGE and CFAR";
    trailers = det_trailers;
    expect_stream();
    push_beats(0, 2047, 1, 1, GAPS_NONE);
    wait_state(RANGE);
    pulse_reset(0, 0, 1);
    ready_mode = READY_PERIODIC;
    ready_period = 3;
    wait_state(CFAR);
    pulse_reset(0, 0, 1);
    wait_trailers(trailers + 1);
    ready_mode = READY_ALWAYS;
    check_registers("after the snapshot");
  endtask
`endif

  // RUN: RESET_ALL
  task automatic random_traffic(input real duration, input bit snapshot);
    real stop;
    stop = $realtime + duration;
    ready_mode = READY_RANDOM;
    ready_percent = 30 + below(70);
    if (snapshot) begin
      void'(push_write(REG_CTRL, 1, EXPECT_ANY));
      ahb_drain();
      wait_fab(8);
`ifdef DARTER_SHORT_RANGE
      for (int beat = 0; beat < 1024; beat++) begin
        adc_item_t item;
        item = '0;
        item.valid = 1;
        item.first = beat == 0;
`else
      for (int beat = 0; beat < 2048; beat++) begin
        adc_item_t item;
        item = '0;
        item.valid = 1;
        item.first = beat == 0;
`endif
        item.data = {next_random(random_test), next_random(random_test)};
        adc_queue.push_back(item);
      end
    end
    while ($realtime < stop) begin
      int choice;
      logic [15:0] addr;
      choice = int'(below(10));
`ifdef DARTER_SHORT_RANGE
      addr = choice < 3 ? 16'(4 * below(12)) : (choice < 7 ? window_address(12'(below(2048))) : 16'(next_random(random_test)));
`else
      addr = choice < 3 ? 16'(4 * below(12)) : (choice < 7 ? window_address(12'(below(4096))) : 16'(next_random(random_test)));
`endif
      void'(ahb_push(below(5) != 0, below(6) == 0 ? TRANS_IDLE : TRANS_NONSEQ, below(2), below(8) == 0 ? 3'(below(4)) : 3'd2,
                     addr, next_random(random_test), EXPECT_ANY, 0, 0, 0, 4'(below(3))));
      if (!snapshot && adc_queue.size() < 8) begin
        adc_item_t item;
        item = '0;
        item.valid = below(4) != 0;
        item.first = below(200) == 0;
        item.data = {next_random(random_test), next_random(random_test)};
        adc_queue.push_back(item);
      end
      while (ahb_pushed - ahb_completed > 2)
        @(posedge clk_fab);
      wait_fab(below(3));
    end
  endtask

`ifndef DARTER_SHORT_RANGE
  task automatic run_reset_all();
    for (int round = 0; round < 4; round++) begin
      real offsets [3];
      real lengths [3];
      real start;
      step = $sformatf("random state %0d", round);
      det_mode = DET_DISCARD;
      det_expected.delete();
      cube_forget_all();
      random_traffic(round == 2 ? 51500.0 + below(120000) : 2000.0 + below(20000), round == 2);
      start = $realtime + below(25);
      for (int i = 0; i < 3; i++) begin
        offsets[i] = below(30000) / 1000.0;
        lengths[i] = RESET_NS + below(20000) / 1000.0;
      end
      $display("NOTE round %0d: rst_core_n low at %0.3f ns, rst_fab_n at %0.3f ns, rst_adc_n at %0.3f ns, for %0.3f, %0.3f, %0.3f ns",
               round, start + offsets[0], start + offsets[1], start + offsets[2], lengths[0], lengths[1], lengths[2]);
      fork
        begin
          wait_until(start + offsets[0]);
          pulse_reset(1, 0, 0, lengths[0]);
        end
        begin
          real fall;
          wait_until(start + offsets[1]);
          wait_until(off_edge($realtime));
          fall = $realtime;
          rst_fab_n = 0;
          wait_until(off_edge(fall + lengths[1]));
          rst_fab_n = 1;
        end
        begin
          wait_until(start + offsets[2]);
          pulse_reset(0, 0, 1, lengths[2]);
        end
        begin
          wait_until(start + 60.0);
          adc_stop();
          ahb_flush();
        end
      join
      ahb_drain();
      wait_fab(20);
      ready_mode = READY_ALWAYS;
      det_mode = DET_FORBID;
      model_fabric_reset();
      model_core_reset();
      check_registers("reset values after all resets");
      expect_state(IDLE, "after all resets");
      if (det_valid !== 1'b0)
        fail("reset_all", "det_valid not low after all resets");
    end

    step = "after the resets";
    det_mode = DET_COMPARE;
    load_case("empty");
    arm(4'b1111);
    expect_stream();
    push_beats(0, 2047, 1, 1, GAPS_NONE);
    wait_trailers(det_trailers + 1);
    check_registers("after a snapshot");
  endtask
`endif

  // RUN: RESET_SWEEP
`ifdef DARTER_SHORT_RANGE
  // rst_adc_n in each phase of the pointer crossings while ingress discards beats in a pass. A beat taken at the pin
  // 100 ns or more before the pin falls has left the FIFO and counts, one taken after it is dropped, and beats from
  // the eighth clk_adc edge after the rise count again. The pass and its stream go on unchanged.
  task automatic adc_sweep_in_pass();
    int in_range;
    int state;
    bit core_reset;

    step = "rst_adc_n in RANGE";
    wait_state(RANGE);
    in_range = 0;
    for (int k = 0; k < 24; k++) begin
      int start;
      int sure;
      int possible;
      int counted;
      real taken;
      real fall;
      logic [31:0] count;

      read_state(state, core_reset);
      in_range += state == RANGE;
      if (state < RANGE)
        fail("reset_sweep_setup", $sformatf("state %0d at phase %0d, not a pass", state, k));
      start = adc_beats_taken;
      push_beats(0, 13, 0, 0, GAPS_NONE);
      wait_beats(start + 10);
      taken = $realtime;
      fall = taken + 1.0 + 3.125 * k;
      wait_until(fall);
      rst_adc_n = 0;
      wait_adc_idle();
      adc_hold_until = fall + RESET_NS + 8.0 * adc_period;
      push_beats(14, 17, 0, 0, GAPS_NONE);
      wait_until(fall + RESET_NS);
      rst_adc_n = 1;
      wait_adc_idle();
      adc_hold_until = 0.0;
      wait_fab(12);

      sure = 4;
      possible = 4;
      for (int beat = 0; beat < 14; beat++) begin
        sure += beat_time[beat] <= fall - 100.0;
        possible += beat_time[beat] < fall;
      end
      read_register(REG_OVERRUN_COUNT, count);
      counted = int'(count) - model_overrun;
      $display("NOTE rst_adc_n %0.3f ns after a beat in state %0d: %0d overruns, %0d to %0d expected", fall - taken, state,
               counted, sure, possible);
      if (counted < sure || counted > possible)
        fail("overrun_count", $sformatf("rst_adc_n %0.3f ns after a beat in state %0d: %0d overruns, expected %0d to %0d",
                                        fall - taken, state, counted, sure, possible));
      while (model_overrun < int'(count))
        model_overrun_event();
    end
    $display("NOTE rst_adc_n sweep: %0d of 24 phases began in RANGE", in_range);
    if (in_range < 12)
      fail("reset_sweep_setup", $sformatf("only %0d of 24 phases began in RANGE", in_range));
  endtask
`endif

  task automatic run_reset_sweep();
    int trailers;
    logic [31:0] data;

    // rst_fab_n in each phase of a register write
    step = "rst_fab_n and a register write";
    for (int k = 0; k < 8; k++) begin
      real accepted;
      int id;
      at_fab_negedge();
      id = push_write(REG_CFAR_CFG, 32'h00003321 + k, EXPECT_ANY);
      accepted = $realtime + 3.0 * core_period;
      wait_until(accepted - 2.0 * core_period + 1.5 + 0.5 * core_period * k);
      pulse_reset(0, 1, 0);
      wait_fab(8);
      ahb_drain();
      model_fabric_reset();
      expect_register(REG_CFAR_CFG, CFAR_CFG_RESET, "CFAR_CFG after rst_fab_n");
      expect_register(REG_CTRL, 0, "CTRL after rst_fab_n");
    end

    // rst_fab_n in each phase of a window read or write with the next transfer waiting: the cells hold old or new words
    step = "rst_fab_n and a window access";
    for (int k = 0; k < 112; k++) begin
      real accepted;
      real fall;
      int c;
      int next_cell;
      int id;
      bit write;
      c = spread_cell(k, 7);
      next_cell = spread_cell(k + 500, 7);
      write = k % 2 == 0;
      write_cell(c, 32'h11110000 | c);
      write_cell(next_cell, 32'h11110000 | next_cell);
      at_fab_negedge();
      if (write)
        id = push_write(window_address(12'(c)), 32'h22220000 | c, EXPECT_ANY);
      else
        id = push_read(window_address(12'(c)), EXPECT_ANY);
      void'(push_write(window_address(12'(next_cell)), 32'h22220000 | next_cell, EXPECT_ANY));
      accepted = $realtime + 3.0 * core_period;
      fall = accepted - 2.0 * core_period + 1.0 + 0.25 * core_period * (k / 2);
      wait_until(fall);
      $display("NOTE %0.3f ns: rst_fab_n falls %0.3f ns from the clk_fab edge that takes the window %s of cell 0x%03h",
               fall, fall - accepted, write ? "write" : "read", c);
      pulse_reset(0, 1, 0);
      wait_fab(8);
      ahb_drain();
      if (!write && !ahb_result_error[id % AHB_SLOTS])
        check_window_reads('{id}, '{c}, "window read that gave OKAY across rst_fab_n");
      if (write && !ahb_result_error[id % AHB_SLOTS])
        cube_set(c, 32'h22220000 | c, 0.0, ahb_result_ended[id % AHB_SLOTS]);
      else if (write)
        cube_set(c, 32'h22220000 | c, 1.0e12, fall);
      cube_set(next_cell, 32'h22220000 | next_cell, 1.0e12, fall);
      read_cells('{c, next_cell}, $sformatf("cells after rst_fab_n %0.3f ns from the address phase", fall - accepted));
      write_cell(spread_cell(k + 100, 7), k);
      read_cells('{spread_cell(k + 100, 7)}, "window after rst_fab_n");
    end

    // rst_core_n in each phase of a window write: either response, the old or the new word, and the window serves again
    step = "rst_core_n and a window access";
    write_register(REG_CTRL, 1);
    for (int k = 0; k < 24; k++) begin
      real accepted;
      int id;
      int read_id;
      int c;
      c = spread_cell(k, 11);
      write_cell(c, 32'h33330000 | c);
      at_fab_negedge();
      id = push_write(window_address(12'(c)), 32'h44440000 | c, EXPECT_ANY);
      read_id = push_read(window_address(12'(c)), EXPECT_ANY);
      accepted = $realtime + 3.0 * core_period;
      wait_until(accepted - 2.0 * core_period + 1.5 + 0.5 * core_period * k);
      pulse_reset(1, 0, 0);
      ahb_drain();
      cube_set(c, 32'h44440000 | c, 1.0e12, ahb_result_accepted[id % AHB_SLOTS]);
      if (!ahb_result_error[read_id % AHB_SLOTS])
        check_window_reads('{read_id}, '{c}, "read after a write cut by rst_core_n");
      wait_fab(16);
      read_cells('{c}, $sformatf("cell after a write that gave %s", ahb_result_error[id % AHB_SLOTS] ? "ERROR" : "OKAY"));
      write_cell(c, 32'h55550000 | c);
      read_cells('{c}, "window after rst_core_n");
    end
    model_core_reset();
    wait_state(ARMED);

    // rst_core_n in each phase of a register write: the fabric registers take it
    step = "rst_core_n and a register write";
    for (int k = 0; k < 8; k++) begin
      at_fab_negedge();
      void'(push_write(REG_DET_CAP, 32'h100 + k, EXPECT_OKAY));
      wait_until($realtime + 1.0 * core_period + 1.5 + 0.5 * core_period * k);
      pulse_reset(1, 0, 0);
      ahb_drain();
      model_det_cap = 32'h100 + k;
      expect_register(REG_DET_CAP, 32'h100 + k, "DET_CAP after rst_core_n");
    end
    wait_fab(20);
    check_registers("after the rst_core_n sweep");

    // rst_adc_n in each phase of the FIFO pointer crossings, in ACQUIRE and in ARMED
    step = "rst_adc_n in ACQUIRE";
    cube_forget_all();
    load_case("single");
    write_case_config();
    write_register(REG_IRQ_ENABLE, {27'd0, IRQ_DROP | IRQ_OVERRUN});
    for (int k = 0; k < 32; k++) begin
      bit acquire;
      real taken;
      acquire = k < 24;
      push_beats(0, 47, acquire, 0, GAPS_NONE);
      wait_beats(adc_beats_taken + 40);
      taken = $realtime;
      wait_until(taken + 1.0 + 3.125 * (k % 24));
      pulse_reset(0, 0, 1);
      wait_adc_idle();
      wait_fab(30);
      if (acquire)
        model_drop_event();
      expect_state(ARMED, $sformatf("after rst_adc_n at phase %0d", k));
      expect_register(REG_DROP_COUNT, model_drop, "DROP_COUNT after rst_adc_n");
      expect_register(REG_OVERRUN_COUNT, model_overrun, "OVERRUN_COUNT after rst_adc_n");
    end
    check_registers("after the rst_adc_n sweep");

    // rst_fab_n and rst_core_n in each cycle of an event crossing to the fabric
    step = "resets and an event";
    write_register(REG_CTRL, 0);
    wait_state(IDLE);
    for (int k = 0; k < 24; k++) begin
      bit fabric;
      real taken;
      logic [31:0] status;
      fabric = k < 12;
      push_beats(0, 0, 1, 0, GAPS_NONE);
      wait_beats(adc_beats_taken + 1);
      taken = $realtime;
      wait_until(taken + 1.0 + 0.5 * core_period * (k % 12));
      pulse_reset(!fabric, fabric, 0);
      wait_fab(12);
      if (fabric) begin
        model_overrun++;
        model_fabric_reset();
      end else begin
        model_core_reset();
      end
      read_register(REG_IRQ_STATUS, status);
      model_irq_status = status[4:0] & IRQ_OVERRUN | model_irq_status;
      check_registers($sformatf("after %s at %0.2f ns of the event", fabric ? "rst_fab_n" : "rst_core_n",
                                1.0 + 0.5 * core_period * (k % 12)));
      write_register(REG_IRQ_STATUS, {27'd0, IRQ_OVERRUN});
    end

    // rst_fab_n and rst_core_n close together, at each phase of a window read or write, across both reset notices
    step = "fabric and core notices";
    for (int k = 0; k < 120; k++) begin
      real fall;
      real core_fall;
      int c;
      int id;
      bit write;
      c = spread_cell(k, 13);
      write = k / 20 % 2 == 0;
      write_cell(c, 32'h66660000 | c);
      at_fab_negedge();
      if (write)
        id = push_write(window_address(12'(c)), 32'h77770000 | c, EXPECT_ANY);
      else
        id = push_read(window_address(12'(c)), EXPECT_ANY);
      fall = $realtime + 2.0 * core_period + 1.5 + 0.5 * core_period * (k % 20);
      core_fall = fall + (k / 40 - 1) * core_period - 1.0;
      fork
        begin
          wait_until(fall);
          pulse_reset(0, 1, 0);
        end
        begin
          wait_until(core_fall);
          pulse_reset(1, 0, 0);
        end
      join
      ahb_drain();
      wait_fab(16);
      model_fabric_reset();
      model_core_reset();
      if (write)
        cube_set(c, 32'h77770000 | c, 1.0e12, fall);
      check_registers($sformatf("after rst_fab_n at %0.2f ns into the transfer and rst_core_n %0.1f ns from it",
                                fall - ahb_result_accepted[id % AHB_SLOTS], core_fall - fall));
      expect_state(IDLE, "after both resets");
      read_cells('{c}, "cell after both resets");
    end
    write_register(REG_CTRL, 1);
    wait_state(ARMED);

    step = "after the sweeps";
    write_case_config();
    trailers = det_trailers;
    expect_stream();
`ifdef DARTER_SHORT_RANGE
    push_beats(0, 1023, 1, 1, GAPS_NONE);
    adc_sweep_in_pass();
    step = "after the sweeps";
`else
    push_beats(0, 2047, 1, 1, GAPS_NONE);
`endif
    wait_trailers(trailers + 1);
    check_registers("after a snapshot");
  endtask

  // RUN: REGISTERS, CAPPED INTERRUPT
  // irq is registered on clk_fab, so it rises one clk_fab cycle after the IRQ_STATUS edge that caused it
  real irq_rise_time = 0.0;
  real capped_delay = 25.0;  // trailer edge to the clk_fab edge that sets DONE and CAPPED, measured by the run

  always @(posedge irq)
    irq_rise_time = $realtime;

  // waits for the held trailer, then for the bus to go idle
  task automatic wait_held_trailer();
    real limit;
    limit = $realtime + 600000.0;
    while (!(det_valid === 1'b1 && det_last === 1'b1) && $realtime < limit)
      @(posedge clk_core);
    if (det_valid !== 1'b1 || det_last !== 1'b1)
      fail("snapshot_timeout", $sformatf("%s: no trailer offered", case_name));
    ahb_drain();
  endtask

  // Runs the loaded case with its trailer held, then takes the trailer at a clk_core edge that meets a rising
  // clk_fab edge. Around that edge IRQ_STATUS can be read once a clk_fab cycle from 4 cycles before, a write of
  // 1 to bit 4 can take effect at a chosen edge, and rst_core_n can be pulsed at a chosen time.
  task automatic held_snapshot(input int polls, input bit clear, input real clear_offset, input bit core_reset,
                               input real reset_offset, output real taken, output int poll_ids [$], output int clear_id);
    int trailers;
    int ids [$];
    int write_id;
    real edge_time;

    trailers = det_trailers;
    expect_stream();
    ready_mode = READY_HOLD_TRAILER;
`ifdef DARTER_SHORT_RANGE
    push_beats(0, 1023, 1, 1, GAPS_NONE);
`else
    push_beats(0, 2047, 1, 1, GAPS_NONE);
`endif
    wait_held_trailer();
    edge_time = aligned_time($realtime + 300.0, 0.0);
    ids = {};
    write_id = -1;
    fork
      begin
        wait_until(edge_time - 2.0 * core_period + 1.0);
        ready_mode = READY_ALWAYS;
      end
      if (polls > 0) begin
        wait_to_push_across(edge_time - 8.0 * core_period - 1.0);
        for (int i = 0; i < polls; i++)
          ids.push_back(push_read(REG_IRQ_STATUS, EXPECT_OKAY));
      end
      if (clear) begin
        wait_to_push_across(edge_time + clear_offset - 2.0 * core_period - 1.0);
        write_id = push_write(REG_IRQ_STATUS, {27'd0, IRQ_CAPPED});
      end
      if (core_reset) begin
        wait_until(edge_time + reset_offset);
        pulse_reset(1, 0, 0);
      end
    join
    wait_trailers(trailers + 1);
    if (det_last_time < edge_time - 0.01 || det_last_time > edge_time + 0.01)
      fail("capped_setup", $sformatf("trailer taken at %0.2f ns, planned for %0.2f ns", det_last_time, edge_time));
    ahb_drain();
    wait_fab(8);
    taken = edge_time;
    poll_ids = ids;
    clear_id = write_id;
  endtask

  // Judges reads of IRQ_STATUS around a trailer. DONE and CAPPED move together for a capped trailer, CAPPED stays
  // clear for one with nothing dropped, and no bit shows before the trailer is taken or falls again. Both bits
  // show within 3 clk_fab cycles unless a core reset may have lost the event.
  task automatic check_polls(input int ids [$], input real taken, input bit capped, input bit may_stay_clear);
    bit seen_set;
    string problem;
    seen_set = 0;
    foreach (ids[i]) begin
      int slot;
      logic [31:0] data;
      real offset;
      slot = ids[i] % AHB_SLOTS;
      data = ahb_result_data[slot];
      offset = ahb_result_accepted[slot] - taken;
      problem = "";
      if (ahb_result_error[slot])
        problem = "gave ERROR";
      else if (data[31:5] != 0 || data[3:1] != 0)
        problem = "has a bit other than DONE and CAPPED set";
      else if (data[4] && !data[0])
        problem = "has CAPPED without DONE";
      else if (capped && data[0] && !data[4])
        problem = "has DONE without CAPPED after a capped trailer";
      else if (!capped && data[4])
        problem = "has CAPPED after a trailer with nothing dropped";
      else if (data[0] && offset < 0.0)
        problem = "has DONE before the trailer was taken";
      else if (!data[0] && seen_set)
        problem = "has DONE clear after it was set";
      else if (!data[0] && !may_stay_clear && offset >= 6.0 * core_period)
        problem = "has DONE clear 3 clk_fab cycles after the trailer";
      seen_set |= data[0];
      if (problem != "") begin
        fail("capped_poll", $sformatf("IRQ_STATUS 0x%08h, read at %0.1f ns from the trailer, %s", data, offset, problem));
        break;
      end
    end
  endtask

  // A write of 1 to bit 4 takes effect a whole number of clk_fab cycles after the edge that sets CAPPED. DONE is
  // enabled and never cleared, so irq shows the set edge in the same snapshot.
  task automatic clear_meets_event(input int cycles);
    real taken;
    real rise_before;
    real set_edge;
    real clear_edge;
    int polls [$];
    int clear_id;
    int distance;
    bit kept;
    logic [31:0] data;

    rise_before = irq_rise_time;
    held_snapshot(0, 1, capped_delay + cycles * 2.0 * core_period, 0, 0.0, taken, polls, clear_id);
    clear_edge = ahb_result_ended[clear_id % AHB_SLOTS];
    if (irq_rise_time == rise_before || irq_rise_time < taken) begin
      fail("capped_irq", "irq did not rise after a capped trailer with DONE and CAPPED enabled");
      return;
    end
    set_edge = irq_rise_time - 2.0 * core_period;
    distance = int'($floor((clear_edge - set_edge) / (2.0 * core_period) + 0.5));
    $display("NOTE write of 1 to CAPPED takes effect %0d clk_fab cycles from the edge that sets it", distance);
    if (distance != cycles)
      fail("capped_setup", $sformatf("the write took effect %0d clk_fab cycles from the set edge, planned %0d", distance, cycles));
    read_register(REG_IRQ_STATUS, data);
    kept = clear_edge <= set_edge + 0.01;
    if (data[0] !== 1'b1)
      fail("capped_clear", $sformatf("IRQ_STATUS 0x%08h: a write of 1 to bit 4 cleared DONE", data));
    if (data[4] !== kept)
      fail("capped_clear", $sformatf("IRQ_STATUS 0x%08h after a write of 1 to bit 4 %0d clk_fab cycles from the edge that sets CAPPED, expected CAPPED %0d",
                                     data, distance, kept));
    model_irq_status = kept ? model_irq_status : model_irq_status & ~IRQ_CAPPED;
    check_registers($sformatf("write of 1 to CAPPED %0d clk_fab cycles from its set edge", distance));
  endtask

  task automatic capped_interrupt();
    real taken;
    real rise_before;
    real set_edge;
    real fall;
    real rise;
    real offsets [2];
    int polls [$];
    int clear_id;
    logic [31:0] data;

    // one detection sent and 4,095 dropped, with only CAPPED enabled
    step = "capped snapshot";
    load_case("dense", "det_cap1.hex", "cfg_cap1.hex");
    arm(IRQ_CAPPED);
    check_registers("armed with only CAPPED enabled");
    rise_before = irq_rise_time;
    held_snapshot(16, 0, 0.0, 0, 0.0, taken, polls, clear_id);
    check_polls(polls, taken, 1, 0);
    if (irq_rise_time == rise_before || irq_rise_time < taken) begin
      fail("capped_irq", "irq did not rise after a capped trailer with only IRQ_ENABLE[4] set");
    end else begin
      set_edge = irq_rise_time - 2.0 * core_period;
      $display("NOTE capped trailer taken at %0.1f ns, irq rose at %0.1f ns", taken, irq_rise_time);
      if (set_edge < taken - 0.01 || set_edge > taken + 4.0 * core_period + 0.01)
        fail("capped_irq", $sformatf("irq rose %0.1f ns after the capped trailer was taken, more than 3 clk_fab cycles",
                                     irq_rise_time - taken));
      else
        capped_delay = set_edge - taken;
    end
    check_registers("after a capped trailer");
    read_register(REG_LAST_RESULT, data);
    if (data[26:14] == 0)
      fail("capped_result", $sformatf("LAST_RESULT 0x%08h has no dropped count after a capped snapshot", data));

    step = "writes to IRQ_STATUS and IRQ_ENABLE with CAPPED set";
    write_register(REG_IRQ_STATUS, 32'h0);
    check_registers("after a write of 0");
    write_register(REG_IRQ_STATUS, 32'hFFFFFFEF);
    check_registers("after a write of 1 to every bit but CAPPED");
    write_register(REG_IRQ_ENABLE, 32'hFFFFFFEF);
    check_registers("with every bit but CAPPED enabled");
    write_register(REG_IRQ_ENABLE, {27'd0, IRQ_CAPPED});
    check_registers("with only CAPPED enabled");
    write_register(REG_IRQ_STATUS, {27'd0, IRQ_CAPPED});
    check_registers("after a write of 1 to CAPPED");
    wait_fab(200);
    check_registers("5 us after CAPPED was cleared");

    // the scene's one detection against a cap of 1, so nothing is dropped
    step = "snapshot at the cap";
    load_case("single");
    write_case_config();
    write_register(REG_DET_CAP, 32'd1);
    rise_before = irq_rise_time;
    held_snapshot(16, 0, 0.0, 0, 0.0, taken, polls, clear_id);
    check_polls(polls, taken, 0, 0);
    if (irq_rise_time != rise_before)
      fail("capped_irq", $sformatf("irq rose at %0.1f ns after a trailer with nothing dropped and only CAPPED enabled",
                                   irq_rise_time));
    check_registers("after a snapshot with nothing dropped");

    step = "write of 1 to CAPPED at its set edge";
    load_case("dense", "det_cap1.hex", "cfg_cap1.hex");
    write_case_config();
    write_register(REG_IRQ_STATUS, 32'hFFFFFFFF);
    write_register(REG_IRQ_ENABLE, {27'd0, IRQ_DONE | IRQ_CAPPED});
    clear_meets_event(0);

    step = "rst_fab_n with CAPPED set";
    write_register(REG_IRQ_STATUS, {27'd0, IRQ_DONE});
    write_register(REG_IRQ_ENABLE, {27'd0, IRQ_CAPPED});
    check_registers("CAPPED alone set and enabled");
    fall = random_phase($realtime + 50.0);
    rise = random_phase(fall + RESET_NS);
    fork
      pulse_fab(fall, rise);
      begin
        wait_until(fall);
        repeat (4) @(posedge clk_fab);
        #1;
        if (irq !== 1'b0)
          fail("capped_fab_reset", "irq still high 4 clk_fab edges after rst_fab_n fell with CAPPED set");
      end
    join
    wait_fab(8);
    model_fabric_reset();
    check_registers("after rst_fab_n with CAPPED set");
    expect_state(IDLE, "after rst_fab_n in ARMED");
    write_register(REG_IRQ_ENABLE, 32'hFFFFFFFF);
    check_registers("every bit enabled after rst_fab_n");

    step = "write of 1 to CAPPED a cycle after its set edge";
    arm(IRQ_DONE | IRQ_CAPPED);
    clear_meets_event(1);

    // rst_core_n just after the trailer is taken and just before the fabric edge that takes its event
    write_register(REG_IRQ_STATUS, 32'hFFFFFFFF);
    write_register(REG_IRQ_ENABLE, {27'd0, IRQ_CAPPED});
    offsets = '{1.5, capped_delay - 1.5};
    if (capped_delay < 3.0)
      fail("capped_setup", "no time between the trailer and the clk_fab edge that sets CAPPED for a core reset");
    foreach (offsets[i]) begin
      step = $sformatf("rst_core_n %0.1f ns after a capped trailer", offsets[i]);
      held_snapshot(16, 0, 0.0, 1, offsets[i], taken, polls, clear_id);
      wait_fab(20);
      check_polls(polls, taken, 1, 1);
      read_register(REG_IRQ_STATUS, data);
      $display("NOTE rst_core_n %0.1f ns after the capped trailer: IRQ_STATUS 0x%08h", offsets[i], data);
      model_core_reset();
      if (data[4:0] == (IRQ_DONE | IRQ_CAPPED))
        model_irq_status = IRQ_DONE | IRQ_CAPPED;
      else if (data[4:0] == 0)
        model_irq_status = 0;
      else
        fail("capped_core_reset", $sformatf("IRQ_STATUS 0x%08h, expected DONE and CAPPED both set or neither", data));
      check_registers("after rst_core_n");
      expect_state(ARMED, "after rst_core_n");
      write_register(REG_IRQ_STATUS, 32'hFFFFFFFF);
    end
    check_registers("at the end");
  endtask

`ifdef DARTER_SHORT_RANGE
  // RUNS OF THE 64-BIN PART
  // A snapshot is four chirps of 256 beats, snapshots come every 12,000 clk_core cycles, and processing must end
  // within 8,000 cycles of the last beat. Every beat that ingress discards in a pass counts one overrun.

  // RUN: WORKLOAD
  task automatic run_workload();
    real first_a;
    real done_a;
    real first_b;
    real last_b;
    real done_b;
    real idle_start;
    real idle_end;
    real load_start;
    real load_end;
    int trailers;

    step = "scene_a";
    load_case("scene_a");
    arm(IRQ_DONE);
    trailers = det_trailers;
    expect_stream();
    push_beats(0, 1023, 1, 1, GAPS_CHIRP, 1);
    wait_beats(1);
    first_a = beat_time[0];

    // scene_b's settings go in while scene_a runs, since ARMED stays free of bus traffic
    wait_beats(200);
    load_case("scene_b");
    write_case_config();
    wait_trailers(trailers + 1);
    done_a = det_last_time;

    step = "scene_b";
    wait_until(first_a + 12000.0 * core_period - 2.0 * adc_period);
    trailers = det_trailers;
    expect_stream();
    push_beats(0, 1023, 1, 1, GAPS_CHIRP, 1);
    wait_beats(adc_beats_taken + 1);
    first_b = beat_time[0];
    wait_beats(adc_beats_taken + 1023);
    last_b = beat_time[1023];
    wait_trailers(trailers + 1);
    done_b = det_last_time;

    if (first_b - first_a - 12000.0 * core_period > 4.0 * adc_period ||
        first_b - first_a - 12000.0 * core_period < -4.0 * adc_period)
      fail("workload_spacing", $sformatf("snapshots %0.1f ns apart", first_b - first_a));
    idle_start = done_a + 1000.0;
    idle_end = first_b - 1000.0;
    load_start = last_b + 1000.0;
    load_end = load_start + (idle_end - idle_start);
    if (idle_end - idle_start < 18000.0)
      fail("workload_idle", $sformatf("ARMED window of %0.1f ns between snapshots", idle_end - idle_start));

    // The full-load window must lie in the range pass, 3,072 cycles from the last beat, where the squarer is held.
    if (load_end > last_b + 3072.0 * core_period)
      fail("workload_load", $sformatf("full-load window ends %0.1f ns after the last beat, past the range pass",
                                      load_end - last_b));
    if (processing_count != 2)
      fail("workload_measure", $sformatf("%0d snapshots measured", processing_count));
    if (processing_max > 8000)
      fail("throughput", $sformatf("processing took %0d clk_core cycles, above the limit of 8,000", processing_max));
    check_gates_closed(idle_start, idle_end, "ARMED window of the workload");
    if (GATES_PROBED) begin
      real closed_from;
      int closed_cycles;
      closed_from = done_a;
      for (int branch = 0; branch < BRANCHES; branch++)
        if (last_edge_before(branch, first_b) > closed_from)
          closed_from = last_edge_before(branch, first_b);
      closed_cycles = int'($floor((first_b - closed_from) / core_period));
      $display("NOTE scene_b's first beat came after %0d clk_core cycles of ARMED with every gate closed", closed_cycles);
      if (closed_cycles <= 2000)
        fail("clock_gate", $sformatf("scene_b's first beat came after %0d clk_core cycles of ARMED with every gate closed, not more than 2,000",
                                     closed_cycles));
    end
    $display("FIGURE processing_cycles %0d", processing_max);
    $display("FIGURE idle_start_ns %0d", longint'(idle_start));
    $display("FIGURE idle_end_ns %0d", longint'(idle_end));
    $display("FIGURE load_start_ns %0d", longint'(load_start));
    $display("FIGURE load_end_ns %0d", longint'(load_end));

    step = "after";
    check_registers("two snapshots done");
    expect_state(ARMED, "after the workload");
    check_cube(4, "scene_b cube");
  endtask

  // RUN: BURST
  task automatic run_burst();
    int trailers;
    int ids [$];
    int cells [$];
    int reads;
    int writes;

    step = "burst";
    load_case("scene_b");
    arm(4'b1111);
    trailers = det_trailers;
    expect_stream();
    push_beats(0, 1023, 1, 1, GAPS_NONE, 1);
    wait_beats(1);

    // window traffic for the whole acquisition: reads of written cells, zero writes ahead of ingress
    reads = 0;
    writes = 0;
    while (adc_beats_taken < 1023) begin
      int taken;
      int beat;
      int half;
      taken = adc_beats_taken;
      half = below(2);
      if (taken > 40 && below(2) == 0) begin
        beat = below(taken - 40);
        ids.push_back(push_read(window_address(cube_cell(beat, half)), EXPECT_OKAY));
        cells.push_back(cube_cell(beat, half));
        reads++;
      end else if (taken / 256 < 3 && taken % 256 < 244) begin
        beat = (taken / 256 + 1 + below(3 - taken / 256)) * 256 + below(256);
        void'(push_write(window_address(cube_cell(beat, half)), 0, EXPECT_OKAY));
        writes++;
      end
      while (ahb_pushed - ahb_completed > 1)
        @(posedge clk_fab);
      if (ids.size() > 64) begin
        check_window_reads(ids, cells, "reads during the burst");
        ids = {};
        cells = {};
      end
    end
    check_window_reads(ids, cells, "reads during the burst");
    $display("NOTE burst took %0d window reads and %0d window writes", reads, writes);
    wait_trailers(trailers + 1);
    check_registers("after the burst");
    check_cube(4, "scene_b cube after the burst");
    held_beats();
  endtask

  // RUN: GAPS
  // Every case of the model with random gaps inside and between chirps, one of 100 us in mid-chirp, and det_ready
  // random in every second snapshot.
  task automatic run_gaps();
    string names [8];
    names = '{"scene_a", "empty", "single", "strong_weak", "fullscale", "strong_pairs", "wide_window", "guard_two"};
    write_register(REG_IRQ_ENABLE, {27'd0, IRQ_DONE});
    write_register(REG_CTRL, 1);
    wait_state(ARMED);
    foreach (names[i]) begin
      int trailers;
      step = names[i];
      load_case(names[i]);
      write_case_config();
      trailers = det_trailers;
      expect_stream();
      ready_mode = i % 2 == 0 ? READY_RANDOM : READY_ALWAYS;
      if (i == 0) begin
        push_beats(0, 600, 1, 1, GAPS_RANDOM);
        push_gap(4000);
        push_beats(601, 1023, 1, 1, GAPS_RANDOM, 1);
      end else begin
        push_beats(0, 1023, 1, 1, GAPS_RANDOM, 1);
      end
      wait_trailers(trailers + 1);
      ready_mode = READY_ALWAYS;
      check_registers("after the snapshot");
      if (names[i] == "fullscale" || names[i] == "strong_pairs")
        check_cube(8, {names[i], " cube"});
    end
  endtask

  // RUN: BACK-PRESSURE
  task automatic run_backpressure();
    string caps [3];
    caps = '{"1024", "1", "0"};
    write_register(REG_IRQ_ENABLE, {27'd0, IRQ_DONE | IRQ_OVERRUN});
    write_register(REG_CTRL, 1);
    wait_state(ARMED);
    foreach (caps[i]) begin
      int trailers;
      real first_time;
      int state;
      bit core_reset;
      int start;
      step = {"cap ", caps[i]};
      load_case("dense", {"det_cap", caps[i], ".hex"}, {"cfg_cap", caps[i], ".hex"});
      write_case_config();
      if (i == 0)
        write_register(REG_DET_CAP, 32'h7FF);
      trailers = det_trailers;
      expect_stream();
      ready_mode = READY_PERIODIC;
      ready_period = 8;
      push_beats(0, 1023, 1, 1, GAPS_CHIRP, 0);
      wait_beats(adc_beats_taken + 1);
      first_time = $realtime;

      // hold det_ready low from the first word until the next snapshot has arrived
      // det_ready is registered, so it goes low once the last beat is in, long before the first word. Waiting for
      // det_valid before lowering it would let through a word offered in a ready cycle, which at cap 0 is the trailer.
      wait_beats(adc_beats_taken + 1023);
      ready_mode = READY_LOW;
      while (det_valid !== 1'b1)
        @(posedge clk_core);
      if (i == 0)
        wait_until(first_time + 12000.0 * core_period);
      else
        wait_fab(200);
      read_state(state, core_reset);
      if (state != CFAR)
        fail("backpressure_setup", $sformatf("state %0d when the next snapshot arrives, not CFAR", state));
      start = adc_beats_taken;
      if (i < 2) begin
        // every beat of the next snapshot is discarded in CFAR and counts, adc_first once
        push_beats(0, 63, 1, 0, GAPS_NONE);
        wait_adc_idle();
        repeat (64)
          model_overrun_event();
        wait_fab(40);
        ready_mode = READY_PERIODIC;
        ready_period = i == 0 ? 3 : 8;
      end else begin
        // the stream is released mid-snapshot: beats discarded in CFAR count, the later ones go in ARMED uncounted
        int in_cfar;
        logic [31:0] count;
        push_beats(0, 159, 1, 0, GAPS_NONE);
        wait_beats(start + 60);
        ready_mode = READY_ALWAYS;
        wait_adc_idle();
        wait_fab(40);
        in_cfar = 0;
        for (int beat = 0; beat < 160; beat++)
          in_cfar += beat_time[beat] < det_last_time;
        read_register(REG_OVERRUN_COUNT, count);
        $display("NOTE %0d beats taken before the trailer, %0d overruns counted", in_cfar, int'(count) - model_overrun);
        if (int'(count) - model_overrun > in_cfar || int'(count) - model_overrun < in_cfar - 4)
          fail("overrun_count", $sformatf("%0d overruns for a snapshot of which %0d beats came before the held trailer was taken",
                                          int'(count) - model_overrun, in_cfar));
        while (model_overrun < int'(count))
          model_overrun_event();
      end
      wait_trailers(trailers + 1);
      ready_mode = READY_ALWAYS;
      check_registers("after the snapshot and its overruns");
      expect_state(ARMED, "after the snapshot");
    end
  endtask

  // LONG CHIRPS
  // An AFE left at 128 samples sends two chirps of 512 beats in the time of the part's four chirps of 256. The
  // first 1,024 beats here are a case of the model, and the other 1,024 the beats of another case without
  // adc_first, so the stream and the cube can be judged. Each of those 1,024 beats counts one overrun.
  task automatic long_snapshot(input string head, input string tail);
    load_case(head);
    write_case_config();
    expect_stream();
    push_beats(0, 511, 1, 1, GAPS_NONE);
    push_gap(40);
    push_beats(512, 1023, 1, 1, GAPS_NONE, 1);
    load_case(tail);
    push_gap(40);
    push_beats(0, 511, 0, 0, GAPS_NONE);
    push_gap(40);
    push_beats(512, 1023, 0, 0, GAPS_NONE);
    load_case(head);
  endtask

  // Beats after beat 1,023 count as overruns even while a window read holds ACQUIRE. A trial sends 1,032 beats back
  // to back with a train of window reads around beat 1,023, reads the count and cuts the pass short by rst_core_n.
  // The train starts at a different clk_fab edge in each trial, so that a read is in flight as the beats after
  // the last leave the FIFO.
  task automatic held_acquire_beats(input int offset, output real held_past);
    int aligned_before;
    real last_pin;
    real first_address;
    int ids [$];
    int cells [$];
    logic [31:0] count;

    aligned_before = adc_aligned;
    for (int beat = 0; beat < 1032; beat++) begin
      adc_item_t item;
      item = beat_item(beat % 1024, beat == 0, beat < 1024);
      item.beat = 16'(beat);
      if (beat == 1015)
        item.align = 1;
      adc_queue.push_back(item);
    end
    while (adc_aligned == aligned_before) begin
      @(posedge clk_adc);
      #0.1;
    end
    last_pin = aligned_time(adc_aligned_presented + adc_period, 1.0) + 8.0 * adc_period;
    first_address = fab_edge_before(last_pin) + (offset - 3) * 2.0 * core_period;
    wait_to_push_across(first_address - 1.0);
    for (int i = 0; i < 4; i++) begin
      cells.push_back(cube_cell(100 * (i + 1), i % 2));
      ids.push_back(push_read(window_address(12'(cells[i])), EXPECT_ANY));
    end
    wait_adc_idle();
    wait_fab(20);

    if (beat_time[1023] < last_pin - 1.0 || beat_time[1023] > last_pin + 1.0)
      fail("framing_setup", $sformatf("beat 1,023 at %0.3f ns, planned at %0.3f ns", beat_time[1023], last_pin));
    held_past = -1.0e6;
    foreach (ids[i]) begin
      int slot;
      slot = ids[i] % AHB_SLOTS;
      if (!ahb_result_error[slot]) begin
        check_window_reads('{ids[i]}, '{cells[i]}, "read as ACQUIRE ends");
        if (ahb_result_ended[slot] - last_pin > held_past)
          held_past = ahb_result_ended[slot] - last_pin;
      end else if (ahb_result_accepted[slot] < last_pin - 100.0) begin
        fail("window_grant", $sformatf("read of cell 0x%03h taken %0.1f ns before the last beat gave ERROR", cells[i],
                                       last_pin - ahb_result_accepted[slot]));
      end
    end
    $display("NOTE trial %0d: the window reads began %0.1f ns from beat 1,023, the last OKAY one ended %0.1f ns after it",
             offset, ahb_result_accepted[ids[0] % AHB_SLOTS] - last_pin, held_past);

    read_register(REG_OVERRUN_COUNT, count);
    if (int'(count) - model_overrun != 8)
      fail("overrun_count", $sformatf("%0d overruns for the 8 beats after beat 1,023 (reads from %0.1f ns)",
                                      int'(count) - model_overrun, ahb_result_accepted[ids[0] % AHB_SLOTS] - last_pin));
    repeat (8)
      model_overrun_event();
    expect_state(RANGE, "after the beats that followed beat 1,023");
    pulse_reset(1, 0, 0);
    wait_fab(20);
    model_core_reset();
    expect_state(ARMED, "after rst_core_n in RANGE");
  endtask

  // RUN: FRAMING
  task automatic run_framing();
    int trailers;
    int state;
    bit core_reset;
    real first_time;
    real longest_hold;

    step = "adc_first in IDLE";
    load_case("scene_a");
    write_register(REG_IRQ_ENABLE, {27'd0, IRQ_OVERRUN | IRQ_DROP});
    push_beats(0, 3, 1, 0, GAPS_NONE);
    wait_adc_idle();
    model_overrun_event();
    check_registers("overrun in IDLE");
    write_register(REG_IRQ_STATUS, {27'd0, IRQ_OVERRUN});
    check_registers("overrun cleared");

    step = "adc_first missing";
    write_case_config();
    write_register(REG_CTRL, 1);
    wait_state(ARMED);
    push_beats(0, 1023, 0, 0, GAPS_NONE);
    wait_adc_idle();
    wait_fab(20);
    expect_state(ARMED, "after a snapshot without adc_first");
    check_registers("no count for a snapshot without adc_first");

    step = "adc_first late and early";
    push_beats(350, 499, 0, 0, GAPS_RANDOM);
    push_beats(0, 349, 1, 1, GAPS_RANDOM);
    wait_adc_idle();
    trailers = det_trailers;
    expect_stream();
    push_beats(0, 1023, 1, 1, GAPS_CHIRP, 1);
    wait_beats(adc_beats_taken + 20);
    model_drop_event();

    // beats after the end of the snapshot, then adc_first in RANGE and in CFAR; each beat counts, adc_first once
    wait_adc_idle();
    push_beats(0, 99, 0, 0, GAPS_NONE);
    push_gap(20);
    push_beats(0, 9, 1, 0, GAPS_NONE);
    wait_adc_idle();
    repeat (110)
      model_overrun_event();
    step = "adc_first in CFAR";
    ready_mode = READY_LOW;
    wait_state(CFAR);
    push_beats(0, 9, 1, 0, GAPS_NONE);
    wait_adc_idle();
    repeat (10)
      model_overrun_event();
    wait_fab(40);
    read_state(state, core_reset);
    if (state != CFAR)
      fail("framing_setup", $sformatf("state %0d after adc_first under back-pressure, not CFAR", state));
    ready_mode = READY_ALWAYS;
    wait_trailers(trailers + 1);
    check_registers("after the snapshot with overruns and a drop");

    step = "irq";
    write_register(REG_IRQ_STATUS, {27'd0, IRQ_DROP});
    check_registers("DROP cleared");
    write_register(REG_IRQ_STATUS, {27'd0, IRQ_OVERRUN});
    check_registers("OVERRUN cleared");
    write_register(REG_IRQ_ENABLE, {27'd0, IRQ_DONE});
    check_registers("DONE enabled");
    write_register(REG_IRQ_STATUS, 32'hFFFFFFFF);
    check_registers("all cleared");

    // an AFE left at 128 samples
    load_case("scene_a");
    arm(IRQ_DONE | IRQ_OVERRUN);
    first_time = $realtime;
    for (int snapshot = 0; snapshot < 2; snapshot++) begin
      step = $sformatf("snapshot %0d of 128 samples a chirp", snapshot);
      wait_until(first_time + snapshot * 24000.0 * core_period);
      trailers = det_trailers;
      long_snapshot("scene_a", "scene_b");
      wait_trailers(trailers + 1);
      wait_adc_idle();
      wait_fab(20);
      repeat (1024)
        model_overrun_event();
      check_registers("after a snapshot of 2,048 beats");
      expect_state(ARMED, "after a snapshot of 2,048 beats");
      check_cube(16, "cube of the first 1,024 beats");
      write_register(REG_IRQ_STATUS, {27'd0, IRQ_OVERRUN | IRQ_DONE});
      check_registers("OVERRUN and DONE cleared");
    end

    step = "snapshot of 64 samples a chirp";
    load_case("scene_b");
    write_case_config();
    trailers = det_trailers;
    expect_stream();
    push_beats(0, 1023, 1, 1, GAPS_CHIRP, 1);
    wait_trailers(trailers + 1);
    wait_fab(20);
    check_registers("after a snapshot of 1,024 beats");
    check_cube(8, "scene_b cube");

    // beats after the last while a window read holds ACQUIRE
    load_case("single");
    write_case_config();
    det_mode = DET_DISCARD;
    longest_hold = -1.0e6;
    for (int offset = 0; offset < 5; offset++) begin
      real held_past;
      step = $sformatf("beats after beat 1,023, window reads from edge %0d", offset);
      held_acquire_beats(offset, held_past);
      if (held_past > longest_hold)
        longest_hold = held_past;
    end
    if (longest_hold < 3.0 * adc_period)
      fail("framing_setup", $sformatf("no window read held ACQUIRE past the third beat after beat 1,023 (%0.1f ns)",
                                      longest_hold));
    det_mode = DET_COMPARE;
    cube_forget_all();
    check_registers("after the trials cut by rst_core_n");
  endtask

  // RUN: WINDOW
  task automatic run_window();
    int trailers;
    int cells [$];
    logic [31:0] values [$];
    int ids [$];
    int sweep_ids [80];
    int sweep_cells [80];
    real sweep_beat [80];
    int sweep_result [80];
    int late_ids [$];
    int late_cells [$];
    int busy_ids [$];
    int busy_cells [$];
    logic [31:0] busy_values [$];
    int status_ids [$];
    real last_time;
    real quiet_from;

    // IDLE and ARMED: write then read back, across every bank
    for (int pass = 0; pass < 2; pass++) begin
      step = pass == 0 ? "IDLE" : "ARMED";
      if (pass == 1) begin
        load_case("window_write");
        arm(IRQ_DONE);
        settle_gates(400, "ARMED before the window accesses");
        quiet_from = $realtime;
      end
      cells = {};
      values = {};
      for (int i = 0; i < 16; i++) begin
        int c;
        c = i == 0 ? 0 : (i == 1 ? 2047 : spread_cell(i, pass));
        cells.push_back(c);
        values.push_back(next_random(random_test) ^ (c << 20));
        void'(push_write(window_address(12'(c)), values[i]));
      end
      ahb_drain();
      foreach (cells[i])
        cube_set(cells[i], values[i], 0.0);
      read_cells(cells, "read back");

      // a write followed at once by a read of the same cell
      for (int i = 0; i < 8; i++) begin
        int c;
        logic [31:0] value;
        c = spread_cell(i + 40, pass);
        value = next_random(random_test);
        void'(push_write(window_address(12'(c)), value));
        void'(ahb_push(1, TRANS_NONSEQ, 0, 3'd2, window_address(12'(c)), 0, EXPECT_OKAY, 1, value));
        cube_set(c, value, 0.0);
      end
      ahb_drain();

      // 0x6000 to 0x7FFF lie outside the window: the two-cycle ERROR, and the cell with the same low bits keeps its word
      foreach (cells[i])
        if (i < 8) begin
          void'(push_write(16'h6000 + 16'(4 * cells[i]), 32'hDEAD0000 | cells[i], EXPECT_ERROR));
          void'(push_read(16'h6000 + 16'(4 * cells[i]), EXPECT_ERROR));
        end
      ahb_drain();
      read_cells(cells, "cells after accesses above the window");
    end

    // single accesses in ARMED, each meeting a closed cube gate; ingress and the ADC side stay stopped
    step = "ARMED, gates closed";
    for (int i = 0; i < 16; i++) begin
      int c;
      logic [31:0] value;
      c = spread_cell(i / 2 + 60, 3);
      value = next_random(random_test);
      repeat (40) @(posedge clk_core);
      if (GATES_PROBED && watched_last[1] > $realtime - 30.0 * core_period)
        fail("clock_gate", $sformatf("clk_cube still runs %0.1f ns after a window access in ARMED", $realtime - watched_last[1]));
      if (i % 2 == 0)
        write_cell(c, value);
      else
        read_cells('{c}, "single read in ARMED");
    end
    check_gates_closed(quiet_from, $realtime, "window accesses in ARMED", 5'b11000);

    // cells read around their ingress write start from a known word
    step = "prefill";
    for (int j = 0; j < 80; j++) begin
      int beat;
      beat = 96 + 11 * j;
      sweep_cells[j] = cube_cell(beat, j % 2);
      write_cell(sweep_cells[j], 32'hA5A50000 | sweep_cells[j]);
    end

    step = "ACQUIRE";
    trailers = det_trailers;
    expect_stream();
    for (int beat = 0; beat < 1024; beat++) begin
      adc_item_t item;
      item = beat_item(beat, beat == 0, 1);
      item.last = beat == 1023;
      if (beat >= 96 && beat < 96 + 11 * 80 && (beat - 96) % 11 == 0) begin
        item.align = 1;
        item.phase = 3'((beat - 96) / 11 % 8);
      end
      adc_queue.push_back(item);
    end

    // the first beat after ARMED lands in the cube
    wait_beats(40);
    read_cells('{int'(cube_cell(0, 0)), int'(cube_cell(0, 1))}, "first beat");

    // reads that meet the ingress write of their cell at each clk_core phase
    for (int j = 0; j < 80; j++) begin
      real taken;
      real target;
      while (adc_aligned < j + 1) begin
        @(posedge clk_adc);
        #0.1;
      end
      taken = aligned_time(adc_aligned_presented + adc_period, 1.0 + 3.125 * (j % 8));
      sweep_beat[j] = taken;
      target = fab_edge_before(taken) + (2 + j / 8) * 2.0 * core_period;
      wait_until(target - 3.0 * core_period);
      sweep_ids[j] = push_read(window_address(12'(sweep_cells[j])), EXPECT_OKAY);
    end

    // the cell write of the case in the last ACQUIRE cycles, then reads as ACQUIRE ends
    step = "end of ACQUIRE";
    wait_beats(1017);
    at_fab_negedge();
    begin
      int id;
      id = push_write(window_address(12'h005), 32'h7FFF7FFF, EXPECT_OKAY);
      late_cells = '{0, 5, int'(cube_cell(1023, 0)), int'(cube_cell(1023, 1)), int'(cube_cell(512, 0)), 1};
      foreach (late_cells[i])
        late_ids.push_back(push_read(window_address(12'(late_cells[i])), EXPECT_ANY));
      ahb_wait(id);
      if (adc_beats_taken >= 1024 && ahb_result_accepted[id % AHB_SLOTS] >= beat_time[1023])
        fail("window_setup", "the cell write was not taken before the last beat");
      cube_set(5, 32'h7FFF7FFF, 0.0, ahb_result_ended[id % AHB_SLOTS]);
    end
    wait_beats(1024);
    last_time = beat_time[1023];
    foreach (late_ids[i]) begin
      int slot;
      ahb_wait(late_ids[i]);
      slot = late_ids[i] % AHB_SLOTS;
      if (!ahb_result_error[slot])
        check_window_reads('{late_ids[i]}, '{late_cells[i]}, "read as ACQUIRE ends");
      else if (ahb_result_accepted[slot] < last_time)
        fail("window_grant", $sformatf("read of cell 0x%03h taken before the last beat gave ERROR", late_cells[i]));
    end

    // sweep outcome: the older or the newer word, and the newer one once settled
    for (int j = 0; j < 80; j++) begin
      int slot;
      logic [31:0] data;
      logic [31:0] fresh;
      int beat;
      beat = 96 + 11 * j;
      slot = sweep_ids[j] % AHB_SLOTS;
      data = ahb_result_data[slot];
      fresh = cube_word(beat, case_adc[beat][47:0], j % 2);
      sweep_result[j] = data === fresh ? 1 : (data === (32'hA5A50000 | sweep_cells[j]) ? 0 : -1);
      if (ahb_result_error[slot])
        fail("window_sweep", $sformatf("read of cell 0x%03h gave ERROR in ACQUIRE", sweep_cells[j]));
      else if (sweep_result[j] < 0)
        fail("window_sweep", $sformatf("cell 0x%03h read 0x%08h, %0.1f ns after its beat: neither 0x%08h nor 0x%08h",
                                       sweep_cells[j], data, ahb_result_accepted[slot] - sweep_beat[j], 32'hA5A50000 | sweep_cells[j], fresh));
      else if (sweep_result[j] == 0 && ahb_result_accepted[slot] > sweep_beat[j] + 500.0)
        fail("window_sweep", $sformatf("cell 0x%03h still old %0.1f ns after its beat", sweep_cells[j],
                                       ahb_result_accepted[slot] - sweep_beat[j]));
      if (j >= 8 && sweep_result[j] == 0 && sweep_result[j - 8] == 1)
        fail("window_sweep", $sformatf("cell 0x%03h old where an earlier read at the same phase saw the new word", sweep_cells[j]));
    end
    begin
      int olds;
      olds = 0;
      for (int j = 0; j < 80; j++)
        olds += sweep_result[j] == 0;
      $display("NOTE window sweep: %0d of 80 reads saw the word before ingress", olds);
      if (olds == 0 || olds == 80)
        fail("window_sweep", "the sweep did not reach both sides of the ingress write");
    end

    // processing: every window access is refused and changes nothing
    step = "processing";
    cube_forget_all();
    while (det_trailers == trailers) begin
      int c;
      logic [31:0] value;
      c = int'(below(2048));
      value = next_random(random_test);
      busy_cells.push_back(below(2) == 0 ? -1 : c);
      busy_values.push_back(value);
      if (busy_cells[$] < 0)
        busy_ids.push_back(push_read(window_address(12'(c)), EXPECT_ANY));
      else
        busy_ids.push_back(push_write(window_address(12'(c)), value, EXPECT_ANY));
      if (below(4) == 0)
        status_ids.push_back(push_read(REG_STATUS, EXPECT_OKAY));
      while (ahb_pushed - ahb_completed > 1)
        @(posedge clk_fab);
      if (busy_ids.size() > 4000)
        break;
    end
    wait_trailers(trailers + 1);
    ahb_drain();
    begin
      int refused;
      int previous;
      bit [7:0] seen;
      refused = 0;
      foreach (busy_ids[i]) begin
        int slot;
        slot = busy_ids[i] % AHB_SLOTS;
        if (ahb_result_accepted[slot] > last_time + 1000.0 && ahb_result_ended[slot] < det_last_time) begin
          refused++;
          if (!ahb_result_error[slot])
            fail("window_refusal", $sformatf("window access at %0.1f ns, between RANGE and the trailer, gave OKAY",
                                             ahb_result_accepted[slot]));
        end
        // a write that meets the step back to ARMED may be served, and the cube then holds it
        if (!ahb_result_error[slot] && busy_cells[i] >= 0)
          case_cube[busy_cells[i]] = busy_values[i];
      end
      previous = ACQUIRE;
      seen = 0;
      foreach (status_ids[i]) begin
        int state;
        state = int'(ahb_result_data[status_ids[i] % AHB_SLOTS][2:0]);
        seen[state] = 1;
        if (state < previous && !(state == ARMED && previous == CFAR))
          fail("state_order", $sformatf("STATUS state %0d after %0d", state, previous));
        previous = state;
      end
      if (seen[6:3] != 4'b1111)
        fail("state_order", $sformatf("states seen during processing: %08b", seen));
      $display("NOTE %0d window accesses refused during processing", refused);
    end

    step = "after";
    check_registers("after the snapshot");
    settle_gates(400, "ARMED after the snapshot");
    quiet_from = $realtime;
    check_cube(1, "window_write cube");
    check_gates_closed(quiet_from, $realtime, "reading the whole cube in ARMED", 5'b11000);
    write_register(REG_CTRL, 0);
    wait_state(IDLE);
    read_cells('{0, 5, 2047}, "IDLE after the snapshot");
  endtask

  // RUN: RESET_CORE
  task automatic run_reset_core();
    int trailers;
    int prefill [$];
    int written [$];
    real fall;
    int read_id;
    int states [3];
    int target;

    step = "overrun and drop";
    load_case("scene_b");
    push_beats(0, 2, 1, 0, GAPS_NONE);
    wait_adc_idle();
    model_overrun_event();
    arm(4'b1111);
    for (int i = 0; i < 16; i++) begin
      prefill.push_back(cube_cell(800 + 13 * i, i % 2));
      write_cell(prefill[i], 32'h5A000000 | (i << 12) | prefill[i]);
    end
    push_beats(0, 19, 1, 1, GAPS_NONE);

    // rst_core_n in ACQUIRE with a window read in flight
    step = "rst_core_n in ACQUIRE";
    push_beats(0, 1023, 1, 1, GAPS_NONE);
    wait_beats(40);
    model_drop_event();
    wait_beats(20 + 400);
    at_fab_negedge();
    read_id = push_read(window_address(cube_cell(100, 0)), EXPECT_ANY);
    @(posedge clk_fab);
    @(posedge clk_fab);
    #(2.0 * core_period + 1.5);
    fall = $realtime;
    rst_core_n = 0;
    adc_queue_discarded();
    cube_blur_after(fall - 1000.0);
    fork
      begin
        #(RESET_NS);
        rst_core_n = 1;
      end
      begin
        int state;
        bit core_reset;
        ahb_wait(read_id);
        wait_until(fall + 100.0);
        read_state(state, core_reset);
        if (!core_reset)
          fail("core_reset_flag", "STATUS.CORE_RESET low while rst_core_n is low");
        first_accesses_after_core_reset(fall + RESET_NS, cube_cell(200, 0));
      end
    join
    if (!ahb_result_error[read_id % AHB_SLOTS])
      check_window_reads('{read_id}, '{int'(cube_cell(100, 0))}, "read in flight at the reset");
    wait_fab(20);
    model_core_reset();
    check_registers("after rst_core_n in ACQUIRE");
    expect_state(ARMED, "after rst_core_n with ENABLE set and a dropped first beat");
    read_cells(prefill, "cells kept through rst_core_n");
    written = {};
    for (int i = 0; i < 16; i++)
      written.push_back(cube_cell(23 * i, i % 2));
    read_cells(written, "ingress cells kept through rst_core_n");

    // rst_core_n in each pass; no word may follow
    states = '{RANGE, AZIMUTH, ELEVATION};
    foreach (states[i]) begin
      step = $sformatf("rst_core_n in state %0d", states[i]);
      push_beats(0, 1023, 1, 0, GAPS_NONE);
      wait_state(states[i]);
      wait_fab(50 + below(150));
      #(below(25000) / 1000.0);
      pulse_reset(1, 0, 0);
      wait_fab(20);
      expect_state(ARMED, "after rst_core_n in a pass");
      check_registers("after rst_core_n in a pass");
    end
    cube_forget_all();

    // rst_core_n in CFAR while a word waits
    step = "rst_core_n in CFAR";
    trailers = det_trailers;
    expect_stream();
    ready_mode = READY_LOW;
    push_beats(0, 1023, 1, 1, GAPS_NONE);
    wait_state(CFAR);
    while (det_valid !== 1'b1)
      @(posedge clk_core);
    wait_fab(4);
    det_mode = DET_DISCARD;
    det_expected.delete();
    ready_mode = READY_RANDOM;
    #(1.5);
    fork
      pulse_reset(1, 0, 0);
      begin
        #(6.0 * core_period);
        det_mode = DET_FORBID;
      end
    join
    wait_fab(400);
    if (det_trailers != trailers)
      fail("reset_core_cfar", "a trailer came out of a snapshot cut by rst_core_n");
    ready_mode = READY_ALWAYS;
    check_registers("after rst_core_n in CFAR");
    expect_state(ARMED, "after rst_core_n in CFAR");

    // alone in ARMED with every gate closed and an access on each port in the first cycles after it, before the
    // snapshot below
    step = "rst_core_n in ARMED, gates closed";
    target = spread_cell(5, 17);
    write_cell(target, 32'h6B000000 | target);
    settle_gates(400, "ARMED before rst_core_n");
    fall = random_phase($realtime);
    wait_until(fall);
    rst_core_n = 0;
    fork
      begin
        #(RESET_NS);
        rst_core_n = 1;
      end
      first_accesses_after_core_reset(fall + RESET_NS, target);
    join
    model_core_reset();
    settle_gates(400, "ARMED after rst_core_n and the first accesses");
    check_registers("after rst_core_n in ARMED with every gate closed");
    expect_state(ARMED, "after rst_core_n in ARMED with every gate closed");

    step = "after the resets";
    det_mode = DET_COMPARE;
    load_case("single");
    write_case_config();
    trailers = det_trailers;
    expect_stream();
    push_beats(0, 1023, 1, 1, GAPS_NONE);
    wait_trailers(trailers + 1);
    check_registers("after a snapshot that follows the resets");

    // the counters and LAST_RESULT belong to the core, and the window refuses while the fabric sees the reset
    step = "rst_core_n in ARMED";
    fall = $realtime;
    fork
      pulse_reset(1, 0, 0);
      begin
        wait_until(fall + 140.0);
        void'(push_read(window_address(12'h123), EXPECT_ERROR));
      end
    join
    model_core_reset();
    check_registers("after rst_core_n in ARMED");
    expect_state(ARMED, "after rst_core_n in ARMED");
    beats_cut_by_core_reset();
  endtask

  // RUN: RESET_FAB
  task automatic run_reset_fab();
    int trailers;
    int states [4];
    int target;
    int write_id;
    real fall;
    real rise;

    step = "setup";
    load_case("dense", "det_cap1.hex", "cfg_cap1.hex");
    arm(4'b1111);
    target = cube_cell(900, 1);
    write_cell(target, 32'h3C3C0000 | target);

    // alone in ARMED with every gate closed, which sends the block to IDLE
    step = "rst_fab_n in ARMED, gates closed";
    settle_gates(400, "ARMED before rst_fab_n");
    fall = random_phase($realtime + 50.0);
    rise = random_phase(fall + RESET_NS);
    fork
      pulse_fab(fall, rise);
      first_accesses_after_fab_reset(rise, REG_CTRL, 1);
    join
    model_fabric_reset();
    check_registers("after rst_fab_n in ARMED");
    expect_state(IDLE, "after rst_fab_n in ARMED");
    settle_gates(400, "IDLE after rst_fab_n");

    transfers_after_fab_rise();

    for (int lead = 0; lead < 2; lead++)
      for (int cycle = lead == 0 ? 0 : -2; cycle <= (lead == 0 ? 1 : 5); cycle++)
        for (int repeat_count = 0; repeat_count < (lead == 0 ? 4 : 2); repeat_count++) begin
          step = $sformatf("rst_fab_n in cycle %0d of a %s", cycle, pick(lead == 0, "register write", "window read"));
          transfers_across_fab_reset(lead, cycle);
        end

    // in ACQUIRE with a window write in flight
    step = "rst_fab_n in ACQUIRE";
    arm(4'b1111);
    trailers = det_trailers;
    expect_stream();
    push_beats(0, 1023, 1, 1, GAPS_NONE);
    wait_beats(adc_beats_taken + 300);
    at_fab_negedge();
    write_id = push_write(window_address(12'(target)), 32'h0, EXPECT_ANY);
    fall = off_edge($realtime + 5.0 * core_period + 1.5);
    rise = random_phase(fall + RESET_NS);
    fork
      pulse_fab(fall, rise);
      first_accesses_after_fab_reset(rise, REG_CTRL, 1);
    join
    model_fabric_reset();
    if (ahb_result_error[write_id % AHB_SLOTS])
      cube_set(target, 32'h0, 1.0e12, ahb_result_accepted[write_id % AHB_SLOTS]);
    else
      cube_set(target, 32'h0, 0.0, ahb_result_ended[write_id % AHB_SLOTS]);
    check_registers("after rst_fab_n in ACQUIRE");
    read_cells('{target}, "cell written as rst_fab_n fell");

    // one reset in each pass; the running snapshot keeps its copied settings
    states = '{RANGE, AZIMUTH, ELEVATION, CFAR};
    foreach (states[i]) begin
      step = $sformatf("rst_fab_n in state %0d", states[i]);
      if (states[i] == CFAR)
        ready_mode = READY_LOW;
      wait_state(states[i]);
      fall = random_phase($realtime + 20.0);
      rise = random_phase(fall + RESET_NS);
      fork
        pulse_fab(fall, rise);
        first_accesses_after_fab_reset(rise, i % 2 == 0 ? REG_STATUS : window_address(12'h010), 0);
      join
      model_fabric_reset();
      check_registers("after rst_fab_n");
    end
    ready_mode = READY_ALWAYS;
    wait_trailers(trailers + 1);
    check_registers("after the snapshot");
    expect_state(IDLE, "after the snapshot with ENABLE cleared by rst_fab_n");
  endtask

  // RUN: RESET_ADC
  task automatic run_reset_adc();
    int trailers;
    real fall;
    int ids [$];
    int cells [$];

    step = "rst_adc_n in ARMED";
    load_case("scene_b");
    arm(4'b1111);
    push_beats(0, 199, 0, 0, GAPS_NONE);
    wait_beats(adc_beats_taken + 100);
    pulse_reset(0, 0, 1);
    wait_adc_idle();
    wait_fab(20);
    expect_state(ARMED, "after rst_adc_n in ARMED");
    check_registers("after rst_adc_n in ARMED");

    step = "rst_adc_n in ACQUIRE";
    push_beats(0, 1023, 1, 1, GAPS_NONE);
    wait_beats(adc_beats_taken + 500);
    for (int i = 0; i < 6; i++) begin
      cells.push_back(cube_cell(50 * i, i % 2));
      ids.push_back(push_read(window_address(cube_cell(50 * i, i % 2)), EXPECT_OKAY));
    end
    @(posedge clk_adc);
    #(5.0);
    fall = $realtime;
    rst_adc_n = 0;
    adc_queue_discarded();
    cube_blur_after(fall - 1000.0);
    model_drop_event();
    wait_until(fall + RESET_NS - 100.0);
    adc_stop();
    adc_hold_until = fall + RESET_NS;
    push_beats(0, 63, 1, 0, GAPS_NONE);
    wait_until(fall + RESET_NS);
    rst_adc_n = 1;
    check_window_reads(ids, cells, "reads across rst_adc_n");
    wait_adc_idle();
    adc_hold_until = 0.0;
    wait_fab(20);
    expect_state(ARMED, "after rst_adc_n in ACQUIRE and a first beat in the first cycle after it");
    check_registers("after rst_adc_n in ACQUIRE");

    // alone in ARMED with every gate closed, and beats at the first edges after it
    step = "rst_adc_n in ARMED, gates closed";
    settle_gates(400, "ARMED before rst_adc_n");
    fall = random_phase($realtime);
    wait_until(fall);
    rst_adc_n = 0;
    adc_stop();
    adc_hold_until = fall + RESET_NS;
    push_beats(0, 3, 1, 0, GAPS_NONE);
    wait_until(fall + RESET_NS);
    rst_adc_n = 1;
    wait_adc_idle();
    adc_hold_until = 0.0;
    if (beat_time[0] > fall + RESET_NS + adc_period)
      fail("reset_setup", "the first beat after rst_adc_n was not taken at the first clk_adc edge");
    settle_gates(400, "ARMED after rst_adc_n and the first beats");
    expect_state(ARMED, "after rst_adc_n in ARMED and beats at the first edges after it");
    check_registers("after rst_adc_n in ARMED with every gate closed");

    // the next snapshot is the first after the reset in ARMED
    step = "rst_adc_n in RANGE and CFAR";
    trailers = det_trailers;
    expect_stream();
    push_beats(0, 1023, 1, 1, GAPS_NONE);
    wait_state(RANGE);
    pulse_reset(0, 0, 1);
    ready_mode = READY_PERIODIC;
    ready_period = 3;
    wait_state(CFAR);
    pulse_reset(0, 0, 1);
    wait_trailers(trailers + 1);
    ready_mode = READY_ALWAYS;
    check_registers("after the snapshot");
  endtask

  // RUN: RESET_ALL
  task automatic run_reset_all();
    for (int round = 0; round < 4; round++) begin
      real offsets [3];
      real lengths [3];
      real start;
      step = $sformatf("random state %0d", round);
      det_mode = DET_DISCARD;
      det_expected.delete();
      cube_forget_all();
      random_traffic(round == 2 ? 25800.0 + below(64000) : 2000.0 + below(20000), round == 2);
      start = $realtime + below(25);
      for (int i = 0; i < 3; i++) begin
        offsets[i] = below(30000) / 1000.0;
        lengths[i] = RESET_NS + below(20000) / 1000.0;
      end
      $display("NOTE round %0d: rst_core_n low at %0.3f ns, rst_fab_n at %0.3f ns, rst_adc_n at %0.3f ns, for %0.3f, %0.3f, %0.3f ns",
               round, start + offsets[0], start + offsets[1], start + offsets[2], lengths[0], lengths[1], lengths[2]);
      fork
        begin
          wait_until(start + offsets[0]);
          pulse_reset(1, 0, 0, lengths[0]);
        end
        begin
          real fall;
          wait_until(start + offsets[1]);
          wait_until(off_edge($realtime));
          fall = $realtime;
          rst_fab_n = 0;
          wait_until(off_edge(fall + lengths[1]));
          rst_fab_n = 1;
        end
        begin
          wait_until(start + offsets[2]);
          pulse_reset(0, 0, 1, lengths[2]);
        end
        begin
          wait_until(start + 60.0);
          adc_stop();
          ahb_flush();
        end
      join
      ahb_drain();
      wait_fab(20);
      ready_mode = READY_ALWAYS;
      det_mode = DET_FORBID;
      model_fabric_reset();
      model_core_reset();
      check_registers("reset values after all resets");
      expect_state(IDLE, "after all resets");
      if (det_valid !== 1'b0)
        fail("reset_all", "det_valid not low after all resets");
    end

    step = "after the resets";
    det_mode = DET_COMPARE;
    load_case("empty");
    arm(4'b1111);
    expect_stream();
    push_beats(0, 1023, 1, 1, GAPS_NONE);
    wait_trailers(det_trailers + 1);
    check_registers("after a snapshot");
  endtask

  // RUN: REGISTERS
  task automatic run_registers();
    logic [31:0] data;
    logic error;
    int ids [$];
    int results [16];
    logic [15:0] read_only [6];
    logic [15:0] unmapped [9];

    step = "reset values";
    check_registers("reset values");
    expect_state(IDLE, "after reset");

    step = "read-write fields";
    for (int i = 0; i < 6; i++) begin
      logic [31:0] value;
      value = i == 0 ? 32'hFFFFFFFF : (i == 1 ? 32'h0 : next_random(random_test));
      write_register(REG_CFAR_CFG, value);
      write_register(REG_DET_CAP, value);
      write_register(REG_IRQ_ENABLE, value);
      write_register(REG_CTRL, i == 0 ? value : value & 32'hFFFFFFFE);
      check_registers($sformatf("pattern %08h", value));
    end
    wait_state(IDLE);

    step = "read-only registers";
    read_only = '{REG_ID, REG_STATUS, REG_SNAP_COUNT, REG_OVERRUN_COUNT, REG_DROP_COUNT, REG_LAST_RESULT};
    foreach (read_only[i])
      ahb_write(read_only[i], 32'hFFFFFFFF);
    write_register(REG_IRQ_STATUS, 32'hFFFFFFFF);
    check_registers("after writes to read-only registers");

    step = "unmapped addresses";
    unmapped = '{16'h002C, 16'h0030, 16'h0100, 16'h3FFC, 16'h6000, 16'h7FFC, 16'h8000, 16'hC004, 16'hFFFC};
    foreach (unmapped[i]) begin
      void'(push_read(unmapped[i], EXPECT_ERROR));
      void'(push_write(unmapped[i], 32'hFFFFFFFF, EXPECT_ERROR));
    end
    ahb_drain();

    step = "non-word accesses";
    write_cell(0, 32'h12345678);
    for (int size = 0; size < 8; size++)
      if (size != 2) begin
        void'(ahb_push(1, TRANS_NONSEQ, 1, 3'(size), REG_CTRL, 32'hFFFFFFFF, EXPECT_ERROR));
        void'(ahb_push(1, TRANS_NONSEQ, 0, 3'(size), REG_ID, 0, EXPECT_ERROR));
        void'(ahb_push(1, TRANS_NONSEQ, 1, 3'(size), window_address(0), 32'hFFFFFFFF, EXPECT_ERROR));
      end
    for (int offset = 1; offset < 4; offset++) begin
      void'(ahb_push(1, TRANS_NONSEQ, 1, 3'd2, REG_CFAR_CFG + 16'(offset), 32'hFFFFFFFF, EXPECT_ERROR));
      void'(ahb_push(1, TRANS_NONSEQ, 1, 3'd2, window_address(0) + 16'(offset), 32'hFFFFFFFF, EXPECT_ERROR));
    end
    ahb_drain();
    check_registers("after refused writes");
    read_cells('{0}, "cell 0 after refused writes");

    step = "IDLE and BUSY";
    void'(ahb_push(1, TRANS_IDLE, 1, 3'd2, REG_CTRL, 32'h1, EXPECT_OKAY));
    void'(ahb_push(1, TRANS_NONSEQ, 0, 3'd2, REG_ID, 0, EXPECT_OKAY, 1, ID_VALUE));
    void'(ahb_push(1, TRANS_BUSY, 1, 3'd2, REG_CTRL, 32'h1, EXPECT_OKAY));
    void'(ahb_push(1, TRANS_SEQ, 0, 3'd2, REG_CTRL, 0, EXPECT_OKAY, 1, 0));
    void'(ahb_push(1, TRANS_BUSY, 1, 3'd2, window_address(0), 32'h0, EXPECT_OKAY));
    void'(ahb_push(1, TRANS_SEQ, 0, 3'd2, window_address(0), 0, EXPECT_OKAY, 1, 32'h12345678));
    ahb_drain();
    check_registers("after IDLE and BUSY transfers");

    // another slave owns hready during our address phase, with and without wait states
    step = "hready from another slave";
    for (int i = 0; i < 24; i++) begin
      logic [31:0] value;
      value = next_random(random_test);
      void'(push_other(i % 2, i % 5));
      if (i % 3 == 0)
        void'(ahb_push(1, TRANS_IDLE, 1, 3'd2, REG_IRQ_ENABLE, 32'hF, EXPECT_OKAY));
      void'(push_write(REG_CFAR_CFG, value));
      void'(push_other(0, i % 4));
      void'(push_check(REG_CFAR_CFG, value & 32'h0000FF33));
      void'(push_write(window_address(12'(i)), value));
      void'(push_other(1, (i + 2) % 5));
      void'(ahb_push(1, TRANS_NONSEQ, 0, 3'd2, window_address(12'(i)), 0, EXPECT_OKAY, 1, value));
      model_cfar_cfg = value & 32'h0000FF33;
      cube_set(i, value, 0.0);
    end
    ahb_drain();

    // pipelined transfers with an ERROR in between
    void'(push_write(REG_DET_CAP, 32'h155));
    void'(push_read(16'h0031, EXPECT_ERROR));
    void'(push_check(REG_DET_CAP, 32'h155));
    void'(push_write(16'h9000, 32'h1, EXPECT_ERROR));
    void'(push_write(REG_DET_CAP, 32'h2AA));
    void'(push_check(REG_DET_CAP, 32'h2AA));
    ahb_drain();
    model_det_cap = 32'h2AA;
    check_registers("after pipelined transfers");

    // an event and a clearing write meet, at each offset; the beat is held so that the clear can come first
    step = "event and clear";
    write_register(REG_IRQ_ENABLE, {27'd0, IRQ_OVERRUN});
    load_case("empty");
    for (int offset = 0; offset < 16; offset++) begin
      int id;
      real hold;
      real taken;
      real target;
      hold = $realtime + 400.0;
      taken = adc_next_rise + $ceil((hold - adc_next_rise) / adc_period) * adc_period;
      adc_hold_until = hold;
      push_beats(0, 0, 1, 0, GAPS_NONE);
      target = fab_edge_before(taken) + (offset - 4) * 2.0 * core_period;
      wait_until(target - 3.0 * core_period);
      id = push_write(REG_IRQ_STATUS, {27'd0, IRQ_OVERRUN});
      wait_adc_idle();
      adc_hold_until = 0.0;
      if (beat_time[0] < taken - 1.0 || beat_time[0] > taken + 1.0)
        fail("event_setup", $sformatf("beat taken at %0.3f ns, planned for %0.3f ns", beat_time[0], taken));
      ahb_wait(id);
      wait_fab(10);
      model_overrun++;
      read_register(REG_IRQ_STATUS, data);
      results[offset] = data[1];
      if (offset > 0 && results[offset] == 1 && results[offset - 1] == 0)
        fail("event_and_clear", $sformatf("OVERRUN set again by a later clear at offset %0d", offset));
      write_register(REG_IRQ_STATUS, {27'd0, IRQ_OVERRUN});
    end
    if (results[0] != 1 || results[15] != 0)
      fail("event_and_clear", $sformatf("a clear 100 ns before the event left OVERRUN at %0d, one 275 ns after it at %0d",
                                        results[0], results[15]));
    model_irq_status = 0;
    check_registers("after the event and clear sweep");

    // DROP by a restart, then DONE
    step = "drop and done";
    write_case_config();
    write_register(REG_IRQ_ENABLE, {27'd0, IRQ_DROP | IRQ_DONE});
    write_register(REG_CTRL, 1);
    wait_state(ARMED);
    push_beats(0, 10, 1, 1, GAPS_NONE);
    push_beats(0, 1023, 1, 1, GAPS_NONE, 1);
    expect_stream();
    wait_beats(adc_beats_taken + 20);
    model_drop_event();
    wait_trailers(det_trailers + 1);
    check_registers("after a drop and a snapshot");
    write_register(REG_IRQ_STATUS, {27'd0, IRQ_DROP});
    check_registers("DROP cleared");
    write_register(REG_IRQ_ENABLE, 0);
    check_registers("irq disabled");

    // the core's reset as the fabric sees it
    step = "CORE_RESET";
    at_fab_negedge();
    fork
      pulse_reset(1, 0, 0);
      begin
        int state;
        bit core_reset;
        #(120.0);
        read_state(state, core_reset);
        if (!core_reset)
          fail("core_reset_flag", "STATUS.CORE_RESET low while rst_core_n is low");
      end
    join
    model_core_reset();
    wait_fab(20);
    check_registers("after rst_core_n");
    scan_capture();
    shift_entry_exit();
    capped_interrupt();
  endtask

  // Shift is entered in ARMED, with scan_mode switched while every clock is low so that the root muxes make no short
  // pulse. On the netlist every chained register takes chain data, so the outputs mean nothing from the first shift
  // edge until all three resets after shift have acted. Only the SRAM words are expected to survive.
  task automatic switch_scan_mode(input bit value);
    for (int tries = 0; tries < 100; tries++) begin
      @(negedge clk_scan);
      #1;
      if (clk_core === 1'b0 && clk_fab === 1'b0 && clk_adc === 1'b0) begin
        scan_mode = value;
        return;
      end
    end
    fail("shift_setup", "no time with every clock low to switch scan_mode");
  endtask

  task automatic shift_entry_exit();
    int cells [$];
    int ready_before;

    step = "before shift";
    write_register(REG_CTRL, 1);
    wait_state(ARMED);
    for (int i = 0; i < 8; i++) begin
      cells.push_back(spread_cell(i, 37));
      write_cell(cells[i], 32'h5C1F0000 | cells[i]);
    end
    ahb_drain();
    settle_gates(400, "ARMED before shift");

    // det_ready is held low so that no word is taken while det_valid carries chain data
    step = "shift";
    ready_before = ready_mode;
    ready_mode = READY_LOW;
    switch_scan_mode(1);
    repeat (2) @(negedge clk_scan);
    #1;
    outputs_undefined = 1;
    irq_checking = 0;
    scan_en = 1;
    for (int cycle = 0; cycle < 24; cycle++) begin
      @(negedge clk_scan);
      #1;
      scan_in = 8'(next_random(random_test));
    end
    scan_en = 0;
    repeat (2) @(negedge clk_scan);
    switch_scan_mode(0);

    // all three resets at the minimum length; the outputs are judged again once every domain is in reset,
    // which det_valid, irq and the AHB slave each reach within 4 edges of the falling pins
    step = "resets after shift";
    fork
      pulse_reset(1, 1, 1);
      begin
        repeat (5) @(posedge clk_fab);
        #1;
        outputs_undefined = 0;
        irq_checking = 1;
      end
    join
    ready_mode = ready_before;
    wait_fab(16);
    model_fabric_reset();
    model_core_reset();

    step = "after shift";
    check_registers("reset values after shift");
    expect_state(IDLE, "after shift and resets");
    read_cells(cells, "cells kept through shift");

    step = "armed after shift";
    write_register(REG_CTRL, 1);
    wait_state(ARMED);
    settle_gates(400, "ARMED after shift");
    check_registers("armed after shift");
    expect_state(ARMED, "armed after shift");
  endtask


`endif
  // Each run is a process of its own, so that the compiled bench has no single huge routine.
  bit run_go = 0;
  bit run_done = 0;

  initial begin : process_workload
    wait (run_go);
    if (test_name == "workload") begin
      run_workload();
      run_done = 1;
    end
  end

  initial begin : process_burst
    wait (run_go);
    if (test_name == "burst") begin
      run_burst();
      run_done = 1;
    end
  end

  initial begin : process_reset_core
    wait (run_go);
    if (test_name == "reset_core") begin
      run_reset_core();
      run_done = 1;
    end
  end

  initial begin : process_reset_fab
    wait (run_go);
    if (test_name == "reset_fab") begin
      run_reset_fab();
      run_done = 1;
    end
  end

  initial begin : process_reset_adc
    wait (run_go);
    if (test_name == "reset_adc") begin
      run_reset_adc();
      run_done = 1;
    end
  end

  initial begin : process_reset_all
    wait (run_go);
    if (test_name == "reset_all") begin
      run_reset_all();
      run_done = 1;
    end
  end

  initial begin : process_reset_sweep
    wait (run_go);
    if (test_name == "reset_sweep") begin
      run_reset_sweep();
      run_done = 1;
    end
  end

  initial begin : process_backpressure
    wait (run_go);
    if (test_name == "backpressure") begin
      run_backpressure();
      run_done = 1;
    end
  end

`ifndef DARTER_SHORT_RANGE
  initial begin : process_edge_cases
    wait (run_go);
    if (test_name == "edge_cases") begin
      run_edge_cases();
      run_done = 1;
    end
  end
`endif

  initial begin : process_framing
    wait (run_go);
    if (test_name == "framing") begin
      run_framing();
      run_done = 1;
    end
  end

  initial begin : process_window
    wait (run_go);
    if (test_name == "window") begin
      run_window();
      run_done = 1;
    end
  end

  initial begin : process_registers
    wait (run_go);
    if (test_name == "registers") begin
      run_registers();
      run_done = 1;
    end
  end

`ifdef DARTER_SHORT_RANGE
  initial begin : process_gaps
    wait (run_go);
    if (test_name == "gaps") begin
      run_gaps();
      run_done = 1;
    end
  end

`endif
  // MAIN
  initial begin : watchdog
    #1;
    wait_until(watchdog_ns);
    fail("watchdog", $sformatf("run still going at %0.0f ns", watchdog_ns));
    finish_run();
  end

  task automatic finish_run();
    int total;
    ahb_queue.delete();
    total = errors + ahb_protocol_errors + det_protocol_errors;
    $display("NOTE %s: %0d bench errors, %0d AHB protocol errors, %0d detection protocol errors, %0d words, %0d trailers",
             test_name, errors, ahb_protocol_errors, det_protocol_errors, det_words, det_trailers);
    if (ahb_windows_cut != 0)
      $display("NOTE %0d window data phases ended early by a fabric reset", ahb_windows_cut);
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test_name, total);
    $finish;
  endtask

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_test = {32'h9E3779B9, seed} ^ 64'h5DEECE66D;
    random_adc = {seed, 32'h7F4A7C15} ^ 64'hBF58476D1CE4E5B9;
    random_bus = {seed ^ 32'h94D049BB, 32'h133111EB};
    random_ready = {32'h2545F491, seed ^ 32'h4F6CDD1D};
    if (test_name == "burst")
      adc_period = 24.9975;
`ifdef DARTER_SHORT_RANGE
    case (test_name)
      "gaps", "registers": watchdog_ns = 2.0e6;
      "framing": watchdog_ns = 2.0e6;
      "backpressure", "reset_core": watchdog_ns = 1.2e6;
      default: watchdog_ns = 1.0e6;
    endcase
`else
    case (test_name)
      "workload": watchdog_ns = 2.0e6;
      "edge_cases": watchdog_ns = 2.6e6;
      "backpressure", "reset_core": watchdog_ns = 1.6e6;
      "registers": watchdog_ns = 2.8e6;
      default: watchdog_ns = 1.2e6;
    endcase
`endif
    $display("NOTE run %s, seed %0d, clk_core %0.3f ns, clk_adc %0.4f ns", test_name, seed, core_period, adc_period);

    release_all_resets();
    irq_checking = 1;
    expect_register(REG_ID, ID_VALUE, "ID");

`ifdef DARTER_SHORT_RANGE
    if (!(test_name inside {"workload", "burst", "gaps", "backpressure", "window", "framing", "reset_core",
                            "reset_fab", "reset_adc", "reset_all", "reset_sweep", "registers"})) begin
`else
    if (!(test_name inside {"workload", "burst", "reset_core", "reset_fab", "reset_adc", "reset_all", "reset_sweep",
                            "backpressure", "edge_cases", "framing", "window", "registers"})) begin
`endif
      fail("plusargs", {"unknown +test=", test_name});
      run_done = 1;
    end
    run_go = 1;
    wait (run_done);

    ahb_drain();
    wait_fab(20);
    if (det_expected.size() != 0)
      fail("det_stream", $sformatf("%0d expected words never came", det_expected.size()));
    finish_run();
  end

endmodule

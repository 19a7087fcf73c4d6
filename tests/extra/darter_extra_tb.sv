`timescale 1ns/1ps

module darter_extra_tb;

  // REGISTER MAP
  localparam logic [15:0] REG_CTRL = 16'h0004;
  localparam logic [15:0] REG_STATUS = 16'h0008;
  localparam logic [15:0] REG_CFAR_CFG = 16'h000C;
  localparam logic [15:0] REG_DET_CAP = 16'h0010;
  localparam logic [15:0] WINDOW_BASE = 16'h4000;

  localparam int IDLE = 0;
  localparam int ARMED = 1;
  localparam int RANGE = 3;

  localparam real RESET_NS = 200.0;
  localparam real ADC_PERIOD = 25.0;

  // A component of -32768 never leaves the window multiply, so this word marks a cell that ingress did not write.
  localparam logic [31:0] UNWRITTEN = 32'h8000_8000;

  // RUN SETTINGS
  string test_name = "";
  real   core_period = 10.0;
  int    errors = 0;
  int    checks = 0;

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
  logic [15:0] ahb_haddr = 0;
  logic [1:0]  ahb_htrans = 0;
  logic        ahb_hwrite = 0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [2:0]  ahb_hburst = 0;
  logic [3:0]  ahb_hprot = 0;
  logic [31:0] ahb_hwdata = 0;
  wire         ahb_hready;
  wire         ahb_hreadyout;
  wire  [31:0] ahb_hrdata;
  wire         ahb_hresp;
  wire         irq;
  wire         det_valid;
  wire  [31:0] det_data;
  wire         det_last;
  logic        det_ready = 1;

  // The block is the only slave on this bus.
  assign ahb_hready = ahb_hreadyout;

`ifdef DARTER_SHORT_RANGE
  darter_rsp_short dut (
`else
  darter_rsp dut (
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

  // CLOCKS
  // clk_core and clk_fab change in one process, so their shared rising edges fall in one time step.
  initial begin : core_and_fabric_clocks
    real half;
    void'($value$plusargs("period_ns=%f", core_period));
    half = core_period / 2.0;
    forever begin
      #(half);
      clk_core = 1'b1;
      clk_fab = !clk_fab;
      #(half);
      clk_core = 1'b0;
    end
  end

  // A run may give clk_adc another period, and a new phase from a set rising edge on. The new phase takes effect
  // after a falling edge. A run sets it at least a period ahead, so that it stretches a low phase and never makes a
  // short pulse.
  real adc_period = ADC_PERIOD;
  real adc_restart = -1.0;

  initial begin : adc_clock
    real next_edge;
    next_edge = 3.7;
    forever begin
      #(next_edge - $realtime);
      clk_adc = 1'b1;
      next_edge = next_edge + adc_period / 2.0;
      #(next_edge - $realtime);
      clk_adc = 1'b0;
      next_edge = next_edge + adc_period / 2.0;
      if (adc_restart >= 0.0) begin
        next_edge = adc_restart;
        adc_restart = -1.0;
      end
    end
  end

  initial begin : scan_clock
    forever #20.0 clk_scan = !clk_scan;
  end

  // CHECKS
  task automatic fail(input string what);
    errors++;
    $display("BENCH FAIL %s at %0.1f ns", what, $realtime);
    $error("%s", what);
  endtask

  task automatic expect_word(input logic [31:0] seen, input logic [31:0] wanted, input string what);
    checks++;
    if (seen !== wanted)
      fail($sformatf("%s: read 0x%08x, expected 0x%08x", what, seen, wanted));
  endtask

  initial begin : watchdog
    #1.0ms;
    $display("BENCH FAIL watchdog, run %s did not finish", test_name);
    $error("watchdog");
    $finish;
  end

  // RANDOM SOURCE
  // Runs that take +seed draw their data and free timing from this generator.
  longint unsigned random_state = 64'h2545_F491_4F6C_DD1D;

  function automatic logic [31:0] next_random();
    random_state = random_state * 64'd6364136223846793005 + 64'd1442695040888963407;
    return random_state[63:32];
  endfunction

  // AHB MANAGER
  // One transfer at a time. Outputs are sampled at the falling clk_fab edge, half a cycle after they change.
  task automatic ahb_transfer(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit error);
    @(posedge clk_fab);
    #1;
    ahb_hsel = 1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_haddr = address;
    ahb_hsize = 3'd2;
    @(posedge clk_fab);
    #1;
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    ahb_hwdata = wdata;
    forever begin
      @(negedge clk_fab);
      if (ahb_hreadyout === 1'b1) begin
        rdata = ahb_hrdata;
        error = ahb_hresp;
        break;
      end
    end
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] unused;
    bit error;
    ahb_transfer(1, address, value, unused, error);
    if (error)
      fail($sformatf("register write at 0x%04x gave ERROR", address));
  endtask

  task automatic read_state(output int state);
    logic [31:0] value;
    bit error;
    ahb_transfer(0, REG_STATUS, 0, value, error);
    state = error ? -1 : value[2:0];
  endtask

  task automatic wait_state(input int wanted, input string what);
    int state;
    for (int poll = 0; poll < 200; poll++) begin
      read_state(state);
      if (state == wanted)
        return;
    end
    fail($sformatf("%s: state %0d, expected %0d", what, state, wanted));
  endtask

  task automatic window_write(input int target, input logic [31:0] value);
    logic [31:0] unused;
    bit error;
    ahb_transfer(1, WINDOW_BASE + 16'(target * 4), value, unused, error);
    if (error)
      fail($sformatf("window write of cell 0x%03x gave ERROR", target));
  endtask

  task automatic window_read(input int target, output logic [31:0] value);
    bit error;
    ahb_transfer(0, WINDOW_BASE + 16'(target * 4), 0, value, error);
    if (error)
      fail($sformatf("window read of cell 0x%03x gave ERROR", target));
  endtask

  // ADC SOURCE
  // Beat k of chirp 0 holds sample k/4 of receivers 2(k mod 4) and 2(k mod 4) + 1, which land in cell
  // {t = 0, a = bitrev3(x), r = bitrev7(n)}.
  function automatic int beat_cell(input int beat, input int half);
    logic [2:0] receiver;
`ifdef DARTER_SHORT_RANGE
    logic [5:0] position;
    receiver = 3'(2 * (beat % 4) + half);
    position = 6'(beat / 4);
    return {2'b00, {receiver[0], receiver[1], receiver[2]},
            {position[0], position[1], position[2], position[3], position[4], position[5]}};
`else
    logic [6:0] position;
    receiver = 3'(2 * (beat % 4) + half);
    position = 7'(beat / 4);
    return {2'b00, {receiver[0], receiver[1], receiver[2]},
            {position[0], position[1], position[2], position[3], position[4], position[5], position[6]}};
`endif
  endfunction

  task automatic send_beat(input bit first, input logic [47:0] data);
    @(posedge clk_adc);
    #2;
    adc_valid = 1;
    adc_first = first;
    adc_data = data;
    @(posedge clk_adc);
    #2;
    adc_valid = 0;
    adc_first = 0;
  endtask

  // RESETS
  task automatic power_up();
    rst_core_n = 0;
    rst_fab_n = 0;
    rst_adc_n = 0;
    #(RESET_NS + 100.0);
    rst_core_n = 1;
    rst_fab_n = 1;
    rst_adc_n = 1;
    repeat (8) @(posedge clk_fab);
    write_register(REG_CTRL, 32'h1);
    wait_state(ARMED, "after power-up with ENABLE set");
  endtask

  // PORT GATE PROBES
  // The build of make extra binds the port gate probes into the design and defines GATE_PROBES. Sign-off builds
  // this bench without them, and the runs then judge the ports alone.
  typedef struct {
    int unsigned edges;
    int unsigned writes;
    int unsigned patterns;
    int unsigned held_errors;
    int unsigned shift_edges;
    int unsigned shift_group_edges;
  } port_counts_t;

`ifdef GATE_PROBES
  localparam bit PROBED = 1;

  function automatic port_counts_t port_counts();
    port_counts_t counts;
    counts.edges = darter_port_probe_pkg::port_edges;
    counts.writes = darter_port_probe_pkg::writes;
    counts.patterns = darter_port_probe_pkg::held_patterns;
    counts.held_errors = darter_port_probe_pkg::held_errors;
    counts.shift_edges = darter_port_probe_pkg::shift_edges;
    counts.shift_group_edges = darter_port_probe_pkg::shift_group_edges;
    return counts;
  endfunction
`else
  localparam bit PROBED = 0;

  function automatic port_counts_t port_counts();
    port_counts_t counts;
    counts.edges = 0;
    counts.writes = 0;
    counts.patterns = 0;
    counts.held_errors = 0;
    counts.shift_edges = 0;
    counts.shift_group_edges = 0;
    return counts;
  endfunction
`endif

  // The probed build also binds a probe into ingress that counts the cycles in which its spare register fills and
  // in which it hands its result back to the request register.
  task automatic spare_counts(output int unsigned fills, output int unsigned hand_backs);
`ifdef GATE_PROBES
    fills = darter_spare_probe_pkg::fills;
    hand_backs = darter_spare_probe_pkg::hand_backs;
`else
    fills = 0;
    hand_backs = 0;
`endif
  endtask

  // Port clock edges and writes from one count to another must be exactly as given.
  task automatic expect_port_activity(input port_counts_t earlier, input int unsigned edges, input int unsigned writes,
                                      input string what);
    port_counts_t after;
    if (!PROBED)
      return;
    after = port_counts();
    checks++;
    if (after.edges - earlier.edges != edges || after.writes - earlier.writes != writes)
      fail($sformatf("%s: %0d port clock edges and %0d writes, expected %0d and %0d", what,
                     after.edges - earlier.edges, after.writes - earlier.writes, edges, writes));
  endtask

  // CASE FILES
  logic [51:0] case_adc [0:2047];
  logic [35:0] case_det [0:4199];
  logic [31:0] case_cfg [0:1];
  logic [31:0] case_cube [0:4095];
  int          case_det_length = 0;

  task automatic load_case(input string name);
    string folder;
`ifdef DARTER_SHORT_RANGE
    folder = {"tests/cases/short/", name, "/"};
`else
    folder = {"tests/cases/", name, "/"};
`endif
    foreach (case_adc[beat])
      case_adc[beat] = '1;
    foreach (case_det[index])
      case_det[index] = '1;
    case_cfg[0] = '1;
    case_cfg[1] = '1;
    $readmemh({folder, "adc.hex"}, case_adc);
    $readmemh({folder, "det.hex"}, case_det);
    $readmemh({folder, "cfg.hex"}, case_cfg);
    $readmemh({folder, "cube.hex"}, case_cube);
`ifdef DARTER_SHORT_RANGE
    if (case_adc[1023][51:49] != 0 || case_adc[1024] !== '1 || case_adc[0][48] !== 1'b1)
      fail({folder, "adc.hex does not hold 1024 beats from adc_first"});
`else
    if (case_adc[2047][51:49] != 0 || case_adc[0][48] !== 1'b1)
      fail({folder, "adc.hex does not hold 2048 beats from adc_first"});
`endif
    if (case_cfg[1] === '1)
      fail({folder, "cfg.hex does not hold two words"});
    case_det_length = 0;
    foreach (case_det[index])
      if (case_det_length == 0 && case_det[index][32] === 1'b1)
        case_det_length = index + 1;
    if (case_det_length == 0)
      fail({folder, "det.hex has no trailer"});
  endtask

  task automatic write_case_config();
    write_register(REG_CFAR_CFG, case_cfg[0]);
    write_register(REG_DET_CAP, case_cfg[1]);
  endtask

  // INGRESS ARITHMETIC
  // Sample n of a chirp is weighted by round(65535 sin^2(pi (n' + 0.5) / 128)), with n' = min(n, 127 - n), and the
  // product is rounded to 16 bits by adding 2048 and shifting right by 12.
  function automatic int window_weight(input int sample);
    int folded;
    real value;
`ifdef DARTER_SHORT_RANGE
    folded = sample < 32 ? sample : 63 - sample;
    value = $sin(3.14159265358979323846 * (folded + 0.5) / 64.0);
`else
    folded = sample < 64 ? sample : 127 - sample;
    value = $sin(3.14159265358979323846 * (folded + 0.5) / 128.0);
`endif
    return int'($floor(65535.0 * value * value + 0.5));
  endfunction

  function automatic logic [15:0] windowed(input logic [11:0] component, input int weight);
    longint product;
    product = longint'($signed(component)) * longint'(weight);
    return 16'((product + 2048) >>> 12);
  endfunction

  function automatic logic [31:0] beat_word(input int beat, input logic [47:0] data, input int half);
    logic [23:0] pair;
    int weight;
`ifdef DARTER_SHORT_RANGE
    weight = window_weight((beat % 256) / 4);
`else
    weight = window_weight((beat % 512) / 4);
`endif
    pair = half == 0 ? data[23:0] : data[47:24];
    return {windowed(pair[23:12], weight), windowed(pair[11:0], weight)};
  endfunction

  // bank of a cell {t, a, r}
  function automatic int cell_bank(input logic [11:0] target);
    logic [1:0] t;
    logic [2:0] a;
    logic [6:0] r;
    logic [2:0] g;
    logic [2:0] h;
`ifdef DARTER_SHORT_RANGE
    {t, a, r[5:0]} = target[10:0];
    g = r[2:0] ^ r[5:3];
`else
    {t, a, r} = target;
    g = r[2:0] ^ r[5:3] ^ {3{r[6]}};
`endif
    h = {t[0], t[1], 1'b0};
    return int'(a ^ g ^ h);
  endfunction

  // cell {t, a, r} of a bank
  function automatic logic [11:0] bank_cell(input int bank, input logic [1:0] t, input logic [6:0] r);
    logic [2:0] g;
`ifdef DARTER_SHORT_RANGE
    g = r[2:0] ^ r[5:3];
    return {1'b0, t, 3'(bank) ^ g ^ {t[0], t[1], 1'b0}, r[5:0]};
`else
    g = r[2:0] ^ r[5:3] ^ {3{r[6]}};
    return {t, 3'(bank) ^ g ^ {t[0], t[1], 1'b0}, r};
`endif
  endfunction

  // BEAT STREAM
  // Beats follow each other at every clk_adc edge, the burst that the ADC may send.
  task automatic send_case_beats(input int first_beat, input int last_beat);
    for (int beat = first_beat; beat <= last_beat; beat++) begin
      @(posedge clk_adc);
      #2;
      adc_valid = 1;
      adc_first = case_adc[beat][48];
      adc_data = case_adc[beat][47:0];
    end
    @(posedge clk_adc);
    #2;
    adc_valid = 0;
    adc_first = 0;
  endtask

  // DETECTION STREAM
  logic [32:0] det_expected [$];
  int          det_trailers = 0;

  always @(posedge clk_core)
    if (det_valid === 1'b1 && det_ready === 1'b1) begin
      checks++;
      if (det_expected.size() == 0)
        fail($sformatf("detection word 0x%08x (last %b) came with none expected", det_data, det_last));
      else if ({det_last, det_data} !== det_expected[0])
        fail($sformatf("detection word %b 0x%08x, expected %b 0x%08x", det_last, det_data, det_expected[0][32],
                       det_expected[0][31:0]));
      if (det_expected.size() != 0)
        void'(det_expected.pop_front());
      if (det_last === 1'b1)
        det_trailers++;
    end

  task automatic expect_case_stream();
    for (int index = 0; index < case_det_length; index++)
      det_expected.push_back(case_det[index][32:0]);
  endtask

  task automatic wait_trailer(input int count, input string what);
    for (int cycle = 0; cycle < 40000 && det_trailers < count; cycle++)
      @(posedge clk_core);
    checks++;
    if (det_trailers < count || det_expected.size() != 0) begin
      int state;
      read_state(state);
      fail($sformatf("%s: %0d trailers, %0d expected words never came, state %0d", what, det_trailers,
                     det_expected.size(), state));
    end
  endtask

  // RUN: CORE RESET AMONG BEATS
  // Beats 4 and 5 are sample 1 of receivers 0 to 3, with weight W[1] = 89. Beat 5 writes cells (0, 2, 0) and
  // (0, 6, 0) in banks 5 and 1. Every receiver gets i = 2047 and q = -2048, so each word is {q = -44, i = 44}.
  // The core reset falls at a sweep of times around the write of beat 5, which must land whole or not at all.
  task automatic run_core_reset_beats();
    localparam logic [47:0] SAMPLES = {12'h800, 12'h7FF, 12'h800, 12'h7FF};
`ifdef DARTER_SHORT_RANGE
    localparam logic [31:0] WORD = {16'hFF4F, 16'h00B1};
`else
    localparam logic [31:0] WORD = {16'hFFD4, 16'h002C};
`endif
    int cells [4];
    int written_count = 0;
    int dropped_count = 0;

    for (int index = 0; index < 4; index++)
      cells[index] = beat_cell(4 + index / 2, index % 2);
    power_up();

    for (int attempt = 0; attempt < 24; attempt++) begin
      real delay;
      logic [31:0] words [4];
      bit written [2];

      foreach (cells[index])
        window_write(cells[index], UNWRITTEN);

      // beats 0 to 4 land well before the reset
      for (int beat = 0; beat < 5; beat++)
        send_beat(beat == 0, SAMPLES);
      repeat (12) @(posedge clk_adc);

      delay = 24.0 + attempt * 1.3;
      send_beat(0, SAMPLES);
      #(delay - 2.0);
      rst_core_n = 0;
      #(RESET_NS);
      rst_core_n = 1;
      repeat (10) @(posedge clk_fab);
      wait_state(ARMED, $sformatf("after rst_core_n %0.1f ns after beat 5", delay));

      foreach (cells[index])
        window_read(cells[index], words[index]);
      expect_word(words[0], WORD, "beat 4, receiver 0, taken before rst_core_n");
      expect_word(words[1], WORD, "beat 4, receiver 1, taken before rst_core_n");
      for (int half = 0; half < 2; half++) begin
        if (words[2 + half] !== WORD && words[2 + half] !== UNWRITTEN)
          fail($sformatf("beat 5, receiver %0d reads 0x%08x, neither its sample nor the earlier word",
                         2 + half, words[2 + half]));
        written[half] = words[2 + half] === WORD;
      end
      checks++;
      if (written[0] != written[1])
        fail($sformatf("beat 5 has one word written and the other not, rst_core_n %0.1f ns after the beat",
                       delay));
      if (written[0])
        written_count++;
      else
        dropped_count++;
    end

    $display("NOTE beat 5 written in %0d attempts and dropped in %0d", written_count, dropped_count);
    if (written_count == 0 || dropped_count == 0)
      fail("the reset sweep did not reach both sides of the beat's write");
  endtask

  // RUN: HELD WRITE INPUTS
  // Ingress writes beats 3 and 4 of each chirp into the same two banks two or three cycles apart, and the engine
  // writes four banks a cycle, so both give a write port used in cycles n and n + 2 with n + 1 idle. The probes
  // check the held pins at every such pair. The ingress words are read back in ACQUIRE, and the engine's words
  // are judged through the detections.
  task automatic run_held_inputs();
    localparam int EARLY_BEATS = 64;
    port_counts_t start;
    port_counts_t acquired;
    logic [31:0] word;

    load_case("single");
    power_up();
    write_case_config();
    start = port_counts();
    expect_case_stream();
    send_case_beats(0, EARLY_BEATS - 1);
    repeat (20) @(posedge clk_core);
    acquired = port_counts();

    for (int beat = 0; beat < EARLY_BEATS; beat++)
      for (int half = 0; half < 2; half++) begin
        window_read(beat_cell(beat, half), word);
        expect_word(word, beat_word(beat, case_adc[beat][47:0], half),
                    $sformatf("beat %0d, receiver %0d, read back in ACQUIRE", beat, 2 * (beat % 4) + half));
      end

`ifdef DARTER_SHORT_RANGE
    send_case_beats(EARLY_BEATS, 1023);
`else
    send_case_beats(EARLY_BEATS, 2047);
`endif
    wait_trailer(1, "snapshot of case single");

    if (PROBED) begin
      port_counts_t done;
      done = port_counts();
      $display("NOTE held pairs followed by a write: %0d in acquisition, %0d in the whole run",
               acquired.patterns - start.patterns, done.patterns - start.patterns);
      checks++;
      if (done.held_errors != 0)
        fail($sformatf("%0d held input errors", done.held_errors));
      if (acquired.patterns == start.patterns)
        fail("no ingress write port was used in cycles n and n + 2 with n + 1 idle");
      if (done.patterns - start.patterns < 100)
        fail("fewer than 100 write ports used in cycles n and n + 2 with n + 1 idle over the snapshot");
    end
  endtask

  // RUN: FIRST ACCESS AFTER ARMED
  // After a long wait in ARMED the first beat's two words must land, and its two write port edges are the first
  // port clock edges since the wait began.
  task automatic run_first_access_armed();
    localparam logic [47:0] SAMPLES = {12'h5A3, 12'hA5C, 12'h7FF, 12'h800};
    port_counts_t earlier;
    logic [31:0] words [2];
    int cells [2];

    for (int half = 0; half < 2; half++)
      cells[half] = beat_cell(0, half);
    power_up();
    foreach (cells[half])
      window_write(cells[half], UNWRITTEN);

    earlier = port_counts();
    repeat (2000) @(posedge clk_core);
    expect_port_activity(earlier, 0, 0, "20 us in ARMED");

    earlier = port_counts();
    send_beat(1, SAMPLES);
    repeat (20) @(posedge clk_core);
    expect_port_activity(earlier, 2, 2, "first beat after ARMED");

    earlier = port_counts();
    foreach (cells[half])
      window_read(cells[half], words[half]);
    expect_port_activity(earlier, 2, 0, "two window reads in ACQUIRE");
    foreach (cells[half])
      expect_word(words[half], beat_word(0, SAMPLES, half), $sformatf("first beat after ARMED, receiver %0d", half));
  endtask

  // RUN: CORE RESET IN A PASS
  // rst_core_n falls in the range pass with the port gates open and is held for its minimum length. No port clock
  // may run and no word may be written once the core is in reset. The block then returns to ARMED by itself and the
  // next snapshot must give the model's detections.
  task automatic run_core_reset_pass();
    port_counts_t earlier;
    int state;

    load_case("single");
    power_up();
    write_case_config();
`ifdef DARTER_SHORT_RANGE
    send_case_beats(0, 1023);
    repeat (1000) @(posedge clk_core);
`else
    send_case_beats(0, 2047);
    repeat (3000) @(posedge clk_core);
`endif
    read_state(state);
    checks++;
    if (state != RANGE)
      fail($sformatf("state %0d before the core reset, expected RANGE", state));

    earlier = port_counts();
    repeat (10) @(posedge clk_core);
    if (PROBED) begin
      port_counts_t running;
      running = port_counts();
      checks++;
      if (running.edges == earlier.edges || running.writes == earlier.writes)
        fail("the port gates did not run in the 10 cycles before the core reset");
    end

    // The core synchronizer takes the pin within 3 clk_core edges, and the crossbar may write until then.
    #2.3;
    rst_core_n = 0;
    repeat (3) @(posedge clk_core);
    #1;
    earlier = port_counts();
    #(RESET_NS - 31.0);
    expect_port_activity(earlier, 0, 0, "rst_core_n low in the range pass, from its third clk_core edge");
    rst_core_n = 1;

    // beats are taken from the eighth clk_adc edge after the pin rises
    repeat (8) @(posedge clk_adc);
    wait_state(ARMED, "after rst_core_n in the range pass");
    checks++;
    if (det_trailers != 0)
      fail("the interrupted snapshot sent a trailer");
    expect_case_stream();
`ifdef DARTER_SHORT_RANGE
    send_case_beats(0, 1023);
`else
    send_case_beats(0, 2047);
`endif
    wait_trailer(1, "snapshot after rst_core_n");
  endtask

  // RUN: WINDOW ACCESS WITH THE PORT GATES CLOSED
  // In ARMED and in IDLE, after a wait with every gate closed, a window write and a read of the same cell in each
  // bank must give back the word, with one write edge and one read edge for each pair.
  task automatic run_window_gate_closed();
    logic [11:0] cells [8];
    logic [31:0] word;
    port_counts_t earlier;

    // one cell in each bank, with other t and r bits in every bank
    for (int bank = 0; bank < 8; bank++) begin
      logic [1:0] t;
      logic [6:0] r;
      logic [2:0] g;
      t = 2'(bank);
`ifdef DARTER_SHORT_RANGE
      r = 7'(7 * bank + 5);
      g = r[2:0] ^ r[5:3];
      cells[bank] = {1'b0, t, 3'(bank) ^ g ^ {t[0], t[1], 1'b0}, r[5:0]};
`else
      r = 7'(13 * bank + 5);
      g = r[2:0] ^ r[5:3] ^ {3{r[6]}};
      cells[bank] = {t, 3'(bank) ^ g ^ {t[0], t[1], 1'b0}, r};
`endif
      if (cell_bank(cells[bank]) != bank)
        fail($sformatf("cell 0x%03x is not in bank %0d", cells[bank], bank));
    end
    power_up();

    for (int pass = 0; pass < 2; pass++) begin
      string where;
      where = pass == 0 ? "ARMED" : "IDLE";
      if (pass == 1) begin
        write_register(REG_CTRL, 32'h0);
        wait_state(IDLE, "after ENABLE cleared");
      end
      earlier = port_counts();
      repeat (1000) @(posedge clk_core);
      expect_port_activity(earlier, 0, 0, $sformatf("10 us in %s", where));

      foreach (cells[bank]) begin
        logic [31:0] value;
        value = {4'(bank), 4'(pass), 12'(cells[bank]), 12'hC35} ^ 32'h5A5A_0F0F;
        earlier = port_counts();
        window_write(cells[bank], value);
        window_read(cells[bank], word);
        expect_port_activity(earlier, 2, 1, $sformatf("window write and read in bank %0d in %s", bank, where));
        expect_word(word, value, $sformatf("cell 0x%03x in bank %0d, %s", cells[bank], bank, where));
      end
    end
  endtask

  // RUN: WINDOW READ MEETING AN INGRESS WRITE
  // Each beat of the first chirp writes two cells that hold UNWRITTEN, and a window read of one of them starts at a
  // sweep of delays after the beat. Every read must return the old word or the beat's word in exactly 5 data-phase
  // cycles. The probed build also watches the SRAM pins. A read that meets the ingress write of its word must be
  // made one edge later than an ordinary read, and every other read at the edge of an ordinary read.
`ifdef GATE_PROBES
  wire [7:0]  sram_read_csb = {dut.u_cube.u_bank7.u_sram.csb1, dut.u_cube.u_bank6.u_sram.csb1,
                               dut.u_cube.u_bank5.u_sram.csb1, dut.u_cube.u_bank4.u_sram.csb1,
                               dut.u_cube.u_bank3.u_sram.csb1, dut.u_cube.u_bank2.u_sram.csb1,
                               dut.u_cube.u_bank1.u_sram.csb1, dut.u_cube.u_bank0.u_sram.csb1};
  wire [7:0]  sram_write_csb = {dut.u_cube.u_bank7.u_sram.csb0, dut.u_cube.u_bank6.u_sram.csb0,
                                dut.u_cube.u_bank5.u_sram.csb0, dut.u_cube.u_bank4.u_sram.csb0,
                                dut.u_cube.u_bank3.u_sram.csb0, dut.u_cube.u_bank2.u_sram.csb0,
                                dut.u_cube.u_bank1.u_sram.csb0, dut.u_cube.u_bank0.u_sram.csb0};
`ifdef DARTER_SHORT_RANGE
  // The 256-word banks have 8 address pins, and each bank keeps a 9-bit slot here with its top bit 0.
  wire [71:0] sram_read_address = {1'b0, dut.u_cube.u_bank7.u_sram.addr1, 1'b0, dut.u_cube.u_bank6.u_sram.addr1,
                                   1'b0, dut.u_cube.u_bank5.u_sram.addr1, 1'b0, dut.u_cube.u_bank4.u_sram.addr1,
                                   1'b0, dut.u_cube.u_bank3.u_sram.addr1, 1'b0, dut.u_cube.u_bank2.u_sram.addr1,
                                   1'b0, dut.u_cube.u_bank1.u_sram.addr1, 1'b0, dut.u_cube.u_bank0.u_sram.addr1};
  wire [71:0] sram_write_address = {1'b0, dut.u_cube.u_bank7.u_sram.addr0, 1'b0, dut.u_cube.u_bank6.u_sram.addr0,
                                    1'b0, dut.u_cube.u_bank5.u_sram.addr0, 1'b0, dut.u_cube.u_bank4.u_sram.addr0,
                                    1'b0, dut.u_cube.u_bank3.u_sram.addr0, 1'b0, dut.u_cube.u_bank2.u_sram.addr0,
                                    1'b0, dut.u_cube.u_bank1.u_sram.addr0, 1'b0, dut.u_cube.u_bank0.u_sram.addr0};
`else
  wire [71:0] sram_read_address = {dut.u_cube.u_bank7.u_sram.addr1, dut.u_cube.u_bank6.u_sram.addr1,
                                   dut.u_cube.u_bank5.u_sram.addr1, dut.u_cube.u_bank4.u_sram.addr1,
                                   dut.u_cube.u_bank3.u_sram.addr1, dut.u_cube.u_bank2.u_sram.addr1,
                                   dut.u_cube.u_bank1.u_sram.addr1, dut.u_cube.u_bank0.u_sram.addr1};
  wire [71:0] sram_write_address = {dut.u_cube.u_bank7.u_sram.addr0, dut.u_cube.u_bank6.u_sram.addr0,
                                    dut.u_cube.u_bank5.u_sram.addr0, dut.u_cube.u_bank4.u_sram.addr0,
                                    dut.u_cube.u_bank3.u_sram.addr0, dut.u_cube.u_bank2.u_sram.addr0,
                                    dut.u_cube.u_bank1.u_sram.addr0, dut.u_cube.u_bank0.u_sram.addr0};
`endif
`else
  wire [7:0]  sram_read_csb = '1;
  wire [7:0]  sram_write_csb = '1;
  wire [71:0] sram_read_address = '0;
  wire [71:0] sram_write_address = '0;
`endif

  // SRAM PORT LOG
  // The pins at a falling clk_core edge are those that the next rising edge takes, and that edge is the one logged.
  int unsigned core_edges = 0;
  int          read_edges [logic [11:0]][$];   // by {bank, address}
  int          write_edges [logic [11:0]][$];
  bit          port_log_on = 0;
  int          history_edges [8][$];              // every write of a bank, with its address
  logic [8:0]  history_addresses [8][$];
  bit          history_on = 0;

  always @(posedge clk_core)
    core_edges++;

  always @(negedge clk_core) begin
    if (port_log_on)
      for (int bank = 0; bank < 8; bank++) begin
        if (sram_read_csb[bank] === 1'b0)
          read_edges[{3'(bank), sram_read_address[9*bank +: 9]}].push_back(core_edges + 1);
        if (sram_write_csb[bank] === 1'b0)
          write_edges[{3'(bank), sram_write_address[9*bank +: 9]}].push_back(core_edges + 1);
      end
    if (history_on)
      for (int bank = 0; bank < 8; bank++)
        if (sram_write_csb[bank] === 1'b0) begin
          history_edges[bank].push_back(core_edges + 1);
          history_addresses[bank].push_back(sram_write_address[9*bank +: 9]);
        end
  end

  function automatic logic [11:0] port_word(input int target);
    logic [11:0] bits;
`ifdef DARTER_SHORT_RANGE
    bits = 12'(target);
    return {3'(cell_bank(bits)), 1'b0, bits[10:9], bits[5:0]};
`else
    bits = 12'(target);
    return {3'(cell_bank(bits)), bits[11:10], bits[6:0]};
`endif
  endfunction

  function automatic bit written_at(input logic [11:0] word, input int edge_number);
    int edges [$];
    if (write_edges.exists(word))
      edges = write_edges[word];
    foreach (edges[index])
      if (edges[index] == edge_number)
        return 1;
    return 0;
  endfunction

  function automatic bit written_before(input logic [11:0] word, input int edge_number);
    int edges [$];
    if (write_edges.exists(word))
      edges = write_edges[word];
    foreach (edges[index])
      if (edges[index] < edge_number)
        return 1;
    return 0;
  endfunction

  typedef enum {READ_UNTIMED, READ_ORDINARY, READ_AFTER_WRITE, READ_DEFERRED} read_timing_t;

  // A window read that also judges its port 1 edge against an ordinary read's delay, given in core edges from the
  // end of the address phase. With ordinary < 0 the delay is only measured.
  task automatic timed_window_read(input int target, input int ordinary, output logic [31:0] value,
                                   output int delay, output read_timing_t timing);
    logic [11:0] word;
    int address_edge;
    int cycles;
    int seen;
    int edges [$];

    word = port_word(target);
    @(posedge clk_fab);
    #1;
    ahb_hsel = 1;
    ahb_htrans = 2'b10;
    ahb_hwrite = 0;
    ahb_haddr = WINDOW_BASE + 16'(target * 4);
    ahb_hsize = 3'd2;
    @(posedge clk_fab);
    #1;
    address_edge = core_edges;
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    cycles = 0;
    forever begin
      @(negedge clk_fab);
      cycles++;
      if (ahb_hreadyout === 1'b1 || cycles > 20)
        break;
    end
    value = ahb_hrdata;
    checks++;
    if (ahb_hresp !== 1'b0)
      fail($sformatf("window read of cell 0x%03x gave ERROR", target));
    if (cycles != 5)
      fail($sformatf("window read of cell 0x%03x took %0d data-phase cycles", target, cycles));

    delay = -1;
    timing = READ_UNTIMED;
    if (!PROBED)
      return;
    seen = 0;
    if (read_edges.exists(word))
      edges = read_edges[word];
    foreach (edges[index])
      if (edges[index] > address_edge) begin
        seen++;
        delay = edges[index] - address_edge;
      end
    read_edges.delete(word);
    checks++;
    if (seen != 1) begin
      fail($sformatf("window read of cell 0x%03x reached port 1 at %0d edges", target, seen));
      return;
    end
    if (written_at(word, address_edge + delay))
      fail($sformatf("window read of cell 0x%03x met an ingress write of the word at the same edge", target));
    if (ordinary < 0)
      return;
    if (delay == ordinary) begin
      timing = written_before(word, address_edge + delay) ? READ_AFTER_WRITE : READ_ORDINARY;
    end else if (delay == ordinary + 1 && written_at(word, address_edge + ordinary)) begin
      timing = READ_DEFERRED;
    end else begin
      fail($sformatf("window read of cell 0x%03x reached port 1 %0d edges after its address phase, an ordinary read %0d%s",
                     target, delay, ordinary, written_at(word, address_edge + ordinary) ? "" :
                     ", with no ingress write of the word to defer it"));
    end
  endtask

  task automatic run_window_meets_ingress();
    localparam int BEATS = 64;
    int ordinary;
    int old_words = 0;
    int new_words = 0;
    int counts [read_timing_t];
    read_timing_t timing;
    logic [31:0] word;

    counts[READ_ORDINARY] = 0;
    counts[READ_AFTER_WRITE] = 0;
    counts[READ_DEFERRED] = 0;
    power_up();
    for (int beat = 0; beat <= BEATS; beat++)
      for (int half = 0; half < 2; half++)
        window_write(beat_cell(beat, half), UNWRITTEN);
    port_log_on = 1;

    // an ordinary read, in ARMED with no ingress traffic
    timed_window_read(beat_cell(BEATS, 0), -1, word, ordinary, timing);
    expect_word(word, UNWRITTEN, "window read in ARMED");
    if (PROBED)
      $display("NOTE an ordinary window read reaches port 1 %0d core edges after its address phase", ordinary);

    // read delays from the beat's clk_adc edge sweep 2 to 84 ns in steps of 1.3 ns
    for (int beat = 0; beat < BEATS; beat++) begin
      logic [47:0] data;
      int target;
      int delay;
      logic [31:0] fresh;

      data = {12'(12'h5A1 + 7 * beat), 12'(12'h7FF - 3 * beat), 12'(12'h812 + 5 * beat), 12'(12'h3C0 - 11 * beat)};
      target = beat_cell(beat, beat % 2);
      fresh = beat_word(beat, data, beat % 2);
      fork
        send_beat(beat == 0, data);
        begin
          @(posedge clk_adc);
          #(2.0 + 1.3 * beat);
          timed_window_read(target, ordinary, word, delay, timing);
        end
      join
      repeat (16) @(posedge clk_core);

      checks++;
      if (word === UNWRITTEN)
        old_words++;
      else if (word === fresh)
        new_words++;
      else
        fail($sformatf("beat %0d: window read of cell 0x%03x gave 0x%08x, neither 0x%08x nor the beat's 0x%08x",
                       beat, target, word, UNWRITTEN, fresh));
      if (timing == READ_DEFERRED && word !== fresh)
        fail($sformatf("beat %0d: deferred window read of cell 0x%03x gave 0x%08x, not the ingress word 0x%08x",
                       beat, target, word, fresh));
      if (timing != READ_UNTIMED)
        counts[timing]++;
    end

    $display("NOTE window reads: %0d old words, %0d new; %0d ordinary before the write, %0d after it, %0d deferred",
             old_words, new_words, counts[READ_ORDINARY], counts[READ_AFTER_WRITE], counts[READ_DEFERRED]);
    if (old_words == 0 || new_words == 0)
      fail("the read sweep did not reach both sides of the ingress write");
    if (PROBED && (counts[READ_AFTER_WRITE] == 0 || counts[READ_DEFERRED] == 0))
      fail("the read sweep met no ingress write of its word, or made no read just after one");
  endtask

  // RUN: ENGINE WRITES TWO CYCLES APART
  // Every cell takes its final word in the last elevation stage. In the probed build the SRAM pins give, for each
  // bank, its last engine write in a cycle n + 2 that follows a write in cycle n and an idle cycle n + 1, with both
  // words final, and both cells are read back after the snapshot against the model's cube. Both builds also read
  // back the 64 cells of range bins 5 and 90.
  function automatic logic [11:0] history_cell(input int bank, input logic [8:0] address);
`ifdef DARTER_SHORT_RANGE
    return bank_cell(bank, address[7:6], {1'b0, address[5:0]});
`else
    return bank_cell(bank, address[8:7], address[6:0]);
`endif
  endfunction

  task automatic run_engine_write_gap();
    logic [11:0] cells [$];
    logic [31:0] word;
    int patterns = 0;

    load_case("single");
    power_up();
    write_case_config();
    expect_case_stream();
    history_on = PROBED;
`ifdef DARTER_SHORT_RANGE
    send_case_beats(0, 1023);
`else
    send_case_beats(0, 2047);
`endif
    wait_trailer(1, "snapshot of case single");
    history_on = 0;
    wait_state(ARMED, "after the snapshot");

    for (int bank = 0; bank < 8 && PROBED; bank++) begin
      int last;
      bit found;
      last = history_edges[bank].size() - 1;
      found = 0;
      for (int index = last; index > 0 && !found; index--) begin
        bit final_words;
        if (history_edges[bank][index] != history_edges[bank][index - 1] + 2)
          continue;
        patterns++;
        final_words = history_addresses[bank][index] != history_addresses[bank][index - 1];
        for (int later = index + 1; later <= last; later++)
          if (history_addresses[bank][later] == history_addresses[bank][index] ||
              history_addresses[bank][later] == history_addresses[bank][index - 1])
            final_words = 0;
        if (final_words) begin
          cells.push_back(history_cell(bank, history_addresses[bank][index - 1]));
          cells.push_back(history_cell(bank, history_addresses[bank][index]));
          found = 1;
        end
      end
      checks++;
      if (!found)
        fail($sformatf("bank %0d had no final engine writes in cycles n and n + 2 with n + 1 idle", bank));
    end
    if (PROBED)
      $display("NOTE %0d cells written by the engine in cycles n and n + 2 with n + 1 idle are read back", cells.size());

    for (int r = 5; r <= 90; r += 85)
      for (int bank = 0; bank < 8; bank++)
        for (int t = 0; t < 4; t++)
          cells.push_back(bank_cell(bank, 2'(t), 7'(r)));
    foreach (cells[index]) begin
      window_read(cells[index], word);
      expect_word(word, case_cube[cells[index]], $sformatf("cell 0x%03x in bank %0d after the snapshot",
                                                           cells[index], cell_bank(cells[index])));
    end
  endtask

  // RUN: WINDOW WRITE IN ARMED
  // In each bank after a wait with every gate closed, a window write of a cell whose neighbour in the bank (next
  // range bin, same t) was written last, then window reads of the cell and of the neighbour.
  task automatic run_window_write_armed();
    port_counts_t earlier;
    logic [31:0] word;

    power_up();
    for (int bank = 0; bank < 8; bank++) begin
      logic [11:0] target;
      logic [11:0] neighbour;
      logic [31:0] value;
      logic [31:0] kept;

      target = bank_cell(bank, 2'(bank), 7'(11 * bank + 3));
      neighbour = bank_cell(bank, 2'(bank), 7'(11 * bank + 4));
      value = {8'h5C, 4'(bank), 20'(target) ^ 20'h3_A965};
      kept = ~value ^ 32'h0F0F_1234;
      window_write(target, 32'h0000_7FFF);
      window_write(neighbour, kept);

      earlier = port_counts();
      repeat (300) @(posedge clk_core);
      expect_port_activity(earlier, 0, 0, $sformatf("3 us in ARMED before bank %0d", bank));

      earlier = port_counts();
      window_write(target, value);
      window_read(target, word);
      expect_word(word, value, $sformatf("cell 0x%03x in bank %0d, read after its window write in ARMED", target, bank));
      window_read(neighbour, word);
      expect_word(word, kept, $sformatf("cell 0x%03x in bank %0d, neighbour of the window write", neighbour, bank));
      expect_port_activity(earlier, 3, 1, $sformatf("window write and two reads in bank %0d", bank));
    end
  endtask

  // RUN: INGRESS AND WINDOW WRITES IN ADJACENT CYCLES
  // Each beat of chirp 0 writes two cells of t = 0, and a window write of the cell of t = 3 in the bank and range
  // bin of the beat's first cell starts at a sweep of delays after the beat, so that the two writes to one bank meet
  // in adjacent cycles. Both cells are read back after each beat. The probed build finds the order of the two
  // writes on the SRAM pins, and both orders must be seen.
  task automatic run_ingress_window_adjacent();
    localparam int BEATS = 64;
    int orders [3];
    logic [31:0] word;

    orders = '{0, 0, 0};
    power_up();
    port_log_on = PROBED;
    for (int beat = 0; beat < BEATS; beat++) begin
      logic [47:0] data;
      logic [11:0] ingress_cell;
      logic [11:0] window_cell;
      logic [31:0] value;

      data = {12'(12'h3A5 + 13 * beat), 12'(12'hC03 - 5 * beat), 12'(12'h1F0 + 9 * beat), 12'(12'h7F0 - 17 * beat)};
      ingress_cell = beat_cell(beat, 0);
      window_cell = bank_cell(cell_bank(ingress_cell), 2'd3, ingress_cell[6:0]);
      value = {16'(16'hA500 + beat), 16'(window_cell) ^ 16'h6C3C};
      fork
        send_beat(beat == 0, data);
        begin
          @(posedge clk_adc);
          #(2.0 + 1.3 * beat);
          window_write(window_cell, value);
        end
      join
      repeat (16) @(posedge clk_core);

      if (PROBED) begin
        int ingress_edges [$];
        int window_edges [$];
        int apart;
        if (write_edges.exists(port_word(ingress_cell)))
          ingress_edges = write_edges[port_word(ingress_cell)];
        if (write_edges.exists(port_word(window_cell)))
          window_edges = write_edges[port_word(window_cell)];
        write_edges.delete();
        read_edges.delete();
        checks++;
        if (ingress_edges.size() != 1 || window_edges.size() != 1) begin
          fail($sformatf("beat %0d: %0d ingress writes of cell 0x%03x and %0d window writes of cell 0x%03x", beat,
                         ingress_edges.size(), ingress_cell, window_edges.size(), window_cell));
        end else begin
          apart = window_edges[0] - ingress_edges[0];
          if (apart == 1)
            orders[0]++;
          else if (apart == -1)
            orders[1]++;
          else
            orders[2]++;
        end
      end

      window_read(ingress_cell, word);
      expect_word(word, beat_word(beat, data, 0), $sformatf("beat %0d, cell 0x%03x written by ingress", beat,
                                                           ingress_cell));
      window_read(window_cell, word);
      expect_word(word, value, $sformatf("beat %0d, cell 0x%03x written by the window", beat, window_cell));
    end

    if (PROBED) begin
      $display("NOTE window write one cycle after the ingress write of its bank %0d times, one cycle before %0d, apart %0d",
               orders[0], orders[1], orders[2]);
      checks++;
      if (orders[0] == 0 || orders[1] == 0)
        fail("the sweep did not put the window write in the cycle after and in the cycle before the ingress write");
    end
  endtask

  // RUN: CORE RESET WITH A WINDOW WRITE PENDING
  // rst_core_n alone falls at a sweep of times around a window write of a cell whose neighbour in the bank was
  // written just before it. The cell must then hold its old or its new word, and the neighbour its own. Window and
  // ADC traffic after the sweep must land.
  task automatic run_core_reset_write_pending();
    int written_count = 0;
    int dropped_count = 0;
    logic [31:0] word;

    power_up();
    for (int attempt = 0; attempt < 28; attempt++) begin
      int bank;
      real delay;
      logic [11:0] target;
      logic [11:0] neighbour;
      logic [31:0] old_word;
      logic [31:0] new_word;
      logic [31:0] kept;

      bank = attempt % 8;
      target = bank_cell(bank, 2'd1, 7'(40 + attempt));
      neighbour = bank_cell(bank, 2'd1, 7'(41 + attempt));
      old_word = {16'(16'h1200 + attempt), 16'h00FF};
      new_word = {16'(16'hED00 + attempt), 16'hC3A5};
      kept = {16'(16'h7700 + attempt), 16'h5A5A};
      window_write(target, old_word);
      window_write(neighbour, kept);
      repeat (20) @(posedge clk_core);

      delay = 3.0 * attempt;
      fork
        begin
          logic [31:0] unused;
          bit error;
          ahb_transfer(1, WINDOW_BASE + 16'(target * 4), new_word, unused, error);
        end
        begin
          @(posedge clk_fab);
          #(21.0 + delay);
          rst_core_n = 0;
          #(RESET_NS);
          rst_core_n = 1;
        end
      join
      repeat (10) @(posedge clk_fab);
      wait_state(ARMED, $sformatf("after rst_core_n %0.1f ns into a window write", delay));

      // The neighbour is read first, so that a write left pending by the reset lands before the cell is read.
      window_read(neighbour, word);
      expect_word(word, kept, $sformatf("cell 0x%03x in bank %0d, neighbour of a window write cut by rst_core_n %0.1f ns into it",
                                        neighbour, bank, delay));
      window_read(target, word);
      checks++;
      if (word === new_word)
        written_count++;
      else if (word === old_word)
        dropped_count++;
      else
        fail($sformatf("cell 0x%03x in bank %0d reads 0x%08x after rst_core_n %0.1f ns into its window write, neither 0x%08x nor 0x%08x",
                       target, bank, word, delay, old_word, new_word));
    end
    $display("NOTE window write made in %0d attempts and dropped in %0d", written_count, dropped_count);
    if (written_count == 0 || dropped_count == 0)
      fail("the reset sweep did not reach both sides of the window write");

    // later traffic
    for (int bank = 0; bank < 8; bank++) begin
      logic [11:0] target;
      target = bank_cell(bank, 2'd2, 7'(100 + bank));
      window_write(target, {16'hBEEF, 16'(target)});
      window_read(target, word);
      expect_word(word, {16'hBEEF, 16'(target)}, $sformatf("cell 0x%03x in bank %0d after the reset sweep", target, bank));
    end
    for (int beat = 0; beat < 8; beat++)
      send_beat(beat == 0, {12'(12'h111 * beat), 12'(12'h7A0 - beat), 12'(12'h0C5 + beat), 12'(12'h802 + 3 * beat)});
    repeat (20) @(posedge clk_core);
    for (int beat = 0; beat < 8; beat++)
      for (int half = 0; half < 2; half++) begin
        window_read(beat_cell(beat, half), word);
        expect_word(word, beat_word(beat, {12'(12'h111 * beat), 12'(12'h7A0 - beat), 12'(12'h0C5 + beat),
                                           12'(12'h802 + 3 * beat)}, half),
                    $sformatf("beat %0d, receiver %0d, after the reset sweep", beat, 2 * (beat % 4) + half));
      end
  endtask

  // RUN: SPARE REGISTER FILL
  // Ten bursts of 40 beats on a clk_adc 100 ppm fast. Before each burst clk_adc takes a phase at which beat 19 is
  // taken 1.25 ps before a clk_core edge and beat 18 1.25 ps after the edge two cycles earlier, so that at 12.5 ns
  // the two beats leave the FIFO in consecutive cycles. That edge is a clk_fab edge in bursts 0 to 4 and falls
  // between two in bursts 5 to 9. Five back-to-back window writes run across each burst, one clk_fab cycle later
  // from burst to burst, so that one of them refuses the request of beat 18 while beat 19 stands behind it. Every
  // cell of the burst and of the window writes is read back, and the cells of the next four beats must keep their
  // marker. At 10 ns the spare register must stay empty.
  // Beat 19 is the last beat of its sample. The partial stage holds beat 19's data weighted for beat 20's sample
  // when the spare register hands back, so a hand-back of the wrong stage shows in the cell.
  // Each burst starts with adc_first, which in ACQUIRE restarts acquisition at beat 0, and the window is served in
  // ACQUIRE, so the bursts need no processing pass between them.
  typedef struct {
    bit          write;
    logic [11:0] target;
    logic [31:0] data;
  } window_access_t;

  // Each address phase is driven in the last data-phase cycle of the access before, so the accesses start 5 clk_fab
  // cycles apart. The first address phase is taken at the next clk_fab edge.
  task automatic window_accesses(input window_access_t accesses [$], output logic [31:0] words [$]);
    words = {};
    foreach (accesses[index]) begin
      int cycles;
      ahb_hsel = 1;
      ahb_htrans = 2'b10;
      ahb_hwrite = accesses[index].write;
      ahb_haddr = WINDOW_BASE + 16'(int'(accesses[index].target) * 4);
      ahb_hsize = 3'd2;
      @(posedge clk_fab);
      #1;
      ahb_hsel = 0;
      ahb_htrans = 2'b00;
      ahb_hwdata = accesses[index].data;
      cycles = 0;
      forever begin
        @(negedge clk_fab);
        cycles++;
        if (ahb_hreadyout === 1'b1 || cycles > 20)
          break;
      end
      checks++;
      if (ahb_hresp !== 1'b0 || cycles != 5)
        fail($sformatf("window %s of cell 0x%03x: %0d data-phase cycles, hresp %b",
                       accesses[index].write ? "write" : "read", accesses[index].target, cycles, ahb_hresp));
      words.push_back(ahb_hrdata);
    end
    @(posedge clk_fab);
    #1;
  endtask

  task automatic run_ingress_spare_fill();
    localparam int ACQUIRE = 2;
    localparam int ROUNDS = 10;
    localparam int BEATS = 40;
    localparam int CROSSING = 19;                // first beat after the slip
    localparam int GUARD_BEATS = 4;
    localparam int WRITES = 5;
    int seed = 1;
    bit fills_expected;
    int unsigned fills_before;
    int unsigned hand_backs_before;
    int unsigned fills;
    int unsigned hand_backs;
    string filled_rounds = "";

    void'($value$plusargs("seed=%d", seed));
    random_state = 64'(seed) * 64'h9E37_79B9_7F4A_7C15 ^ 64'hD1B5_4A32_D192_ED03;
    adc_period = 24.9975;                        // 100 ppm fast
    fills_expected = 2.0 * core_period > adc_period;
    power_up();
    spare_counts(fills_before, hand_backs_before);

    for (int round = 0; round < ROUNDS; round++) begin
      int shift;
      bit between;
      logic [47:0] data [BEATS];
      logic [11:0] window_cells [WRITES];
      logic [31:0] window_values [WRITES];
      window_access_t accesses [$];
      logic [31:0] words [$];
      real fabric_edge;
      real crossing_edge;
      real restart;
      real first_write;
      real crossing_time;
      int word_index;
      int state;
      int unsigned round_fills;
      int unsigned unused_count;

      shift = round % 5;
      between = round >= 5;
      foreach (data[beat])
        data[beat] = 48'({next_random(), next_random()});

      // window cells outside t = 0, with distinct range bins
      for (int write = 0; write < WRITES; write++) begin
        logic [31:0] draw;
        draw = next_random();
`ifdef DARTER_SHORT_RANGE
        window_cells[write] = {1'b0, 2'(1 + write % 3), draw[2:0], 3'(write), draw[5:3]};
`else
        window_cells[write] = {2'(1 + write % 3), draw[2:0], 3'(write), draw[6:3]};
`endif
        window_values[write] = next_random();
      end

      // free timing
      repeat (next_random() % 16)
        @(posedge clk_fab);

      // marker words
      accesses = {};
      for (int beat = 0; beat < BEATS + GUARD_BEATS; beat++)
        for (int half = 0; half < 2; half++)
          accesses.push_back('{1'b1, 12'(beat_cell(beat, half)), UNWRITTEN});
      @(posedge clk_fab);
      #1;
      window_accesses(accesses, words);

      // placement of the slip and the writes
      @(posedge clk_fab);
      fabric_edge = $realtime + 2.0 * core_period * $ceil((CROSSING + 4) * adc_period / (2.0 * core_period));
      crossing_edge = fabric_edge + (between ? core_period : 0.0);
      restart = crossing_edge - 0.00125 - (CROSSING + 1) * adc_period;
      first_write = fabric_edge + 2.0 * core_period * ((between ? 1 : 0) + shift - 10);
      @(posedge clk_adc);
      if (restart < $realtime + adc_period)
        fail($sformatf("round %0d: clk_adc cannot take its phase by %0.3f ns", round, restart));
      adc_restart = restart;
      port_log_on = PROBED;
      spare_counts(round_fills, unused_count);

      fork
        begin
          while ($realtime < restart - 0.01)
            @(posedge clk_adc);
          for (int beat = 0; beat < BEATS; beat++) begin
            #2;
            adc_valid = 1;
            adc_first = beat == 0;
            adc_data = data[beat];
            @(posedge clk_adc);
            if (beat == CROSSING)
              crossing_time = $realtime;
          end
          #2;
          adc_valid = 0;
          adc_first = 0;
        end
        begin
          window_access_t writes [$];
          logic [31:0] unused [$];
          for (int write = 0; write < WRITES; write++)
            writes.push_back('{1'b1, window_cells[write], window_values[write]});
          #(first_write - 2.0 * core_period + 1.0 - $realtime);
          window_accesses(writes, unused);
        end
      join
      repeat (40) @(posedge clk_core);
      port_log_on = 0;

      checks++;
      if (crossing_time >= crossing_edge || crossing_time < crossing_edge - 0.003)
        fail($sformatf("round %0d: beat %0d taken at %0.4f ns, not just before the clk_core edge at %0.4f ns",
                       round, CROSSING, crossing_time, crossing_edge));
      read_state(state);
      checks++;
      if (state != ACQUIRE)
        fail($sformatf("round %0d: state %0d after the burst, expected ACQUIRE", round, state));

      // read back
      accesses = {};
      for (int beat = 0; beat < BEATS + GUARD_BEATS; beat++)
        for (int half = 0; half < 2; half++)
          accesses.push_back('{1'b0, 12'(beat_cell(beat, half)), 32'h0});
      foreach (window_cells[write])
        accesses.push_back('{1'b0, window_cells[write], 32'h0});
      window_accesses(accesses, words);
      word_index = 0;
      for (int beat = 0; beat < BEATS + GUARD_BEATS; beat++)
        for (int half = 0; half < 2; half++) begin
          expect_word(words[word_index], beat < BEATS ? beat_word(beat, data[beat], half) : UNWRITTEN,
                      $sformatf("round %0d, beat %0d, receiver %0d", round, beat, 2 * (beat % 4) + half));
          word_index++;
        end
      foreach (window_cells[write]) begin
        expect_word(words[word_index], window_values[write],
                    $sformatf("round %0d, cell 0x%03x written by the window", round, window_cells[write]));
        word_index++;
      end

      // In the probed build each cell of the burst and of the window takes exactly one write and no other word
      // is written.
      if (PROBED) begin
        int expected_words;
        expected_words = 0;
        for (int beat = 0; beat < BEATS + GUARD_BEATS; beat++)
          for (int half = 0; half < 2; half++) begin
            logic [11:0] word;
            int count;
            word = port_word(beat_cell(beat, half));
            count = write_edges.exists(word) ? write_edges[word].size() : 0;
            checks++;
            if (count != (beat < BEATS ? 1 : 0))
              fail($sformatf("round %0d, beat %0d, receiver %0d: cell 0x%03x written %0d times", round, beat,
                             2 * (beat % 4) + half, beat_cell(beat, half), count));
            expected_words += beat < BEATS ? 1 : 0;
          end
        foreach (window_cells[write]) begin
          logic [11:0] word;
          int count;
          word = port_word(window_cells[write]);
          count = write_edges.exists(word) ? write_edges[word].size() : 0;
          checks++;
          if (count != 1)
            fail($sformatf("round %0d, cell 0x%03x written %0d times by the window", round, window_cells[write],
                           count));
          expected_words++;
        end
        checks++;
        if (write_edges.num() != expected_words)
          fail($sformatf("round %0d: %0d words written, expected %0d", round, write_edges.num(), expected_words));
        write_edges.delete();
        read_edges.delete();
        spare_counts(fills, unused_count);
        if (fills != round_fills)
          filled_rounds = {filled_rounds, $sformatf(" %0d", round)};
      end
    end

    if (PROBED) begin
      spare_counts(fills, hand_backs);
      fills -= fills_before;
      hand_backs -= hand_backs_before;
      $display("NOTE spare register filled in %0d cycles and handed back in %0d at clk_core %0.1f ns, rounds with a fill:%s",
               fills, hand_backs, core_period, filled_rounds == "" ? " none" : filled_rounds);
      checks++;
      if (fills_expected && fills == 0)
        fail("the spare register never filled");
      if (fills_expected && hand_backs == 0)
        fail("the spare register never handed back");
      if (fills != hand_backs)
        fail($sformatf("the spare register filled in %0d cycles and handed back in %0d", fills, hand_backs));
      if (!fills_expected && fills != 0)
        fail($sformatf("the spare register filled in %0d cycles with pushes more than two clk_core cycles apart",
                       fills));
    end
  endtask

  // RUN: SHIFT WITH EVERY GATE CLOSED
  // The block enters and leaves shift in ARMED after a wait with every gate closed. scan_mode is switched while
  // every clock is low, so that the root muxes make no short pulse. In the probed build both group gates of every
  // bank must pass every shift edge and the port gates none. The cube keeps its words, and a snapshot after shift
  // must give the model's detections.
  task automatic switch_scan_mode(input bit value);
    for (int tries = 0; tries < 100; tries++) begin
      @(negedge clk_scan);
      #1;
      if (clk_core === 1'b0 && clk_fab === 1'b0 && clk_adc === 1'b0 && clk_scan === 1'b0) begin
        scan_mode = value;
        return;
      end
    end
    fail("no time with every clock low to switch scan_mode");
  endtask

  task automatic run_shift_gates_closed();
    localparam int SHIFT_CYCLES = 24;
    logic [11:0] cells [8];
    logic [31:0] word;
    port_counts_t earlier;
    port_counts_t shifted;

    load_case("single");
    power_up();
    write_case_config();
    for (int bank = 0; bank < 8; bank++) begin
      cells[bank] = bank_cell(bank, 2'd3, 7'(7 * bank + 60));
      window_write(cells[bank], {16'(16'h3C00 + bank), 16'(cells[bank])});
    end
    earlier = port_counts();
    repeat (1000) @(posedge clk_core);
    expect_port_activity(earlier, 0, 0, "10 us in ARMED before shift");

    earlier = port_counts();
    switch_scan_mode(1);
    repeat (2) @(negedge clk_scan);
    #1;
    scan_en = 1;
    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
      @(negedge clk_scan);
      #1;
      scan_in = 8'($urandom);
    end
    scan_en = 0;
    repeat (2) @(negedge clk_scan);
    switch_scan_mode(0);
    repeat (20) @(posedge clk_core);
    expect_port_activity(earlier, 0, 0, "shift");
    if (PROBED) begin
      shifted = port_counts();
      checks++;
      if (shifted.shift_edges - earlier.shift_edges != 8 * SHIFT_CYCLES ||
          shifted.shift_group_edges - earlier.shift_group_edges != 16 * SHIFT_CYCLES)
        fail($sformatf("shift of %0d cycles: %0d bank clock edges judged and %0d group gate edges, expected %0d and %0d",
                       SHIFT_CYCLES, shifted.shift_edges - earlier.shift_edges,
                       shifted.shift_group_edges - earlier.shift_group_edges, 8 * SHIFT_CYCLES, 16 * SHIFT_CYCLES));
    end

    wait_state(ARMED, "after shift");
    foreach (cells[bank]) begin
      window_read(cells[bank], word);
      expect_word(word, {16'(16'h3C00 + bank), 16'(cells[bank])}, $sformatf("cell 0x%03x in bank %0d after shift",
                                                                          cells[bank], bank));
    end
    expect_case_stream();
`ifdef DARTER_SHORT_RANGE
    send_case_beats(0, 1023);
`else
    send_case_beats(0, 2047);
`endif
    wait_trailer(1, "snapshot of case single after shift");
  endtask

  // MAIN
  initial begin
`ifdef GATE_PROBES
    darter_port_probe_pkg::held_checked = 1;
`endif
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    case (test_name)
      "core_reset_beats": run_core_reset_beats();
      "held_inputs": run_held_inputs();
      "first_access_armed": run_first_access_armed();
      "core_reset_pass": run_core_reset_pass();
      "window_gate_closed": run_window_gate_closed();
      "window_meets_ingress": run_window_meets_ingress();
      "engine_write_gap": run_engine_write_gap();
      "window_write_armed": run_window_write_armed();
      "ingress_spare_fill": run_ingress_spare_fill();
      "ingress_window_adjacent": run_ingress_window_adjacent();
      "core_reset_write_pending": run_core_reset_write_pending();
      "shift_gates_closed": run_shift_gates_closed();
      default: fail($sformatf("unknown run '%s'", test_name));
    endcase
    if (checks == 0)
      fail("no check was made");
    if (errors == 0)
      $display("BENCH PASS");
    $finish;
  end

endmodule

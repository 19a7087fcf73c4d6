`timescale 1ns/1ps

module darter_extra_tb;

  // REGISTER MAP
  localparam logic [15:0] REG_CTRL = 16'h0004;
  localparam logic [15:0] REG_STATUS = 16'h0008;
  localparam logic [15:0] WINDOW_BASE = 16'h4000;

  localparam int ARMED = 1;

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

  darter_rsp dut (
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

  initial begin : adc_clock
    #3.7;
    forever begin
      clk_adc = 1'b1;
      #(ADC_PERIOD / 2.0);
      clk_adc = 1'b0;
      #(ADC_PERIOD / 2.0);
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
    logic [6:0] position;
    receiver = 3'(2 * (beat % 4) + half);
    position = 7'(beat / 4);
    return {2'b00, {receiver[0], receiver[1], receiver[2]},
            {position[0], position[1], position[2], position[3], position[4], position[5], position[6]}};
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

  // RUN: CORE RESET AMONG BEATS
  // Beats 4 and 5 are sample 1 of receivers 0 to 3, with weight W[1] = 89. Beat 5 writes cells (0, 2, 0) and
  // (0, 6, 0) in banks 5 and 1. Every receiver gets i = 2047 and q = -2048, so each word is {q = -44, i = 44}.
  // The core reset falls at a sweep of times around the write of beat 5, which must land whole or not at all.
  task automatic run_core_reset_beats();
    localparam logic [47:0] SAMPLES = {12'h800, 12'h7FF, 12'h800, 12'h7FF};
    localparam logic [31:0] WORD = {16'hFFD4, 16'h002C};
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

  // MAIN
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    case (test_name)
      "core_reset_beats": run_core_reset_beats();
      default: fail($sformatf("unknown run '%s'", test_name));
    endcase
    if (checks == 0)
      fail("no check was made");
    if (errors == 0)
      $display("BENCH PASS");
    $finish;
  end

endmodule

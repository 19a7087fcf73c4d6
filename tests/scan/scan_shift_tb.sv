`timescale 1ns/1ps

package scan_shift_pkg;
  int sram_selects = 0;
endpackage

// Counts SRAM clock edges with a port selected, which shift must never give.
module scan_sram_watch (
  input wire clk0,
  input wire csb0,
  input wire clk1,
  input wire csb1
);
  always @(posedge clk0) if (csb0 !== 1'b1) scan_shift_pkg::sram_selects++;
  always @(posedge clk1) if (csb1 !== 1'b1) scan_shift_pkg::sram_selects++;
endmodule

`ifdef DARTER_SHORT_RANGE
bind sky130_sram_1kbyte_1rw1r_32x256_8 scan_sram_watch u_scan_sram_watch (
`else
bind sky130_sram_2kbyte_1rw1r_32x512_8 scan_sram_watch u_scan_sram_watch (
`endif
  .clk0(clk0),
  .csb0(csb0),
  .clk1(clk1),
  .csb1(csb1)
);

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MARGIN = 128;
  localparam real SCAN_HALF_NS = 20.0;

  // SETTINGS
  int lengths [CHAINS];
  int longest = 0;
  int cycles;

  // PORTS
  logic        clk_core = 1'b0;
  logic        clk_fab = 1'b0;
  logic        clk_adc = 1'b0;
  logic        clk_scan = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        rst_fab_n = 1'b1;
  logic        rst_adc_n = 1'b1;
  logic        scan_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [7:0]  scan_in = 8'd0;
  wire  [7:0]  scan_out;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire  [31:0] ahb_hrdata;
  wire         irq;
  wire         det_valid;
  wire         det_last;
  wire  [31:0] det_data;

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
    .adc_valid(1'b0),
    .adc_first(1'b0),
    .adc_data(48'd0),
    .ahb_hsel(1'b0),
    .ahb_hwrite(1'b0),
    .ahb_hready(1'b1),
    .ahb_haddr(16'd0),
    .ahb_htrans(2'd0),
    .ahb_hsize(3'd2),
    .ahb_hburst(3'd0),
    .ahb_hprot(4'd0),
    .ahb_hwdata(32'd0),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .irq(irq),
    .det_valid(det_valid),
    .det_last(det_last),
    .det_data(det_data),
    .det_ready(1'b0)
  );

  // CLOCKS
  // The functional clocks keep running, so a root mux that let one through would disturb the shift.
  always #(SCAN_HALF_NS) clk_scan = ~clk_scan;
  always #5.0 clk_core = ~clk_core;
  always #10.0 clk_fab = ~clk_fab;
  initial begin
    #3.1;
    forever #12.5 clk_adc = ~clk_adc;
  end

  // PATTERNS
  // One 31-bit LFSR (x^31 + x^28 + 1) per chain, each from its own seed.
  bit pattern [CHAINS][];
  bit observed [CHAINS][];

  function automatic void make_pattern(int chain);
    logic [30:0] state = 31'h1234_5677 ^ (31'(chain + 1) * 31'h0B5A_9E37);
    pattern[chain] = new[cycles];
    for (int index = 0; index < cycles; index++) begin
      pattern[chain][index] = state[30];
      state = {state[29:0], state[30] ^ state[27]};
    end
  endfunction

  // Latency is the smallest delay at which every later output bit equals the pattern bit that many cycles
  // before, with at least MARGIN bits compared; -1 when there is none.
  function automatic int find_latency(int chain);
    int index;
    for (int delay = 1; delay <= cycles - MARGIN; delay++) begin
      index = delay;
      while (index < cycles && observed[chain][index] == pattern[chain][index - delay]) index++;
      if (index == cycles) return delay;
    end
    return -1;
  endfunction

  function automatic int count_errors(int chain, int delay);
    int errors = 0;
    for (int index = delay; index < cycles; index++) begin
      if (observed[chain][index] != pattern[chain][index - delay]) errors++;
    end
    return errors;
  endfunction

  // SHIFT
  // At every falling edge of clk_scan the outputs are taken and the next bit is put on each input, so bit k
  // leaves a chain of n flip-flops in the sample k + n.
  int failures = 0;

  initial begin
    string key;
    int latency;
    int errors;
    for (int chain = 0; chain < CHAINS; chain++) begin
      key = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(key, lengths[chain])) begin
        $display("ERROR: +length%0d is missing", chain);
        $fatal(1);
      end
      longest = lengths[chain] > longest ? lengths[chain] : longest;
    end
    // Each chain is checked on at least two margins of output, and one that is up to a margin too long is
    // still measured.
    cycles = longest + 2 * MARGIN;
    for (int chain = 0; chain < CHAINS; chain++) begin
      make_pattern(chain);
      observed[chain] = new[cycles];
    end

    for (int index = 0; index < cycles; index++) begin
      @(negedge clk_scan);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][index] = scan_out[chain];
        scan_in[chain] = pattern[chain][index];
      end
    end

    // CHECKS
    for (int chain = 0; chain < CHAINS; chain++) begin
      latency = find_latency(chain);
      errors = count_errors(chain, lengths[chain]);
      if (latency == lengths[chain] && errors == 0) begin
        $display("CHAIN %0d pass length %0d latency %0d bits %0d", chain, lengths[chain], latency,
                 cycles - latency);
      end else begin
        failures++;
        $display("CHAIN %0d FAIL length %0d latency %0d, %0d of %0d bits wrong at the expected latency",
                 chain, lengths[chain], latency, errors, cycles - lengths[chain]);
      end
    end
    if (scan_shift_pkg::sram_selects != 0) begin
      failures++;
      $display("SRAM FAIL %0d clock edges with a port selected", scan_shift_pkg::sram_selects);
    end else begin
      $display("SRAM pass every bank deselected");
    end

    if (failures != 0) begin
      $display("BENCH FAIL");
      $error("%0d scan shift checks failed", failures);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule

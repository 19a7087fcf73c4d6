`timescale 1ns/1ps

package xcheck_pkg;
  localparam int PHASES = 4;
  localparam string PHASE_NAMES [PHASES] = '{"power_up", "core_alone", "fab_alone", "adc_alone"};
endpackage

// Watches one output. From the SETTLE_EDGES-th rising edge of its port clock after its reset pin falls, the
// output must be known at every falling edge, and while the pin stays low it must hold its reset value.
module xcheck_watch #(
  parameter int WIDTH = 1,
  parameter bit HAS_RESET_VALUE = 1'b1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0,
  parameter int SETTLE_EDGES = 4
) (
  input wire             clk,
  input wire             rst_n,
  input wire [WIDTH-1:0] value,
  input wire [1:0]       phase
);
  import xcheck_pkg::*;

  int edges = 0;
  bit armed = 1'b0;
  bit in_reset = 1'b0;
  int pulses [PHASES] = '{default: 0};
  int known_samples [PHASES] = '{default: 0};
  int unknown_samples [PHASES] = '{default: 0};
  int reset_samples [PHASES] = '{default: 0};
  int wrong_samples [PHASES] = '{default: 0};
  realtime first_unknown [PHASES];
  realtime first_wrong [PHASES];

  // SETTLING
  always @(negedge rst_n) begin
    pulses[phase]++;
    edges = 0;
    in_reset = 1'b1;
    if (SETTLE_EDGES == 0) armed = 1'b1;
  end

  always @(posedge rst_n) in_reset = 1'b0;

  always @(posedge clk) begin
    if (in_reset && edges < SETTLE_EDGES) begin
      edges++;
      if (edges == SETTLE_EDGES) armed = 1'b1;
    end
  end

  // SAMPLES
  always @(negedge clk) begin
    if (armed) begin
      known_samples[phase]++;
      if ($isunknown(value)) begin
        if (unknown_samples[phase] == 0) first_unknown[phase] = $realtime;
        unknown_samples[phase]++;
      end
      if (HAS_RESET_VALUE && in_reset && edges == SETTLE_EDGES) begin
        reset_samples[phase]++;
        if (value !== RESET_VALUE) begin
          if (wrong_samples[phase] == 0) first_wrong[phase] = $realtime;
          wrong_samples[phase]++;
        end
      end
    end
  end

  // SUMMARY
  // One known check a phase, and one reset value check in each phase in which the pin fell. A check
  // without samples fails.
  function automatic int summary(string name, output int checks);
    int failures = 0;
    checks = 0;
    for (int index = 0; index < PHASES; index++) begin
      checks++;
      if (known_samples[index] > 0 && unknown_samples[index] == 0) begin
        $display("CHECK %s %s known pass %0d samples", PHASE_NAMES[index], name, known_samples[index]);
      end else begin
        failures++;
        $display("CHECK %s %s known FAIL %0d of %0d samples unknown, first at %0.1f ns", PHASE_NAMES[index],
                 name, unknown_samples[index], known_samples[index], first_unknown[index]);
      end
      if (HAS_RESET_VALUE && pulses[index] > 0) begin
        checks++;
        if (reset_samples[index] > 0 && wrong_samples[index] == 0) begin
          $display("CHECK %s %s in_reset pass %0d samples", PHASE_NAMES[index], name, reset_samples[index]);
        end else begin
          failures++;
          $display("CHECK %s %s in_reset FAIL %0d of %0d samples not %b, first at %0.1f ns",
                   PHASE_NAMES[index], name, wrong_samples[index], reset_samples[index], RESET_VALUE,
                   first_wrong[index]);
        end
      end
    end
    return failures;
  endfunction

endmodule

module xcheck_tb;

  localparam real RESET_NS = 200.0;       // minimum reset length of the specification
  localparam real IDLE_NS = 2000.0;

  // CLOCKS
  // clk_core and clk_fab rise together, clk_adc runs on its own phase.
  logic clk_core = 1'b0;
  logic clk_fab = 1'b0;
  logic clk_adc = 1'b0;
  logic clk_scan = 1'b0;

  always #5.0 clk_core = ~clk_core;
  always #20.0 clk_scan = ~clk_scan;
  initial begin
    #5.0;
    forever #10.0 clk_fab = ~clk_fab;
  end
  initial begin
    #3.1;
    forever #12.5 clk_adc = ~clk_adc;
  end

  // INPUTS
  // Every input starts unknown. The data and address buses stay unknown, because an idle bus need not
  // drive them.
  logic        rst_core_n;
  logic        rst_fab_n;
  logic        rst_adc_n;
  logic        scan_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic        adc_valid;
  logic        adc_first;
  logic [47:0] adc_data;
  logic        ahb_hsel;
  logic        ahb_hwrite;
  logic        ahb_hready;
  logic [15:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic [2:0]  ahb_hsize;
  logic [2:0]  ahb_hburst;
  logic [3:0]  ahb_hprot;
  logic [31:0] ahb_hwdata;
  logic        det_ready;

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
    .adc_valid(adc_valid),
    .adc_first(adc_first),
    .adc_data(adc_data),
    .ahb_hsel(ahb_hsel),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hready(ahb_hready),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hsize(ahb_hsize),
    .ahb_hburst(ahb_hburst),
    .ahb_hprot(ahb_hprot),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .irq(irq),
    .det_valid(det_valid),
    .det_last(det_last),
    .det_data(det_data),
    .det_ready(det_ready)
  );

  // WATCHES
  // Settling edges from Darter-RSP interface, sections Resets and Where requests meet: det_valid falls
  // within 4 clk_core edges and irq within 4 clk_fab edges of the falling pin, and the AHB response
  // registers are cleared by the pin itself.
  logic [1:0] phase = 2'd0;

  xcheck_watch #(.RESET_VALUE(1'b0)) u_det_valid (
    .clk(clk_core), .rst_n(rst_core_n), .value(det_valid), .phase(phase));
  xcheck_watch #(.RESET_VALUE(1'b0)) u_det_last (
    .clk(clk_core), .rst_n(rst_core_n), .value(det_last), .phase(phase));
  xcheck_watch #(.RESET_VALUE(1'b1), .SETTLE_EDGES(0)) u_ahb_hreadyout (
    .clk(clk_fab), .rst_n(rst_fab_n), .value(ahb_hreadyout), .phase(phase));
  xcheck_watch #(.RESET_VALUE(1'b0), .SETTLE_EDGES(0)) u_ahb_hresp (
    .clk(clk_fab), .rst_n(rst_fab_n), .value(ahb_hresp), .phase(phase));
  xcheck_watch #(.RESET_VALUE(1'b0)) u_irq (
    .clk(clk_fab), .rst_n(rst_fab_n), .value(irq), .phase(phase));
  xcheck_watch #(.WIDTH(8), .HAS_RESET_VALUE(1'b0), .SETTLE_EDGES(0)) u_scan_out (
    .clk(clk_core), .rst_n(rst_core_n), .value(scan_out), .phase(phase));

  // RESET PULSES
  // rst_fab_n rises just after a rising clk_fab edge, as AHB asks of its reset. The other two pins change
  // away from every clock edge.
  task automatic after_fab_edge();
    @(posedge clk_fab);
    #1.0;
  endtask

  task automatic pulse_core();
    #3.7;
    rst_core_n = 1'b0;
    #(RESET_NS);
    rst_core_n = 1'b1;
  endtask

  task automatic pulse_fab();
    after_fab_edge();
    rst_fab_n = 1'b0;
    #(RESET_NS);
    rst_fab_n = 1'b1;
  endtask

  task automatic pulse_adc();
    #5.3;
    rst_adc_n = 1'b0;
    #(RESET_NS);
    rst_adc_n = 1'b1;
  endtask

  int failures = 0;
  int checks = 0;
  int count;

  initial begin
    #1.0;
    rst_core_n = 1'b0;
    rst_fab_n = 1'b0;
    rst_adc_n = 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'd0;
    adc_valid = 1'b0;
    adc_first = 1'b0;
    ahb_hsel = 1'b0;
    ahb_hwrite = 1'b0;
    ahb_hready = 1'b1;
    ahb_htrans = 2'b00;
    det_ready = 1'b0;

    // POWER-UP
    // All three pins fall together and rise in turn, each after at least the minimum length.
    #(RESET_NS);
    rst_core_n = 1'b1;
    #10.3;
    rst_adc_n = 1'b1;
    after_fab_edge();
    rst_fab_n = 1'b1;
    #(IDLE_NS);

    // EACH RESET ALONE
    phase = 2'd1;
    pulse_core();
    #(IDLE_NS);
    phase = 2'd2;
    pulse_fab();
    #(IDLE_NS);
    phase = 2'd3;
    pulse_adc();
    #(IDLE_NS);

    // VERDICT
    failures += u_det_valid.summary("det_valid", count);
    checks += count;
    failures += u_det_last.summary("det_last", count);
    checks += count;
    failures += u_ahb_hreadyout.summary("ahb_hreadyout", count);
    checks += count;
    failures += u_ahb_hresp.summary("ahb_hresp", count);
    checks += count;
    failures += u_irq.summary("irq", count);
    checks += count;
    failures += u_scan_out.summary("scan_out", count);
    checks += count;
    if (failures == 0) begin
      $display("BENCH PASS %0d checks", checks);
    end else begin
      $display("BENCH FAIL %0d of %0d checks", failures, checks);
      $error("%0d of %0d checks failed", failures, checks);
    end
    $finish;
  end

endmodule

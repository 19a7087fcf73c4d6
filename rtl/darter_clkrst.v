// Clock roots, root clock gates and reset synchronizers of the block.
module darter_clkrst (
  input  wire clk_core,
  input  wire clk_fab,
  input  wire clk_adc,
  input  wire clk_scan,
  input  wire rst_core_n,
  input  wire rst_fab_n,
  input  wire rst_adc_n,
  input  wire scan_mode,
  input  wire scan_en,
  input  wire eng_clk_en,
  input  wire cube_clk_en,
  input  wire cfar_clk_en,
  input  wire ingress_clk_en,
  input  wire adc_valid,
  output wire clk_core_gen,
  output wire clk_eng,
  output wire clk_cube,
  output wire clk_cfar,
  output wire clk_ingress,
  output wire clk_adc_write,
  output wire clk_fab_gen,
  output wire clk_adc_gen,
  output wire core_rst_n,
  output wire fab_rst_n,
  output wire core_rst_in_fab_n,
  output wire fab_rst_in_core_n,
  output wire fifo_core_rst_n,
  output wire fifo_adc_block_n,
  output wire fifo_adc_clear_n
);

  wire core_rst_sync_n;
  wire fab_rst_sync_n;
  wire core_rst_notice_n;
  wire fab_rst_notice_n;
  wire fifo_rst_raw_n;
  wire fifo_core_sync_n;
  wire fifo_adc_sync_n;
  wire eng_gate_enable;
  wire cube_gate_enable;
  wire cfar_gate_enable;
  wire adc_write_gate_enable;

  reg fifo_adc_stage3_n;
  reg fifo_adc_stage4_n;

  // SCAN CLOCK MUXES
  darter_clkmux u_core_clkmux (
    .clk0(clk_core),
    .clk1(clk_scan),
    .select(scan_mode),
    .clk_out(clk_core_gen)
  );

  darter_clkmux u_fab_clkmux (
    .clk0(clk_fab),
    .clk1(clk_scan),
    .select(scan_mode),
    .clk_out(clk_fab_gen)
  );

  darter_clkmux u_adc_clkmux (
    .clk0(clk_adc),
    .clk1(clk_scan),
    .select(scan_mode),
    .clk_out(clk_adc_gen)
  );

  // DOMAIN RESETS
  darter_sync2 u_core_rst_sync (
    .clk(clk_core_gen),
    .d(rst_core_n),
    .q(core_rst_sync_n)
  );

  darter_sync2 u_fab_rst_sync (
    .clk(clk_fab_gen),
    .d(rst_fab_n),
    .q(fab_rst_sync_n)
  );

  // In shift and capture the pins drive every reset directly.
  assign core_rst_n = scan_mode ? rst_core_n : core_rst_sync_n;
  assign fab_rst_n = scan_mode ? rst_fab_n : fab_rst_sync_n;

  // RESET NOTICES ACROSS CORE AND FABRIC
  darter_sync2 u_core_rst_notice (
    .clk(clk_fab_gen),
    .d(rst_core_n),
    .q(core_rst_notice_n)
  );

  darter_sync2 u_fab_rst_notice (
    .clk(clk_core_gen),
    .d(rst_fab_n),
    .q(fab_rst_notice_n)
  );

  assign core_rst_in_fab_n = scan_mode ? rst_core_n : core_rst_notice_n;
  assign fab_rst_in_core_n = scan_mode ? rst_fab_n : fab_rst_notice_n;

  // INGRESS FIFO RESET
  assign fifo_rst_raw_n = rst_core_n & rst_adc_n;

  darter_sync2 u_fifo_core_rst_sync (
    .clk(clk_core_gen),
    .d(fifo_rst_raw_n),
    .q(fifo_core_sync_n)
  );

  darter_sync2 u_fifo_adc_rst_sync (
    .clk(clk_adc_gen),
    .d(fifo_rst_raw_n),
    .q(fifo_adc_sync_n)
  );

  // The ADC side clears its pointers two cycles after it stops pushing, so the
  // core side has blocked its pops before the write pointer returns to zero.
  always @(posedge clk_adc_gen) begin
    fifo_adc_stage3_n <= fifo_adc_sync_n;
    fifo_adc_stage4_n <= fifo_adc_stage3_n;
  end

  assign fifo_core_rst_n = scan_mode ? fifo_rst_raw_n : fifo_core_sync_n;
  assign fifo_adc_block_n = scan_mode ? fifo_rst_raw_n : fifo_adc_sync_n;
  assign fifo_adc_clear_n = scan_mode ? fifo_rst_raw_n : fifo_adc_stage4_n;

  // ROOT CLOCK GATES
  // Every gate is open while the core is in reset, so the synchronous reset
  // reaches the gated branches.
  assign eng_gate_enable = eng_clk_en | ~core_rst_n;
  assign cube_gate_enable = cube_clk_en | ~core_rst_n;
  assign cfar_gate_enable = cfar_clk_en | ~core_rst_n;

  darter_clkgate u_eng_clkgate (
    .clk(clk_core_gen),
    .enable(eng_gate_enable),
    .test_enable(scan_en),
    .gated_clk(clk_eng)
  );

  darter_clkgate u_cube_clkgate (
    .clk(clk_core_gen),
    .enable(cube_gate_enable),
    .test_enable(scan_en),
    .gated_clk(clk_cube)
  );

  darter_clkgate u_cfar_clkgate (
    .clk(clk_core_gen),
    .enable(cfar_gate_enable),
    .test_enable(scan_en),
    .gated_clk(clk_cfar)
  );

  // The ingress enable already holds the gate open while its pipeline is in reset.
  darter_clkgate u_ingress_clkgate (
    .clk(clk_core_gen),
    .enable(ingress_clk_en),
    .test_enable(scan_en),
    .gated_clk(clk_ingress)
  );

  // ADC WRITE GATE
  // Open for every beat offered and while the ADC side is held clear, so the
  // clear reaches the write pointer and the overflow flag.
  assign adc_write_gate_enable = adc_valid | ~fifo_adc_clear_n;

  darter_clkgate u_adc_write_clkgate (
    .clk(clk_adc_gen),
    .enable(adc_write_gate_enable),
    .test_enable(scan_en),
    .gated_clk(clk_adc_write)
  );

endmodule

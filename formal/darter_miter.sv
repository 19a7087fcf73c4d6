// Two copies of the slice, the plain RTL and one changed module, on shared inputs.
module darter_miter #(
`ifdef DARTER_SHORT_RANGE
  parameter RANGE_LOG2 = 6,
`else
  parameter RANGE_LOG2 = 7,
`endif
  parameter MUTANT = 0,
  parameter KEEP_INGRESS = 1,
  parameter KEEP_XBAR = 1
) (
  input  wire         clk_adc,
  input  wire         clk_scan,
  input  wire         rst_core_n,
  input  wire         rst_fab_n,
  input  wire         rst_adc_n,
  input  wire         scan_mode,
  input  wire         scan_en,
  input  wire         adc_valid,
  input  wire         adc_first,
  input  wire [47:0]  adc_data,
  input  wire         ahb_hsel,
  input  wire         ahb_hwrite,
  input  wire         ahb_hready,
  input  wire [15:0]  ahb_haddr,
  input  wire [1:0]   ahb_htrans,
  input  wire [2:0]   ahb_hsize,
  input  wire [31:0]  ahb_hwdata,
  input  wire [255:0] bank_dout1,
  input  wire [1:0]   wr_valid,
  input  wire [63:0]  wr_p,
  input  wire [63:0]  wr_q,
  input  wire         cf_rd_valid,
  input  wire [1:0]   cf_rd_t,
  input  wire         cf_rd_agrp,
  input  wire [RANGE_LOG2-1:0] cf_rd_r,
  input  wire         cfar_done,
  input  wire [31:0]  cfar_trailer,
  input  wire [5:0]   free_ingress_events,
  input  wire         free_ingress_busy,
  input  wire         free_ingress_clk_en,
  input  wire         free_ing_wr_valid,
  input  wire [4*RANGE_LOG2+84:0] free_ing_wr,
  input  wire         free_stage_done,
  input  wire [1:0]   free_stage_shift,
  input  wire [1:0]   free_rd_valid,
  input  wire [139:0] free_rd,
  input  wire [128:0] free_cf_rd,
  input  wire         free_win_done,
  input  wire [31:0]  free_win_rdata,
  input  wire         free_ing_wr_ready,
  input  wire [16*RANGE_LOG2+303:0] free_bank
);

  // CLOCKS
  // clk_core toggles at every step of the solver and clk_fab at every second, with rising edges aligned.
  // clk_adc is a free input, so it may have any waveform.
  reg [1:0] phase = 2'd0;

  always @($global_clock) begin
    phase <= phase + 2'd1;
  end

  wire clk_core = phase[0];
  wire clk_fab = phase == 2'd1 || phase == 2'd2;

  // FUNCTIONAL MODE
  // Every clock is low at the first step, so that neither copy sees a rising edge there.
  reg first_step = 1'b1;

  always @($global_clock) begin
    first_step <= 1'b0;
  end

  always @* begin
    assume (!scan_mode);
    assume (!scan_en);
    if (first_step) begin
      assume (!clk_adc);
      assume (!clk_scan);
    end
  end

  wire [16*RANGE_LOG2+644:0] observed_plain;
  wire [16*RANGE_LOG2+644:0] observed_changed;
  wire [6*RANGE_LOG2+142:0]  observed_cut_plain;
  wire [6*RANGE_LOG2+142:0]  observed_cut_changed;

  darter_slice #(
    .RANGE_LOG2(RANGE_LOG2),
    .MUTANT(0),
    .KEEP_INGRESS(KEEP_INGRESS),
    .KEEP_XBAR(KEEP_XBAR)
  ) u_plain (
    .clk_core(clk_core), .clk_fab(clk_fab), .clk_adc(clk_adc), .clk_scan(clk_scan),
    .rst_core_n(rst_core_n), .rst_fab_n(rst_fab_n), .rst_adc_n(rst_adc_n),
    .scan_mode(scan_mode), .scan_en(scan_en),
    .adc_valid(adc_valid), .adc_first(adc_first), .adc_data(adc_data),
    .ahb_hsel(ahb_hsel), .ahb_hwrite(ahb_hwrite), .ahb_hready(ahb_hready), .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans), .ahb_hsize(ahb_hsize), .ahb_hwdata(ahb_hwdata),
    .bank_dout1(bank_dout1), .wr_valid(wr_valid), .wr_p(wr_p), .wr_q(wr_q),
    .cf_rd_valid(cf_rd_valid), .cf_rd_t(cf_rd_t), .cf_rd_agrp(cf_rd_agrp), .cf_rd_r(cf_rd_r),
    .cfar_done(cfar_done), .cfar_trailer(cfar_trailer),
    .free_ingress_events(free_ingress_events), .free_ingress_busy(free_ingress_busy),
    .free_ingress_clk_en(free_ingress_clk_en), .free_ing_wr_valid(free_ing_wr_valid), .free_ing_wr(free_ing_wr),
    .free_stage_done(free_stage_done), .free_stage_shift(free_stage_shift), .free_rd_valid(free_rd_valid),
    .free_rd(free_rd), .free_cf_rd(free_cf_rd), .free_win_done(free_win_done), .free_win_rdata(free_win_rdata),
    .free_ing_wr_ready(free_ing_wr_ready), .free_bank(free_bank),
    .observed(observed_plain),
    .observed_cut(observed_cut_plain)
  );

  darter_slice #(
    .RANGE_LOG2(RANGE_LOG2),
    .MUTANT(MUTANT),
    .KEEP_INGRESS(KEEP_INGRESS),
    .KEEP_XBAR(KEEP_XBAR)
  ) u_changed (
    .clk_core(clk_core), .clk_fab(clk_fab), .clk_adc(clk_adc), .clk_scan(clk_scan),
    .rst_core_n(rst_core_n), .rst_fab_n(rst_fab_n), .rst_adc_n(rst_adc_n),
    .scan_mode(scan_mode), .scan_en(scan_en),
    .adc_valid(adc_valid), .adc_first(adc_first), .adc_data(adc_data),
    .ahb_hsel(ahb_hsel), .ahb_hwrite(ahb_hwrite), .ahb_hready(ahb_hready), .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans), .ahb_hsize(ahb_hsize), .ahb_hwdata(ahb_hwdata),
    .bank_dout1(bank_dout1), .wr_valid(wr_valid), .wr_p(wr_p), .wr_q(wr_q),
    .cf_rd_valid(cf_rd_valid), .cf_rd_t(cf_rd_t), .cf_rd_agrp(cf_rd_agrp), .cf_rd_r(cf_rd_r),
    .cfar_done(cfar_done), .cfar_trailer(cfar_trailer),
    .free_ingress_events(free_ingress_events), .free_ingress_busy(free_ingress_busy),
    .free_ingress_clk_en(free_ingress_clk_en), .free_ing_wr_valid(free_ing_wr_valid), .free_ing_wr(free_ing_wr),
    .free_stage_done(free_stage_done), .free_stage_shift(free_stage_shift), .free_rd_valid(free_rd_valid),
    .free_rd(free_rd), .free_cf_rd(free_cf_rd), .free_win_done(free_win_done), .free_win_rdata(free_win_rdata),
    .free_ing_wr_ready(free_ing_wr_ready), .free_bank(free_bank),
    .observed(observed_changed),
    .observed_cut(observed_cut_changed)
  );

  // EQUAL OUTPUTS AT EVERY STEP
  always @* begin
    assert (observed_plain == observed_changed);
    assert (observed_cut_plain == observed_cut_changed);
  end

endmodule

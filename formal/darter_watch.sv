// Invariants of the plain RTL that the mutants of the beat count and the stage-done delay line rest on.
module darter_watch #(
`ifdef DARTER_SHORT_RANGE
  parameter RANGE_LOG2 = 6,
`else
  parameter RANGE_LOG2 = 7,
`endif
  parameter KEEP_INGRESS = 1,
  parameter KEEP_XBAR = 1,
  parameter ACQUIRE_COUNT = 0   // 1: the count in ACQUIRE in place of the count outside it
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

  localparam [2:0] ACQUIRE = 3'd2;
  localparam CORE_RST_N = 16 * RANGE_LOG2 + 606;  // bit of core_rst_n in the observed word
  localparam CLK_CUBE = CORE_RST_N + 2;

  // CLOCKS
  reg [1:0] phase = 2'd0;
  reg       first_step = 1'b1;

  always @($global_clock) begin
    phase <= phase + 2'd1;
    first_step <= 1'b0;
  end

  wire clk_core = phase[0];
  wire clk_fab = phase == 2'd1 || phase == 2'd2;

  // FUNCTIONAL MODE
  always @* begin
    assume (!scan_mode);
    assume (!scan_en);
    if (first_step) begin
      assume (!clk_adc);
      assume (!clk_scan);
    end
  end

  wire [16*RANGE_LOG2+644:0] observed;
  wire [6*RANGE_LOG2+142:0]  observed_cut;
  wire [2:0]   state;
  wire [RANGE_LOG2+3:0] beat_count;
  wire         stage_running;

  darter_slice #(
    .RANGE_LOG2(RANGE_LOG2),
    .MUTANT(0),
    .KEEP_INGRESS(KEEP_INGRESS),
    .KEEP_XBAR(KEEP_XBAR),
    .PROBE(1)
  ) u_slice (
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
    .observed(observed),
    .observed_cut(observed_cut),
    .probe_state(state),
    .probe_beat_count(beat_count),
    .probe_stage_running(stage_running)
  );

  // CUBE EDGES SINCE THE LAST ONE IN RESET
  // The crossbar takes core_rst_n at these edges, so after the second one out of reset every register of its
  // stage-done delay line holds a value written out of reset.
  wire clk_cube = observed[CLK_CUBE];
  wire core_rst_n = observed[CORE_RST_N];
  reg [1:0] cube_edges = 2'd0;

  always @(posedge clk_cube) begin
    if (!core_rst_n) begin
      cube_edges <= 2'd0;
    end else if (cube_edges != 2'd2) begin
      cube_edges <= cube_edges + 2'd1;
    end
  end

  // INVARIANTS
  // A beat count other than zero is only ever seen in ACQUIRE, so the count's clear outside ACQUIRE never acts.
  // A stage runs only after two cube edges out of reset, so it never reads the first stage_done after a reset.
  // In ACQUIRE the count is never zero either, since the beat that enters ACQUIRE counts itself, so the
  // count's test in acquiring never acts.
  always @* begin
    if (KEEP_INGRESS && !ACQUIRE_COUNT) begin
      assert (beat_count == 0 || state == ACQUIRE);
    end
    if (KEEP_INGRESS && ACQUIRE_COUNT) begin
      assert (beat_count != 0 || state != ACQUIRE);
    end
    if (KEEP_XBAR) begin
      assert (!stage_running || cube_edges == 2'd2);
    end
  end

  // REACHED STATES
  // The invariants are only worth something if the model reaches a running stage and a counting acquisition.
  always @* begin
    if (KEEP_INGRESS) begin
      cover (state == ACQUIRE && beat_count == 2);
    end
    if (KEEP_XBAR) begin
      cover (stage_running);
    end
  end

endmodule

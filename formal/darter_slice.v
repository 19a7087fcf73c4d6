// Clock roots, ingress, crossbar and sequencer of the top, with the cube, engine and CFAR cut out.
module darter_slice #(
  parameter RANGE_LOG2 = 7,
  parameter MUTANT = 0,
  parameter KEEP_INGRESS = 1,
  parameter KEEP_XBAR = 1,
  parameter PROBE = 0
) (
  input  wire         clk_core,
  input  wire         clk_fab,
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

  // OUTPUTS OF THE CUT UNITS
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

  // OUTPUTS OF INGRESS, WHEN IT IS CUT OUT
  input  wire [5:0]   free_ingress_events,
  input  wire         free_ingress_busy,
  input  wire         free_ingress_clk_en,
  input  wire         free_ing_wr_valid,
  input  wire [4*RANGE_LOG2+84:0] free_ing_wr,

  // OUTPUTS OF THE CROSSBAR, WHEN IT IS CUT OUT
  input  wire         free_stage_done,
  input  wire [1:0]   free_stage_shift,
  input  wire [1:0]   free_rd_valid,
  input  wire [139:0] free_rd,
  input  wire [128:0] free_cf_rd,
  input  wire         free_win_done,
  input  wire [31:0]  free_win_rdata,
  input  wire         free_ing_wr_ready,
  input  wire [16*RANGE_LOG2+303:0] free_bank,

  // EVERYTHING THAT LEAVES THE SLICE
  output wire [16*RANGE_LOG2+644:0] observed,
  output wire [6*RANGE_LOG2+142:0] observed_cut,    // inputs of a cut unit, zero for a kept one

  // INTERNAL STATE FOR THE INVARIANTS, WITH PROBE SET
  output wire [2:0]    probe_state,
  output wire [RANGE_LOG2+3:0] probe_beat_count,
  output wire          probe_stage_running
);

  assign probe_state = state;

  wire clk_core_gen;
  wire clk_eng;
  wire clk_cube;
  wire clk_cfar;
  wire clk_ingress;
  wire clk_adc_write;
  wire clk_fab_gen;
  wire clk_adc_gen;
  wire core_rst_n;
  wire fab_rst_n;
  wire core_rst_in_fab_n;
  wire fab_rst_in_core_n;
  wire fifo_core_rst_n;
  wire fifo_adc_block_n;
  wire fifo_adc_clear_n;
  wire eng_clk_en;
  wire cube_clk_en;
  wire cfar_clk_en;
  wire ingress_clk_en;

  wire [2:0]  state;
  wire        ev_first_armed;
  wire        ev_restart;
  wire        ev_last_beat;
  wire        ev_overrun;
  wire        ev_overflow;
  wire        ev_fifo_reset;
  wire        ing_busy;
  wire        ing_wr_valid;
  wire [RANGE_LOG2+4:0] ing_wr_cell0;
  wire [RANGE_LOG2+4:0] ing_wr_cell1;
  wire        ing_wr_ready;
  wire        ing_next_valid;
  wire [RANGE_LOG2+4:0] ing_next_cell0;
  wire [31:0] ing_next_data0;
  wire [RANGE_LOG2+4:0] ing_next_cell1;
  wire [31:0] ing_next_data1;

  wire        stage_start;
  wire [3:0]  stage_num;
  wire        stage_done;
  wire        max_clear;
  wire [1:0]  stage_shift;
  wire [1:0]  rd_valid;
  wire [63:0] rd_a;
  wire [63:0] rd_b;
  wire [11:0] rd_tw;

  wire         cfar_start;
  wire [1:0]   cfar_train_log2;
  wire [1:0]   cfar_guard;
  wire [7:0]   cfar_alpha;
  wire [10:0]  cfar_cap;
  wire [127:0] cf_rd_data;
  wire         cf_rd_data_valid;

  wire        win_req;
  wire        win_write;
  wire [RANGE_LOG2+4:0] win_cell;
  wire [31:0] win_wdata;
  wire        win_next_write;
  wire [RANGE_LOG2+4:0] win_next_cell;
  wire        win_done;
  wire [31:0] win_rdata;

  wire [7:0]   bank_csb0;
  wire [8*RANGE_LOG2+15:0] bank_addr0;
  wire [255:0] bank_din0;
  wire [7:0]   bank_csb1;
  wire [8*RANGE_LOG2+15:0] bank_addr1;

  wire        ahb_hreadyout;
  wire        ahb_hresp;
  wire [31:0] ahb_hrdata;
  wire        irq;

  assign observed = {
    ahb_hreadyout, ahb_hresp, ahb_hrdata, irq,
    clk_eng, clk_cube, clk_cfar, core_rst_n,
    stage_start, stage_num, stage_shift, rd_valid, rd_a, rd_b, rd_tw,
    cfar_start, cfar_train_log2, cfar_guard, cfar_alpha, cfar_cap, cf_rd_data, cf_rd_data_valid,
    bank_csb0, bank_addr0, bank_din0, bank_csb1, bank_addr1
  };

  wire [6*RANGE_LOG2+131:0] xbar_inputs = {
    ing_wr_valid, ing_wr_cell0, ing_wr_cell1,
    ing_next_valid, ing_next_cell0, ing_next_data0, ing_next_cell1, ing_next_data1,
    max_clear, win_req, win_write, win_cell, win_wdata, win_next_write, win_next_cell
  };
  wire [10:0] ingress_inputs = {
    state, clk_ingress, clk_adc_write, fifo_adc_block_n, fifo_adc_clear_n, fifo_core_rst_n, ing_wr_ready,
    clk_core_gen, clk_adc_gen
  };

  assign observed_cut = {KEEP_XBAR ? {(6*RANGE_LOG2+132){1'b0}} : xbar_inputs, KEEP_INGRESS ? 11'd0 : ingress_inputs};

  // CLOCKS AND RESETS
  darter_clkrst u_clkrst (
    .clk_core(clk_core),
    .clk_fab(clk_fab),
    .clk_adc(clk_adc),
    .clk_scan(clk_scan),
    .rst_core_n(rst_core_n),
    .rst_fab_n(rst_fab_n),
    .rst_adc_n(rst_adc_n),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .eng_clk_en(eng_clk_en),
    .cube_clk_en(cube_clk_en),
    .cfar_clk_en(cfar_clk_en),
    .ingress_clk_en(ingress_clk_en),
    .adc_valid(adc_valid),
    .clk_core_gen(clk_core_gen),
    .clk_eng(clk_eng),
    .clk_cube(clk_cube),
    .clk_cfar(clk_cfar),
    .clk_ingress(clk_ingress),
    .clk_adc_write(clk_adc_write),
    .clk_fab_gen(clk_fab_gen),
    .clk_adc_gen(clk_adc_gen),
    .core_rst_n(core_rst_n),
    .fab_rst_n(fab_rst_n),
    .core_rst_in_fab_n(core_rst_in_fab_n),
    .fab_rst_in_core_n(fab_rst_in_core_n),
    .fifo_core_rst_n(fifo_core_rst_n),
    .fifo_adc_block_n(fifo_adc_block_n),
    .fifo_adc_clear_n(fifo_adc_clear_n)
  );

  // ADC INGRESS
  generate
    if (!KEEP_INGRESS) begin : gen_ingress_cut
      assign {ev_first_armed, ev_restart, ev_last_beat, ev_overrun, ev_overflow, ev_fifo_reset} =
             free_ingress_events;
      assign ing_busy = free_ingress_busy;
      assign ingress_clk_en = free_ingress_clk_en;
      assign ing_wr_valid = free_ing_wr_valid;
      assign {ing_wr_cell0, ing_wr_cell1, ing_next_valid, ing_next_cell0, ing_next_data0, ing_next_cell1,
              ing_next_data1} = free_ing_wr;
    end else if (MUTANT == 93) begin : gen_ingress_m93
      darter_ingress_m93 #(.RANGE_LOG2(RANGE_LOG2)) u_ingress (
        .clk_adc(clk_adc_gen), .clk_adc_write(clk_adc_write), .fifo_adc_block_n(fifo_adc_block_n),
        .fifo_adc_clear_n(fifo_adc_clear_n), .adc_valid(adc_valid), .adc_first(adc_first), .adc_data(adc_data),
        .clk_core(clk_core_gen), .clk_ingress(clk_ingress), .ingress_clk_en(ingress_clk_en), .rst_n(core_rst_n),
        .fifo_core_rst_n(fifo_core_rst_n), .state(state), .ev_first_armed(ev_first_armed), .ev_restart(ev_restart),
        .ev_last_beat(ev_last_beat), .ev_overrun(ev_overrun), .ev_overflow(ev_overflow),
        .ev_fifo_reset(ev_fifo_reset), .ing_busy(ing_busy), .ing_wr_valid(ing_wr_valid),
        .ing_wr_cell0(ing_wr_cell0), .ing_wr_cell1(ing_wr_cell1), .ing_wr_ready(ing_wr_ready),
        .ing_next_valid(ing_next_valid), .ing_next_cell0(ing_next_cell0), .ing_next_data0(ing_next_data0),
        .ing_next_cell1(ing_next_cell1), .ing_next_data1(ing_next_data1)
      );
    end else if (MUTANT == 1093) begin : gen_ingress_v93
      darter_ingress_v93 #(.RANGE_LOG2(RANGE_LOG2)) u_ingress (
        .clk_adc(clk_adc_gen), .clk_adc_write(clk_adc_write), .fifo_adc_block_n(fifo_adc_block_n),
        .fifo_adc_clear_n(fifo_adc_clear_n), .adc_valid(adc_valid), .adc_first(adc_first), .adc_data(adc_data),
        .clk_core(clk_core_gen), .clk_ingress(clk_ingress), .ingress_clk_en(ingress_clk_en), .rst_n(core_rst_n),
        .fifo_core_rst_n(fifo_core_rst_n), .state(state), .ev_first_armed(ev_first_armed), .ev_restart(ev_restart),
        .ev_last_beat(ev_last_beat), .ev_overrun(ev_overrun), .ev_overflow(ev_overflow),
        .ev_fifo_reset(ev_fifo_reset), .ing_busy(ing_busy), .ing_wr_valid(ing_wr_valid),
        .ing_wr_cell0(ing_wr_cell0), .ing_wr_cell1(ing_wr_cell1), .ing_wr_ready(ing_wr_ready),
        .ing_next_valid(ing_next_valid), .ing_next_cell0(ing_next_cell0), .ing_next_data0(ing_next_data0),
        .ing_next_cell1(ing_next_cell1), .ing_next_data1(ing_next_data1)
      );
    end else if (PROBE) begin : gen_ingress_probe
      darter_ingress_probe #(.RANGE_LOG2(RANGE_LOG2)) u_ingress (
        .clk_adc(clk_adc_gen), .clk_adc_write(clk_adc_write), .fifo_adc_block_n(fifo_adc_block_n),
        .fifo_adc_clear_n(fifo_adc_clear_n), .adc_valid(adc_valid), .adc_first(adc_first), .adc_data(adc_data),
        .clk_core(clk_core_gen), .clk_ingress(clk_ingress), .ingress_clk_en(ingress_clk_en), .rst_n(core_rst_n),
        .fifo_core_rst_n(fifo_core_rst_n), .state(state), .ev_first_armed(ev_first_armed), .ev_restart(ev_restart),
        .ev_last_beat(ev_last_beat), .ev_overrun(ev_overrun), .ev_overflow(ev_overflow),
        .ev_fifo_reset(ev_fifo_reset), .ing_busy(ing_busy), .ing_wr_valid(ing_wr_valid),
        .ing_wr_cell0(ing_wr_cell0), .ing_wr_cell1(ing_wr_cell1), .ing_wr_ready(ing_wr_ready),
        .ing_next_valid(ing_next_valid), .ing_next_cell0(ing_next_cell0), .ing_next_data0(ing_next_data0),
        .ing_next_cell1(ing_next_cell1), .ing_next_data1(ing_next_data1), .probe_beat_count(probe_beat_count)
      );
    end else begin : gen_ingress
      darter_ingress #(.RANGE_LOG2(RANGE_LOG2)) u_ingress (
        .clk_adc(clk_adc_gen), .clk_adc_write(clk_adc_write), .fifo_adc_block_n(fifo_adc_block_n),
        .fifo_adc_clear_n(fifo_adc_clear_n), .adc_valid(adc_valid), .adc_first(adc_first), .adc_data(adc_data),
        .clk_core(clk_core_gen), .clk_ingress(clk_ingress), .ingress_clk_en(ingress_clk_en), .rst_n(core_rst_n),
        .fifo_core_rst_n(fifo_core_rst_n), .state(state), .ev_first_armed(ev_first_armed), .ev_restart(ev_restart),
        .ev_last_beat(ev_last_beat), .ev_overrun(ev_overrun), .ev_overflow(ev_overflow),
        .ev_fifo_reset(ev_fifo_reset), .ing_busy(ing_busy), .ing_wr_valid(ing_wr_valid),
        .ing_wr_cell0(ing_wr_cell0), .ing_wr_cell1(ing_wr_cell1), .ing_wr_ready(ing_wr_ready),
        .ing_next_valid(ing_next_valid), .ing_next_cell0(ing_next_cell0), .ing_next_data0(ing_next_data0),
        .ing_next_cell1(ing_next_cell1), .ing_next_data1(ing_next_data1)
      );
    end
  endgenerate

  generate
    if (!PROBE || !KEEP_INGRESS) begin : gen_no_beat_probe
      assign probe_beat_count = {(RANGE_LOG2+4){1'b0}};
    end
  endgenerate

  // BANK CROSSBAR
  generate
    if (!KEEP_XBAR) begin : gen_xbar_cut
      assign stage_done = free_stage_done;
      assign stage_shift = free_stage_shift;
      assign rd_valid = free_rd_valid;
      assign {rd_a, rd_b, rd_tw} = free_rd;
      assign {cf_rd_data, cf_rd_data_valid} = free_cf_rd;
      assign win_done = free_win_done;
      assign win_rdata = free_win_rdata;
      assign ing_wr_ready = free_ing_wr_ready;
      assign {bank_csb0, bank_addr0, bank_din0, bank_csb1, bank_addr1} = free_bank;
    end else if (MUTANT == 91) begin : gen_xbar_m91
      darter_xbar_m91 #(.NUM_BFLY(2), .RANGE_LOG2(RANGE_LOG2)) u_xbar (
        .clk(clk_cube), .rst_n(core_rst_n), .scan_en(scan_en),
        .stage_start(stage_start), .stage_num(stage_num),
        .stage_done(stage_done), .max_clear(max_clear), .stage_shift(stage_shift), .rd_valid(rd_valid),
        .rd_a(rd_a), .rd_b(rd_b), .rd_tw(rd_tw), .wr_valid(wr_valid), .wr_p(wr_p), .wr_q(wr_q),
        .cf_rd_valid(cf_rd_valid), .cf_rd_t(cf_rd_t), .cf_rd_agrp(cf_rd_agrp), .cf_rd_r(cf_rd_r),
        .cf_rd_data(cf_rd_data), .cf_rd_data_valid(cf_rd_data_valid), .win_req(win_req), .win_write(win_write),
        .win_cell(win_cell), .win_wdata(win_wdata), .win_next_write(win_next_write),
        .win_next_cell(win_next_cell), .win_done(win_done), .win_rdata(win_rdata),
        .ing_wr_valid(ing_wr_valid), .ing_wr_cell0(ing_wr_cell0), .ing_wr_cell1(ing_wr_cell1),
        .ing_wr_ready(ing_wr_ready), .ing_next_valid(ing_next_valid), .ing_next_cell0(ing_next_cell0),
        .ing_next_data0(ing_next_data0), .ing_next_cell1(ing_next_cell1), .ing_next_data1(ing_next_data1),
        .bank_csb0(bank_csb0), .bank_addr0(bank_addr0), .bank_din0(bank_din0), .bank_csb1(bank_csb1),
        .bank_addr1(bank_addr1), .bank_dout1(bank_dout1)
      );
    end else if (MUTANT == 1091) begin : gen_xbar_v91
      darter_xbar_v91 #(.NUM_BFLY(2), .RANGE_LOG2(RANGE_LOG2)) u_xbar (
        .clk(clk_cube), .rst_n(core_rst_n), .scan_en(scan_en),
        .stage_start(stage_start), .stage_num(stage_num),
        .stage_done(stage_done), .max_clear(max_clear), .stage_shift(stage_shift), .rd_valid(rd_valid),
        .rd_a(rd_a), .rd_b(rd_b), .rd_tw(rd_tw), .wr_valid(wr_valid), .wr_p(wr_p), .wr_q(wr_q),
        .cf_rd_valid(cf_rd_valid), .cf_rd_t(cf_rd_t), .cf_rd_agrp(cf_rd_agrp), .cf_rd_r(cf_rd_r),
        .cf_rd_data(cf_rd_data), .cf_rd_data_valid(cf_rd_data_valid), .win_req(win_req), .win_write(win_write),
        .win_cell(win_cell), .win_wdata(win_wdata), .win_next_write(win_next_write),
        .win_next_cell(win_next_cell), .win_done(win_done), .win_rdata(win_rdata),
        .ing_wr_valid(ing_wr_valid), .ing_wr_cell0(ing_wr_cell0), .ing_wr_cell1(ing_wr_cell1),
        .ing_wr_ready(ing_wr_ready), .ing_next_valid(ing_next_valid), .ing_next_cell0(ing_next_cell0),
        .ing_next_data0(ing_next_data0), .ing_next_cell1(ing_next_cell1), .ing_next_data1(ing_next_data1),
        .bank_csb0(bank_csb0), .bank_addr0(bank_addr0), .bank_din0(bank_din0), .bank_csb1(bank_csb1),
        .bank_addr1(bank_addr1), .bank_dout1(bank_dout1)
      );
    end else if (MUTANT == 25) begin : gen_xbar_m25
      darter_xbar_m25 #(.NUM_BFLY(2), .RANGE_LOG2(RANGE_LOG2)) u_xbar (
        .clk(clk_cube), .rst_n(core_rst_n), .scan_en(scan_en),
        .stage_start(stage_start), .stage_num(stage_num),
        .stage_done(stage_done), .max_clear(max_clear), .stage_shift(stage_shift), .rd_valid(rd_valid),
        .rd_a(rd_a), .rd_b(rd_b), .rd_tw(rd_tw), .wr_valid(wr_valid), .wr_p(wr_p), .wr_q(wr_q),
        .cf_rd_valid(cf_rd_valid), .cf_rd_t(cf_rd_t), .cf_rd_agrp(cf_rd_agrp), .cf_rd_r(cf_rd_r),
        .cf_rd_data(cf_rd_data), .cf_rd_data_valid(cf_rd_data_valid), .win_req(win_req), .win_write(win_write),
        .win_cell(win_cell), .win_wdata(win_wdata), .win_next_write(win_next_write),
        .win_next_cell(win_next_cell), .win_done(win_done), .win_rdata(win_rdata),
        .ing_wr_valid(ing_wr_valid), .ing_wr_cell0(ing_wr_cell0), .ing_wr_cell1(ing_wr_cell1),
        .ing_wr_ready(ing_wr_ready), .ing_next_valid(ing_next_valid), .ing_next_cell0(ing_next_cell0),
        .ing_next_data0(ing_next_data0), .ing_next_cell1(ing_next_cell1), .ing_next_data1(ing_next_data1),
        .bank_csb0(bank_csb0), .bank_addr0(bank_addr0), .bank_din0(bank_din0), .bank_csb1(bank_csb1),
        .bank_addr1(bank_addr1), .bank_dout1(bank_dout1)
      );
    end else begin : gen_xbar
      darter_xbar #(.NUM_BFLY(2), .RANGE_LOG2(RANGE_LOG2)) u_xbar (
        .clk(clk_cube), .rst_n(core_rst_n), .scan_en(scan_en),
        .stage_start(stage_start), .stage_num(stage_num),
        .stage_done(stage_done), .max_clear(max_clear), .stage_shift(stage_shift), .rd_valid(rd_valid),
        .rd_a(rd_a), .rd_b(rd_b), .rd_tw(rd_tw), .wr_valid(wr_valid), .wr_p(wr_p), .wr_q(wr_q),
        .cf_rd_valid(cf_rd_valid), .cf_rd_t(cf_rd_t), .cf_rd_agrp(cf_rd_agrp), .cf_rd_r(cf_rd_r),
        .cf_rd_data(cf_rd_data), .cf_rd_data_valid(cf_rd_data_valid), .win_req(win_req), .win_write(win_write),
        .win_cell(win_cell), .win_wdata(win_wdata), .win_next_write(win_next_write),
        .win_next_cell(win_next_cell), .win_done(win_done), .win_rdata(win_rdata),
        .ing_wr_valid(ing_wr_valid), .ing_wr_cell0(ing_wr_cell0), .ing_wr_cell1(ing_wr_cell1),
        .ing_wr_ready(ing_wr_ready), .ing_next_valid(ing_next_valid), .ing_next_cell0(ing_next_cell0),
        .ing_next_data0(ing_next_data0), .ing_next_cell1(ing_next_cell1), .ing_next_data1(ing_next_data1),
        .bank_csb0(bank_csb0), .bank_addr0(bank_addr0), .bank_din0(bank_din0), .bank_csb1(bank_csb1),
        .bank_addr1(bank_addr1), .bank_dout1(bank_dout1)
      );
    end
  endgenerate

  // SEQUENCER AND AHB-LITE SLAVE
  generate
    if (PROBE) begin : gen_seq_probe
      darter_seq_probe #(.RANGE_LOG2(RANGE_LOG2)) u_seq (
        .clk_core(clk_core_gen),
        .clk_fab(clk_fab_gen),
        .core_rst_n(core_rst_n),
        .fab_rst_n(fab_rst_n),
        .core_rst_in_fab_n(core_rst_in_fab_n),
        .fab_rst_in_core_n(fab_rst_in_core_n),
        .ahb_hsel(ahb_hsel),
        .ahb_hwrite(ahb_hwrite),
        .ahb_hready(ahb_hready),
        .ahb_haddr(ahb_haddr),
        .ahb_htrans(ahb_htrans),
        .ahb_hsize(ahb_hsize),
        .ahb_hwdata(ahb_hwdata),
        .ahb_hreadyout(ahb_hreadyout),
        .ahb_hresp(ahb_hresp),
        .ahb_hrdata(ahb_hrdata),
        .irq(irq),
        .ev_first_armed(ev_first_armed),
        .ev_restart(ev_restart),
        .ev_last_beat(ev_last_beat),
        .ev_overrun(ev_overrun),
        .ev_overflow(ev_overflow),
        .ev_fifo_reset(ev_fifo_reset),
        .ing_busy(ing_busy),
        .state(state),
        .stage_start(stage_start),
        .stage_num(stage_num),
        .stage_done(stage_done),
        .max_clear(max_clear),
        .cfar_start(cfar_start),
        .cfar_done(cfar_done),
        .cfar_trailer(cfar_trailer),
        .cfar_train_log2(cfar_train_log2),
        .cfar_guard(cfar_guard),
        .cfar_alpha(cfar_alpha),
        .cfar_cap(cfar_cap),
        .win_req(win_req),
        .win_write(win_write),
        .win_cell(win_cell),
        .win_wdata(win_wdata),
        .win_next_write(win_next_write),
        .win_next_cell(win_next_cell),
        .win_done(win_done),
        .win_rdata(win_rdata),
        .eng_clk_en(eng_clk_en),
        .cube_clk_en(cube_clk_en),
        .cfar_clk_en(cfar_clk_en),
        .probe_stage_running(probe_stage_running)
      );
    end else begin : gen_seq
      darter_seq #(.RANGE_LOG2(RANGE_LOG2)) u_seq (
        .clk_core(clk_core_gen),
        .clk_fab(clk_fab_gen),
        .core_rst_n(core_rst_n),
        .fab_rst_n(fab_rst_n),
        .core_rst_in_fab_n(core_rst_in_fab_n),
        .fab_rst_in_core_n(fab_rst_in_core_n),
        .ahb_hsel(ahb_hsel),
        .ahb_hwrite(ahb_hwrite),
        .ahb_hready(ahb_hready),
        .ahb_haddr(ahb_haddr),
        .ahb_htrans(ahb_htrans),
        .ahb_hsize(ahb_hsize),
        .ahb_hwdata(ahb_hwdata),
        .ahb_hreadyout(ahb_hreadyout),
        .ahb_hresp(ahb_hresp),
        .ahb_hrdata(ahb_hrdata),
        .irq(irq),
        .ev_first_armed(ev_first_armed),
        .ev_restart(ev_restart),
        .ev_last_beat(ev_last_beat),
        .ev_overrun(ev_overrun),
        .ev_overflow(ev_overflow),
        .ev_fifo_reset(ev_fifo_reset),
        .ing_busy(ing_busy),
        .state(state),
        .stage_start(stage_start),
        .stage_num(stage_num),
        .stage_done(stage_done),
        .max_clear(max_clear),
        .cfar_start(cfar_start),
        .cfar_done(cfar_done),
        .cfar_trailer(cfar_trailer),
        .cfar_train_log2(cfar_train_log2),
        .cfar_guard(cfar_guard),
        .cfar_alpha(cfar_alpha),
        .cfar_cap(cfar_cap),
        .win_req(win_req),
        .win_write(win_write),
        .win_cell(win_cell),
        .win_wdata(win_wdata),
        .win_next_write(win_next_write),
        .win_next_cell(win_next_cell),
        .win_done(win_done),
        .win_rdata(win_rdata),
        .eng_clk_en(eng_clk_en),
        .cube_clk_en(cube_clk_en),
        .cfar_clk_en(cfar_clk_en)
      );
      assign probe_stage_running = 1'b0;
    end
  endgenerate

endmodule

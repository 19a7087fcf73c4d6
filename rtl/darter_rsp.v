// Darter-RSP radar signal processor for 3D FFT imaging and CFAR detection.
`ifdef DARTER_SHORT_RANGE
module darter_rsp_short #(
`else
module darter_rsp #(
`endif
  parameter NUM_BFLY = 2
) (
  input  wire        clk_core,
  input  wire        clk_fab,
  input  wire        clk_adc,
  input  wire        clk_scan,
  input  wire        rst_core_n,
  input  wire        rst_fab_n,
  input  wire        rst_adc_n,
  input  wire        scan_mode,
  input  wire        scan_en,
  input  wire [7:0]  scan_in,
  output wire [7:0]  scan_out,
  input  wire        adc_valid,
  input  wire        adc_first,
  input  wire [47:0] adc_data,
  input  wire        ahb_hsel,
  input  wire        ahb_hwrite,
  input  wire        ahb_hready,
  input  wire [15:0] ahb_haddr,
  input  wire [1:0]  ahb_htrans,
  input  wire [2:0]  ahb_hsize,
  input  wire [2:0]  ahb_hburst,
  input  wire [3:0]  ahb_hprot,
  input  wire [31:0] ahb_hwdata,
  output wire        ahb_hreadyout,
  output wire        ahb_hresp,
  output wire [31:0] ahb_hrdata,
  output wire        irq,
  output wire        det_valid,
  output wire        det_last,
  output wire [31:0] det_data,
  input  wire        det_ready
);

  // RANGE BINS
  // The short-range part takes 64 samples a chirp into a cube of 256-word banks.
`ifdef DARTER_SHORT_RANGE
  localparam RANGE_LOG2 = 6;
`else
  localparam RANGE_LOG2 = 7;
`endif
  localparam CELL_BITS = RANGE_LOG2 + 5;
  localparam ADDRESS_BITS = RANGE_LOG2 + 2;

  // clocks and resets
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

  // ingress
  wire [2:0]  state;
  wire        ev_first_armed;
  wire        ev_restart;
  wire        ev_last_beat;
  wire        ev_overrun;
  wire        ev_overflow;
  wire        ev_fifo_reset;
  wire        ing_busy;
  wire        ing_wr_valid;
  wire [CELL_BITS-1:0] ing_wr_cell0;
  wire [CELL_BITS-1:0] ing_wr_cell1;
  wire        ing_wr_ready;
  wire        ing_next_valid;
  wire [CELL_BITS-1:0] ing_next_cell0;
  wire [31:0] ing_next_data0;
  wire [CELL_BITS-1:0] ing_next_cell1;
  wire [31:0] ing_next_data1;

  // stage control
  wire       stage_start;
  wire [3:0] stage_num;
  wire       stage_done;
  wire       max_clear;
  wire [1:0] stage_shift;
  wire [4:0] exponent;

  // engine operands and results
  wire [NUM_BFLY-1:0]    rd_valid;
  wire [NUM_BFLY*32-1:0] rd_a;
  wire [NUM_BFLY*32-1:0] rd_b;
  wire [NUM_BFLY*6-1:0]  rd_tw;
  wire [NUM_BFLY-1:0]    wr_valid;
  wire [NUM_BFLY*32-1:0] wr_p;
  wire [NUM_BFLY*32-1:0] wr_q;

  // CFAR
  wire         cfar_start;
  wire         cfar_done;
  wire [31:0]  cfar_trailer;
  wire [1:0]   cfar_train_log2;
  wire [1:0]   cfar_guard;
  wire [7:0]   cfar_alpha;
  wire [10:0]  cfar_cap;
  wire         cf_rd_valid;
  wire [1:0]   cf_rd_t;
  wire         cf_rd_agrp;
  wire [RANGE_LOG2-1:0] cf_rd_r;
  wire [127:0] cf_rd_data;
  wire         cf_rd_data_valid;

  // cube window
  wire        win_req;
  wire        win_write;
  wire [CELL_BITS-1:0] win_cell;
  wire [31:0] win_wdata;
  wire        win_next_write;
  wire [CELL_BITS-1:0] win_next_cell;
  wire        win_done;
  wire [31:0] win_rdata;

  // banks
  wire [7:0]   bank_csb0;
  wire [8*ADDRESS_BITS-1:0] bank_addr0;
  wire [255:0] bank_din0;
  wire [7:0]   bank_csb1;
  wire [8*ADDRESS_BITS-1:0] bank_addr1;
  wire [255:0] bank_dout1;

  // The scan step rewires these ports.
  assign scan_out = 8'd0;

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
  darter_ingress #(
    .RANGE_LOG2(RANGE_LOG2)
  ) u_ingress (
    .clk_adc(clk_adc_gen),
    .clk_adc_write(clk_adc_write),
    .fifo_adc_block_n(fifo_adc_block_n),
    .fifo_adc_clear_n(fifo_adc_clear_n),
    .adc_valid(adc_valid),
    .adc_first(adc_first),
    .adc_data(adc_data),
    .clk_core(clk_core_gen),
    .clk_ingress(clk_ingress),
    .ingress_clk_en(ingress_clk_en),
    .rst_n(core_rst_n),
    .fifo_core_rst_n(fifo_core_rst_n),
    .state(state),
    .ev_first_armed(ev_first_armed),
    .ev_restart(ev_restart),
    .ev_last_beat(ev_last_beat),
    .ev_overrun(ev_overrun),
    .ev_overflow(ev_overflow),
    .ev_fifo_reset(ev_fifo_reset),
    .ing_busy(ing_busy),
    .ing_wr_valid(ing_wr_valid),
    .ing_wr_cell0(ing_wr_cell0),
    .ing_wr_cell1(ing_wr_cell1),
    .ing_wr_ready(ing_wr_ready),
    .ing_next_valid(ing_next_valid),
    .ing_next_cell0(ing_next_cell0),
    .ing_next_data0(ing_next_data0),
    .ing_next_cell1(ing_next_cell1),
    .ing_next_data1(ing_next_data1)
  );

  // RADAR CUBE
  // The cube is chosen here rather than by a generate block, so that the macros keep the
  // names u_cube.u_bankN.u_sram that the constraints and layout scripts use.
`ifdef DARTER_SHORT_RANGE
  darter_cube_short u_cube (
`else
  darter_cube u_cube (
`endif
    .clk(clk_cube),
    .scan_mode(scan_mode),
    .bank_csb0(bank_csb0),
    .bank_addr0(bank_addr0),
    .bank_din0(bank_din0),
    .bank_csb1(bank_csb1),
    .bank_addr1(bank_addr1),
    .bank_dout1(bank_dout1)
  );

  // BANK CROSSBAR
  darter_xbar #(
    .NUM_BFLY(NUM_BFLY),
    .RANGE_LOG2(RANGE_LOG2)
  ) u_xbar (
    .clk(clk_cube),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .stage_start(stage_start),
    .stage_num(stage_num),
    .stage_done(stage_done),
    .max_clear(max_clear),
    .stage_shift(stage_shift),
    .rd_valid(rd_valid),
    .rd_a(rd_a),
    .rd_b(rd_b),
    .rd_tw(rd_tw),
    .wr_valid(wr_valid),
    .wr_p(wr_p),
    .wr_q(wr_q),
    .cf_rd_valid(cf_rd_valid),
    .cf_rd_t(cf_rd_t),
    .cf_rd_agrp(cf_rd_agrp),
    .cf_rd_r(cf_rd_r),
    .cf_rd_data(cf_rd_data),
    .cf_rd_data_valid(cf_rd_data_valid),
    .win_req(win_req),
    .win_write(win_write),
    .win_cell(win_cell),
    .win_wdata(win_wdata),
    .win_next_write(win_next_write),
    .win_next_cell(win_next_cell),
    .win_done(win_done),
    .win_rdata(win_rdata),
    .ing_wr_valid(ing_wr_valid),
    .ing_wr_cell0(ing_wr_cell0),
    .ing_wr_cell1(ing_wr_cell1),
    .ing_wr_ready(ing_wr_ready),
    .ing_next_valid(ing_next_valid),
    .ing_next_cell0(ing_next_cell0),
    .ing_next_data0(ing_next_data0),
    .ing_next_cell1(ing_next_cell1),
    .ing_next_data1(ing_next_data1),
    .bank_csb0(bank_csb0),
    .bank_addr0(bank_addr0),
    .bank_din0(bank_din0),
    .bank_csb1(bank_csb1),
    .bank_addr1(bank_addr1),
    .bank_dout1(bank_dout1)
  );

  // FFT ENGINE
  darter_engine #(
    .NUM_BFLY(NUM_BFLY),
    .RANGE_LOG2(RANGE_LOG2)
  ) u_engine (
    .clk(clk_eng),
    .rst_n(core_rst_n),
    .stage_start(stage_start),
    .stage_num(stage_num),
    .stage_shift(stage_shift),
    .exponent(exponent),
    .rd_valid(rd_valid),
    .rd_a(rd_a),
    .rd_b(rd_b),
    .rd_tw(rd_tw),
    .wr_valid(wr_valid),
    .wr_p(wr_p),
    .wr_q(wr_q)
  );

  // CFAR DETECTOR
  darter_cfar #(
    .RANGE_LOG2(RANGE_LOG2)
  ) u_cfar (
    .clk(clk_cfar),
    .rst_n(core_rst_n),
    .start(cfar_start),
    .train_log2(cfar_train_log2),
    .guard(cfar_guard),
    .alpha(cfar_alpha),
    .cap(cfar_cap),
    .exponent(exponent),
    .cf_rd_valid(cf_rd_valid),
    .cf_rd_t(cf_rd_t),
    .cf_rd_agrp(cf_rd_agrp),
    .cf_rd_r(cf_rd_r),
    .cf_rd_data(cf_rd_data),
    .cf_rd_data_valid(cf_rd_data_valid),
    .det_valid(det_valid),
    .det_data(det_data),
    .det_last(det_last),
    .det_ready(det_ready),
    .done(cfar_done),
    .trailer(cfar_trailer)
  );

  // SEQUENCER AND AHB-LITE SLAVE
  darter_seq #(
    .RANGE_LOG2(RANGE_LOG2)
  ) u_seq (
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

endmodule

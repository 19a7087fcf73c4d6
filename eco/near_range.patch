diff -ruN a/rtl/darter_cfar.v b/rtl/darter_cfar.v
--- a/rtl/darter_cfar.v
+++ b/rtl/darter_cfar.v
@@ -10,6 +10,7 @@
   input      [1:0]   train_log2,
   input      [1:0]   guard,
   input      [7:0]   alpha,
+  input      [6:0]   min_range,
   input      [10:0]  cap,
   input      [4:0]   exponent,
   output reg         done,
@@ -145,13 +146,20 @@
   reg [RANGE_LOG2-1:0] lane_range; // range of the cell under test
   reg [2:0] lane_round;
 
+  // A cell below MIN_RANGE never completes a window, so it is neither sent nor counted and still trains its
+  // neighbours. The compare stands on a kept net, which the change to release 2.2's routed layout puts
+  // ahead of the test flag's old logic.
+  (* keep *) wire range_open;
+
+  assign range_open = memory_position >= {{(POSITION_BITS-5){1'b0}}, test_from} + {{(POSITION_BITS-7){1'b0}}, min_range};
+
   always @(posedge clk) begin
     if (!rst_n) begin
       lane_shift <= 1'b0;
       lane_test <= 1'b0;
     end else begin
       lane_shift <= memory_valid;
-      lane_test <= memory_valid & (memory_position >= {{(POSITION_BITS-5){1'b0}}, test_from});
+      lane_test <= memory_valid & range_open;
     end
   end
 
diff -ruN a/rtl/darter_regs.v b/rtl/darter_regs.v
--- a/rtl/darter_regs.v
+++ b/rtl/darter_regs.v
@@ -6,7 +6,7 @@
   input  wire        rst_n,
   input  wire        write,
   input  wire [3:0]  index,
-  input  wire [15:0] wdata,
+  input  wire [22:0] wdata,
   output reg  [31:0] rdata,
   input  wire        core_rst_in_fab_n,
   input  wire [3:0]  core_events,          // bits 0 to 3: DONE, OVERRUN, DROP, OVERFLOW
@@ -19,6 +19,7 @@
   output reg  [1:0]  train_log2,
   output reg  [1:0]  guard,
   output reg  [7:0]  alpha,
+  output reg  [6:0]  min_range,
   output reg  [10:0] det_cap,
   output reg         irq
 );
@@ -63,6 +64,7 @@
       train_log2 <= 2'd2;
       guard <= 2'd1;
       alpha <= 8'h40;
+      min_range <= 7'd0;
       det_cap <= 11'd1024;
       irq_status <= 5'd0;
       irq_enable <= 5'd0;
@@ -75,6 +77,7 @@
         train_log2 <= wdata[1:0];
         guard <= wdata[5:4];
         alpha <= wdata[15:8];
+        min_range <= wdata[22:16];
       end
       if (write && index == INDEX_DET_CAP) begin
         det_cap <= wdata[10:0];
@@ -106,6 +109,12 @@
   end
 
   // READ MUX
+  // MIN_RANGE joins the read data behind the mux on a kept net of its own, so that the change to release
+  // 2.2's routed layout adds gates ahead of its port buffers and leaves the mux as it is.
+  (* keep *) wire [6:0] min_range_read;
+
+  assign min_range_read = (index == INDEX_CFAR_CFG) ? min_range : 7'd0;
+
   always @(*) begin
     case (index)
       INDEX_ID: rdata = ID_VALUE;
@@ -121,6 +130,7 @@
       INDEX_LAST_RESULT: rdata = last_result_shadow;
       default: rdata = 32'd0;
     endcase
+    rdata[22:16] = rdata[22:16] | min_range_read;
   end
 
 endmodule
diff -ruN a/rtl/darter_rsp.v b/rtl/darter_rsp.v
--- a/rtl/darter_rsp.v
+++ b/rtl/darter_rsp.v
@@ -113,6 +113,7 @@
   wire [1:0]   cfar_train_log2;
   wire [1:0]   cfar_guard;
   wire [7:0]   cfar_alpha;
+  wire [6:0]   cfar_min_range;
   wire [10:0]  cfar_cap;
   wire         cf_rd_valid;
   wire [1:0]   cf_rd_t;
@@ -309,6 +310,7 @@
     .train_log2(cfar_train_log2),
     .guard(cfar_guard),
     .alpha(cfar_alpha),
+    .min_range(cfar_min_range),
     .cap(cfar_cap),
     .exponent(exponent),
     .cf_rd_valid(cf_rd_valid),
@@ -364,6 +366,7 @@
     .cfar_train_log2(cfar_train_log2),
     .cfar_guard(cfar_guard),
     .cfar_alpha(cfar_alpha),
+    .cfar_min_range(cfar_min_range),
     .cfar_cap(cfar_cap),
     .win_req(win_req),
     .win_write(win_write),
diff -ruN a/rtl/darter_seq.v b/rtl/darter_seq.v
--- a/rtl/darter_seq.v
+++ b/rtl/darter_seq.v
@@ -41,6 +41,7 @@
   output reg  [1:0]  cfar_train_log2,
   output reg  [1:0]  cfar_guard,
   output reg  [7:0]  cfar_alpha,
+  output reg  [6:0]  cfar_min_range,
   output reg  [10:0] cfar_cap,
   // cube window
   output wire        win_req,
@@ -74,6 +75,7 @@
   wire [1:0]  fab_train_log2;
   wire [1:0]  fab_guard;
   wire [7:0]  fab_alpha;
+  wire [6:0]  fab_min_range;
   wire [10:0] fab_det_cap;
 
   // slave to register file and bridge
@@ -150,7 +152,7 @@
     .rst_n(fab_rst_n),
     .write(reg_write),
     .index(reg_index),
-    .wdata(ahb_hwdata[15:0]),
+    .wdata(ahb_hwdata[22:0]),
     .rdata(reg_rdata),
     .core_rst_in_fab_n(core_rst_in_fab_n),
     .core_events(irq_event),
@@ -163,6 +165,7 @@
     .train_log2(fab_train_log2),
     .guard(fab_guard),
     .alpha(fab_alpha),
+    .min_range(fab_min_range),
     .det_cap(fab_det_cap),
     .irq(irq)
   );
@@ -276,11 +279,13 @@
       cfar_train_log2 <= 2'd0;
       cfar_guard <= 2'd0;
       cfar_alpha <= 8'd0;
+      cfar_min_range <= 7'd0;
       cfar_cap <= 11'd0;
     end else if (ev_first_armed) begin
       cfar_train_log2 <= fab_train_log2;
       cfar_guard <= fab_guard;
       cfar_alpha <= fab_alpha;
+      cfar_min_range <= fab_min_range;
       cfar_cap <= fab_det_cap;
     end
   end
diff -ruN a/tb/darter_rsp_tb.sv b/tb/darter_rsp_tb.sv
--- a/tb/darter_rsp_tb.sv
+++ b/tb/darter_rsp_tb.sv
@@ -16,8 +16,10 @@
   localparam logic [15:0] REG_LAST_RESULT = 16'h0028;
 `ifdef DARTER_SHORT_RANGE
   localparam logic [31:0] ID_VALUE = 32'h44525353;
+  localparam logic [31:0] CFAR_CFG_FIELDS = 32'h0000FF33;
 `else
   localparam logic [31:0] ID_VALUE = 32'h44525350;
+  localparam logic [31:0] CFAR_CFG_FIELDS = 32'h007FFF33;    // MIN_RANGE in 22:16 from release 2.3
 `endif
   localparam logic [31:0] CFAR_CFG_RESET = 32'h00004012;
   localparam logic [31:0] DET_CAP_RESET = 32'h00000400;
@@ -1090,7 +1092,7 @@
     ahb_write(addr, value, EXPECT_OKAY);
     case (addr)
       REG_CTRL: model_enable = value[0];
-      REG_CFAR_CFG: model_cfar_cfg = value & 32'h0000FF33;
+      REG_CFAR_CFG: model_cfar_cfg = value & CFAR_CFG_FIELDS;
       REG_DET_CAP: model_det_cap = value & 32'h000007FF;
       REG_IRQ_ENABLE: model_irq_enable = value[4:0];
       REG_IRQ_STATUS: model_irq_status = model_irq_status & ~value[4:0];
@@ -1648,6 +1650,54 @@
       if (names[i] == "fullscale" || names[i] == "strong_pairs")
         check_cube(16, {names[i], " cube"});
     end
+    near_range_gate();
+  endtask
+
+  // One input at MIN_RANGE 1, 8 and 127, each setting written while the snapshot before it runs. The input has
+  // targets at the bins either side of each boundary and strong cells in the training cells of weaker targets,
+  // and the MIN_RANGE 8 snapshot is capped below its detections.
+  task automatic near_range_gate();
+    string settings [3];
+    int trailers;
+    int beats_before;
+
+    settings = '{"min1", "min8", "min127"};
+    step = "near_range min1";
+    load_case("near_range/boundary", "det_min1.hex", "cfg_min1.hex");
+    write_case_config();
+    check_registers("MIN_RANGE 1 written in ARMED");
+    foreach (settings[i]) begin
+      step = {"near_range ", settings[i]};
+      trailers = det_trailers;
+      beats_before = adc_beats_taken;
+      expect_stream();
+
+      // MIN_RANGE 8 goes in during ACQUIRE, and the restart that follows keeps the copy of MIN_RANGE 1
+      if (i == 0) begin
+        push_beats(0, 299, 1, 1, GAPS_NONE);
+        wait_beats(beats_before + 200);
+        load_case("near_range/boundary", "det_min8.hex", "cfg_min8.hex");
+        write_case_config();
+        expect_register(REG_CFAR_CFG, case_cfg[0], "CFAR_CFG read at once after a write in ACQUIRE");
+        push_beats(0, 2047, 1, 1, GAPS_NONE, 1);
+        wait_beats(beats_before + 320);
+        model_drop_event();
+      end
+
+      // MIN_RANGE 127 goes in during RANGE
+      if (i == 1) begin
+        push_beats(0, 2047, 1, 1, GAPS_RANDOM, 1);
+        wait_state(RANGE);
+        load_case("near_range/boundary", "det_min127.hex", "cfg_min127.hex");
+        write_case_config();
+        expect_register(REG_CFAR_CFG, case_cfg[0], "CFAR_CFG read at once after a write in RANGE");
+      end
+
+      if (i == 2)
+        push_beats(0, 2047, 1, 1, GAPS_NONE, 1);
+      wait_trailers(trailers + 1);
+      check_registers("after the snapshot");
+    end
   endtask
 `endif
 
@@ -2038,6 +2088,17 @@
     end
     wait_state(IDLE);
 
+    // MIN_RANGE reads back, which is how software tells release 2.3 from release 2.2
+    step = "MIN_RANGE";
+    write_register(REG_CFAR_CFG, 32'h00084012);
+    expect_register(REG_CFAR_CFG, 32'h00084012, "CFAR_CFG after a write of 0x00084012");
+    for (int bit_index = 16; bit_index < 24; bit_index++) begin
+      write_register(REG_CFAR_CFG, CFAR_CFG_RESET | (32'h1 << bit_index));
+      expect_register(REG_CFAR_CFG, (CFAR_CFG_RESET | (32'h1 << bit_index)) & CFAR_CFG_FIELDS,
+                      $sformatf("CFAR_CFG with bit %0d written", bit_index));
+    end
+    check_registers("after the MIN_RANGE bits");
+
     step = "read-only registers";
     read_only = '{REG_ID, REG_STATUS, REG_SNAP_COUNT, REG_OVERRUN_COUNT, REG_DROP_COUNT, REG_LAST_RESULT};
     foreach (read_only[i])
@@ -2089,11 +2150,11 @@
         void'(ahb_push(1, TRANS_IDLE, 1, 3'd2, REG_IRQ_ENABLE, 32'hF, EXPECT_OKAY));
       void'(push_write(REG_CFAR_CFG, value));
       void'(push_other(0, i % 4));
-      void'(push_check(REG_CFAR_CFG, value & 32'h0000FF33));
+      void'(push_check(REG_CFAR_CFG, value & CFAR_CFG_FIELDS));
       void'(push_write(window_address(12'(i)), value));
       void'(push_other(1, (i + 2) % 5));
       void'(ahb_push(1, TRANS_NONSEQ, 0, 3'd2, window_address(12'(i)), 0, EXPECT_OKAY, 1, value));
-      model_cfar_cfg = value & 32'h0000FF33;
+      model_cfar_cfg = value & CFAR_CFG_FIELDS;
       cube_set(i, value, 0.0);
     end
     ahb_drain();
@@ -2604,7 +2665,7 @@
                                       fab_edges_after(rise, ahb_result_accepted[slot]), position));
       model_fabric_reset();
       if (kind == 0 && !ahb_result_error[slot])
-        model_cfar_cfg = value & 32'h0000FF33;
+        model_cfar_cfg = value & CFAR_CFG_FIELDS;
       if (kind == 2 && !ahb_result_error[slot])
         cube_set(c, value, 0.0, ahb_result_ended[slot]);
       if (kind == 3 && !ahb_result_error[slot])
@@ -2744,7 +2805,7 @@
               REG_CTRL: model_enable = values[i][0];
               REG_IRQ_ENABLE: model_irq_enable = values[i][4:0];
               REG_DET_CAP: model_det_cap = values[i] & 32'h000007FF;
-              default: model_cfar_cfg = values[i] & 32'h0000FF33;
+              default: model_cfar_cfg = values[i] & CFAR_CFG_FIELDS;
             endcase
         end
         ITEM_REGISTER_READ: begin
@@ -2752,12 +2813,12 @@
           data = ahb_result_data[slot];
           if (!error && ahb_result_accepted[slot] > rise && data !== model_cfar_cfg)
             fail("fab_reset_read", $sformatf("CFAR_CFG read 0x%08h after rst_fab_n rose, expected 0x%08h", data, model_cfar_cfg));
-          else if (!error && ahb_result_accepted[slot] < rise && where == FAB_SERVED && data !== (values[i] & 32'h0000FF33))
+          else if (!error && ahb_result_accepted[slot] < rise && where == FAB_SERVED && data !== (values[i] & CFAR_CFG_FIELDS))
             fail("fab_reset_read", $sformatf("CFAR_CFG read 0x%08h before the reset took hold, expected 0x%08h",
-                                             data, values[i] & 32'h0000FF33));
-          else if (!error && ahb_result_accepted[slot] < rise && data !== (values[i] & 32'h0000FF33) && data !== CFAR_CFG_RESET)
+                                             data, values[i] & CFAR_CFG_FIELDS));
+          else if (!error && ahb_result_accepted[slot] < rise && data !== (values[i] & CFAR_CFG_FIELDS) && data !== CFAR_CFG_RESET)
             fail("fab_reset_read", $sformatf("CFAR_CFG read 0x%08h across rst_fab_n, neither 0x%08h nor the reset value",
-                                             data, values[i] & 32'h0000FF33));
+                                             data, values[i] & CFAR_CFG_FIELDS));
         end
         ITEM_WINDOW_WRITE: begin
           // made when OKAY, not made when refused in reset, either when cut short by the reset
@@ -4772,11 +4833,11 @@
         void'(ahb_push(1, TRANS_IDLE, 1, 3'd2, REG_IRQ_ENABLE, 32'hF, EXPECT_OKAY));
       void'(push_write(REG_CFAR_CFG, value));
       void'(push_other(0, i % 4));
-      void'(push_check(REG_CFAR_CFG, value & 32'h0000FF33));
+      void'(push_check(REG_CFAR_CFG, value & CFAR_CFG_FIELDS));
       void'(push_write(window_address(12'(i)), value));
       void'(push_other(1, (i + 2) % 5));
       void'(ahb_push(1, TRANS_NONSEQ, 0, 3'd2, window_address(12'(i)), 0, EXPECT_OKAY, 1, value));
-      model_cfar_cfg = value & 32'h0000FF33;
+      model_cfar_cfg = value & CFAR_CFG_FIELDS;
       cube_set(i, value, 0.0);
     end
     ahb_drain();
@@ -5101,7 +5162,7 @@
 `else
     case (test_name)
       "workload": watchdog_ns = 2.0e6;
-      "edge_cases": watchdog_ns = 2.6e6;
+      "edge_cases": watchdog_ns = 3.2e6;
       "backpressure", "reset_core": watchdog_ns = 1.6e6;
       "registers": watchdog_ns = 2.8e6;
       default: watchdog_ns = 1.2e6;
diff -ruN a/tests/extra/darter_extra_tb.sv b/tests/extra/darter_extra_tb.sv
--- a/tests/extra/darter_extra_tb.sv
+++ b/tests/extra/darter_extra_tb.sv
@@ -12,6 +12,7 @@
   localparam int IDLE = 0;
   localparam int ARMED = 1;
   localparam int RANGE = 3;
+  localparam int AZIMUTH = 4;
 
   localparam real RESET_NS = 200.0;
   localparam real ADC_PERIOD = 25.0;
@@ -320,7 +321,7 @@
   logic [31:0] case_cube [0:4095];
   int          case_det_length = 0;
 
-  task automatic load_case(input string name);
+  task automatic load_case(input string name, input string det_file = "det.hex", input string cfg_file = "cfg.hex");
     string folder;
 `ifdef DARTER_SHORT_RANGE
     folder = {"tests/cases/short/", name, "/"};
@@ -334,8 +335,8 @@
     case_cfg[0] = '1;
     case_cfg[1] = '1;
     $readmemh({folder, "adc.hex"}, case_adc);
-    $readmemh({folder, "det.hex"}, case_det);
-    $readmemh({folder, "cfg.hex"}, case_cfg);
+    $readmemh({folder, det_file}, case_det);
+    $readmemh({folder, cfg_file}, case_cfg);
     $readmemh({folder, "cube.hex"}, case_cube);
 `ifdef DARTER_SHORT_RANGE
     if (case_adc[1023][51:49] != 0 || case_adc[1024] !== '1 || case_adc[0][48] !== 1'b1)
@@ -345,13 +346,13 @@
       fail({folder, "adc.hex does not hold 2048 beats from adc_first"});
 `endif
     if (case_cfg[1] === '1)
-      fail({folder, "cfg.hex does not hold two words"});
+      fail({folder, cfg_file, " does not hold two words"});
     case_det_length = 0;
     foreach (case_det[index])
       if (case_det_length == 0 && case_det[index][32] === 1'b1)
         case_det_length = index + 1;
     if (case_det_length == 0)
-      fail({folder, "det.hex has no trailer"});
+      fail({folder, det_file, " has no trailer"});
   endtask
 
   task automatic write_case_config();
@@ -1310,6 +1311,76 @@
     wait_trailer(1, "snapshot of case single after shift");
   endtask
 
+  // RUN: CAP WITH GATED CELLS
+  // Every cell of the dense case detects. At MIN_RANGE 20 with a cap of 100, and at MIN_RANGE 127 with a cap of
+  // 10, each round starts with gated cells, so a gated cell that took a place under the cap would change the words
+  // sent, and one counted in the trailer would change its counts.
+  task automatic run_near_range_cap();
+    string settings [2];
+    logic [31:0] value;
+    bit error;
+
+    settings = '{"min20", "min127"};
+    power_up();
+    foreach (settings[i]) begin
+      load_case("near_range/dense", {"det_", settings[i], ".hex"}, {"cfg_", settings[i], ".hex"});
+      write_case_config();
+      ahb_transfer(0, REG_CFAR_CFG, 0, value, error);
+      expect_word(value, case_cfg[0], $sformatf("CFAR_CFG for the dense case at %s", settings[i]));
+      expect_case_stream();
+      send_case_beats(0, 2047);
+      wait_trailer(i + 1, {"dense case at ", settings[i]});
+    end
+  endtask
+
+  // RUN: FABRIC RESET WITH THE GATE SET
+  // rst_fab_n alone in the azimuth pass of a snapshot at MIN_RANGE 127. The snapshot keeps its copy and sends only
+  // bin 127, CFAR_CFG reads its reset value at once, and the next snapshot, with no register written but ENABLE,
+  // runs at MIN_RANGE 0 on the reset settings.
+  task automatic run_near_range_fab_reset();
+    logic [31:0] value;
+    bit error;
+    int state;
+
+    power_up();
+    load_case("near_range/boundary", "det_min127.hex", "cfg_min127.hex");
+    write_case_config();
+    expect_case_stream();
+    send_case_beats(0, 2047);
+
+    // the range pass takes about 7,300 cycles after the last beat, the azimuth pass about 3,100
+    repeat (8000) @(posedge clk_core);
+    read_state(state);
+    checks++;
+    if (state != AZIMUTH)
+      fail($sformatf("state %0d before rst_fab_n, expected AZIMUTH", state));
+
+    // The pin moves 3.1 ns after a clk_core edge, since a change at the edge would race the synchronizer.
+    #3.1;
+    rst_fab_n = 0;
+    #(RESET_NS);
+    rst_fab_n = 1;
+    repeat (4) @(posedge clk_fab);
+    ahb_transfer(0, REG_CFAR_CFG, 0, value, error);
+    expect_word(value, 32'h00004012, "CFAR_CFG after rst_fab_n in a snapshot at MIN_RANGE 127");
+    ahb_transfer(0, REG_DET_CAP, 0, value, error);
+    expect_word(value, 32'h00000400, "DET_CAP after rst_fab_n");
+    ahb_transfer(0, REG_CTRL, 0, value, error);
+    expect_word(value, 32'h00000000, "CTRL after rst_fab_n");
+    wait_trailer(1, "snapshot at MIN_RANGE 127 across rst_fab_n");
+    wait_state(IDLE, "after the snapshot with ENABLE cleared by rst_fab_n");
+
+    load_case("near_range/boundary", "det_reset.hex", "cfg_reset.hex");
+    checks++;
+    if (case_cfg[0] !== 32'h00004012 || case_cfg[1] !== 32'h00000400)
+      fail("cfg_reset.hex does not hold the reset values of CFAR_CFG and DET_CAP");
+    write_register(REG_CTRL, 32'h1);
+    wait_state(ARMED, "after ENABLE is set again");
+    expect_case_stream();
+    send_case_beats(0, 2047);
+    wait_trailer(2, "snapshot on the reset settings after rst_fab_n");
+  endtask
+
   // MAIN
   initial begin
 `ifdef GATE_PROBES
@@ -1329,6 +1400,8 @@
       "ingress_window_adjacent": run_ingress_window_adjacent();
       "core_reset_write_pending": run_core_reset_write_pending();
       "shift_gates_closed": run_shift_gates_closed();
+      "near_range_cap": run_near_range_cap();
+      "near_range_fab_reset": run_near_range_fab_reset();
       default: fail($sformatf("unknown run '%s'", test_name));
     endcase
     if (checks == 0)

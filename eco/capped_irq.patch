CAPPED interrupt of release 1.2.1: IRQ_STATUS[4] and IRQ_ENABLE[4] in the register file, the model's
trailer events, and the testbench's register model with the capped checks in its registers run. mk/eco.mk
applies it to a copy of the sources.

diff -ruN a/model/README.rst b/model/README.rst
--- a/model/README.rst
+++ b/model/README.rst
@@ -20,7 +20,7 @@
 - Each of the 12 stages takes its shift from the largest component written by the previous one. The model asserts that twiddle products fit 18 bits, sums 19 bits and every scaled output 16 bits.
 - The last stage writes I^2 + Q^2. CFAR runs the four lanes and emits detections in (t, agrp, r, lane) order, then applies the cap and appends the trailer.
 
-The model says nothing about cycle timing, the FIFO, the AHB slave or resets. It gives the content and order of the detection stream and the final cube.
+The model says nothing about cycle timing, the FIFO, the AHB slave or resets, beyond the interrupt bits that a trailer sets. It gives the content and order of the detection stream and the final cube.
 
 The arithmetic uses numpy int64 vectors, which hold every intermediate value exactly. The widest value, the 44-bit CFAR compare, is done on Python integers.
 
@@ -119,25 +119,25 @@
 guard_two     targets of 200, 150 and 110 at range bins 12.5, 80.2 and 83.0, azimuth 4, 2 and 2, elevation 0, 2 and 2, noise sigma 10, N = 2, G = 2
 ============= ========================================================================================
 
-The table below is the output of ``gen_vectors.py``. The cells column counts every detecting cell before the cap.
+The table below is the output of ``gen_vectors.py``. The cells column counts every detecting cell before the cap. The IRQ column gives the ``IRQ_STATUS`` bits that the acceptance of the trailer sets (``trailer_events``): ``DONE``, and ``CAPPED`` (bit 4, from release 1.2.1) when the trailer counts dropped detections.
 
-============= ======== ======= ===== ==== ======= == ======================= ===========
-case          CFAR_CFG DET_CAP cells sent dropped E  stage shifts            float error
-============= ======== ======= ===== ==== ======= == ======================= ===========
-scene_a       0000c012 1024    13    13   0       8  0 0 0 1 0 1 1 1 1 1 1 1 1.6e-04
-scene_b       0000c012 1024    17    17   0       8  0 0 0 1 1 1 0 1 1 1 1 1 1.8e-04
-strong_weak   0000c012 1024    2     2    0       11 1 0 1 1 1 1 1 1 1 1 1 1 1.8e-04
-empty         00004012 1024    0     0    0       0  0 0 0 0 0 0 0 0 0 0 0 0 -
-single        0000ff12 1024    1     1    0       9  0 0 0 1 1 1 1 1 1 1 1 1 1.8e-04
-dense cap0    00000012 0       4096  0    4096    2  0 0 0 0 0 0 0 0 1 0 1 0 7.5e-04
-dense cap1    00000012 1       4096  1    4095    2  0 0 0 0 0 0 0 0 1 0 1 0 7.5e-04
-dense cap1024 00000012 1024    4096  1024 3072    2  0 0 0 0 0 0 0 0 1 0 1 0 7.5e-04
-fullscale     0000c012 1024    282   282  0       11 2 0 0 2 0 2 0 2 0 1 2 0 2.3e-04
-window_write  0000c012 1024    6     6    0       8  2 0 0 0 1 0 0 1 1 1 1 1 4.1e-04
-strong_pairs  00002030 1024    473   473  0       8  1 0 1 1 1 1 0 0 1 1 0 1 3.7e-04
-wide_window   00004003 1024    90    90   0       8  0 0 0 1 1 1 0 1 1 1 1 1 2.1e-04
-guard_two     00006021 1024    125   125  0       8  0 0 0 1 0 1 1 1 1 1 1 1 1.8e-04
-============= ======== ======= ===== ==== ======= == ======================= ===========
+============= ======== ======= ===== ==== ======= === == ======================= ===========
+case          CFAR_CFG DET_CAP cells sent dropped IRQ E  stage shifts            float error
+============= ======== ======= ===== ==== ======= === == ======================= ===========
+scene_a       0000c012 1024    13    13   0       01  8  0 0 0 1 0 1 1 1 1 1 1 1 1.6e-04
+scene_b       0000c012 1024    17    17   0       01  8  0 0 0 1 1 1 0 1 1 1 1 1 1.8e-04
+strong_weak   0000c012 1024    2     2    0       01  11 1 0 1 1 1 1 1 1 1 1 1 1 1.8e-04
+empty         00004012 1024    0     0    0       01  0  0 0 0 0 0 0 0 0 0 0 0 0 -
+single        0000ff12 1024    1     1    0       01  9  0 0 0 1 1 1 1 1 1 1 1 1 1.8e-04
+dense cap0    00000012 0       4096  0    4096    11  2  0 0 0 0 0 0 0 0 1 0 1 0 7.5e-04
+dense cap1    00000012 1       4096  1    4095    11  2  0 0 0 0 0 0 0 0 1 0 1 0 7.5e-04
+dense cap1024 00000012 1024    4096  1024 3072    11  2  0 0 0 0 0 0 0 0 1 0 1 0 7.5e-04
+fullscale     0000c012 1024    282   282  0       01  11 2 0 0 2 0 2 0 2 0 1 2 0 2.3e-04
+window_write  0000c012 1024    6     6    0       01  8  2 0 0 0 1 0 0 1 1 1 1 1 4.1e-04
+strong_pairs  00002030 1024    473   473  0       01  8  1 0 1 1 1 1 0 0 1 1 0 1 3.7e-04
+wide_window   00004003 1024    90    90   0       01  8  0 0 0 1 1 1 0 1 1 1 1 1 2.1e-04
+guard_two     00006021 1024    125   125  0       01  8  0 0 0 1 0 1 1 1 1 1 1 1 1.8e-04
+============= ======== ======= ===== ==== ======= === == ======================= ===========
 
 CFAR threshold
 ~~~~~~~~~~~~~~
diff -ruN a/model/darter_model.py b/model/darter_model.py
--- a/model/darter_model.py
+++ b/model/darter_model.py
@@ -222,6 +222,16 @@
     return (exponent << 27) | (dropped << 14) | sent
 
 
+# IRQ_STATUS bits that the acceptance of a trailer sets: DONE, and CAPPED when detections were dropped.
+IRQ_DONE = 1 << 0
+IRQ_CAPPED = 1 << 4
+
+
+def trailer_events(trailer):
+    dropped = (trailer >> 14) & 0x1FFF
+    return IRQ_DONE | (IRQ_CAPPED if dropped else 0)
+
+
 def stream(detections, exponent, det_cap):
     cap = min(det_cap & 0x7FF, 1024)
     sent = detections[:cap]
diff -ruN a/model/gen_vectors.py b/model/gen_vectors.py
--- a/model/gen_vectors.py
+++ b/model/gen_vectors.py
@@ -6,7 +6,7 @@
 
 import numpy
 
-from darter_model import CHIRPS, RECEIVERS, SAMPLES, Snapshot, make_beats
+from darter_model import CHIRPS, RECEIVERS, SAMPLES, Snapshot, make_beats, trailer_events
 
 DEFAULT_CFAR = 0x00004012
 SCENE_CFAR = 0x0000C012
@@ -141,16 +141,18 @@
         write_hex(os.path.join(folder, 'cfg%s.hex' % suffix), name, ['%08x' % cfar_cfg, '%08x' % det_cap])
         write_hex(os.path.join(folder, 'det%s.hex' % suffix), name,
                   ['%09x' % ((last << 32) | data) for last, data in words])
-        rows.append((name + suffix.replace('_', ' '), cfar_cfg, det_cap, sent + dropped, sent, dropped,
+        events = trailer_events(words[-1][1])
+        rows.append((name + suffix.replace('_', ' '), cfar_cfg, det_cap, sent + dropped, sent, dropped, events,
                      snapshot.exponent, snapshot.shifts, error if peak else None))
     return rows
 
 
 def print_table(rows):
-    header = ('case', 'CFAR_CFG', 'DET_CAP', 'cells', 'sent', 'dropped', 'E', 'stage shifts', 'float error')
+    header = ('case', 'CFAR_CFG', 'DET_CAP', 'cells', 'sent', 'dropped', 'IRQ', 'E', 'stage shifts', 'float error')
     lines = []
-    for name, cfar_cfg, det_cap, cells, sent, dropped, exponent, shifts, error in rows:
-        lines.append((name, '%08x' % cfar_cfg, str(det_cap), str(cells), str(sent), str(dropped), str(exponent),
+    for name, cfar_cfg, det_cap, cells, sent, dropped, events, exponent, shifts, error in rows:
+        lines.append((name, '%08x' % cfar_cfg, str(det_cap), str(cells), str(sent), str(dropped), '%02x' % events,
+                      str(exponent),
                       ' '.join(str(shift) for shift in shifts), '-' if error is None else '%.1e' % error))
     widths = [max(len(item[index]) for item in lines + [header]) for index in range(len(header))]
     rule = ' '.join('=' * width for width in widths)
diff -ruN a/rtl/darter_regs.v b/rtl/darter_regs.v
--- a/rtl/darter_regs.v
+++ b/rtl/darter_regs.v
@@ -35,18 +35,23 @@
 
   localparam [31:0] ID_VALUE = 32'h44525350;
 
-  reg [3:0]  irq_status;
-  reg [3:0]  irq_enable;
+  reg [4:0]  irq_status;
+  reg [4:0]  irq_enable;
   reg [2:0]  state_shadow;
   reg [15:0] snap_count_shadow;
   reg [15:0] overrun_count_shadow;
   reg [15:0] drop_count_shadow;
   reg [31:0] last_result_shadow;
 
-  wire [3:0] irq_clear;
+  wire [4:0] irq_clear;
+  wire [4:0] irq_set;
 
   // RW1C clear mask; an event in the same cycle keeps its bit set
-  assign irq_clear = (write && index == INDEX_IRQ_STATUS) ? wdata[3:0] : 4'd0;
+  assign irq_clear = (write && index == INDEX_IRQ_STATUS) ? wdata[4:0] : 5'd0;
+
+  // CAPPED comes with DONE when the trailer counts dropped detections. The core takes the trailer into
+  // LAST_RESULT at the edge that raises the DONE event, so it is read there.
+  assign irq_set = {core_events[0] & (core_last_result[26:14] != 13'd0), core_events};
 
   // WRITABLE REGISTERS
   always @(posedge clk) begin
@@ -56,8 +61,8 @@
       guard <= 2'd1;
       alpha <= 8'h40;
       det_cap <= 11'd1024;
-      irq_status <= 4'd0;
-      irq_enable <= 4'd0;
+      irq_status <= 5'd0;
+      irq_enable <= 5'd0;
       irq <= 1'b0;
     end else begin
       if (write && index == INDEX_CTRL) begin
@@ -72,9 +77,9 @@
         det_cap <= wdata[10:0];
       end
       if (write && index == INDEX_IRQ_ENABLE) begin
-        irq_enable <= wdata[3:0];
+        irq_enable <= wdata[4:0];
       end
-      irq_status <= (irq_status & ~irq_clear) | core_events;
+      irq_status <= (irq_status & ~irq_clear) | irq_set;
       irq <= |(irq_status & irq_enable);
     end
   end
@@ -105,8 +110,8 @@
       INDEX_STATUS: rdata = {23'd0, ~core_rst_in_fab_n, 5'd0, state_shadow};
       INDEX_CFAR_CFG: rdata = {16'd0, alpha, 2'd0, guard, 2'd0, train_log2};
       INDEX_DET_CAP: rdata = {21'd0, det_cap};
-      INDEX_IRQ_STATUS: rdata = {28'd0, irq_status};
-      INDEX_IRQ_ENABLE: rdata = {28'd0, irq_enable};
+      INDEX_IRQ_STATUS: rdata = {27'd0, irq_status};
+      INDEX_IRQ_ENABLE: rdata = {27'd0, irq_enable};
       INDEX_SNAP_COUNT: rdata = {16'd0, snap_count_shadow};
       INDEX_OVERRUN_COUNT: rdata = {16'd0, overrun_count_shadow};
       INDEX_DROP_COUNT: rdata = {16'd0, drop_count_shadow};
diff -ruN a/tb/darter_rsp_tb.sv b/tb/darter_rsp_tb.sv
--- a/tb/darter_rsp_tb.sv
+++ b/tb/darter_rsp_tb.sv
@@ -26,10 +26,11 @@
   localparam int ELEVATION = 5;
   localparam int CFAR = 6;
 
-  localparam logic [3:0] IRQ_DONE = 4'b0001;
-  localparam logic [3:0] IRQ_OVERRUN = 4'b0010;
-  localparam logic [3:0] IRQ_DROP = 4'b0100;
-  localparam logic [3:0] IRQ_OVERFLOW = 4'b1000;
+  localparam logic [4:0] IRQ_DONE = 5'b00001;
+  localparam logic [4:0] IRQ_OVERRUN = 5'b00010;
+  localparam logic [4:0] IRQ_DROP = 5'b00100;
+  localparam logic [4:0] IRQ_OVERFLOW = 5'b01000;
+  localparam logic [4:0] IRQ_CAPPED = 5'b10000;
 
   localparam logic [1:0] TRANS_IDLE = 2'b00;
   localparam logic [1:0] TRANS_BUSY = 2'b01;
@@ -48,6 +49,7 @@
   localparam int READY_RANDOM = 1;
   localparam int READY_PERIODIC = 2;
   localparam int READY_LOW = 3;
+  localparam int READY_HOLD_TRAILER = 4;
 
   localparam int DET_COMPARE = 0;
   localparam int DET_DISCARD = 1;
@@ -924,13 +926,13 @@
   int          ready_mode = READY_ALWAYS;
   int          ready_percent = 50;
   int          ready_period = 8;
-  logic [3:0]  model_irq_status = 0;
+  logic [4:0]  model_irq_status = 0;
 
   // register model, fields as the registers hold them
   logic        model_enable = 0;
   logic [31:0] model_cfar_cfg = CFAR_CFG_RESET;
   logic [31:0] model_det_cap = DET_CAP_RESET;
-  logic [3:0]  model_irq_enable = 0;
+  logic [4:0]  model_irq_enable = 0;
   int          model_snap = 0;
   int          model_overrun = 0;
   int          model_drop = 0;
@@ -977,6 +979,8 @@
           model_snap++;
           model_last_result = det_data;
           model_irq_status = model_irq_status | IRQ_DONE;
+          if (det_data[26:14] != 0)
+            model_irq_status = model_irq_status | IRQ_CAPPED;
           while (det_expected.size() != 0 && !det_expected[0][32])
             void'(det_expected.pop_front());
         end
@@ -994,6 +998,8 @@
       READY_ALWAYS: det_ready <= 1'b1;
       READY_RANDOM: det_ready <= noise % 100 < ready_percent;
       READY_PERIODIC: det_ready <= core_cycle % ready_period == 0;
+      // each detection is taken a cycle after it is offered, and the trailer waits
+      READY_HOLD_TRAILER: det_ready <= det_valid === 1'b1 && det_last !== 1'b1 && det_ready !== 1'b1;
       default: det_ready <= 1'b0;
     endcase
   end
@@ -1025,8 +1031,8 @@
       REG_CTRL: model_enable = value[0];
       REG_CFAR_CFG: model_cfar_cfg = value & 32'h0000FF33;
       REG_DET_CAP: model_det_cap = value & 32'h000007FF;
-      REG_IRQ_ENABLE: model_irq_enable = value[3:0];
-      REG_IRQ_STATUS: model_irq_status = model_irq_status & ~value[3:0];
+      REG_IRQ_ENABLE: model_irq_enable = value[4:0];
+      REG_IRQ_STATUS: model_irq_status = model_irq_status & ~value[4:0];
       default: ;
     endcase
   endtask
@@ -1036,9 +1042,9 @@
     write_register(REG_DET_CAP, case_cfg[1]);
   endtask
 
-  task automatic arm(input logic [3:0] irq_enable);
+  task automatic arm(input logic [4:0] irq_enable);
     write_case_config();
-    write_register(REG_IRQ_ENABLE, {28'd0, irq_enable});
+    write_register(REG_IRQ_ENABLE, {27'd0, irq_enable});
     write_register(REG_CTRL, 32'd1);
     wait_state(ARMED);
   endtask
@@ -1078,15 +1084,15 @@
     do_expect_register(REG_CTRL, {31'd0, model_enable}, "CTRL");
     do_expect_register(REG_CFAR_CFG, model_cfar_cfg, "CFAR_CFG");
     do_expect_register(REG_DET_CAP, model_det_cap, "DET_CAP");
-    do_expect_register(REG_IRQ_ENABLE, {28'd0, model_irq_enable}, "IRQ_ENABLE");
-    do_expect_register(REG_IRQ_STATUS, {28'd0, model_irq_status}, "IRQ_STATUS");
+    do_expect_register(REG_IRQ_ENABLE, {27'd0, model_irq_enable}, "IRQ_ENABLE");
+    do_expect_register(REG_IRQ_STATUS, {27'd0, model_irq_status}, "IRQ_STATUS");
     do_expect_register(REG_SNAP_COUNT, model_snap, "SNAP_COUNT");
     do_expect_register(REG_OVERRUN_COUNT, model_overrun, "OVERRUN_COUNT");
     do_expect_register(REG_DROP_COUNT, model_drop, "DROP_COUNT");
     do_expect_register(REG_LAST_RESULT, model_last_result, "LAST_RESULT");
     wait_fab(2);
     if (irq !== |(model_irq_status & model_irq_enable))
-      fail("irq", $sformatf("irq %b with IRQ_STATUS %04b and IRQ_ENABLE %04b", irq, model_irq_status, model_irq_enable));
+      fail("irq", $sformatf("irq %b with IRQ_STATUS %05b and IRQ_ENABLE %05b", irq, model_irq_status, model_irq_enable));
     step = saved;
   endtask
 
@@ -1538,7 +1544,7 @@
   task automatic run_edge_cases();
     string names [7];
     names = '{"empty", "single", "strong_weak", "fullscale", "strong_pairs", "wide_window", "guard_two"};
-    write_register(REG_IRQ_ENABLE, {28'd0, IRQ_DONE});
+    write_register(REG_IRQ_ENABLE, {27'd0, IRQ_DONE});
     write_register(REG_CTRL, 1);
     wait_state(ARMED);
     foreach (names[i]) begin
@@ -1562,7 +1568,7 @@
   task automatic run_backpressure();
     string caps [3];
     caps = '{"1024", "1", "0"};
-    write_register(REG_IRQ_ENABLE, {28'd0, IRQ_DONE | IRQ_OVERRUN});
+    write_register(REG_IRQ_ENABLE, {27'd0, IRQ_DONE | IRQ_OVERRUN});
     write_register(REG_CTRL, 1);
     wait_state(ARMED);
     foreach (caps[i]) begin
@@ -1615,12 +1621,12 @@
 
     step = "adc_first in IDLE";
     load_case("scene_a");
-    write_register(REG_IRQ_ENABLE, {28'd0, IRQ_OVERRUN | IRQ_DROP});
+    write_register(REG_IRQ_ENABLE, {27'd0, IRQ_OVERRUN | IRQ_DROP});
     push_beats(0, 3, 1, 0, GAPS_NONE);
     wait_adc_idle();
     model_overrun_event();
     check_registers("overrun in IDLE");
-    write_register(REG_IRQ_STATUS, {28'd0, IRQ_OVERRUN});
+    write_register(REG_IRQ_STATUS, {27'd0, IRQ_OVERRUN});
     check_registers("overrun cleared");
 
     step = "adc_first missing";
@@ -1665,11 +1671,11 @@
     check_registers("after the snapshot with overruns and a drop");
 
     step = "irq";
-    write_register(REG_IRQ_STATUS, {28'd0, IRQ_DROP});
+    write_register(REG_IRQ_STATUS, {27'd0, IRQ_DROP});
     check_registers("DROP cleared");
-    write_register(REG_IRQ_STATUS, {28'd0, IRQ_OVERRUN});
+    write_register(REG_IRQ_STATUS, {27'd0, IRQ_OVERRUN});
     check_registers("OVERRUN cleared");
-    write_register(REG_IRQ_ENABLE, {28'd0, IRQ_DONE});
+    write_register(REG_IRQ_ENABLE, {27'd0, IRQ_DONE});
     check_registers("DONE enabled");
     write_register(REG_IRQ_STATUS, 32'hFFFFFFFF);
     check_registers("all cleared");
@@ -2011,7 +2017,7 @@
 
     // an event and a clearing write meet, at each offset; the beat is held so that the clear can come first
     step = "event and clear";
-    write_register(REG_IRQ_ENABLE, {28'd0, IRQ_OVERRUN});
+    write_register(REG_IRQ_ENABLE, {27'd0, IRQ_OVERRUN});
     load_case("empty");
     for (int offset = 0; offset < 16; offset++) begin
       int id;
@@ -2024,7 +2030,7 @@
       push_beats(0, 0, 1, 0, GAPS_NONE);
       target = fab_edge_before(taken) + (offset - 4) * 2.0 * core_period;
       wait_until(target - 3.0 * core_period);
-      id = push_write(REG_IRQ_STATUS, {28'd0, IRQ_OVERRUN});
+      id = push_write(REG_IRQ_STATUS, {27'd0, IRQ_OVERRUN});
       wait_adc_idle();
       adc_hold_until = 0.0;
       if (beat_time[0] < taken - 1.0 || beat_time[0] > taken + 1.0)
@@ -2036,7 +2042,7 @@
       results[offset] = data[1];
       if (offset > 0 && results[offset] == 1 && results[offset - 1] == 0)
         fail("event_and_clear", $sformatf("OVERRUN set again by a later clear at offset %0d", offset));
-      write_register(REG_IRQ_STATUS, {28'd0, IRQ_OVERRUN});
+      write_register(REG_IRQ_STATUS, {27'd0, IRQ_OVERRUN});
     end
     if (results[0] != 1 || results[15] != 0)
       fail("event_and_clear", $sformatf("a clear 100 ns before the event left OVERRUN at %0d, one 275 ns after it at %0d",
@@ -2047,7 +2053,7 @@
     // DROP by a restart, then DONE
     step = "drop and done";
     write_case_config();
-    write_register(REG_IRQ_ENABLE, {28'd0, IRQ_DROP | IRQ_DONE});
+    write_register(REG_IRQ_ENABLE, {27'd0, IRQ_DROP | IRQ_DONE});
     write_register(REG_CTRL, 1);
     wait_state(ARMED);
     push_beats(0, 10, 1, 1, GAPS_NONE);
@@ -2057,7 +2063,7 @@
     model_drop_event();
     wait_trailers(det_trailers + 1);
     check_registers("after a drop and a snapshot");
-    write_register(REG_IRQ_STATUS, {28'd0, IRQ_DROP});
+    write_register(REG_IRQ_STATUS, {27'd0, IRQ_DROP});
     check_registers("DROP cleared");
     write_register(REG_IRQ_ENABLE, 0);
     check_registers("irq disabled");
@@ -2080,6 +2086,7 @@
     wait_fab(20);
     check_registers("after rst_core_n");
     scan_capture();
+    capped_interrupt();
   endtask
 
   // Scan capture holds scan_en low, so every flip-flop takes its functional input, clocked by clk_scan.
@@ -2109,7 +2116,7 @@
     expect_state(IDLE, "in scan capture");
 
     // the sequencer, the counters and irq on clk_scan
-    write_register(REG_IRQ_ENABLE, {28'd0, IRQ_OVERRUN});
+    write_register(REG_IRQ_ENABLE, {27'd0, IRQ_OVERRUN});
     write_register(REG_CFAR_CFG, 32'h00008133);
     write_register(REG_CTRL, 1);
     repeat (8) @(posedge clk_scan);
@@ -2638,7 +2645,7 @@
           if (!error && ahb_result_accepted[slot] > rise)
             case (addrs[i])
               REG_CTRL: model_enable = values[i][0];
-              REG_IRQ_ENABLE: model_irq_enable = values[i][3:0];
+              REG_IRQ_ENABLE: model_irq_enable = values[i][4:0];
               REG_DET_CAP: model_det_cap = values[i] & 32'h000007FF;
               default: model_cfar_cfg = values[i] & 32'h0000FF33;
             endcase
@@ -3052,7 +3059,7 @@
     cube_forget_all();
     load_case("single");
     write_case_config();
-    write_register(REG_IRQ_ENABLE, {28'd0, IRQ_DROP | IRQ_OVERRUN});
+    write_register(REG_IRQ_ENABLE, {27'd0, IRQ_DROP | IRQ_OVERRUN});
     for (int k = 0; k < 32; k++) begin
       bit acquire;
       real taken;
@@ -3094,10 +3101,10 @@
         model_core_reset();
       end
       read_register(REG_IRQ_STATUS, status);
-      model_irq_status = status[3:0] & IRQ_OVERRUN | model_irq_status;
+      model_irq_status = status[4:0] & IRQ_OVERRUN | model_irq_status;
       check_registers($sformatf("after %s at %0.2f ns of the event", fabric ? "rst_fab_n" : "rst_core_n",
                                 1.0 + 0.5 * core_period * (k % 12)));
-      write_register(REG_IRQ_STATUS, {28'd0, IRQ_OVERRUN});
+      write_register(REG_IRQ_STATUS, {27'd0, IRQ_OVERRUN});
     end
 
     // rst_fab_n and rst_core_n close together, at each phase of a window read or write, across both reset notices
@@ -3151,6 +3158,270 @@
     check_registers("after a snapshot");
   endtask
 
+  // RUN: REGISTERS, CAPPED INTERRUPT
+  // irq is registered on clk_fab, so it rises one clk_fab cycle after the IRQ_STATUS edge that caused it
+  real irq_rise_time = 0.0;
+  real capped_delay = 25.0;  // trailer edge to the clk_fab edge that sets DONE and CAPPED, measured by the run
+
+  always @(posedge irq)
+    irq_rise_time = $realtime;
+
+  // waits for the held trailer, then for the bus to go idle
+  task automatic wait_held_trailer();
+    real limit;
+    limit = $realtime + 600000.0;
+    while (!(det_valid === 1'b1 && det_last === 1'b1) && $realtime < limit)
+      @(posedge clk_core);
+    if (det_valid !== 1'b1 || det_last !== 1'b1)
+      fail("snapshot_timeout", $sformatf("%s: no trailer offered", case_name));
+    ahb_drain();
+  endtask
+
+  // Runs the loaded case with its trailer held, then takes the trailer at a clk_core edge that meets a rising
+  // clk_fab edge. Around that edge IRQ_STATUS can be read once a clk_fab cycle from 4 cycles before, a write of
+  // 1 to bit 4 can take effect at a chosen edge, and rst_core_n can be pulsed at a chosen time.
+  task automatic held_snapshot(input int polls, input bit clear, input real clear_offset, input bit core_reset,
+                               input real reset_offset, output real taken, output int poll_ids [$], output int clear_id);
+    int trailers;
+    int ids [$];
+    int write_id;
+    real edge_time;
+
+    trailers = det_trailers;
+    expect_stream();
+    ready_mode = READY_HOLD_TRAILER;
+    push_beats(0, 2047, 1, 1, GAPS_NONE);
+    wait_held_trailer();
+    edge_time = aligned_time($realtime + 300.0, 0.0);
+    ids = {};
+    write_id = -1;
+    fork
+      begin
+        wait_until(edge_time - 2.0 * core_period + 1.0);
+        ready_mode = READY_ALWAYS;
+      end
+      if (polls > 0) begin
+        wait_to_push_across(edge_time - 8.0 * core_period - 1.0);
+        for (int i = 0; i < polls; i++)
+          ids.push_back(push_read(REG_IRQ_STATUS, EXPECT_OKAY));
+      end
+      if (clear) begin
+        wait_to_push_across(edge_time + clear_offset - 2.0 * core_period - 1.0);
+        write_id = push_write(REG_IRQ_STATUS, {27'd0, IRQ_CAPPED});
+      end
+      if (core_reset) begin
+        wait_until(edge_time + reset_offset);
+        pulse_reset(1, 0, 0);
+      end
+    join
+    wait_trailers(trailers + 1);
+    if (det_last_time < edge_time - 0.01 || det_last_time > edge_time + 0.01)
+      fail("capped_setup", $sformatf("trailer taken at %0.2f ns, planned for %0.2f ns", det_last_time, edge_time));
+    ahb_drain();
+    wait_fab(8);
+    taken = edge_time;
+    poll_ids = ids;
+    clear_id = write_id;
+  endtask
+
+  // Judges reads of IRQ_STATUS around a trailer. DONE and CAPPED move together for a capped trailer, CAPPED stays
+  // clear for one with nothing dropped, and no bit shows before the trailer is taken or falls again. Both bits
+  // show within 3 clk_fab cycles unless a core reset may have lost the event.
+  task automatic check_polls(input int ids [$], input real taken, input bit capped, input bit may_stay_clear);
+    bit seen_set;
+    string problem;
+    seen_set = 0;
+    foreach (ids[i]) begin
+      int slot;
+      logic [31:0] data;
+      real offset;
+      slot = ids[i] % AHB_SLOTS;
+      data = ahb_result_data[slot];
+      offset = ahb_result_accepted[slot] - taken;
+      problem = "";
+      if (ahb_result_error[slot])
+        problem = "gave ERROR";
+      else if (data[31:5] != 0 || data[3:1] != 0)
+        problem = "has a bit other than DONE and CAPPED set";
+      else if (data[4] && !data[0])
+        problem = "has CAPPED without DONE";
+      else if (capped && data[0] && !data[4])
+        problem = "has DONE without CAPPED after a capped trailer";
+      else if (!capped && data[4])
+        problem = "has CAPPED after a trailer with nothing dropped";
+      else if (data[0] && offset < 0.0)
+        problem = "has DONE before the trailer was taken";
+      else if (!data[0] && seen_set)
+        problem = "has DONE clear after it was set";
+      else if (!data[0] && !may_stay_clear && offset >= 6.0 * core_period)
+        problem = "has DONE clear 3 clk_fab cycles after the trailer";
+      seen_set |= data[0];
+      if (problem != "") begin
+        fail("capped_poll", $sformatf("IRQ_STATUS 0x%08h, read at %0.1f ns from the trailer, %s", data, offset, problem));
+        break;
+      end
+    end
+  endtask
+
+  // A write of 1 to bit 4 takes effect a whole number of clk_fab cycles after the edge that sets CAPPED. DONE is
+  // enabled and never cleared, so irq shows the set edge in the same snapshot.
+  task automatic clear_meets_event(input int cycles);
+    real taken;
+    real rise_before;
+    real set_edge;
+    real clear_edge;
+    int polls [$];
+    int clear_id;
+    int distance;
+    bit kept;
+    logic [31:0] data;
+
+    rise_before = irq_rise_time;
+    held_snapshot(0, 1, capped_delay + cycles * 2.0 * core_period, 0, 0.0, taken, polls, clear_id);
+    clear_edge = ahb_result_ended[clear_id % AHB_SLOTS];
+    if (irq_rise_time == rise_before || irq_rise_time < taken) begin
+      fail("capped_irq", "irq did not rise after a capped trailer with DONE and CAPPED enabled");
+      return;
+    end
+    set_edge = irq_rise_time - 2.0 * core_period;
+    distance = int'($floor((clear_edge - set_edge) / (2.0 * core_period) + 0.5));
+    $display("NOTE write of 1 to CAPPED takes effect %0d clk_fab cycles from the edge that sets it", distance);
+    if (distance != cycles)
+      fail("capped_setup", $sformatf("the write took effect %0d clk_fab cycles from the set edge, planned %0d", distance, cycles));
+    read_register(REG_IRQ_STATUS, data);
+    kept = clear_edge <= set_edge + 0.01;
+    if (data[0] !== 1'b1)
+      fail("capped_clear", $sformatf("IRQ_STATUS 0x%08h: a write of 1 to bit 4 cleared DONE", data));
+    if (data[4] !== kept)
+      fail("capped_clear", $sformatf("IRQ_STATUS 0x%08h after a write of 1 to bit 4 %0d clk_fab cycles from the edge that sets CAPPED, expected CAPPED %0d",
+                                     data, distance, kept));
+    model_irq_status = kept ? model_irq_status : model_irq_status & ~IRQ_CAPPED;
+    check_registers($sformatf("write of 1 to CAPPED %0d clk_fab cycles from its set edge", distance));
+  endtask
+
+  task automatic capped_interrupt();
+    real taken;
+    real rise_before;
+    real set_edge;
+    real fall;
+    real rise;
+    real offsets [2];
+    int polls [$];
+    int clear_id;
+    logic [31:0] data;
+
+    // one detection sent and 4,095 dropped, with only CAPPED enabled
+    step = "capped snapshot";
+    load_case("dense", "det_cap1.hex", "cfg_cap1.hex");
+    arm(IRQ_CAPPED);
+    check_registers("armed with only CAPPED enabled");
+    rise_before = irq_rise_time;
+    held_snapshot(16, 0, 0.0, 0, 0.0, taken, polls, clear_id);
+    check_polls(polls, taken, 1, 0);
+    if (irq_rise_time == rise_before || irq_rise_time < taken) begin
+      fail("capped_irq", "irq did not rise after a capped trailer with only IRQ_ENABLE[4] set");
+    end else begin
+      set_edge = irq_rise_time - 2.0 * core_period;
+      $display("NOTE capped trailer taken at %0.1f ns, irq rose at %0.1f ns", taken, irq_rise_time);
+      if (set_edge < taken - 0.01 || set_edge > taken + 4.0 * core_period + 0.01)
+        fail("capped_irq", $sformatf("irq rose %0.1f ns after the capped trailer was taken, more than 3 clk_fab cycles",
+                                     irq_rise_time - taken));
+      else
+        capped_delay = set_edge - taken;
+    end
+    check_registers("after a capped trailer");
+    read_register(REG_LAST_RESULT, data);
+    if (data[26:14] == 0)
+      fail("capped_result", $sformatf("LAST_RESULT 0x%08h has no dropped count after a capped snapshot", data));
+
+    step = "writes to IRQ_STATUS and IRQ_ENABLE with CAPPED set";
+    write_register(REG_IRQ_STATUS, 32'h0);
+    check_registers("after a write of 0");
+    write_register(REG_IRQ_STATUS, 32'hFFFFFFEF);
+    check_registers("after a write of 1 to every bit but CAPPED");
+    write_register(REG_IRQ_ENABLE, 32'hFFFFFFEF);
+    check_registers("with every bit but CAPPED enabled");
+    write_register(REG_IRQ_ENABLE, {27'd0, IRQ_CAPPED});
+    check_registers("with only CAPPED enabled");
+    write_register(REG_IRQ_STATUS, {27'd0, IRQ_CAPPED});
+    check_registers("after a write of 1 to CAPPED");
+    wait_fab(200);
+    check_registers("5 us after CAPPED was cleared");
+
+    // the scene's one detection against a cap of 1, so nothing is dropped
+    step = "snapshot at the cap";
+    load_case("single");
+    write_case_config();
+    write_register(REG_DET_CAP, 32'd1);
+    rise_before = irq_rise_time;
+    held_snapshot(16, 0, 0.0, 0, 0.0, taken, polls, clear_id);
+    check_polls(polls, taken, 0, 0);
+    if (irq_rise_time != rise_before)
+      fail("capped_irq", $sformatf("irq rose at %0.1f ns after a trailer with nothing dropped and only CAPPED enabled",
+                                   irq_rise_time));
+    check_registers("after a snapshot with nothing dropped");
+
+    step = "write of 1 to CAPPED at its set edge";
+    load_case("dense", "det_cap1.hex", "cfg_cap1.hex");
+    write_case_config();
+    write_register(REG_IRQ_STATUS, 32'hFFFFFFFF);
+    write_register(REG_IRQ_ENABLE, {27'd0, IRQ_DONE | IRQ_CAPPED});
+    clear_meets_event(0);
+
+    step = "rst_fab_n with CAPPED set";
+    write_register(REG_IRQ_STATUS, {27'd0, IRQ_DONE});
+    write_register(REG_IRQ_ENABLE, {27'd0, IRQ_CAPPED});
+    check_registers("CAPPED alone set and enabled");
+    fall = random_phase($realtime + 50.0);
+    rise = random_phase(fall + RESET_NS);
+    fork
+      pulse_fab(fall, rise);
+      begin
+        wait_until(fall);
+        repeat (4) @(posedge clk_fab);
+        #1;
+        if (irq !== 1'b0)
+          fail("capped_fab_reset", "irq still high 4 clk_fab edges after rst_fab_n fell with CAPPED set");
+      end
+    join
+    wait_fab(8);
+    model_fabric_reset();
+    check_registers("after rst_fab_n with CAPPED set");
+    expect_state(IDLE, "after rst_fab_n in ARMED");
+    write_register(REG_IRQ_ENABLE, 32'hFFFFFFFF);
+    check_registers("every bit enabled after rst_fab_n");
+
+    step = "write of 1 to CAPPED a cycle after its set edge";
+    arm(IRQ_DONE | IRQ_CAPPED);
+    clear_meets_event(1);
+
+    // rst_core_n just after the trailer is taken and just before the fabric edge that takes its event
+    write_register(REG_IRQ_STATUS, 32'hFFFFFFFF);
+    write_register(REG_IRQ_ENABLE, {27'd0, IRQ_CAPPED});
+    offsets = '{1.5, capped_delay - 1.5};
+    if (capped_delay < 3.0)
+      fail("capped_setup", "no time between the trailer and the clk_fab edge that sets CAPPED for a core reset");
+    foreach (offsets[i]) begin
+      step = $sformatf("rst_core_n %0.1f ns after a capped trailer", offsets[i]);
+      held_snapshot(16, 0, 0.0, 1, offsets[i], taken, polls, clear_id);
+      wait_fab(20);
+      check_polls(polls, taken, 1, 1);
+      read_register(REG_IRQ_STATUS, data);
+      $display("NOTE rst_core_n %0.1f ns after the capped trailer: IRQ_STATUS 0x%08h", offsets[i], data);
+      model_core_reset();
+      if (data[4:0] == (IRQ_DONE | IRQ_CAPPED))
+        model_irq_status = IRQ_DONE | IRQ_CAPPED;
+      else if (data[4:0] == 0)
+        model_irq_status = 0;
+      else
+        fail("capped_core_reset", $sformatf("IRQ_STATUS 0x%08h, expected DONE and CAPPED both set or neither", data));
+      check_registers("after rst_core_n");
+      expect_state(ARMED, "after rst_core_n");
+      write_register(REG_IRQ_STATUS, 32'hFFFFFFFF);
+    end
+    check_registers("at the end");
+  endtask
+
   // Each run is a process of its own, so that the compiled bench has no single huge routine.
   bit run_go = 0;
   bit run_done = 0;
@@ -3287,6 +3558,7 @@
       "workload": watchdog_ns = 2.0e6;
       "edge_cases": watchdog_ns = 2.6e6;
       "backpressure", "reset_core": watchdog_ns = 1.6e6;
+      "registers": watchdog_ns = 2.8e6;
       default: watchdog_ns = 1.2e6;
     endcase
     $display("NOTE run %s, seed %0d, clk_core %0.3f ns, clk_adc %0.4f ns", test_name, seed, core_period, adc_period);

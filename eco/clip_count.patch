diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -1,25 +1,25 @@
 {
   "top": "sdeq",
   "files": [
-    "rtl/sdeq_sync.v",
-    "rtl/sdeq_reset_sync.v",
-    "rtl/sdeq_clock_gate.v",
-    "rtl/sdeq_ram_64x64.v",
-    "rtl/sdeq_ram_128x64.v",
-    "rtl/sdeq_input.v",
-    "rtl/sdeq_deskew.v",
-    "rtl/sdeq_ffe.v",
-    "rtl/sdeq_combine.v",
-    "rtl/sdeq_rsse.v",
-    "rtl/sdeq_fb_lms.v",
-    "rtl/sdeq_trace.v",
-    "rtl/sdeq_output.v",
-    "rtl/sdeq_control.v",
-    "rtl/sdeq_regs.v",
-    "rtl/sdeq_apb.v",
-    "rtl/sdeq_cfg_cdc.v",
-    "rtl/sdeq_status_cdc.v",
-    "rtl/sdeq.v"
+    "build/sdeq_eco/src/rtl/sdeq_sync.v",
+    "build/sdeq_eco/src/rtl/sdeq_reset_sync.v",
+    "build/sdeq_eco/src/rtl/sdeq_clock_gate.v",
+    "build/sdeq_eco/src/rtl/sdeq_ram_64x64.v",
+    "build/sdeq_eco/src/rtl/sdeq_ram_128x64.v",
+    "build/sdeq_eco/src/rtl/sdeq_input.v",
+    "build/sdeq_eco/src/rtl/sdeq_deskew.v",
+    "build/sdeq_eco/src/rtl/sdeq_ffe.v",
+    "build/sdeq_eco/src/rtl/sdeq_combine.v",
+    "build/sdeq_eco/src/rtl/sdeq_rsse.v",
+    "build/sdeq_eco/src/rtl/sdeq_fb_lms.v",
+    "build/sdeq_eco/src/rtl/sdeq_trace.v",
+    "build/sdeq_eco/src/rtl/sdeq_output.v",
+    "build/sdeq_eco/src/rtl/sdeq_control.v",
+    "build/sdeq_eco/src/rtl/sdeq_regs.v",
+    "build/sdeq_eco/src/rtl/sdeq_apb.v",
+    "build/sdeq_eco/src/rtl/sdeq_cfg_cdc.v",
+    "build/sdeq_eco/src/rtl/sdeq_status_cdc.v",
+    "build/sdeq_eco/src/rtl/sdeq.v"
   ],
   "inc": [],
   "clocks": [
@@ -49,11 +49,11 @@
   "bench": {
     "top": "sdeq_tb",
     "files": [
-      "tb/sdeq_tb.v"
+      "build/sdeq_eco/src/tb/sdeq_tb.v"
     ],
     "inc": [],
     "data": [
-      "tests/cases"
+      "build/sdeq_eco/src/tests/cases"
     ],
     "seconds": 20,
     "plusargs": [
@@ -72,7 +72,7 @@
     "timescale": "1ns/1ps"
   },
   "spec": "doc/spec.rst",
-  "model": "model/sdeq_model.py",
+  "model": "build/sdeq_eco/src/model/sdeq_model.py",
   "macros": [
     "fakeregfile_64x64",
     "fakeregfile_128x64"
diff -ruN a/rtl/sdeq.v b/rtl/sdeq.v
--- a/rtl/sdeq.v
+++ b/rtl/sdeq.v
@@ -101,6 +101,7 @@
     wire [5:0]            out_decision;
     wire                  lock;
     wire [14:0]           error_average;
+    wire [15:0]           clip;
 
     wire                  write_ctrl;
     wire                  write_step;
@@ -111,7 +112,7 @@
     wire [31:0]           write_data;
     wire                  cfg_write;
     wire                  clear_write;
-    wire                  clear_bit;
+    wire [1:0]            clear_bit;
     wire [67:0]           cfg_regs;
     wire [4:0]            coef_sel;
     wire                  core_up;
@@ -123,7 +124,7 @@
 
     wire                  cfg_land;
     wire [67:0]           cfg_word;
-    wire                  cfg_clear;
+    wire [1:0]            cfg_clear;
     wire                  core_link;
     wire                  apb_down;
     wire [2:0]            coef_tap;
@@ -155,7 +156,7 @@
         .port_valid_b  (port_valid_b),
         .cfg_land      (cfg_land),
         .cfg_word      (cfg_word),
-        .cfg_clear     (cfg_clear),
+        .cfg_clear     (cfg_clear[0]),
         .acc           (acc),
         .adv           (adv),
         .ready         (ready),
@@ -354,10 +355,13 @@
         .out_sample_i    (out_sample_i),
         .out_sample_q    (out_sample_q),
         .out_decision    (out_decision),
+        .cfg_land        (cfg_land),
+        .clip_clear      (cfg_clear[1]),
         .m_axis_tdata    (m_axis_tdata),
         .m_axis_tvalid   (m_axis_tvalid),
         .lock            (lock),
-        .error_average   (error_average)
+        .error_average   (error_average),
+        .clip            (clip)
     );
 
     // APB side
@@ -455,6 +459,7 @@
         .applied       (applied),
         .symbols       (symbols),
         .error_average (error_average),
+        .clip          (clip),
         .coef_a        (coef_a),
         .coef_b        (coef_b),
         .coef_fb       (coef_fb)
diff -ruN a/rtl/sdeq_apb.v b/rtl/sdeq_apb.v
--- a/rtl/sdeq_apb.v
+++ b/rtl/sdeq_apb.v
@@ -23,7 +23,7 @@
     output     [31:0] write_data,
     output            cfg_write,
     output            clear_write,
-    output            clear_bit,
+    output     [1:0]  clear_bit,
     input      [67:0] cfg_word,
     input      [4:0]  coef_sel,
     input             core_up,
@@ -39,7 +39,7 @@
     reg         waiting_q;
     reg  [31:0] local_value;
     wire [9:0]  word = paddr[11:2];
-    wire        mapped = (word <= 10'd12);
+    wire        mapped = (word <= 10'd13);
     wire        core_register = mapped & (word >= 10'd8);
     wire        writable = (word <= 10'd5) | (word == 10'd7);
     wire        handle = psel & ~pready & ~waiting_q;
@@ -57,7 +57,7 @@
 
     assign cfg_write   = write & (word <= 10'd4);
     assign clear_write = write & (word == 10'd7);
-    assign clear_bit   = pwdata[0];
+    assign clear_bit   = pwdata[1:0];
 
     assign read_start = handle & ~pwrite & core_register & core_up;
     assign read_index = word[2:0];
diff -ruN a/rtl/sdeq_cfg_cdc.v b/rtl/sdeq_cfg_cdc.v
--- a/rtl/sdeq_cfg_cdc.v
+++ b/rtl/sdeq_cfg_cdc.v
@@ -7,13 +7,13 @@
     input  [67:0] cfg_regs,
     input         cfg_write,
     input         clear_write,
-    input         clear_bit,
+    input  [1:0]  clear_bit,
     output        core_up,
     input         clk,
     input         rst,
     output        cfg_land,
     output [67:0] cfg_word,
-    output        cfg_clear,
+    output [1:0]  cfg_clear,
     output        core_link,
     output        apb_down
 );
@@ -21,9 +21,9 @@
     reg         apb_down_q;
     reg         request_q;
     reg         pending_q;
-    reg         clear_pending_q;
+    reg  [1:0]  clear_pending_q;
     reg  [67:0] held_word;
-    reg         held_clear;
+    reg  [1:0]  held_clear;
     wire        core_down;
     wire        ack_synced;
     wire        start;
@@ -82,18 +82,18 @@
         if (prst) begin
             request_q       <= 1'b0;
             pending_q       <= 1'b1;
-            clear_pending_q <= 1'b0;
+            clear_pending_q <= 2'd0;
         end else if (core_down) begin
             request_q       <= 1'b0;
             pending_q       <= 1'b1;
-            clear_pending_q <= clear_pending_q | (clear_write & clear_bit);
+            clear_pending_q <= clear_pending_q | ({2{clear_write}} & clear_bit);
         end else begin
             if (start) begin
                 request_q <= ~request_q;
             end
             pending_q       <= (pending_q & ~start) | cfg_write | clear_write;
-            clear_pending_q <= (clear_pending_q & ~start) |
-                               (clear_write & clear_bit);
+            clear_pending_q <= (clear_pending_q & ~{2{start}}) |
+                               ({2{clear_write}} & clear_bit);
         end
     end
 
@@ -108,7 +108,7 @@
     always @(posedge held_clk) begin
         if (prst) begin
             held_word  <= 68'd0;
-            held_clear <= 1'b0;
+            held_clear <= 2'd0;
         end else begin
             held_word  <= cfg_regs;
             held_clear <= clear_pending_q;
diff -ruN a/rtl/sdeq_output.v b/rtl/sdeq_output.v
--- a/rtl/sdeq_output.v
+++ b/rtl/sdeq_output.v
@@ -1,4 +1,4 @@
-// Lock average and output register
+// Lock average, output register and clip count
 
 module sdeq_output (
     input             clk,
@@ -13,15 +13,24 @@
     input      [9:0]  out_sample_i,
     input      [9:0]  out_sample_q,
     input      [5:0]  out_decision,
+    input             cfg_land,
+    input             clip_clear,
     output     [31:0] m_axis_tdata,
     output reg        m_axis_tvalid,
     output reg        lock,
-    output reg [14:0] error_average
+    output reg [14:0] error_average,
+    output     [15:0] clip
 );
 
     reg  [26:0] beat;
+    reg  [15:0] clip_count;
     wire        average_clk;
     wire        beat_clk;
+    wire        clip_clk;
+    wire        full_scale_i = (out_sample_i == 10'h1FF) | (out_sample_i == 10'h200);
+    wire        full_scale_q = (out_sample_q == 10'h1FF) | (out_sample_q == 10'h200);
+    wire        clipped = adv & out_valid & (full_scale_i | full_scale_q);
+    wire        clip_restart = cfg_land & clip_clear;
     wire [14:0] average_next = error_average - {5'd0, error_average[14:5]}
                              + {5'd0, error_magnitude};
     wire        locked = lock | (average_next < lock_on);
@@ -68,6 +77,27 @@
         end
     end
 
+    // count beats at full scale, stopping at 0xFFFF
+    sdeq_clock_gate u_clip_gate (
+        .clk       (clk),
+        .enable    (clipped | clip_restart | rst),
+        .scan_en   (scan_en),
+        .gated_clk (clip_clk)
+    );
+
+    // A clear that lands keeps the beat of its own cycle, so a beat at full
+    // scale in that cycle restarts the count at 1.
+    always @(posedge clip_clk) begin
+        if (rst) begin
+            clip_count <= 16'd0;
+        end else if (clip_restart) begin
+            clip_count <= {15'd0, clipped};
+        end else if (clip_count != 16'hFFFF) begin
+            clip_count <= clip_count + 16'd1;
+        end
+    end
+
     assign m_axis_tdata = {5'd0, beat};
+    assign clip         = clip_count;
 
 endmodule
diff -ruN a/rtl/sdeq_status_cdc.v b/rtl/sdeq_status_cdc.v
--- a/rtl/sdeq_status_cdc.v
+++ b/rtl/sdeq_status_cdc.v
@@ -24,6 +24,7 @@
     input  [31:0] applied,
     input  [31:0] symbols,
     input  [14:0] error_average,
+    input  [15:0] clip,
     input  [23:0] coef_a,
     input  [23:0] coef_b,
     input  [23:0] coef_fb
@@ -111,6 +112,7 @@
             3'd2:    value = symbols;
             3'd3:    value = {4'd0, coef[23:12], 4'd0, coef[11:0]};
             3'd4:    value = {17'd0, error_average};
+            3'd5:    value = {16'd0, clip};
             default: value = 32'd0;
         endcase
     end
diff -ruN a/tb/sdeq_tb.v b/tb/sdeq_tb.v
--- a/tb/sdeq_tb.v
+++ b/tb/sdeq_tb.v
@@ -14,6 +14,9 @@
   localparam PCLK_PHASE  = 1.7;
   localparam HOLD        = 0.1;
 
+  // case files of the patched copy, read from the project root
+  localparam CASES = "build/sdeq_eco/src/tests/cases/";
+
   localparam OP_END         = 0;
   localparam OP_BEAT        = 1;
   localparam OP_IDLE        = 2;
@@ -418,8 +421,8 @@
     begin
       if (!$value$plusargs("test=%s", test_name))
         test_name = "";
-      stim_file = {"tests/cases/", test_name, ".stim"};
-      exp_file = {"tests/cases/", test_name, ".exp"};
+      stim_file = {CASES, test_name, ".stim"};
+      exp_file = {CASES, test_name, ".exp"};
       $display("sdeq_tb: case %0s, clk %0.3f ns, pclk %0.1f ns, test_mode %b", test_name, period_ns,
                2.0 * PCLK_HALF, test_mode);
 
diff -ruN a/tests/cases/apb.stim b/tests/cases/apb.stim
--- a/tests/cases/apb.stim
+++ b/tests/cases/apb.stim
@@ -56,7 +56,7 @@
 00000003_00000001_00000030_ffffffff
 00000004_00000002_00000018_00000024
 00000003_00000001_00000034_ffffffff
-00000004_00000003_00000034_00000000
+00000004_00000002_00000034_00000000
 00000003_00000001_00000038_ffffffff
 00000004_00000003_00000038_00000000
 00000003_00000001_00000100_ffffffff

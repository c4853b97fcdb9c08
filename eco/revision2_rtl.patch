--- a/rtl/cfar_regs.sv
+++ b/rtl/cfar_regs.sv
@@ -40,13 +40,14 @@
     input  logic              ev_tile_done,
     input  logic              ev_detection,
     input  logic              ev_inexact,
+    input  logic              recovered,
     input  logic              tile_cycles_valid,
     input  logic [15:0]       tile_cycles,
 
     output logic              core_irq
 );
 
-    localparam logic [31:0] ID_VALUE = 32'h43464131;
+    localparam logic [31:0] ID_VALUE = 32'h43464132;
 
     localparam logic [11:0] ADDR_ID             = 12'h000;
     localparam logic [11:0] ADDR_CTRL           = 12'h004;
@@ -206,20 +207,22 @@
 
     // control and interrupt
     logic       counter_clear;
-    logic [3:0] irq_status;
-    logic [3:0] irq_enable;
-    logic [3:0] irq_events;
-    logic [3:0] irq_clear;
+    logic       ev_recovered;
+    logic [4:0] irq_status;
+    logic [4:0] irq_enable;
+    logic [4:0] irq_events;
+    logic [4:0] irq_clear;
 
     assign counter_clear = accepted && write_ctrl && wdata[1];
-    assign irq_events = {ev_inexact, ev_discard, ev_framing, ev_tile_done};
-    assign irq_clear = accepted && write_irq_status ? wdata[3:0] : 4'd0;
+    assign ev_recovered = ev_tile_done && recovered;
+    assign irq_events = {ev_recovered, ev_inexact, ev_discard, ev_framing, ev_tile_done};
+    assign irq_clear = accepted && write_irq_status ? wdata[4:0] : 5'd0;
 
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             enable <= 1'b0;
-            irq_status <= 4'd0;
-            irq_enable <= 4'd0;
+            irq_status <= 5'd0;
+            irq_enable <= 5'd0;
             core_irq <= 1'b0;
         end else begin
             if (accepted && write_ctrl) begin
@@ -227,7 +230,7 @@
             end
             irq_status <= (irq_status & ~irq_clear) | irq_events;
             if (accepted && write_irq_enable) begin
-                irq_enable <= wdata[3:0];
+                irq_enable <= wdata[4:0];
             end
             core_irq <= |(irq_status & irq_enable);
         end
@@ -339,10 +342,10 @@
                     read_data[26] = number_uncertain;
                 end
                 ADDR_IRQ_STATUS: begin
-                    read_data[3:0] = irq_status;
+                    read_data[4:0] = irq_status;
                 end
                 ADDR_IRQ_ENABLE: begin
-                    read_data[3:0] = irq_enable;
+                    read_data[4:0] = irq_enable;
                 end
                 ADDR_CFAR_CFG: begin
                     read_data[3:0] = k_minus_1;
--- a/rtl/cfar_top.sv
+++ b/rtl/cfar_top.sv
@@ -377,6 +377,7 @@
     logic        ev_tile_done;
     logic        ev_detection;
     logic        ev_inexact;
+    logic        recovered;
     logic        tile_cycles_valid;
     logic [15:0] tile_cycles;
 
@@ -443,6 +444,7 @@
         .ev_tile_done      (ev_tile_done),
         .ev_detection      (ev_detection),
         .ev_inexact        (ev_inexact),
+        .recovered         (recovered),
         .tile_cycles_valid (tile_cycles_valid),
         .tile_cycles       (tile_cycles)
     );
@@ -499,6 +501,7 @@
         .ev_tile_done      (ev_tile_done),
         .ev_detection      (ev_detection),
         .ev_inexact        (ev_inexact),
+        .recovered         (recovered),
         .tile_cycles_valid (tile_cycles_valid),
         .tile_cycles       (tile_cycles),
         .core_irq          (core_irq)
--- a/rtl/clean_engine.sv
+++ b/rtl/clean_engine.sv
@@ -72,6 +72,7 @@
     output logic              ev_tile_done,
     output logic              ev_detection,
     output logic              ev_inexact,
+    output logic              recovered,
     output logic              tile_cycles_valid,
     output logic [15:0]       tile_cycles
 );
@@ -108,7 +109,6 @@
     logic [3:0]  extracted;
     logic [10:0] qualified;
     logic [10:0] spent;
-    logic        recovered;
     logic        inexact;
     logic        recovery_on;
 

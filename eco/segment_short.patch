diff -ru a/rtl/core_regs.sv b/rtl/core_regs.sv
--- a/rtl/core_regs.sv
+++ b/rtl/core_regs.sv
@@ -48,6 +48,7 @@
   input  logic        status_state_init,
   input  logic        event_late_codes,
   input  logic        event_line_length,
+  input  logic        event_segment_short,
   input  logic [15:0] line_count,
   input  logic        select_done,
   input  logic [15:0] select_cycles,
@@ -95,12 +96,6 @@
     .gated_clk(config_clk)
   );
 
-  // SEGMENT_SHORT is held low by a kit tie cell, so that the A1 metal change
-  // can reach the read mux from a spare flop without adding an instance.
-  sg13g2_tielo u_segment_short_tie (
-    .L_LO(segment_short)
-  );
-
   // Address decode
   assign in_registers = (reg_addr[13:4] == 10'd0);
   assign in_table = (reg_addr[13:6] == 8'h01);
@@ -251,6 +246,18 @@
     end
   end
 
+  // SEGMENT_SHORT (A1), sticky as the bits above, on the ungated clock so
+  // that a clear lands while the engine is idle
+  always_ff @(posedge core_clk or negedge core_rst_n) begin
+    if (!core_rst_n) begin
+      segment_short <= 1'b0;
+    end else if (event_segment_short) begin
+      segment_short <= 1'b1;
+    end else if (register_write && index == INDEX_STATUS && reg_wdata[10]) begin
+      segment_short <= 1'b0;
+    end
+  end
+
   // Longest selection, a selection ending with the clearing write is kept
   always_ff @(posedge core_clk or negedge core_rst_n) begin
     if (!core_rst_n) begin
diff -ru a/rtl/ginseng_hdc.sv b/rtl/ginseng_hdc.sv
--- a/rtl/ginseng_hdc.sv
+++ b/rtl/ginseng_hdc.sv
@@ -68,6 +68,7 @@
   logic              status_state_init;
   logic              event_late_codes;
   logic              event_line_length;
+  logic              event_segment_short;
   logic [15:0]       line_count;
   logic              select_done;
   logic [15:0]       select_cycles;
@@ -307,6 +308,7 @@
     .status_state_init(status_state_init),
     .event_late_codes(event_late_codes),
     .event_line_length(event_line_length),
+    .event_segment_short(event_segment_short),
     .line_count(line_count),
     .select_done(select_done),
     .select_cycles(select_cycles),
@@ -637,7 +639,8 @@
     .mask_plane(mask_plane),
     .mask_valid(mask_valid),
     .mask_ready(mask_ready),
-    .mask_latch(mask_latch)
+    .mask_latch(mask_latch),
+    .segment_short(event_segment_short)
   );
 
   // Waveform channels
diff -ru a/rtl/mask_streamer.sv b/rtl/mask_streamer.sv
--- a/rtl/mask_streamer.sv
+++ b/rtl/mask_streamer.sv
@@ -35,7 +35,10 @@
   output logic [3:0]  mask_plane,
   output logic        mask_valid,
   input  logic        mask_ready,
-  output logic        mask_latch
+  output logic        mask_latch,
+
+  // A1: a strobe left while a beat of the plane that it latches was unsent
+  output logic        segment_short
 );
 
   localparam logic [7:0] PRESEND_ADDR = 8'(8 * LINE_BLOCKS);
@@ -327,6 +330,21 @@
     end
   end
 
+  // Short segment (A1). The strobe is seen one cycle ahead of mask_latch, and
+  // the plane's rest is dropped on the edge on which mask_latch rises. A beat
+  // is unsent then if reads are still to be issued, a read is in flight, a
+  // word waits in the read register or the queue, or the output register
+  // holds a beat that mask_ready does not take on that edge. The event is
+  // registered here, beside the output registers, since its last term follows
+  // mask_ready in its own cycle.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      segment_short <= 1'b0;
+    end else begin
+      segment_short <= strobe & (job_active | fetch_valid | offer_valid | (mask_valid & ~output_take));
+    end
+  end
+
   // The issue limit keeps the queue within its four words.
   queue_room : assert property (@(posedge clk) disable iff (!rst_n)
     !word_valid || offer_count != 3'd4);

diff -ruN a/rtl/core_regs.sv b/rtl/core_regs.sv
--- a/rtl/core_regs.sv
+++ b/rtl/core_regs.sv
@@ -50,6 +50,7 @@
   input  logic        event_late_codes,
   input  logic        event_line_length,
   input  logic        event_segment_short,
+  input  logic [3:0]  event_clamped,
   input  logic [15:0] line_count,
   input  logic        select_done,
   input  logic [15:0] select_cycles,
@@ -72,9 +73,11 @@
   localparam logic [3:0] INDEX_LINE_COUNT = 4'd5;
   localparam logic [3:0] INDEX_SELECT_MAX = 4'd6;
   localparam logic [3:0] INDEX_CONFIG = 4'd7;
+  localparam logic [3:0] METAL_REVISION = 4'd1;
 
   logic config_clk;
   logic segment_short;
+  logic [3:0] clamped;
   logic in_registers;
   logic in_table;
   logic in_samples;
@@ -118,13 +121,17 @@
         register_value[8] = late_codes;
         register_value[9] = line_length;
         register_value[10] = segment_short;
+        register_value[15:12] = clamped;
       end
       INDEX_LINE_PERIOD: register_value[9:0] = cfg_line_period;
       INDEX_THRESHOLDS: register_value[12:0] = {cfg_dry_downgrade, cfg_dry, cfg_recover, cfg_settle};
       INDEX_REST: register_value[11:0] = cfg_rest;
       INDEX_LINE_COUNT: register_value[15:0] = line_count;
       INDEX_SELECT_MAX: register_value[15:0] = select_max;
-      INDEX_CONFIG: register_value[3:0] = 4'(LANES);
+      INDEX_CONFIG: begin
+        register_value[3:0] = 4'(LANES);
+        register_value[11:8] = METAL_REVISION;
+      end
       default: begin
         register_value[11:0] = cfg_gain[index[1:0]];
         register_value[27:16] = cfg_offset[index[1:0]];
@@ -260,6 +267,23 @@
     end
   end
 
+  // CLAMPED (E1), one sticky bit per channel as the bits above. They are on
+  // the ungated clock, so that a clear lands while the channels' branch is
+  // stopped.
+  always_ff @(posedge core_clk or negedge core_rst_n) begin
+    if (!core_rst_n) begin
+      clamped <= '0;
+    end else begin
+      for (int channel = 0; channel < 4; channel++) begin
+        if (event_clamped[channel]) begin
+          clamped[channel] <= 1'b1;
+        end else if (register_write && index == INDEX_STATUS && reg_wdata[12 + channel]) begin
+          clamped[channel] <= 1'b0;
+        end
+      end
+    end
+  end
+
   // DRY_DOWNGRADE (B1). It is on the ungated clock, unlike the other
   // THRESHOLDS fields, because the spare flop that B1 takes for it is.
   always_ff @(posedge core_clk or negedge core_rst_n) begin
diff -ruN a/rtl/ginseng_hdc.sv b/rtl/ginseng_hdc.sv
--- a/rtl/ginseng_hdc.sv
+++ b/rtl/ginseng_hdc.sv
@@ -70,6 +70,8 @@
   logic              event_late_codes;
   logic              event_line_length;
   logic              event_segment_short;
+  logic [3:0]        clamp_events;
+  logic              channel_enable;
   logic [15:0]       line_count;
   logic              select_done;
   logic [15:0]       select_cycles;
@@ -311,6 +313,7 @@
     .event_late_codes(event_late_codes),
     .event_line_length(event_line_length),
     .event_segment_short(event_segment_short),
+    .event_clamped(clamp_events),
     .line_count(line_count),
     .select_done(select_done),
     .select_cycles(select_cycles),
@@ -353,9 +356,11 @@
   // Outside a sheet the channels wake for host accesses and for a new REST.
   assign rest_update = (dac_sample != {4{cfg_rest}});
 
+  assign channel_enable = engine_active | sample_req | rest_update | core_in_reset;
+
   clock_gate u_channel_gate (
     .clk(core_clk),
-    .enable(engine_active | sample_req | rest_update | core_in_reset),
+    .enable(channel_enable),
     .test_enable(scan_en),
     .gated_clk(channel_clk)
   );
@@ -752,7 +757,8 @@
     .flag_valid(flag_valid),
     .flag_boundary(flag_boundary),
     .flag_end(flag_end),
-    .dac_code(dac_code[0])
+    .dac_code(dac_code[0]),
+    .clamp_event(clamp_events[0])
   );
 
   wave_channel u_wave_channel1 (
@@ -782,7 +788,8 @@
     .flag_valid(),
     .flag_boundary(),
     .flag_end(),
-    .dac_code(dac_code[1])
+    .dac_code(dac_code[1]),
+    .clamp_event(clamp_events[1])
   );
 
   wave_channel u_wave_channel2 (
@@ -812,7 +819,8 @@
     .flag_valid(),
     .flag_boundary(),
     .flag_end(),
-    .dac_code(dac_code[2])
+    .dac_code(dac_code[2]),
+    .clamp_event(clamp_events[2])
   );
 
   wave_channel u_wave_channel3 (
@@ -842,9 +850,17 @@
     .flag_valid(),
     .flag_boundary(),
     .flag_end(),
-    .dac_code(dac_code[3])
+    .dac_code(dac_code[3]),
+    .clamp_event(clamp_events[3])
   );
 
+  // CLAMPED (E1) is set by a channel's clamp event. The offset tokens run on
+  // the channels' branch, which must run on the edge after a clamp event, so
+  // that the token falls and a clamped sum held in a stopped stage never
+  // sets the bit again.
+  clamp_event_single : assert property (@(posedge core_clk) disable iff (!core_rst_sync_n)
+    clamp_events == '0 || channel_enable);
+
   // Sample memories
   clock_gate u_sample_mem0_gate (
     .clk(core_clk),
diff -ruN a/rtl/wave_channel.sv b/rtl/wave_channel.sv
--- a/rtl/wave_channel.sv
+++ b/rtl/wave_channel.sv
@@ -48,7 +48,10 @@
   output logic        flag_boundary,
   output logic        flag_end,
 
-  output logic [11:0] dac_code
+  output logic [11:0] dac_code,
+
+  // E1: the output register loads a sample that its trim clamped
+  output logic        clamp_event
 );
 
   logic        reading;
@@ -274,6 +277,14 @@
     end
   end
 
+  // Clamp event (E1), on the edge at which the clamped code loads. Sums run
+  // from -2,048 to 10,235, so one is out of range exactly when bit 13 or 12
+  // is set: a negative sum has bits 14 to 11 set.
+  assign clamp_event = output_load & offset_token & (offset_sum[13:12] != 2'b00);
+
+  negative_sum_bits : assert property (@(posedge clk) disable iff (!rst_n)
+    !offset_token || !offset_sum[14] || offset_sum[13:12] == 2'b11);
+
   // Every sample reaches the output stage on an edge at which dac_clk falls.
   sample_on_falling_edge : assert property (@(posedge clk) disable iff (!rst_n)
     !offset_token || output_load);

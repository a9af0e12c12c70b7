diff -ruN a/rtl/core_regs.sv b/rtl/core_regs.sv
--- a/rtl/core_regs.sv
+++ b/rtl/core_regs.sv
@@ -89,6 +89,7 @@
   logic late_codes;
   logic line_length;
   logic [15:0] select_max;
+  logic        select_max_clk;
   logic [31:0] register_value;
 
   // Configuration branch. The gate also runs during reset, so the
@@ -295,7 +296,14 @@
   end
 
   // Longest selection, a selection ending with the clearing write is kept
-  always_ff @(posedge core_clk or negedge core_rst_n) begin
+  clock_gate u_select_max_gate (
+    .clk(core_clk),
+    .enable(select_done | (register_write & (index == INDEX_SELECT_MAX)) | ~core_rst_n),
+    .test_enable(scan_en),
+    .gated_clk(select_max_clk)
+  );
+
+  always_ff @(posedge select_max_clk or negedge core_rst_n) begin
     if (!core_rst_n) begin
       select_max <= '0;
     end else if (register_write && index == INDEX_SELECT_MAX) begin
diff -ruN a/rtl/ginseng_hdc.sv b/rtl/ginseng_hdc.sv
--- a/rtl/ginseng_hdc.sv
+++ b/rtl/ginseng_hdc.sv
@@ -426,6 +426,7 @@
   line_input u_line_input (
     .clk(core_clk),
     .rst_n(core_rst_sync_n),
+    .test_enable(scan_en),
     .capture_clk(capture_clk),
     .capture_enable(capture_enable),
     .line_data(line_data),
@@ -622,6 +623,8 @@
   mask_streamer u_mask_streamer (
     .clk(stream_clk),
     .rst_n(core_rst_sync_n),
+    .in_reset(core_in_reset),
+    .test_enable(scan_en),
     .strobe(strobe),
     .strobe_index(strobe_index),
     .presend(presend),
@@ -646,6 +649,8 @@
   wave_channel u_wave_channel0 (
     .clk(channel_clk),
     .rst_n(core_rst_sync_n),
+    .in_reset(core_in_reset),
+    .test_enable(scan_en),
     .sample_read(sample_read),
     .sample_ahead(sample_ahead),
     .sample_index(sample_index),
@@ -675,6 +680,8 @@
   wave_channel u_wave_channel1 (
     .clk(channel_clk),
     .rst_n(core_rst_sync_n),
+    .in_reset(core_in_reset),
+    .test_enable(scan_en),
     .sample_read(sample_read),
     .sample_ahead(sample_ahead),
     .sample_index(sample_index),
@@ -704,6 +711,8 @@
   wave_channel u_wave_channel2 (
     .clk(channel_clk),
     .rst_n(core_rst_sync_n),
+    .in_reset(core_in_reset),
+    .test_enable(scan_en),
     .sample_read(sample_read),
     .sample_ahead(sample_ahead),
     .sample_index(sample_index),
@@ -733,6 +742,8 @@
   wave_channel u_wave_channel3 (
     .clk(channel_clk),
     .rst_n(core_rst_sync_n),
+    .in_reset(core_in_reset),
+    .test_enable(scan_en),
     .sample_read(sample_read),
     .sample_ahead(sample_ahead),
     .sample_index(sample_index),
diff -ruN a/rtl/line_input.sv b/rtl/line_input.sv
--- a/rtl/line_input.sv
+++ b/rtl/line_input.sv
@@ -9,6 +9,7 @@
 (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        test_enable,
   input  logic        capture_clk,
   output logic        capture_enable,
 
@@ -54,6 +55,7 @@
   logic        selecting;
   logic        late_selection;
   logic [LATE_BITS-1:0] late_count;
+  logic        count_clk;
   logic        late_discard;
 
   // Input registers, loaded with a beat that line_ready accepts. They run on
@@ -92,8 +94,17 @@
 
   assign beat_busy = input_valid | beat_high;
 
+  // Beat and late-selection counts, on a gate that opens for a beat, a
+  // selection start, the sheet's clear and the reset
+  clock_gate u_count_gate (
+    .clk(clk),
+    .enable(beat_high | selection_start | sheet_clear | ~rst_n),
+    .test_enable(test_enable),
+    .gated_clk(count_clk)
+  );
+
   // Beat position within the line, held at 80 past the end
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge count_clk or negedge rst_n) begin
     if (!rst_n) begin
       beat_count <= '0;
     end else if (sheet_clear) begin
@@ -132,7 +143,7 @@
   assign late_selection = selection_start & ~buffer_full[read_buffer];
   assign late_discard = line_end & ((late_count != '0) | late_selection);
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge count_clk or negedge rst_n) begin
     if (!rst_n) begin
       late_count <= '0;
     end else if (sheet_clear) begin
diff -ruN a/rtl/mask_streamer.sv b/rtl/mask_streamer.sv
--- a/rtl/mask_streamer.sv
+++ b/rtl/mask_streamer.sv
@@ -7,12 +7,19 @@
 // and reads are issued only while the queue, the output and the pipeline hold
 // fewer than four words. mask_ready only loads the output registers and one
 // plain register, and the queue learns of a taken word a cycle later.
+//
+// Each queue entry and the output registers have their own clock gate behind
+// the streamer's. An entry's gate opens when a word enters it, the output's
+// when a word is offered outside a flush, since the output registers would
+// otherwise load their own word. mask_ready stays out of the gate enables.
 
 module mask_streamer
   import ginseng_pkg::*;
 (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        in_reset,
+  input  logic        test_enable,
 
   // Line events from the sequencer
   input  logic        strobe,
@@ -99,6 +106,9 @@
   logic        output_take;
   logic [2:0]  words_held;
 
+  logic [3:0]  entry_clk;
+  logic        output_clk;
+
   // Event decode
   assign wait_active = presend | presend_waiting;
   assign wait_buffer = presend ? presend_buffer : stream_buffer;
@@ -300,10 +310,19 @@
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (word_valid) begin
-      queue_data[queue_tail] <= word_data;
-      queue_plane[queue_tail] <= word_plane;
+  for (genvar entry = 0; entry < 4; entry++) begin : g_entry
+    clock_gate u_entry_gate (
+      .clk(clk),
+      .enable(word_valid & (queue_tail == 2'(entry))),
+      .test_enable(test_enable),
+      .gated_clk(entry_clk[entry])
+    );
+
+    always_ff @(posedge entry_clk[entry]) begin
+      if (word_valid && queue_tail == 2'(entry)) begin
+        queue_data[entry] <= word_data;
+        queue_plane[entry] <= word_plane;
+      end
     end
   end
 
@@ -320,7 +339,14 @@
     end
   end
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  clock_gate u_output_gate (
+    .clk(clk),
+    .enable((offer_valid & ~flush) | in_reset),
+    .test_enable(test_enable),
+    .gated_clk(output_clk)
+  );
+
+  always_ff @(posedge output_clk or negedge rst_n) begin
     if (!rst_n) begin
       mask_data <= '0;
       mask_plane <= '0;
diff -ruN a/rtl/wave_channel.sv b/rtl/wave_channel.sv
--- a/rtl/wave_channel.sv
+++ b/rtl/wave_channel.sv
@@ -4,12 +4,18 @@
 // edge at which dac_clk falls. Host accesses to the memory take any cycle that
 // is not the channel's read cycle, and drive the macro from registers alone,
 // so a core reset never changes its pins in the middle of a write.
+//
+// The multiply, scale, offset and output stages load once a sample, so each
+// has its own clock gate behind the channel's. The stages keep their enables
+// as written, and each register loads on the same edges as before.
 
 module wave_channel
   import ginseng_pkg::*;
 (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        in_reset,
+  input  logic        test_enable,
 
   // Schedule from the sequencer
   input  logic        sample_read,
@@ -76,6 +82,11 @@
   logic [14:0] offset_sum;
   logic [11:0] clamped;
 
+  logic        product_clk;
+  logic        scale_clk;
+  logic        offset_clk;
+  logic        output_clk;
+
   // Read schedule, stopping after the end-of-waveform sample
   assign channel_read = sample_read & (reading | (sample_index == 10'd0));
   assign host_busy = host_issued | host_wait | host_ack;
@@ -192,7 +203,37 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  // Stage clock gates. The output register takes its reset through its gate,
+  // so the core reset opens it as it opens the channel's.
+  clock_gate u_product_gate (
+    .clk(clk),
+    .enable(word_token),
+    .test_enable(test_enable),
+    .gated_clk(product_clk)
+  );
+
+  clock_gate u_scale_gate (
+    .clk(clk),
+    .enable(multiply_token),
+    .test_enable(test_enable),
+    .gated_clk(scale_clk)
+  );
+
+  clock_gate u_offset_gate (
+    .clk(clk),
+    .enable(scale_token),
+    .test_enable(test_enable),
+    .gated_clk(offset_clk)
+  );
+
+  clock_gate u_output_gate (
+    .clk(clk),
+    .enable(output_load | in_reset),
+    .test_enable(test_enable),
+    .gated_clk(output_clk)
+  );
+
+  always_ff @(posedge product_clk) begin
     if (word_token) begin
       product_low <= partials[0][14:3];
       for (int digit = 1; digit < 4; digit++) begin
@@ -206,7 +247,7 @@
   // low part passes on only its carry, which the offset stage adds.
   assign low_sum = {2'b00, products[3][1:0], 6'd0} + {2'b00, products[2][4:0], 3'd0} + {2'b00, products[1][7:0]} + {2'b00, product_low[7:0]};
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge scale_clk) begin
     if (multiply_token) begin
       scaled_high <= products[3][14:2] + {3'd0, products[2][14:5]} + {6'd0, products[1][14:8]} + {9'd0, product_low[11:8]};
       scaled_carry <= 2'(low_sum >> 8);
@@ -214,7 +255,7 @@
   end
 
   // Offset
-  always_ff @(posedge clk) begin
+  always_ff @(posedge offset_clk) begin
     if (scale_token) begin
       offset_sum <= {2'b00, scaled_high} + {13'd0, scaled_carry} + {{3{cfg_offset[11]}}, cfg_offset};
     end
@@ -231,7 +272,7 @@
     end
   end
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge output_clk or negedge rst_n) begin
     if (!rst_n) begin
       dac_code <= '0;
     end else if (output_load) begin

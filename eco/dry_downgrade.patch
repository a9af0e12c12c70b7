diff -ru a/rtl/core_regs.sv b/rtl/core_regs.sv
--- a/rtl/core_regs.sv
+++ b/rtl/core_regs.sv
@@ -17,6 +17,7 @@
   output logic [3:0]  cfg_settle,
   output logic [3:0]  cfg_recover,
   output logic [3:0]  cfg_dry,
+  output logic        cfg_dry_downgrade,
   output logic [11:0] cfg_rest,
   output logic [3:0][11:0] cfg_gain,
   output logic [3:0][11:0] cfg_offset,
@@ -118,7 +119,7 @@
         register_value[10] = segment_short;
       end
       INDEX_LINE_PERIOD: register_value[9:0] = cfg_line_period;
-      INDEX_THRESHOLDS: register_value[11:0] = {cfg_dry, cfg_recover, cfg_settle};
+      INDEX_THRESHOLDS: register_value[12:0] = {cfg_dry_downgrade, cfg_dry, cfg_recover, cfg_settle};
       INDEX_REST: register_value[11:0] = cfg_rest;
       INDEX_LINE_COUNT: register_value[15:0] = line_count;
       INDEX_SELECT_MAX: register_value[15:0] = select_max;
@@ -258,6 +259,16 @@
     end
   end
 
+  // DRY_DOWNGRADE (B1). It is on the ungated clock, unlike the other
+  // THRESHOLDS fields, because the spare flop that B1 takes for it is.
+  always_ff @(posedge core_clk or negedge core_rst_n) begin
+    if (!core_rst_n) begin
+      cfg_dry_downgrade <= 1'b0;
+    end else if (register_write && index == INDEX_THRESHOLDS) begin
+      cfg_dry_downgrade <= reg_wdata[12];
+    end
+  end
+
   // Longest selection, a selection ending with the clearing write is kept
   always_ff @(posedge core_clk or negedge core_rst_n) begin
     if (!core_rst_n) begin
diff -ru a/rtl/ginseng_hdc.sv b/rtl/ginseng_hdc.sv
--- a/rtl/ginseng_hdc.sv
+++ b/rtl/ginseng_hdc.sv
@@ -45,6 +45,7 @@
   logic [3:0]        cfg_settle;
   logic [3:0]        cfg_recover;
   logic [3:0]        cfg_dry;
+  logic              cfg_dry_downgrade;
   logic [11:0]       cfg_rest;
   logic [3:0][11:0]  cfg_gain;
   logic [3:0][11:0]  cfg_offset;
@@ -285,6 +286,7 @@
     .cfg_settle(cfg_settle),
     .cfg_recover(cfg_recover),
     .cfg_dry(cfg_dry),
+    .cfg_dry_downgrade(cfg_dry_downgrade),
     .cfg_rest(cfg_rest),
     .cfg_gain(cfg_gain),
     .cfg_offset(cfg_offset),
@@ -509,6 +511,7 @@
     .cfg_settle(cfg_settle),
     .cfg_recover(cfg_recover),
     .cfg_dry(cfg_dry),
+    .cfg_dry_downgrade(cfg_dry_downgrade),
     .entries(table_entries),
     .line_read(line_read),
     .line_addr(line_read_addr),
diff -ru a/rtl/nozzle_select.sv b/rtl/nozzle_select.sv
--- a/rtl/nozzle_select.sv
+++ b/rtl/nozzle_select.sv
@@ -23,6 +23,7 @@
   input  logic [3:0]              cfg_settle,
   input  logic [3:0]              cfg_recover,
   input  logic [3:0]              cfg_dry,
+  input  logic                    cfg_dry_downgrade,
   input  logic [63:0][9:0]        entries,
 
   // Line buffers
@@ -257,6 +258,7 @@
       .settle(cfg_settle),
       .recover(cfg_recover),
       .dry(cfg_dry),
+      .dry_downgrade(cfg_dry_downgrade),
       .entries(entries),
       .state_writeback(lane_writeback[lane]),
       .result(results[lane])
diff -ru a/rtl/select_lane.sv b/rtl/select_lane.sv
--- a/rtl/select_lane.sv
+++ b/rtl/select_lane.sv
@@ -13,6 +13,7 @@
   input  logic [3:0]       settle,
   input  logic [3:0]       recover,
   input  logic [3:0]       dry,
+  input  logic             dry_downgrade,
   input  logic [63:0][9:0] entries,
 
   output logic [7:0]       state_writeback,
@@ -25,6 +26,8 @@
   logic [1:0] advanced;
   logic [3:0] idle_next;
   logic [5:0] table_index;
+  logic       downgrade;
+  logic [1:0] selected_code;
 
   assign previous = stored_state[1:0];
   assign meniscus = stored_state[3:2];
@@ -44,6 +47,12 @@
     end
   end
 
+  // Dry downgrade (B1): with the bit set, a dry nozzle's code 3 is taken as
+  // code 2, for the table index and the stored state alike. The idle count
+  // sees the code as it came, which is not 0 either way.
+  assign downgrade = dry_downgrade && (code == 2'd3) && (advanced == MENISCUS_DRY);
+  assign selected_code = {code[1], code[0] & ~downgrade};
+
   // Idle count, saturating
   always_comb begin
     if (code != 2'd0) begin
@@ -60,13 +69,13 @@
   // state_writeback.
   always_ff @(posedge clk) begin
     if (index_load) begin
-      table_index <= {previous, code, advanced};
+      table_index <= {previous, selected_code, advanced};
     end
   end
 
   // State write-back
   always_ff @(posedge clk) begin
-    state_writeback <= {idle_next, advanced, code};
+    state_writeback <= {idle_next, advanced, selected_code};
   end
 
   // Meniscus override (A1). A nozzle whose previous and new codes are both 3

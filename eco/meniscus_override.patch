diff -ru a/rtl/select_lane.sv b/rtl/select_lane.sv
--- a/rtl/select_lane.sv
+++ b/rtl/select_lane.sv
@@ -57,7 +57,7 @@
 
   // The index loads only with a row in the lane stage, which keeps the table
   // read quiet in pause cycles. Its own enable also keeps it from merging with
-  // state_writeback: the A1 stepping rewrites the index's meniscus bits alone.
+  // state_writeback.
   always_ff @(posedge clk) begin
     if (index_load) begin
       table_index <= {previous, code, advanced};
@@ -69,9 +69,19 @@
     state_writeback <= {idle_next, advanced, code};
   end
 
+  // Meniscus override (A1). A nozzle whose previous and new codes are both 3
+  // reads the table as settling, whatever its meniscus state; the state
+  // write-back still takes the advanced state. The override is applied where
+  // the index register is read, with the same values as at its inputs.
+  logic       override;
+  logic [5:0] read_index;
+
+  assign override = (table_index[5:4] == 2'd3) && (table_index[3:2] == 2'd3);
+  assign read_index = {table_index[5:2], table_index[1] & ~override, table_index[0] | override};
+
   // Table read
   always_ff @(posedge clk) begin
-    result <= entries[table_index];
+    result <= entries[read_index];
   end
 
 endmodule

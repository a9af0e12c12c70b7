diff -ruN a/rtl/select_lane.sv b/rtl/select_lane.sv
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
diff -ruN a/tb/ginseng_hdc_tb.sv b/tb/ginseng_hdc_tb.sv
--- a/tb/ginseng_hdc_tb.sv
+++ b/tb/ginseng_hdc_tb.sv
@@ -3010,6 +3010,90 @@
     end
   endtask
 
+  // Codes that walk nozzles through every stored meniscus under codes of 3: group 0 fires 3
+  // from the first line (ready, then settling), group 1 idles into dry and then fires 3
+  // (dry, then recovering), and the other groups mix codes for the remaining pairs
+  function automatic line_codes override_codes(int line);
+    line_codes codes;
+    codes = new();
+    for (int n = 0; n < NOZZLES; n++)
+      case (n % 8)
+        0: codes.code[n] = 2'd3;
+        1: codes.code[n] = line < 4 ? 2'd0 : 2'd3;
+        2: codes.code[n] = 2'($urandom_range(3));
+        3: codes.code[n] = ($urandom_range(9) < 6) ? 2'd0 : 2'($urandom_range(3, 1));
+        4: codes.code[n] = ($urandom_range(9) < 8) ? 2'd0 : 2'd3;
+        5: codes.code[n] = ($urandom_range(1) == 0) ? 2'd0 : 2'd3;
+        6: codes.code[n] = 2'($urandom_range(3, 1));
+        default: codes.code[n] = (line % 3 == 0) ? 2'd0 : 2'd3;
+      endcase
+    return codes;
+  endfunction
+
+  // A table with 64 different entries, so that every index shows on the mask planes
+  task automatic load_table_distinct();
+    for (int i = 0; i < TABLE_DEPTH; i++)
+      write_register(TABLE_ADDRESS + 16'(4 * i), 32'((37 * i + 11) % 1024));
+  endtask
+
+  // The meniscus override against the model: codes of 3 over each stored meniscus, every
+  // other pair of codes, a blank line over stored codes of 3 whose input beats were 3, and a
+  // STATE_INIT line over stored codes of 3
+  task automatic a1_override();
+    line_codes threes;
+    int first;
+    int blank_before;
+    bit missing;
+
+    // SETTLE of 2 lets a nozzle with no previous code stay settling
+    load_table_distinct();
+    write_register(THRESHOLDS_ADDRESS, {20'h0, 4'd3, 4'd2, 4'd2});
+    plain_waveforms();
+    write_ctrl(32'h1 << STATE_INIT_BIT);
+    threes = new();
+    foreach (threes.code[n])
+      threes.code[n] = 2'd3;
+
+    // Line 7 is 60 beats of threes while RUNNING, so it is selected blank
+    blank_before = model.lines_blank;
+    first = next_tag;
+    for (int line = 0; line < 11; line++)
+      if (line == 7)
+        void'(queue_line(threes, 60, 100, 0));
+      else
+        void'(queue_line(override_codes(line), LINE_BEATS, 100, 0));
+    wait_tag(first + 1);
+    start_printing();
+    wait_line(9, 8);
+    stop_in_line(9, 200);
+    if (model.lines_blank == blank_before)
+      fail("the short line of threes was not selected blank");
+    write_register(STATUS_ADDRESS, 32'h1 << LINE_LENGTH_BIT);
+
+    // The next sheet starts under STATE_INIT with threes where the stored codes are 3
+    write_ctrl(32'h1 << STATE_INIT_BIT);
+    first = next_tag;
+    for (int line = 0; line < 3; line++)
+      void'(queue_line(threes, LINE_BEATS, 100, 0));
+    wait_tag(first + 1);
+    start_printing();
+    stop_in_line(0, 200);
+
+    foreach (model.override_count[m])
+      $display("override with stored meniscus %0d: %0d nozzles", m, model.override_count[m]);
+    $display("override moved %0d nozzles off their A0 entry; STATE_INIT over stored codes of 3: %0d",
+             model.override_moved, model.init_over_three);
+    missing = 1'b0;
+    for (int i = 0; i < TABLE_DEPTH; i++)
+      if (model.combination_count[i] == 0 && (i / 16 == 0 || i % 4 == 1 || i % 4 == 2)) begin
+        $display("no nozzle selected with previous %0d, code %0d, meniscus %0d", i / 16, (i / 4) % 4, i % 4);
+        missing = 1'b1;
+      end
+    if (missing || model.override_count[0] == 0 || model.override_count[1] == 0
+        || model.override_count[2] == 0 || model.override_count[3] == 0 || model.init_over_three == 0)
+      fail("the override cases did not all come up");
+  endtask
+
   task automatic test_a1();
     common_setup(usual_period());
     write_ctrl(32'h1 << STATE_INIT_BIT);
@@ -3021,6 +3105,7 @@
     plain_waveforms();
     write_ctrl(32'h1 << STATE_INIT_BIT);
     a1_clear_against_set();
+    a1_override();
     if (strobes_taken_on_edge == 0 || strobes_held_across == 0 || strobes_short_inside == 0)
       fail("the strobe cases did not all come up");
   endtask
diff -ruN a/tb/ginseng_model.sv b/tb/ginseng_model.sv
--- a/tb/ginseng_model.sv
+++ b/tb/ginseng_model.sv
@@ -139,6 +139,13 @@
     // Model faults, which are faults of the stimulus
     int faults;
 
+    // Selections by their {previous, code, advanced meniscus}, and by the stored meniscus
+    // where previous and new code are both 3
+    int combination_count [TABLE_DEPTH];
+    int override_count [4];
+    int override_moved;
+    int init_over_three;
+
     function new();
       foreach (samples[c, i]) begin
         samples[c][i] = '0;
@@ -146,6 +153,10 @@
       end
       foreach (bank[b, n]) bank[b][n] = '0;
       faults = 0;
+      foreach (combination_count[i]) combination_count[i] = 0;
+      foreach (override_count[m]) override_count[m] = 0;
+      override_moved = 0;
+      init_over_three = 0;
       lines_discarded = 0;
       lines_blank = 0;
       core_reset();
@@ -226,6 +237,7 @@
         bit [3:0] idle;
         bit [1:0] code;
         bit [1:0] advanced;
+        bit [1:0] index_meniscus;
         bit [3:0] idle_next;
         bit [9:0] entry;
 
@@ -235,7 +247,19 @@
         idle = stored[7:4];
         code = codes.code[n];
         advanced = advance_meniscus(previous, meniscus, idle);
-        entry = drop_table[{previous, code, advanced}];
+
+        // Previous and new code both 3 read the settling entry; the state keeps m'
+        index_meniscus = advanced;
+        if (previous == 2'd3 && code == 2'd3) begin
+          index_meniscus = MENISCUS_SETTLING;
+          override_count[meniscus]++;
+          if (advanced != MENISCUS_SETTLING)
+            override_moved++;
+        end
+        if (from_reset && bank[read_bank][n][1:0] == 2'd3 && code == 2'd3)
+          init_over_three++;
+        combination_count[{previous, code, advanced}]++;
+        entry = drop_table[{previous, code, index_meniscus}];
         if (code != 2'd0)
           idle_next = 4'd0;
         else if (idle == 4'd15)

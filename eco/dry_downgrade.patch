diff -ruN a/rtl/core_regs.sv b/rtl/core_regs.sv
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
@@ -126,7 +127,7 @@
         register_value[10] = segment_short;
       end
       INDEX_LINE_PERIOD: register_value[9:0] = cfg_line_period;
-      INDEX_THRESHOLDS: register_value[11:0] = {cfg_dry, cfg_recover, cfg_settle};
+      INDEX_THRESHOLDS: register_value[12:0] = {cfg_dry_downgrade, cfg_dry, cfg_recover, cfg_settle};
       INDEX_REST: register_value[11:0] = cfg_rest;
       INDEX_LINE_COUNT: register_value[15:0] = line_count;
       INDEX_SELECT_MAX: register_value[15:0] = select_max;
@@ -283,6 +284,16 @@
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
diff -ruN a/rtl/ginseng_hdc.sv b/rtl/ginseng_hdc.sv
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
@@ -278,6 +279,7 @@
     .cfg_settle(cfg_settle),
     .cfg_recover(cfg_recover),
     .cfg_dry(cfg_dry),
+    .cfg_dry_downgrade(cfg_dry_downgrade),
     .cfg_rest(cfg_rest),
     .cfg_gain(cfg_gain),
     .cfg_offset(cfg_offset),
@@ -505,6 +507,7 @@
     .cfg_settle(cfg_settle),
     .cfg_recover(cfg_recover),
     .cfg_dry(cfg_dry),
+    .cfg_dry_downgrade(cfg_dry_downgrade),
     .entries(table_entries),
     .line_read(line_read),
     .line_addr(line_read_addr),
diff -ruN a/rtl/nozzle_select.sv b/rtl/nozzle_select.sv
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
diff -ruN a/rtl/select_lane.sv b/rtl/select_lane.sv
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
diff -ruN a/tb/ginseng_hdc_tb.sv b/tb/ginseng_hdc_tb.sv
--- a/tb/ginseng_hdc_tb.sv
+++ b/tb/ginseng_hdc_tb.sv
@@ -563,11 +563,13 @@
       fail($sformatf("mask beat of %s, block %0d: expected plane %0d data %h, seen plane %0d data %h",
                      groups[index].name(), groups[index].position % PLANE_BEATS,
                      groups[index].next_plane(), groups[index].next_word(), plane, data));
-    end else if (at_edge < groups[index].start_edge) begin
-      fail($sformatf("beat of %s at edge %0d, before edge %0d at which it may start",
-                     groups[index].name(), at_edge, groups[index].start_edge));
+      groups[index].position++;
+    end else begin
+      if (at_edge < groups[index].start_edge)
+        fail($sformatf("beat of %s at edge %0d, before edge %0d at which it may start",
+                       groups[index].name(), at_edge, groups[index].start_edge));
+      groups[index].accept(plane, data);
     end
-    groups[index].position++;
     if (groups[index].complete())
       groups[index].last_edge = at_edge;
   endfunction
@@ -590,10 +592,10 @@
     if (group.complete()) begin
       foreach (group.planes[i])
         for (int b = 0; b < PLANE_BEATS; b++)
-          if (latched[group.planes[i]][b] !== group.data.word[group.planes[i]][b])
+          if (!group.data.check(group.planes[i], b, latched[group.planes[i]][b]))
             fail($sformatf("latched plane %0d block %0d of %s is %h, expected %h",
                            group.planes[i], b, group.name(), latched[group.planes[i]][b],
-                           group.data.word[group.planes[i]][b]));
+                           group.data.expected(group.planes[i], b)));
     end else begin
       longint window;
       longint needed;
@@ -770,7 +772,7 @@
       late_history.change(at_edge - 7, at_edge + 2, 1'b1);
     if (init_pending)
       state_init_history.change(at_edge - 7, at_edge + 2, 1'b0);
-    sheet_planes[line + 1] = model.select_line(codes);
+    sheet_planes[line + 1] = model.select_line(codes, at_edge - 5, at_edge - 5 + select_cycles);
     select_start[line + 1] = at_edge - 5;
     last_select_start = at_edge - 5;
     selections_since_clear++;
@@ -1131,10 +1133,13 @@
     bit [31:0] ignored;
     bit sample;
     bit rest;
+    bit thresholds;
+    bit downgrade_was;
 
     resets_before = core_resets;
     sample = is_samples(address) && address[1:0] == 2'b00;
     rest = address == REST_ADDRESS;
+    thresholds = address == THRESHOLDS_ADDRESS;
     if (address >= TABLE_ADDRESS && address < TABLE_ADDRESS + 4 * TABLE_DEPTH
         && (phase == PHASE_PRIMING || phase == PHASE_PRINTING || phase == PHASE_STOPPING))
       model.fault("the table is written while printing");
@@ -1145,6 +1150,9 @@
       model.rest = data[11:0];
       rest_settle_edge = NEVER;
     end
+    downgrade_was = model.dry_downgrade;
+    if (thresholds)
+      model.downgrade_write_begin(data[DRY_DOWNGRADE_BIT], core_edge);
 
     ahb_access(1'b1, address, data, 3'd2, now, response, ignored, begin_edge, end_edge);
     if (!allowed(response, allow))
@@ -1161,6 +1169,16 @@
         model.rest = rest_previous;
       rest_settle_edge = end_edge + 6;
     end
+
+    // DRY_DOWNGRADE lands within two edges of the core taking the write
+    if (thresholds && core_resets == resets_before && data[DRY_DOWNGRADE_BIT] != downgrade_was) begin
+      if (response == OKAY)
+        model.downgrade_write_end(end_edge + 2);
+      else if (response == ERROR)
+        model.downgrade_write_undo(end_edge + 2);
+      else
+        model.fault("a THRESHOLDS write that changes DRY_DOWNGRADE is cut off");
+    end
     if (response == OKAY && core_resets == resets_before)
       write_effect(address, data, begin_edge, end_edge);
   endtask
@@ -1258,7 +1276,7 @@
     if (address == LINE_PERIOD_ADDRESS)
       return {22'b0, model.line_period};
     if (address == THRESHOLDS_ADDRESS)
-      return {20'b0, model.dry, model.recover, model.settle};
+      return {19'b0, model.dry_downgrade, model.dry, model.recover, model.settle};
     if (address >= TRIM_ADDRESS && address < TRIM_ADDRESS + 16)
       return {4'b0, model.offset[(address - TRIM_ADDRESS) / 4], 4'b0, model.gain[(address - TRIM_ADDRESS) / 4]};
     return {22'b0, model.drop_table[(address - TABLE_ADDRESS) / 4]};
@@ -1369,7 +1387,7 @@
     line_start_edges.delete();
     sheet_planes.delete();
     select_start.delete();
-    sheet_planes[0] = model.select_line(codes);
+    sheet_planes[0] = model.select_line(codes, at_edge, NEVER);
     select_start[0] = at_edge;
     last_select_start = at_edge;
     selections_since_clear++;
@@ -1402,6 +1420,7 @@
   function automatic void finish_start(longint begin_edge, longint end_edge);
     start_begin_edge = begin_edge;
     start_end_edge = end_edge;
+    model.selection_finish(end_edge + 4 + select_cycles);
     running_history.settle(end_edge + 2);
     ready_history.settle(end_edge + 2);
     priming_history.settle(end_edge + 2);
@@ -1800,18 +1819,26 @@
   // Tests
   // ---------------------------------------------------------------------
 
-  // Sustained printing at 40 kHz with varied codes, table, thresholds and waveforms
-  task automatic test_workload();
+  // Sustained printing at 40 kHz with varied codes, table, thresholds and waveforms. With
+  // downgrade, DRY_DOWNGRADE is set from the start and some nozzles fire 3 once dry.
+  task automatic test_workload(bit downgrade = 1'b0);
     int first;
     bit [31:0] data;
     common_setup(859);
+    if (downgrade)
+      write_register(THRESHOLDS_ADDRESS, thresholds(1'b1, 4'd3, 4'd2, 4'd1));
     load_waveform(0, 112, '{12, 24, 36, 48, 60, 72, 84, 96, 104}, 110);
     load_waveform(1, 71, '{5}, 70);
     load_waveform(2, 91, no_boundaries, 90);
     load_waveform(3, 100, no_boundaries, 99);
     write_ctrl(32'h1 << STATE_INIT_BIT);
     stall_per_mille = 30;
-    first = queue_sheet(10, 200);
+    first = next_tag;
+    if (downgrade)
+      for (int line = 0; line < 10; line++)
+        void'(queue_line(workload_dry_codes(line), LINE_BEATS, 200, 0));
+    else
+      void'(queue_sheet(10, 200));
     wait_tag(first + 1);
     start_printing();
     for (int line = 0; line < 7; line++) begin
@@ -1821,9 +1848,14 @@
     end
     stop_in_line(6, 1000);
     read_register(SELECT_MAX_ADDRESS, data);
-    $display("FIGURE select_cycles %0d", data[15:0]);
-    read_register(CONFIG_ADDRESS, data);
-    $display("FIGURE lanes %0d", data[3:0]);
+    if (downgrade) begin
+      $display("select cycles with DRY_DOWNGRADE set %0d", data[15:0]);
+      report_downgrades("workload");
+    end else begin
+      $display("FIGURE select_cycles %0d", data[15:0]);
+      read_register(CONFIG_ADDRESS, data);
+      $display("FIGURE lanes %0d", data[3:0]);
+    end
     check_register(LINE_COUNT_ADDRESS);
     stall_per_mille = 0;
 
@@ -3111,6 +3143,391 @@
   endtask
 
   // ---------------------------------------------------------------------
+  // B1 stepping
+  // ---------------------------------------------------------------------
+
+  function automatic bit [31:0] thresholds(bit downgrade, bit [3:0] dry, bit [3:0] recover, bit [3:0] settle);
+    return {19'b0, downgrade, dry, recover, settle};
+  endfunction
+
+  // A THRESHOLDS read that must give one value of the bit
+  task automatic check_downgrade_bit(bit expected, string name);
+    bit [31:0] data;
+    read_register(THRESHOLDS_ADDRESS, data);
+    if (model.dry_downgrade != expected)
+      fail($sformatf("%s: the model holds DRY_DOWNGRADE %0d, the case needs %0d", name, model.dry_downgrade,
+                     expected));
+    if (data[DRY_DOWNGRADE_BIT] !== expected)
+      fail($sformatf("%s: DRY_DOWNGRADE reads %0d, expected %0d", name, data[DRY_DOWNGRADE_BIT], expected));
+    else
+      $display("case passed: %s (THRESHOLDS %h)", name, data);
+  endtask
+
+  // Downgrades by lane. Nozzle n sits at place n % 8 of its row, which lane (n % 8) % LANES
+  // selects.
+  function automatic void report_downgrades(string name);
+    int by_lane [8];
+    string text;
+    foreach (by_lane[lane])
+      by_lane[lane] = 0;
+    for (int place = 0; place < 8; place++)
+      by_lane[place % lanes] += model.downgrade_count[place];
+    text = "";
+    for (int lane = 0; lane < lanes; lane++)
+      text = {text, $sformatf(" %0d", by_lane[lane])};
+    $display("%s: downgrades by lane%s; either value %0d, dry code 3 kept %0d", name, text,
+             model.downgrade_either, model.dry_three_kept);
+    for (int lane = 0; lane < lanes; lane++)
+      if (by_lane[lane] == 0)
+        fail($sformatf("%s: no downgrade in lane %0d", name, lane));
+  endfunction
+
+  // Reset value, write and read back, clearing by the core reset, and an access in the first
+  // cycle after each reset. The accesses run from tables, because every place that calls the
+  // bus adds a wait that the Verilator build evaluates at every step.
+  task automatic b1_register();
+    bit [15:0] addresses [$];
+    bit [31:0] values [$];
+    bit expected [$];
+
+    check_downgrade_bit(1'b0, "reset value");
+
+    // THRESHOLDS alone and with the other fields, then other registers with bit 12 set and clear
+    addresses = '{THRESHOLDS_ADDRESS, THRESHOLDS_ADDRESS, THRESHOLDS_ADDRESS, THRESHOLDS_ADDRESS,
+                  THRESHOLDS_ADDRESS, LINE_PERIOD_ADDRESS, REST_ADDRESS, TRIM_ADDRESS, STATUS_ADDRESS,
+                  THRESHOLDS_ADDRESS, LINE_PERIOD_ADDRESS, REST_ADDRESS, TRIM_ADDRESS,
+                  TABLE_ADDRESS + 16'h0C};
+    values = '{32'h0000_1000, 32'h0000_1A5C, 32'hFFFF_EFFF, 32'hFFFF_FFFF, 32'h0000_0A5C, 32'h0000_1155,
+               32'h0000_1234, 32'h0000_1800, 32'h0000_1000, 32'h0000_1842, 32'h0000_0155, 32'h0000_0000,
+               32'h0000_0800, 32'h0000_0000};
+    expected = '{1'b1, 1'b1, 1'b0, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1};
+    foreach (addresses[i]) begin
+      write_register(addresses[i], values[i]);
+      check_downgrade_bit(expected[i], $sformatf("after a write of %h to %h", values[i], addresses[i]));
+    end
+    wait_core(40);
+
+    // An AHB reset leaves the bit, and a read and writes in the first cycle after it are served
+    write_register(THRESHOLDS_ADDRESS, 32'h0000_1321);
+    for (int round = 0; round < 3; round++) begin
+      bus_result_t result;
+      pulse_ahb_reset();
+      bus_call(round == 0 ? REQUEST_READ : REQUEST_WRITE, round != 0, THRESHOLDS_ADDRESS,
+               round == 1 ? 32'h0000_0654 : 32'h0000_1654, 3'd2, ALLOW_OKAY, 1'b1, result);
+      check_downgrade_bit(round != 1, round == 0 ? "read in the first cycle after an AHB reset"
+                                                 : "written in the first cycle after an AHB reset");
+    end
+
+    // A core reset clears it. A write or a read goes in the first cycle after the reset, and
+    // again back to back until one is taken. ERROR is allowed while the AHB side has not seen
+    // the reset end, and a write with ERROR has no effect.
+    for (int round = 0; round < 6; round++) begin
+      bus_result_t result;
+      bit write;
+      int errors_seen;
+
+      write = round % 2 == 0;
+      write_register(THRESHOLDS_ADDRESS, 32'h0000_1321);
+      wait_core($urandom_range(5));
+      pulse_core_reset();
+      errors_seen = 0;
+      do begin
+        bus_call(write ? REQUEST_WRITE : REQUEST_READ, write, THRESHOLDS_ADDRESS, 32'h0000_1654, 3'd2,
+                 ALLOW_EITHER, 1'b0, result);
+        if (result.response != OKAY) begin
+          errors_seen++;
+          if (write && errors_seen == 1)
+            check_downgrade_bit(1'b0, "after a write with ERROR in the first cycle after a core reset");
+        end
+      end while (result.response != OKAY && errors_seen < 20);
+      if (!write && result.data[DRY_DOWNGRADE_BIT] !== 1'b0)
+        fail("DRY_DOWNGRADE reads 1 in the first read taken after a core reset");
+      $display("%s after a core reset: %0d with ERROR before the first OKAY", write ? "writes" : "reads",
+               errors_seen);
+      wait_ready();
+      check_downgrade_bit(write, write ? "set by the first write taken after a core reset"
+                                       : "after a core reset, read in the first cycle");
+    end
+  endtask
+
+  // Codes that take every kind of nozzle through the dry cases, a kind to each row of eight so
+  // that every lane sees each. With DRY 2 and RECOVER 1, from STATE_INIT:
+  //   0: ready, turns dry in line 2 with code 3, then p = 2 and the override
+  //   1: dry in line 2, code 3 in line 3, then p = 2
+  //   2, 3: dry, then codes 1 and 2, which stay as they are
+  //   4: code 3 every third line, which finds it dry from line 3 on
+  //   5: random codes
+  //   6: never fires, dry from line 2 on
+  //   7: code 3 in every line, never dry
+  function automatic line_codes downgrade_codes(int line);
+    line_codes codes;
+    codes = new();
+    for (int n = 0; n < NOZZLES; n++)
+      case ((n / 8) % 8)
+        0: codes.code[n] = (line >= 2 && line <= 4) ? 2'd3 : 2'd0;
+        1: codes.code[n] = line >= 3 ? 2'd3 : 2'd0;
+        2: codes.code[n] = line == 3 ? 2'd1 : 2'd0;
+        3: codes.code[n] = line == 3 ? 2'd2 : 2'd0;
+        4: codes.code[n] = (line + n / 64) % 3 == 2 ? 2'd3 : 2'd0;
+        5: codes.code[n] = 2'($urandom_range(3));
+        6: codes.code[n] = 2'd0;
+        default: codes.code[n] = 2'd3;
+      endcase
+    return codes;
+  endfunction
+
+  // Half of the rows fire 3 every third line, which finds their nozzles dry, each pair of
+  // rows on its own phase
+  function automatic line_codes cycling_codes(int line);
+    line_codes codes;
+    codes = new();
+    for (int n = 0; n < NOZZLES; n++)
+      if ((n / 8) % 2 == 0)
+        codes.code[n] = (line + n / 16) % 3 == 2 ? 2'd3 : 2'd0;
+      else
+        codes.code[n] = ($urandom_range(9) < 6) ? 2'd0 : 2'($urandom_range(3, 1));
+    return codes;
+  endfunction
+
+  // Sheets of the B1 run, each from STATE_INIT with a table of 64 different entries, so that
+  // entry 11 and the stored code 2 (p = 2 in the next line) both show on the planes:
+  //   0: the dry cases in every lane, DRY_DOWNGRADE set
+  //   1: the same sheet with the bit clear, as B0 selects it
+  //   2: DRY 0, so that STATE_INIT leaves every nozzle dry and every code 3 is downgraded
+  //   3: a blank line (60 beats of threes while RUNNING) over dry nozzles, then a line of threes
+  //   4: the bit changed while RUNNING, in the middle of a selection (either value for that
+  //      line's nozzles) and between selections (exact values for the lines on both sides)
+  task automatic b1_sheets();
+    for (int sheet = 0; sheet < 5; sheet++) begin
+      line_codes codes [$];
+      int beats [$];
+      bit [31:0] setting;
+      int stop_line;
+      int first;
+      int threes;
+      int counts_before [8];
+      int first_choice;
+      int change_line [$];
+      int change_offset [$];
+      bit change_value [$];
+
+      // Codes and settings
+      setting = thresholds(sheet != 1, sheet == 2 ? 4'd0 : 4'd2, 4'd1, 4'd1);
+      stop_line = 8;
+      for (int line = 0; line < 13; line++) begin
+        line_codes threes_line;
+        threes_line = new();
+        foreach (threes_line.code[n])
+          threes_line.code[n] = 2'd3;
+        case (sheet)
+          0, 1: codes.push_back(downgrade_codes(line));
+          2: codes.push_back(random_codes(300));
+          3: codes.push_back(line == 4 || line == 5 ? threes_line : random_codes(900));
+          default: codes.push_back(cycling_codes(line));
+        endcase
+        beats.push_back(sheet == 3 && line == 4 ? 60 : LINE_BEATS);
+      end
+      if (sheet == 2)
+        stop_line = 2;
+      else if (sheet == 3)
+        stop_line = 5;
+      else if (sheet == 4)
+        stop_line = 11;
+      if (sheet == 4) begin
+        change_line = '{2, 4, 6, 8, 10};
+        change_offset = '{40, 500, 600, 150, 10};
+        change_value = '{1'b0, 1'b1, 1'b0, 1'b1, 1'b0};
+      end
+      threes = 0;
+      foreach (codes[0].code[n])
+        if (codes[0].code[n] == 2'd3)
+          threes++;
+      counts_before = '{model.downgrade_count.sum(), model.dry_three_kept, model.turned_dry_downgrades,
+                        model.dry_code_count[1], model.dry_code_count[2], model.init_downgrades,
+                        model.blank_dry, model.downgrade_either};
+      first_choice = model.choices.value.size();
+
+      // The sheet, with the bit changed where the sheet asks, each change at its offset from a
+      // line start. Selection of line k + 1 runs from 5 edges before line k starts, for
+      // select_cycles edges.
+      write_register(THRESHOLDS_ADDRESS, setting);
+      write_ctrl(32'h1 << STATE_INIT_BIT);
+      first = next_tag;
+      foreach (codes[i])
+        if (i <= stop_line + 1)
+          void'(queue_line(codes[i], beats[i], 100, 0));
+      wait_tag(first + 1);
+      start_printing();
+      foreach (change_line[i]) begin
+        int down_before;
+        int kept_before;
+        wait_line(change_line[i], change_offset[i]);
+        down_before = model.downgrade_count.sum();
+        kept_before = model.dry_three_kept;
+        setting[DRY_DOWNGRADE_BIT] = change_value[i];
+        write_register(THRESHOLDS_ADDRESS, setting);
+        $display("DRY_DOWNGRADE %0d written in line %0d, %0d edges after its start", change_value[i],
+                 change_line[i], change_offset[i]);
+        wait_line(change_line[i] + 1, 300);
+        if (change_value[i] && model.downgrade_count.sum() == down_before)
+          fail($sformatf("no downgrade in the line selected after DRY_DOWNGRADE was set in line %0d",
+                         change_line[i]));
+        if (!change_value[i] && model.dry_three_kept == kept_before)
+          fail($sformatf("no dry code 3 kept in the line selected after DRY_DOWNGRADE was cleared in line %0d",
+                         change_line[i]));
+      end
+      wait_line(stop_line, 100);
+      stop_in_line(stop_line, 200);
+      write_register(STATUS_ADDRESS, 32'h1 << LINE_LENGTH_BIT);
+      judge_sheet(sheet, counts_before, threes, first_choice);
+    end
+  endtask
+
+  // What each sheet must have brought up, from the model's counts since it started
+  function automatic void judge_sheet(int sheet, int counts_before [8], int threes, int first_choice);
+    int downgrades;
+    int kept;
+    int turned;
+    int init;
+    int taken [3];
+
+    downgrades = model.downgrade_count.sum() - counts_before[0];
+    kept = model.dry_three_kept - counts_before[1];
+    turned = model.turned_dry_downgrades - counts_before[2];
+    init = model.init_downgrades - counts_before[5];
+    case (sheet)
+      0: begin
+        report_downgrades("dry nozzles in every lane");
+        $display("ready nozzles turned dry and downgraded %0d; dry nozzles with codes 1 and 2: %0d and %0d",
+                 turned, model.dry_code_count[1] - counts_before[3], model.dry_code_count[2] - counts_before[4]);
+        if (turned == 0)
+          fail("no ready nozzle turned dry and was downgraded in the same line");
+        if (model.dry_code_count[1] == counts_before[3] || model.dry_code_count[2] == counts_before[4])
+          fail("no dry nozzle fired code 1 or code 2 with the bit set");
+        if (kept != 0)
+          fail("a dry nozzle kept code 3 with the bit set");
+      end
+      1: begin
+        $display("the same sheet with the bit clear: dry code 3 kept %0d, downgraded %0d", kept, downgrades);
+        if (kept == 0 || downgrades != 0)
+          fail("the sheet with the bit clear did not keep every dry code 3");
+      end
+      2: begin
+        $display("STATE_INIT with DRY 0: %0d of %0d codes of 3 downgraded", init, threes);
+        if (init != threes || kept != 0)
+          fail("STATE_INIT with DRY 0 did not downgrade every code 3");
+      end
+      3: begin
+        $display("dry nozzles in a blank line with the bit set: %0d", model.blank_dry - counts_before[6]);
+        if (model.blank_dry == counts_before[6])
+          fail("no dry nozzle met a blank line");
+      end
+      default: begin
+        taken = '{0, 0, 0};
+        for (int id = first_choice; id < model.choices.value.size(); id++)
+          taken[model.choices.value[id] + 1]++;
+        $display("nozzles free to take either value of DRY_DOWNGRADE: %0d, seen to take the bit clear %0d, set %0d, not told apart %0d",
+                 model.downgrade_either - counts_before[7], taken[1], taken[2], taken[0]);
+        if (model.downgrade_either == counts_before[7])
+          fail("no change of DRY_DOWNGRADE reached a selection");
+      end
+    endcase
+  endfunction
+
+  task automatic test_b1();
+    b1_register();
+    common_setup(usual_period());
+    plain_waveforms();
+    load_table_distinct();
+    b1_sheets();
+    report_downgrades("all of the b1 run");
+  endtask
+
+  // Codes for the workload with the bit set. Every fourth row fires 3 every fourth line, which
+  // with DRY 3 and RECOVER 2 finds its nozzles dry from line 4 on, and the rest are random.
+  function automatic line_codes workload_dry_codes(int line);
+    line_codes codes;
+    codes = random_codes(450);
+    for (int n = 0; n < NOZZLES; n++)
+      if ((n / 8) % 4 == 0)
+        codes.code[n] = (line + n / 32) % 4 == 0 ? 2'd3 : 2'd0;
+    return codes;
+  endfunction
+
+`ifdef LANE_ASSERTIONS
+  // Only RTL runs define LANE_ASSERTIONS, because the netlist runs of this bench have no lane
+  // hierarchy to name.
+  //
+  // The lanes' own signals. The downgrade acts on the lane's inputs and the override on the
+  // index register one cycle later, so the two meet where a nozzle loaded with the downgrade
+  // has the override's codes (p and c both 3). In every cycle in which the lane stage writes
+  // the bank, the write-back register holds the code and meniscus that the index register
+  // holds.
+  int lane_writes = 0;
+  int lane_downgrade_loads [ginseng_pkg::LANES];
+
+  function automatic void lane_fault(string text);
+    fail(text);
+    $error("%s", text);
+  endfunction
+
+  for (genvar lane = 0; lane < ginseng_pkg::LANES; lane++) begin : g_lane_assertions
+    initial
+      lane_downgrade_loads[lane] = 0;
+
+    always @(negedge core_clk)
+      if (dut.u_nozzle_select.g_lane[lane].u_select_lane.index_load === 1'b1
+          && dut.u_nozzle_select.g_lane[lane].u_select_lane.downgrade === 1'b1)
+        lane_downgrade_loads[lane]++;
+
+    assert property (@(negedge core_clk)
+                     dut.u_nozzle_select.g_lane[lane].u_select_lane.index_load === 1'b1
+                     && dut.u_nozzle_select.g_lane[lane].u_select_lane.downgrade === 1'b1
+                     |-> !(dut.u_nozzle_select.g_lane[lane].u_select_lane.previous === 2'd3
+                           && dut.u_nozzle_select.g_lane[lane].u_select_lane.code === 2'd3))
+      else lane_fault($sformatf("lane %0d: downgrade of a nozzle that takes the override (state %h, code %0d)", lane,
+                                dut.u_nozzle_select.g_lane[lane].u_select_lane.stored_state,
+                                dut.u_nozzle_select.g_lane[lane].u_select_lane.code));
+
+    assert property (@(negedge core_clk)
+                     dut.u_nozzle_select.g_lane[lane].u_select_lane.index_load === 1'b1
+                     && dut.u_nozzle_select.g_lane[lane].u_select_lane.downgrade === 1'b1
+                     |=> dut.u_nozzle_select.g_lane[lane].u_select_lane.override !== 1'b1)
+      else lane_fault($sformatf("lane %0d: override on the index of a downgraded nozzle", lane));
+
+    // The override and the downgrade never meet: a nozzle with a previous code has a
+    // meniscus that is settling or recovering, never dry
+    assert property (@(negedge core_clk)
+                     dut.u_nozzle_select.g_lane[lane].u_select_lane.index_load === 1'b1
+                     && dut.u_nozzle_select.g_lane[lane].u_select_lane.previous !== 2'd0
+                     |-> dut.u_nozzle_select.g_lane[lane].u_select_lane.advanced !== ginseng_pkg::MENISCUS_DRY)
+      else lane_fault($sformatf("lane %0d: nozzle with previous code %0d advances to dry", lane,
+                                dut.u_nozzle_select.g_lane[lane].u_select_lane.previous));
+
+    assert property (@(negedge core_clk)
+                     dut.u_nozzle_select.lane_valid === 1'b1
+                     |-> dut.u_nozzle_select.g_lane[lane].u_select_lane.table_index[3:0]
+                         === {dut.u_nozzle_select.g_lane[lane].u_select_lane.state_writeback[1:0],
+                              dut.u_nozzle_select.g_lane[lane].u_select_lane.state_writeback[3:2]})
+      else lane_fault($sformatf("lane %0d: index %b and write-back %b disagree on code and meniscus", lane,
+                                dut.u_nozzle_select.g_lane[lane].u_select_lane.table_index,
+                                dut.u_nozzle_select.g_lane[lane].u_select_lane.state_writeback));
+  end
+
+  always @(negedge core_clk)
+    if (dut.u_nozzle_select.lane_valid === 1'b1)
+      lane_writes++;
+
+  final begin
+    string text;
+    text = "";
+    foreach (lane_downgrade_loads[lane])
+      text = {text, $sformatf(" %0d", lane_downgrade_loads[lane])};
+    $display("lane assertions: %0d bank writes checked, downgraded loads by lane%s", lane_writes, text);
+  end
+`endif
+
+  // ---------------------------------------------------------------------
   // Main
   // ---------------------------------------------------------------------
 
@@ -3133,7 +3550,7 @@
 
     power_up();
     case (test_name)
-      "workload": test_workload();
+      "workload", "b1_workload": test_workload(test_name == "b1_workload");
       "idle": test_idle();
       "boundaries": test_boundaries();
       "samples": test_samples();
@@ -3146,6 +3563,12 @@
       "resets": test_resets();
       "registers": test_registers();
       "a1": test_a1();
+      "b1": test_b1();
+      "a1_b1": begin
+        test_a1();
+        test_b1();
+        test_workload(1'b1);
+      end
       default: fail($sformatf("no test named %s", test_name));
     endcase
     wait_core(50);
diff -ruN a/tb/ginseng_model.sv b/tb/ginseng_model.sv
--- a/tb/ginseng_model.sv
+++ b/tb/ginseng_model.sv
@@ -45,6 +45,7 @@
   localparam int LATE_CODES_BIT = 8;
   localparam int LINE_LENGTH_BIT = 9;
   localparam int SEGMENT_SHORT_BIT = 10;
+  localparam int DRY_DOWNGRADE_BIT = 12;
 
   // Reset values
   localparam bit [9:0] LINE_PERIOD_RESET = 10'd859;
@@ -60,10 +61,12 @@
   // Codes of one line
   class line_codes;
     bit [1:0] code [NOZZLES];
+    bit blank;
 
     function new();
       foreach (code[n])
         code[n] = 2'd0;
+      blank = 1'b0;
     endfunction
 
     // Beat b carries nozzles 16b to 16b+15
@@ -75,16 +78,119 @@
     endfunction
   endclass
 
+  // A nozzle in a selection that a DRY_DOWNGRADE write reaches may see either value of the
+  // bit, but one value for its entry and its stored state alike. Each such nozzle gets a
+  // choice, which the first mask beat that tells its two entries apart decides.
+  class choice_book;
+    int value [$];
+
+    function int open_choice();
+      value.push_back(-1);
+      return value.size() - 1;
+    endfunction
+
+    function void decide(int id, bit seen);
+      if (value[id] < 0)
+        value[id] = seen;
+    endfunction
+  endclass
+
   // Ten planes of one line: bit i of block b is nozzle 64b+i
   class line_planes;
     bit [63:0] word [PLANES][PLANE_BEATS];
 
-    function new();
+    // Nozzles on an open choice, with their entries for the bit clear (off) and set (on)
+    choice_book book;
+    bit [63:0] open_bits [PLANE_BEATS];
+    int choice [int];
+    bit [9:0] entry_off [int];
+    bit [9:0] entry_on [int];
+
+    function new(choice_book choices = null);
       foreach (word[p, b])
         word[p][b] = '0;
+      foreach (open_bits[b])
+        open_bits[b] = '0;
+      book = choices;
+    endfunction
+
+    function void set_entry(int nozzle, bit [9:0] entry);
+      for (int p = 0; p < PLANES; p++)
+        word[p][nozzle / 64][nozzle % 64] = entry[p];
+    endfunction
+
+    function void set_open(int nozzle, int id, bit [9:0] off, bit [9:0] on);
+      set_entry(nozzle, off);
+      choice[nozzle] = id;
+      entry_off[nozzle] = off;
+      entry_on[nozzle] = on;
+      open_bits[nozzle / 64][nozzle % 64] = 1'b1;
+    endfunction
+
+    // Beat against the entries
+    function bit check(int plane, int block, bit [63:0] seen);
+      if (((seen ^ word[plane][block]) & ~open_bits[block]) != '0)
+        return 1'b0;
+      for (int i = 0; i < 64; i++)
+        if (open_bits[block][i]) begin
+          int nozzle;
+          int decided;
+          bit [9:0] off;
+          bit [9:0] on;
+          nozzle = 64 * block + i;
+          decided = book.value[choice[nozzle]];
+          off = entry_off[nozzle];
+          on = entry_on[nozzle];
+          if (decided == 0 && seen[i] != off[plane])
+            return 1'b0;
+          if (decided == 1 && seen[i] != on[plane])
+            return 1'b0;
+          if (decided < 0 && seen[i] != off[plane] && seen[i] != on[plane])
+            return 1'b0;
+        end
+      return 1'b1;
+    endfunction
+
+    // Choices that a beat decides
+    function void take(int plane, int block, bit [63:0] seen);
+      if (open_bits[block] == '0)
+        return;
+      for (int i = 0; i < 64; i++)
+        if (open_bits[block][i]) begin
+          int nozzle;
+          bit [9:0] off;
+          bit [9:0] on;
+          nozzle = 64 * block + i;
+          off = entry_off[nozzle];
+          on = entry_on[nozzle];
+          if (off[plane] != on[plane])
+            book.decide(choice[nozzle], seen[i] == on[plane]);
+        end
+    endfunction
+
+    // Expected word for reports
+    function bit [63:0] expected(int plane, int block);
+      bit [63:0] value;
+      value = word[plane][block];
+      for (int i = 0; i < 64; i++)
+        if (open_bits[block][i] && book.value[choice[64 * block + i]] == 1) begin
+          bit [9:0] on;
+          on = entry_on[64 * block + i];
+          value[i] = on[plane];
+        end
+      return value;
     endfunction
   endclass
 
+  // Dry nozzle with code 3, both ways
+  typedef struct {
+    int nozzle;
+    bit [9:0] entry_plain;
+    bit [9:0] entry_down;
+    bit [7:0] state_plain;
+    bit [7:0] state_down;
+  } candidate_t;
+
   typedef struct {
     line_codes codes;
     longint end_edge;
@@ -111,6 +217,7 @@
     bit [3:0] settle;
     bit [3:0] recover;
     bit [3:0] dry;
+    bit dry_downgrade;
     bit [11:0] gain [CHANNELS];
     bit [11:0] offset [CHANNELS];
     bit [11:0] rest;
@@ -122,8 +229,12 @@
     bit sample_known [CHANNELS][SAMPLE_DEPTH];
     sample_write_t writes [$];
 
-    // Nozzle state banks
+    // Nozzle state banks. A nozzle on an open choice holds its state for the bit clear in bank
+    // and for the bit set in bank_alt.
     bit [7:0] bank [2][NOZZLES];
+    bit [7:0] bank_alt [2][NOZZLES];
+    int bank_choice [2][NOZZLES];
+    choice_book choices;
     bit bank_valid;
     int read_bank;
     int unfired_banks [$];
@@ -146,12 +257,47 @@
     int override_moved;
     int init_over_three;
 
+    // The last change of DRY_DOWNGRADE lands somewhere from downgrade_from to downgrade_to
+    // (NO_END while its access is open)
+    bit downgrade_before;
+    longint downgrade_from;
+    longint downgrade_to;
+
+    // Last selection, for a change of the bit that begins before it ends
+    line_planes last_planes;
+    longint last_finish;
+    int last_bank;
+    bit last_value;
+    bit last_either;
+    candidate_t candidates [$];
+
+    // Downgrades by place in the row of eight, and the cases around them
+    int downgrade_count [8];
+    int downgrade_either;
+    int dry_three_kept;
+    int dry_code_count [4];
+    int turned_dry_downgrades;
+    int init_downgrades;
+    int blank_dry;
+
     function new();
       foreach (samples[c, i]) begin
         samples[c][i] = '0;
         sample_known[c][i] = 1'b0;
       end
-      foreach (bank[b, n]) bank[b][n] = '0;
+      foreach (bank[b, n]) begin
+        bank[b][n] = '0;
+        bank_alt[b][n] = '0;
+        bank_choice[b][n] = -1;
+      end
+      choices = new();
+      foreach (downgrade_count[i]) downgrade_count[i] = 0;
+      foreach (dry_code_count[i]) dry_code_count[i] = 0;
+      downgrade_either = 0;
+      dry_three_kept = 0;
+      turned_dry_downgrades = 0;
+      init_downgrades = 0;
+      blank_dry = 0;
       faults = 0;
       foreach (combination_count[i]) combination_count[i] = 0;
       foreach (override_count[m]) override_count[m] = 0;
@@ -173,6 +319,13 @@
       settle = SETTLE_RESET;
       recover = RECOVER_RESET;
       dry = DRY_RESET;
+      dry_downgrade = 1'b0;
+      downgrade_before = 1'b0;
+      downgrade_from = -1;
+      downgrade_to = -1;
+      last_planes = null;
+      last_either = 1'b0;
+      candidates.delete();
       foreach (gain[c]) gain[c] = GAIN_RESET;
       foreach (offset[c]) offset[c] = '0;
       rest = '0;
@@ -196,6 +349,60 @@
       settle = data[3:0];
       recover = data[7:4];
       dry = data[11:8];
+      dry_downgrade = data[DRY_DOWNGRADE_BIT];
+    endfunction
+
+    // THRESHOLDS write as the bus starts it
+    function void downgrade_write_begin(bit value, longint at_edge);
+      if (value == dry_downgrade)
+        return;
+      downgrade_before = dry_downgrade;
+      dry_downgrade = value;
+      downgrade_from = at_edge;
+      downgrade_to = NO_END;
+      if (last_planes != null && at_edge <= last_finish)
+        open_last_selection();
+    endfunction
+
+    // Edge by which the change has landed
+    function void downgrade_write_end(longint at_edge);
+      if (downgrade_to == NO_END)
+        downgrade_to = at_edge;
+    endfunction
+
+    // Write that ended with ERROR
+    function void downgrade_write_undo(longint at_edge);
+      dry_downgrade = downgrade_before;
+      downgrade_write_end(at_edge);
+    endfunction
+
+    // End of line 0's selection, once START is written
+    function void selection_finish(longint at_edge);
+      last_finish = at_edge;
+    endfunction
+
+    // Dry nozzles with code 3 of the last selection take either value
+    function void open_last_selection();
+      if (last_either) begin
+        fault("DRY_DOWNGRADE changes twice within one selection");
+        return;
+      end
+      last_either = 1'b1;
+      foreach (candidates[i]) begin
+        int nozzle;
+        int id;
+        nozzle = candidates[i].nozzle;
+        id = choices.open_choice();
+        last_planes.set_open(nozzle, id, candidates[i].entry_plain, candidates[i].entry_down);
+        bank[last_bank][nozzle] = candidates[i].state_plain;
+        bank_alt[last_bank][nozzle] = candidates[i].state_down;
+        bank_choice[last_bank][nozzle] = id;
+        if (last_value)
+          downgrade_count[nozzle % 8]--;
+        else
+          dry_three_kept--;
+        downgrade_either++;
+      end
     endfunction
 
     function void write_trim(int channel, bit [31:0] data);
@@ -218,40 +425,82 @@
       endcase
     endfunction
 
-    // Selection of one line: reads one bank (or the reset state), writes the other
-    function line_planes select_line(line_codes codes);
+    // Entry and new state of one nozzle
+    function void select_nozzle(bit [7:0] stored, bit [1:0] code, bit downgrade, output bit [9:0] entry,
+                                output bit [7:0] state);
+      bit [1:0] previous;
+      bit [1:0] advanced;
+      bit [1:0] index_code;
+      bit [1:0] index_meniscus;
+      bit [3:0] idle;
+      bit [3:0] idle_next;
+
+      previous = stored[1:0];
+      idle = stored[7:4];
+      advanced = advance_meniscus(previous, stored[3:2], idle);
+      index_code = code;
+      if (downgrade && advanced == MENISCUS_DRY && code == 2'd3)
+        index_code = 2'd2;
+      index_meniscus = advanced;
+      if (previous == 2'd3 && code == 2'd3)
+        index_meniscus = MENISCUS_SETTLING;
+      entry = drop_table[{previous, index_code, index_meniscus}];
+      if (code != 2'd0)
+        idle_next = 4'd0;
+      else if (idle == 4'd15)
+        idle_next = 4'd15;
+      else
+        idle_next = idle + 4'd1;
+      state = {idle_next, advanced, index_code};
+    endfunction
+
+    // Selection of one line: reads one bank (or the reset state), writes the other. A change
+    // of DRY_DOWNGRADE that may land between start_edge and finish_edge leaves the dry nozzles
+    // with code 3 a free choice of the two values.
+    function line_planes select_line(line_codes codes, longint start_edge, longint finish_edge);
       line_planes planes;
       bit from_reset;
+      bit either;
       int write_bank;
 
-      planes = new();
+      planes = new(choices);
       from_reset = state_init;
       if (!from_reset && !bank_valid)
         fault("a line reads a state bank that no line has written since reset; set STATE_INIT");
       write_bank = read_bank ^ 1;
+      either = downgrade_before != dry_downgrade && downgrade_from <= finish_edge
+               && downgrade_to >= start_edge;
+      candidates.delete();
 
       for (int n = 0; n < NOZZLES; n++) begin
         bit [7:0] stored;
         bit [1:0] previous;
         bit [1:0] meniscus;
-        bit [3:0] idle;
         bit [1:0] code;
         bit [1:0] advanced;
-        bit [1:0] index_meniscus;
-        bit [3:0] idle_next;
         bit [9:0] entry;
+        bit [7:0] state;
+        int stored_choice;
 
+        // Stored state, or the two of an open choice
+        stored_choice = -1;
         stored = from_reset ? 8'h00 : bank[read_bank][n];
+        if (!from_reset && bank_choice[read_bank][n] >= 0) begin
+          int decided;
+          decided = choices.value[bank_choice[read_bank][n]];
+          if (decided == 1)
+            stored = bank_alt[read_bank][n];
+          else if (decided < 0)
+            stored_choice = bank_choice[read_bank][n];
+        end
+        bank_choice[write_bank][n] = -1;
         previous = stored[1:0];
         meniscus = stored[3:2];
-        idle = stored[7:4];
         code = codes.code[n];
-        advanced = advance_meniscus(previous, meniscus, idle);
+        advanced = advance_meniscus(previous, meniscus, stored[7:4]);
 
-        // Previous and new code both 3 read the settling entry; the state keeps m'
-        index_meniscus = advanced;
+        // Counts for the A1 override
         if (previous == 2'd3 && code == 2'd3) begin
-          index_meniscus = MENISCUS_SETTLING;
           override_count[meniscus]++;
           if (advanced != MENISCUS_SETTLING)
             override_moved++;
@@ -259,19 +508,73 @@
         if (from_reset && bank[read_bank][n][1:0] == 2'd3 && code == 2'd3)
           init_over_three++;
         combination_count[{previous, code, advanced}]++;
-        entry = drop_table[{previous, code, index_meniscus}];
-        if (code != 2'd0)
-          idle_next = 4'd0;
-        else if (idle == 4'd15)
-          idle_next = 4'd15;
-        else
-          idle_next = idle + 4'd1;
-        bank[write_bank][n] = {idle_next, advanced, code};
 
-        for (int p = 0; p < PLANES; p++)
-          planes.word[p][n / 64][n % 64] = entry[p];
+        if (stored_choice >= 0) begin
+          bit [9:0] entry_on;
+          bit [7:0] state_on;
+          bit [7:0] stored_on;
+          bit [1:0] advanced_on;
+
+          // Both states, under the same choice
+          stored_on = bank_alt[read_bank][n];
+          advanced_on = advance_meniscus(stored_on[1:0], stored_on[3:2], stored_on[7:4]);
+          if (either && code == 2'd3 && (advanced == MENISCUS_DRY || advanced_on == MENISCUS_DRY))
+            fault("a nozzle on an open choice meets another change of DRY_DOWNGRADE");
+          select_nozzle(stored, code, dry_downgrade, entry, state);
+          select_nozzle(stored_on, code, dry_downgrade, entry_on, state_on);
+          planes.set_open(n, stored_choice, entry, entry_on);
+          bank[write_bank][n] = state;
+          if (state_on != state) begin
+            bank_alt[write_bank][n] = state_on;
+            bank_choice[write_bank][n] = stored_choice;
+          end
+        end else if (advanced == MENISCUS_DRY && code == 2'd3) begin
+          candidate_t candidate;
+
+          // Dry with code 3
+          candidate.nozzle = n;
+          select_nozzle(stored, code, 1'b0, candidate.entry_plain, candidate.state_plain);
+          select_nozzle(stored, code, 1'b1, candidate.entry_down, candidate.state_down);
+          candidates.push_back(candidate);
+          if (either) begin
+            int id;
+            id = choices.open_choice();
+            planes.set_open(n, id, candidate.entry_plain, candidate.entry_down);
+            bank[write_bank][n] = candidate.state_plain;
+            bank_alt[write_bank][n] = candidate.state_down;
+            bank_choice[write_bank][n] = id;
+            downgrade_either++;
+          end else if (dry_downgrade) begin
+            planes.set_entry(n, candidate.entry_down);
+            bank[write_bank][n] = candidate.state_down;
+            downgrade_count[n % 8]++;
+            if (meniscus == MENISCUS_READY)
+              turned_dry_downgrades++;
+            if (from_reset)
+              init_downgrades++;
+          end else begin
+            planes.set_entry(n, candidate.entry_plain);
+            bank[write_bank][n] = candidate.state_plain;
+            dry_three_kept++;
+          end
+        end else begin
+          select_nozzle(stored, code, dry_downgrade, entry, state);
+          planes.set_entry(n, entry);
+          bank[write_bank][n] = state;
+        end
+
+        if (advanced == MENISCUS_DRY && dry_downgrade && !either) begin
+          dry_code_count[code]++;
+          if (codes.blank)
+            blank_dry++;
+        end
       end
 
+      last_planes = planes;
+      last_finish = finish_edge;
+      last_bank = write_bank;
+      last_value = dry_downgrade;
+      last_either = either;
       state_init = 1'b0;
       bank_valid = 1'b1;
       unfired_banks.push_back(read_bank);
@@ -310,6 +613,7 @@
         line_length = 1'b1;
         if (running) begin
           entry.codes = new();
+          entry.codes.blank = 1'b1;
           full_lines.push_back(entry);
           lines_blank++;
         end else begin
@@ -334,6 +638,7 @@
       if (!first_line)
         late_codes = 1'b1;
       codes = new();
+      codes.blank = 1'b1;
       return codes;
     endfunction
 
@@ -537,13 +842,19 @@
     endfunction
 
     function bit [63:0] next_word();
-      return data.word[planes[position / PLANE_BEATS]][position % PLANE_BEATS];
+      return data.expected(planes[position / PLANE_BEATS], position % PLANE_BEATS);
     endfunction
 
     function bit fits(int plane, bit [63:0] word);
       if (complete())
         return 1'b0;
-      return plane == next_plane() && word == next_word();
+      return plane == next_plane() && data.check(plane, position % PLANE_BEATS, word);
+    endfunction
+
+    // The next beat is taken
+    function void accept(int plane, bit [63:0] word);
+      data.take(plane, position % PLANE_BEATS, word);
+      position++;
     endfunction
 
     function string name();

diff -ruN a/rtl/core_regs.sv b/rtl/core_regs.sv
--- a/rtl/core_regs.sv
+++ b/rtl/core_regs.sv
@@ -49,6 +49,7 @@
   input  logic        status_state_init,
   input  logic        event_late_codes,
   input  logic        event_line_length,
+  input  logic        event_segment_short,
   input  logic [15:0] line_count,
   input  logic        select_done,
   input  logic [15:0] select_cycles,
@@ -99,12 +100,6 @@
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
@@ -276,6 +271,18 @@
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
diff -ruN a/rtl/ginseng_hdc.sv b/rtl/ginseng_hdc.sv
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
@@ -301,6 +302,7 @@
     .status_state_init(status_state_init),
     .event_late_codes(event_late_codes),
     .event_line_length(event_line_length),
+    .event_segment_short(event_segment_short),
     .line_count(line_count),
     .select_done(select_done),
     .select_cycles(select_cycles),
@@ -633,7 +635,8 @@
     .mask_plane(mask_plane),
     .mask_valid(mask_valid),
     .mask_ready(mask_ready),
-    .mask_latch(mask_latch)
+    .mask_latch(mask_latch),
+    .segment_short(event_segment_short)
   );
 
   // Waveform channels
diff -ruN a/rtl/mask_streamer.sv b/rtl/mask_streamer.sv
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
diff -ruN a/tb/ginseng_hdc_tb.sv b/tb/ginseng_hdc_tb.sv
--- a/tb/ginseng_hdc_tb.sv
+++ b/tb/ginseng_hdc_tb.sv
@@ -178,6 +178,13 @@
   int beats_seen = 0;
   int dac_captures = 0;
 
+  // Strobes by what they found of their planes
+  int strobes_taken_on_edge = 0;
+  int strobes_held_across = 0;
+  int strobes_short_inside = 0;
+  int segment_sets = 0;
+  int missing_beats = 0;
+
   // DAC expectations
   bit dac_known = 1'b0;
   bit [11:0] expect_first [CHANNELS] = '{default: 12'd0};
@@ -215,6 +222,11 @@
   longint stall_from [$];
   longint stall_to [$];
 
+  // A plane's last beat held back until a given edge
+  int hold_plane [$];
+  longint hold_from [$];
+  longint hold_until [$];
+
   // Line source
   int no_boundaries [$];
   line_job_t line_jobs [$];
@@ -234,6 +246,7 @@
   bit_history late_history;
   bit_history length_history;
   bit_history state_init_history;
+  sticky_history segment_history;
 
   // AHB side
   realtime ahb_rise_time = 0.0;
@@ -262,6 +275,9 @@
              lines_fired, strobes_seen, beats_seen, dac_captures, dropped_planes);
     $display("input lines discarded %0d, printed blank %0d, core resets %0d",
              model.lines_discarded, model.lines_blank, core_resets);
+    $display("strobes with the last beat on their edge %0d, with a beat held across %0d, short inside %0d",
+             strobes_taken_on_edge, strobes_held_across, strobes_short_inside);
+    $display("SEGMENT_SHORT sets %0d", segment_sets);
     if (errors == 0) begin
       $display("BENCH PASS");
     end else begin
@@ -395,6 +411,7 @@
     late_history.reset(1'b0);
     length_history.reset(1'b0);
     state_init_history.reset(1'b0);
+    segment_history.reset();
     line_start_edges.delete();
     sheet_planes.delete();
     select_start.delete();
@@ -497,6 +514,11 @@
     foreach (stall_from[i])
       if (at_edge + 1 >= stall_from[i] && at_edge + 1 <= stall_to[i])
         ready = 1'b0;
+    foreach (hold_plane[i])
+      if (mask_valid === 1'b1 && mask_plane == hold_plane[i]
+          && received_count[hold_plane[i]] == PLANE_BEATS - 1
+          && at_edge + 1 >= hold_from[i] && at_edge + 1 < hold_until[i])
+        ready = 1'b0;
     mask_ready = ready;
     driven_mask_ready = ready;
     if (!ready)
@@ -546,6 +568,8 @@
                      groups[index].name(), at_edge, groups[index].start_edge));
     end
     groups[index].position++;
+    if (groups[index].complete())
+      groups[index].last_edge = at_edge;
   endfunction
 
   function automatic void serializer_latch();
@@ -595,6 +619,7 @@
       group = groups.pop_front();
       if (!group.clearing && group.line == line && group.boundary == boundary) begin
         judge_group(group, at_edge);
+        segment_event(group, at_edge);
         found = 1'b1;
       end
     end
@@ -607,6 +632,21 @@
     end
   endfunction
 
+  // SEGMENT_SHORT rises on the edge after a strobe that finds a beat of its planes untaken
+  function automatic void segment_event(mask_group group, longint at_edge);
+    if (group.complete() && group.last_edge == at_edge)
+      strobes_taken_on_edge++;
+    if (!group.short_at_strobe())
+      return;
+    missing_beats = group.total() - group.position;
+    if (prev_mask_valid === 1'b1 && !driven_mask_ready)
+      strobes_held_across++;
+    else
+      strobes_short_inside++;
+    segment_sets++;
+    segment_history.set(at_edge + 1);
+  endfunction
+
   function automatic void clearing_strobe(longint at_edge);
     strobes_seen++;
     serializer_latch();
@@ -1141,6 +1181,10 @@
         model.line_length = 1'b0;
         length_history.change(begin_edge, end_edge + 2, 1'b0);
       end
+      // The core takes the write before it acknowledges, and the acknowledge crosses two
+      // flops of ahb_hclk, so the clear has landed two edges before the access ends
+      if (data[SEGMENT_SHORT_BIT])
+        segment_history.clear(begin_edge, end_edge - 2);
     end else if (address == LINE_PERIOD_ADDRESS) begin
       model.line_period = data[9:0];
     end else if (address == THRESHOLDS_ADDRESS) begin
@@ -1156,9 +1200,8 @@
 
   // Register read, judged a few edges later so that every event up to its end is known
   task automatic serve_read(input bit [15:0] address, input int allow, input bit now,
-                            output int response, output bit [31:0] data);
-    longint begin_edge;
-    longint end_edge;
+                            output int response, output bit [31:0] data, output longint begin_edge,
+                            output longint end_edge);
     int resets_before;
     bit unknown;
 
@@ -1202,6 +1245,14 @@
       fail($sformatf("STATUS.%s reads %0d, expected %0d", name, data[position], value));
   endfunction
 
+  // The read samples the bit on an edge inside its access, so the window opens one edge early
+  function automatic void judge_segment_short(bit [31:0] data, longint begin_edge, longint end_edge);
+    int value;
+    value = segment_history.over(begin_edge - 1, end_edge);
+    if (value != 2 && data[SEGMENT_SHORT_BIT] != value[0])
+      fail($sformatf("STATUS.SEGMENT_SHORT reads %0d, expected %0d", data[SEGMENT_SHORT_BIT], value));
+  endfunction
+
   // Read value of a plain read-write register
   function automatic bit [31:0] setting(bit [15:0] address);
     if (address == LINE_PERIOD_ADDRESS)
@@ -1236,12 +1287,13 @@
             fail($sformatf("CTRL.STATE_INIT reads %0d, expected %0d", data[STATE_INIT_BIT], pending));
         end
         STATUS_ADDRESS: begin
-          compare_field("STATUS", data, '0, ~32'h0000_0307);
+          compare_field("STATUS", data, '0, ~32'h0000_0707);
           judge_status_bit(data, RUNNING_BIT, running_history, begin_edge, end_edge, "RUNNING");
           judge_status_bit(data, READY_BIT, ready_history, begin_edge, end_edge, "READY");
           judge_status_bit(data, PRIMING_BIT, priming_history, begin_edge, end_edge, "PRIMING");
           judge_status_bit(data, LATE_CODES_BIT, late_history, begin_edge, end_edge, "LATE_CODES");
           judge_status_bit(data, LINE_LENGTH_BIT, length_history, begin_edge, end_edge, "LINE_LENGTH");
+          judge_segment_short(data, begin_edge, end_edge);
           if (data[READY_BIT] && (dac_start_edge < 0 || dac_start_edge > end_edge))
             fail("READY set before dac_clk started");
         end
@@ -1410,9 +1462,8 @@
           serve_write(request.address, request.data, request.allow, request.now, result.response,
                       result.begin_edge, result.end_edge);
         REQUEST_READ: begin
-          serve_read(request.address, request.allow, request.now, result.response, result.data);
-          result.begin_edge = 0;
-          result.end_edge = 0;
+          serve_read(request.address, request.allow, request.now, result.response, result.data,
+                     result.begin_edge, result.end_edge);
         end
         REQUEST_CTRL:
           serve_ctrl(request.data, request.allow, result.response, result.begin_edge, result.end_edge);
@@ -2711,6 +2762,270 @@
   endtask
 
   // ---------------------------------------------------------------------
+  // A1 stepping
+  // ---------------------------------------------------------------------
+
+  // A STATUS read that a case needs to give one SEGMENT_SHORT value, which the model must
+  // also give over the whole read
+  task automatic check_segment(bit expected, string name);
+    bus_result_t result;
+    int value;
+    bus_call(REQUEST_READ, 1'b0, STATUS_ADDRESS, '0, 3'd2, ALLOW_OKAY, 1'b0, result);
+    value = segment_history.over(result.begin_edge - 1, result.end_edge);
+    if (value != int'(expected))
+      fail($sformatf("%s: the model gives SEGMENT_SHORT %0d over the read, the case needs %0d",
+                     name, value, expected));
+    if (result.data[SEGMENT_SHORT_BIT] !== expected)
+      fail($sformatf("%s: SEGMENT_SHORT reads %0d, expected %0d", name, result.data[SEGMENT_SHORT_BIT],
+                     expected));
+    else
+      $display("case passed: %s (SEGMENT_SHORT %0d)", name, expected);
+  endtask
+
+  task automatic clear_segment();
+    write_register(STATUS_ADDRESS, 32'h1 << SEGMENT_SHORT_BIT);
+  endtask
+
+  function automatic longint strobe_edge(int sample);
+    return line_start_edge + 4 * longint'(sample);
+  endfunction
+
+  // A plane's last beat waits for mask_ready until the given edge, so an edge after the
+  // strobe holds it across
+  function automatic void hold_last_beat(int plane, longint from_edge, longint until_edge);
+    hold_plane.push_back(plane);
+    hold_from.push_back(from_edge);
+    hold_until.push_back(until_edge);
+  endfunction
+
+  // A quiet sheet, then the last beat of a plane taken on the strobe's edge, on the edge
+  // before, and held across it, and a tight plane whose first beat is stalled for 6 to 13
+  // cycles, so that its last beats sit in every stage of the stream at the strobe
+  task automatic a1_strobe_edges();
+    int first;
+    int lines;
+    int short_before;
+
+    plain_waveforms();
+    print_sheet(4, 2, 100);
+    check_segment(1'b0, "a sheet without stalls at the shortest plain boundary gap");
+
+    lines = 8;
+    load_waveform(0, 180, '{20, 50, 57, 90, 115, 150, 165}, 175);
+    first = queue_sheet(lines + 3, 100);
+    wait_tag(first + 1);
+    start_printing();
+    for (int line = 0; line < lines; line++) begin
+      int mode;
+      wait_line(line, 8);
+      stall_from.push_back(strobe_edge(50) + 1);
+      stall_to.push_back(strobe_edge(50) + line + 6);
+      mode = line % 4;
+      if (mode == 1)
+        hold_last_beat(5, strobe_edge(90) + 1, strobe_edge(115));
+      else if (mode == 2)
+        hold_last_beat(5, strobe_edge(90) + 1, strobe_edge(115) - 1);
+      else if (mode == 3)
+        hold_last_beat(5, strobe_edge(90) + 1, strobe_edge(115) + 4);
+
+      short_before = segment_sets;
+      wait_line(line, 4 * 57 + 4);
+      if (segment_sets > short_before)
+        $display("plane 3 with its first beat stalled %0d cycles: %0d beats short", line + 6, missing_beats);
+      else
+        $display("plane 3 with its first beat stalled %0d cycles: complete", line + 6);
+      check_register(STATUS_ADDRESS);
+      clear_segment();
+      check_segment(1'b0, "cleared after the tight plane");
+
+      wait_line(line, 4 * 115 + 4);
+      case (mode)
+        0: check_segment(1'b0, "plane 5 with mask_ready high");
+        1: check_segment(1'b0, "last beat of plane 5 taken on the strobe's edge");
+        2: check_segment(1'b0, "last beat of plane 5 taken on the edge before the strobe");
+        default: begin
+          check_segment(1'b1, "last beat of plane 5 held by a stall across the strobe");
+          clear_segment();
+          check_segment(1'b0, "cleared while printing");
+        end
+      endcase
+    end
+    stop_in_line(lines, 200);
+    stall_from.delete();
+    stall_to.delete();
+    hold_plane.delete();
+    hold_from.delete();
+    hold_until.delete();
+  endtask
+
+  // Planes cut by a pre-send point that is not a strobe, by a pre-send stalled past the next
+  // boundary 0, by a stop, and by the boundary-7 strobe
+  task automatic a1_presend_cuts();
+    int first;
+    int period;
+
+    // End of waveform three DAC periods into plane 7; line 2's pre-send stalled past line 3's
+    // boundary 0; line 4's pre-send stalled until the stop
+    period = model.line_period;
+    load_waveform(0, 130, '{20, 40, 60, 80, 100, 120}, 123);
+    first = queue_sheet(7, 100);
+    wait_tag(first + 1);
+    start_printing();
+    wait_line(1, 4 * 20);
+    check_segment(1'b0, "plane 7 cut by the end-of-waveform pre-send point");
+    wait_line(2, 8);
+    stall_from.push_back(strobe_edge(123) + 10);
+    stall_to.push_back(strobe_edge(period) + 2);
+    wait_line(2, 4 * 140);
+    check_segment(1'b0, "pre-send held by a stall, before the next boundary 0");
+    wait_line(3, 4 * 20);
+    check_segment(1'b1, "pre-send short at the next line's boundary 0");
+    clear_segment();
+    check_segment(1'b0, "cleared while printing");
+    wait_line(4, 8);
+    stall_from.push_back(strobe_edge(123) + 10);
+    stall_to.push_back(strobe_edge(period) + 12);
+    stop_in_line(4, 200);
+    stall_from.delete();
+    stall_to.delete();
+    check_segment(1'b0, "pre-send stalled and dropped by a stop");
+
+    // No end of waveform on channel 0, and plane 7 cut by the deadline
+    load_waveform(0, period, '{20, 40, 60, 80, 100, period - 20}, -1);
+    first = queue_sheet(5, 100);
+    wait_tag(first + 1);
+    start_printing();
+    wait_line(2, 4 * 20);
+    check_segment(1'b0, "plane 7 cut by the deadline pre-send point");
+    stop_in_line(2, 200);
+    check_segment(1'b0, "after a sheet with deadline pre-sends");
+
+    // Boundary 7 one DAC period after boundary 6
+    load_waveform(0, 130, '{20, 40, 60, 80, 100, 120, 121}, 125);
+    first = queue_sheet(4, 100);
+    wait_tag(first + 1);
+    start_printing();
+    wait_line(0, 4 * 130);
+    check_segment(1'b1, "plane 7 cut by the boundary-7 strobe");
+    stop_in_line(1, 200);
+  endtask
+
+  // The bit over a stop, against other W1C bits, cleared while idle and by a core reset
+  task automatic a1_clears();
+    int first;
+    int tag;
+    bit [31:0] data;
+
+    check_segment(1'b1, "set bit kept over a stop");
+    tag = queue_line(random_codes(500), 60, 0, 0);
+    wait_tag(tag);
+    wait_core(8);
+    write_register(STATUS_ADDRESS, 32'h1 << LINE_LENGTH_BIT);
+    check_segment(1'b1, "clear of LINE_LENGTH alone");
+    tag = queue_line(random_codes(500), 60, 0, 0);
+    wait_tag(tag);
+    wait_core(8);
+    write_register(STATUS_ADDRESS, ~(32'h1 << SEGMENT_SHORT_BIT));
+    check_segment(1'b1, "write of all ones but bit 10");
+    tag = queue_line(random_codes(500), 60, 0, 0);
+    wait_tag(tag);
+    wait_core(8);
+    clear_segment();
+    check_segment(1'b0, "clear while idle");
+    read_register(STATUS_ADDRESS, data);
+    if (!data[LINE_LENGTH_BIT])
+      fail("clear of SEGMENT_SHORT alone also clears LINE_LENGTH");
+    write_register(STATUS_ADDRESS, 32'h1 << LINE_LENGTH_BIT);
+    clear_segment();
+    check_segment(1'b0, "clear of a clear bit while idle");
+
+    // Set again, then a core reset while stopped, with stalls in the clearing planes
+    first = queue_sheet(3, 100);
+    wait_tag(first + 1);
+    start_printing();
+    wait_line(0, 4 * 130);
+    check_segment(1'b1, "plane 7 cut by the boundary-7 strobe");
+    stop_in_line(1, 200);
+    check_segment(1'b1, "set bit kept over a stop");
+    stall_per_mille = 700;
+    pulse_core_reset();
+    wait_ready();
+    stall_per_mille = 0;
+    check_segment(1'b0, "core reset with the bit set");
+  endtask
+
+  // Clears that start from 20 edges before a set to 6 after it. A clear that surely lands
+  // before the set leaves the bit set and one that surely lands after clears it. Which edge
+  // inside its access a clear lands on is not visible at the ports, so the same-edge case is
+  // among these but not told apart from its neighbours.
+  task automatic a1_clear_against_set();
+    int first;
+    int trial;
+    int sites [3];
+    longint relative [$];
+    bit outcome [$];
+
+    sites = '{41, 81, 121};
+    load_waveform(0, 130, '{10, 40, 41, 80, 81, 120, 121}, 125);
+    first = queue_sheet(12, 100);
+    wait_tag(first + 1);
+    start_printing();
+    trial = 0;
+    for (int line = 0; line < 9; line++) begin
+      foreach (sites[i]) begin
+        longint set_edge;
+        longint target;
+        int offset;
+        bus_result_t result;
+        int sets_before;
+
+        wait_line(line, 8);
+        set_edge = strobe_edge(sites[i]) + 1;
+        offset = 20 - trial;
+        target = set_edge - offset;
+        sets_before = segment_sets;
+        while (core_edge < target)
+          @(negedge core_clk);
+        bus_call(REQUEST_WRITE, 1'b1, STATUS_ADDRESS, 32'h1 << SEGMENT_SHORT_BIT, 3'd2, ALLOW_OKAY, 1'b0,
+                 result);
+        while (core_edge < set_edge + 2)
+          @(negedge core_clk);
+        if (segment_sets == sets_before)
+          fail($sformatf("no set at edge %0d for the clear-against-set trial", set_edge));
+        relative.push_back(result.begin_edge - set_edge);
+        bus_call(REQUEST_READ, 1'b0, STATUS_ADDRESS, '0, 3'd2, ALLOW_OKAY, 1'b0, result);
+        outcome.push_back(result.data[SEGMENT_SHORT_BIT]);
+        trial++;
+      end
+    end
+    stop_in_line(9, 200);
+
+    // A clear that starts two or more edges after one that cleared the bit must clear it too
+    foreach (relative[i]) begin
+      $display("clear from %0d edges against the set reads %0d", relative[i], outcome[i]);
+      foreach (relative[j])
+        if (relative[j] >= relative[i] + 2 && outcome[j] && !outcome[i])
+          fail($sformatf("a clear from edge %0d leaves SEGMENT_SHORT set but one from edge %0d clears it",
+                         relative[j], relative[i]));
+    end
+  endtask
+
+  task automatic test_a1();
+    common_setup(usual_period());
+    write_ctrl(32'h1 << STATE_INIT_BIT);
+    stall_per_mille = 0;
+    a1_strobe_edges();
+    a1_presend_cuts();
+    a1_clears();
+    common_setup(usual_period());
+    plain_waveforms();
+    write_ctrl(32'h1 << STATE_INIT_BIT);
+    a1_clear_against_set();
+    if (strobes_taken_on_edge == 0 || strobes_held_across == 0 || strobes_short_inside == 0)
+      fail("the strobe cases did not all come up");
+  endtask
+
+  // ---------------------------------------------------------------------
   // Main
   // ---------------------------------------------------------------------
 
@@ -2722,6 +3037,7 @@
     late_history = new(1'b0);
     length_history = new(1'b0);
     state_init_history = new(1'b0);
+    segment_history = new();
     foreach (stall_log[i])
       stall_log[i] = 0;
     foreach (received[p, b]) begin
@@ -2744,6 +3060,7 @@
       "ahb_reset": test_ahb_reset();
       "resets": test_resets();
       "registers": test_registers();
+      "a1": test_a1();
       default: fail($sformatf("no test named %s", test_name));
     endcase
     wait_core(50);
diff -ruN a/tb/ginseng_model.sv b/tb/ginseng_model.sv
--- a/tb/ginseng_model.sv
+++ b/tb/ginseng_model.sv
@@ -469,6 +469,7 @@
     bit clearing;
     bit soft_cut;
     int slack;
+    longint last_edge;
 
     function new(line_planes source, int line_number, int boundary_number, longint earliest);
       if (source == null)
@@ -483,6 +484,7 @@
       clearing = 1'b0;
       soft_cut = 1'b0;
       slack = 8;
+      last_edge = -1;
       if (boundary_number == 0) begin
         planes.push_back(8);
         planes.push_back(9);
@@ -500,6 +502,12 @@
       return position >= total();
     endfunction
 
+    // A strobe that latches this group sets SEGMENT_SHORT while one of its beats is untaken.
+    // The clearing strobe never does, since it follows the last zero beat.
+    function bit short_at_strobe();
+      return !clearing && !complete();
+    endfunction
+
     function int next_plane();
       return planes[position / PLANE_BEATS];
     endfunction
@@ -580,4 +588,63 @@
     endfunction
   endclass
 
+  // A W1C status bit that is set on known edges and cleared by writes that land somewhere in a
+  // window of edges. A set and a clear on the same edge leave the bit set.
+  class sticky_history;
+    longint sets [$];
+    longint clear_from [$];
+    longint clear_to [$];
+
+    function new();
+      reset();
+    endfunction
+
+    function void reset();
+      sets.delete();
+      clear_from.delete();
+      clear_to.delete();
+    endfunction
+
+    function void set(longint at_edge);
+      sets.push_back(at_edge);
+    endfunction
+
+    function void clear(longint from_edge, longint to_edge);
+      clear_from.push_back(from_edge);
+      clear_to.push_back(to_edge);
+    endfunction
+
+    // Value after the given edge: 0, 1, or 2 where a clear may or may not have landed since
+    // the last set
+    function int at(longint at_edge);
+      longint last_set;
+      int value;
+      last_set = -1;
+      foreach (sets[i])
+        if (sets[i] <= at_edge && sets[i] > last_set)
+          last_set = sets[i];
+      if (last_set < 0)
+        return 0;
+      value = 1;
+      foreach (clear_from[i]) begin
+        if (clear_to[i] <= last_set || clear_from[i] > at_edge)
+          continue;
+        if (clear_from[i] > last_set && clear_to[i] <= at_edge)
+          return 0;
+        value = 2;
+      end
+      return value;
+    endfunction
+
+    // 0 or 1 after every edge of the window, or 2
+    function int over(longint from_edge, longint to_edge);
+      int value;
+      value = at(from_edge);
+      for (longint at_edge = from_edge + 1; at_edge <= to_edge; at_edge++)
+        if (at(at_edge) != value)
+          return 2;
+      return value;
+    endfunction
+  endclass
+
 endpackage

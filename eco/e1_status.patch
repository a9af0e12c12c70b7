diff -ruN a/rtl/core_regs.sv b/rtl/core_regs.sv
--- a/rtl/core_regs.sv
+++ b/rtl/core_regs.sv
@@ -51,6 +51,7 @@
   input  logic        event_late_codes,
   input  logic        event_line_length,
   input  logic        event_segment_short,
+  input  logic [3:0]  event_clamped,
   input  logic [15:0] line_count,
   input  logic        select_done,
   input  logic [15:0] select_cycles,
@@ -73,9 +74,11 @@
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
@@ -126,13 +129,17 @@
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
@@ -285,6 +292,23 @@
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
@@ -305,6 +307,7 @@
     .event_late_codes(event_late_codes),
     .event_line_length(event_line_length),
     .event_segment_short(event_segment_short),
+    .event_clamped(clamp_events),
     .line_count(line_count),
     .select_done(select_done),
     .select_cycles(select_cycles),
@@ -347,9 +350,11 @@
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
@@ -749,7 +754,8 @@
     .flag_valid(flag_valid),
     .flag_boundary(flag_boundary),
     .flag_end(flag_end),
-    .dac_code(dac_code[0])
+    .dac_code(dac_code[0]),
+    .clamp_event(clamp_events[0])
   );
 
   wave_channel u_wave_channel1 (
@@ -780,7 +786,8 @@
     .flag_valid(),
     .flag_boundary(),
     .flag_end(),
-    .dac_code(dac_code[1])
+    .dac_code(dac_code[1]),
+    .clamp_event(clamp_events[1])
   );
 
   wave_channel u_wave_channel2 (
@@ -811,7 +818,8 @@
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
@@ -50,7 +50,10 @@
   output logic        flag_boundary,
   output logic        flag_end,
 
-  output logic [11:0] dac_code
+  output logic [11:0] dac_code,
+
+  // E1: the output register loads a sample that its trim clamped
+  output logic        clamp_event
 );
 
   logic        reading;
@@ -288,6 +291,14 @@
   host_apart_from_reads : assert property (@(posedge clk) disable iff (!rst_n)
     !(host_issued && channel_read));
 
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
diff -ruN a/tb/ginseng_hdc_tb.sv b/tb/ginseng_hdc_tb.sv
--- a/tb/ginseng_hdc_tb.sv
+++ b/tb/ginseng_hdc_tb.sv
@@ -151,6 +151,7 @@
   // Sheet state
   phase_t phase = PHASE_UNKNOWN;
   int lanes = 4;
+  bit lanes_known = 1'b0;
   int select_bound = 1680;
   int select_cycles = SELECT_CYCLES_FOUR;
   int run_period = 859;
@@ -185,10 +186,23 @@
   int segment_sets = 0;
   int missing_beats = 0;
 
+  // Samples by what their trim made of them, and CLAMPED sets
+  int clamp_below [CHANNELS] = '{default: 0};
+  int clamp_above [CHANNELS] = '{default: 0};
+  int exact_zero [CHANNELS] = '{default: 0};
+  int exact_full [CHANNELS] = '{default: 0};
+  int clamp_sets [CHANNELS] = '{default: 0};
+  int clamp_either [CHANNELS] = '{default: 0};
+  int clamp_told = 0;
+
   // DAC expectations
   bit dac_known = 1'b0;
   bit [11:0] expect_first [CHANNELS] = '{default: 12'd0};
   bit [11:0] expect_second [CHANNELS] = '{default: 12'd0};
+  bit clamp_due = 1'b0;
+  bit clamp_open [CHANNELS] = '{default: 1'b0};
+  longint raw_first [CHANNELS] = '{default: 0};
+  longint raw_second [CHANNELS] = '{default: 0};
   bit [11:0] rest_previous = '0;
   longint rest_settle_edge = -1;
   bit dac_running = 1'b0;
@@ -247,6 +261,7 @@
   bit_history length_history;
   bit_history state_init_history;
   sticky_history segment_history;
+  sticky_history clamp_history [CHANNELS];
 
   // AHB side
   realtime ahb_rise_time = 0.0;
@@ -278,6 +293,13 @@
     $display("strobes with the last beat on their edge %0d, with a beat held across %0d, short inside %0d",
              strobes_taken_on_edge, strobes_held_across, strobes_short_inside);
     $display("SEGMENT_SHORT sets %0d", segment_sets);
+    $display("CLAMPED told by the code %0d; by channel sets %0d %0d %0d %0d, either way %0d %0d %0d %0d",
+             clamp_told, clamp_sets[0], clamp_sets[1], clamp_sets[2], clamp_sets[3], clamp_either[0],
+             clamp_either[1], clamp_either[2], clamp_either[3]);
+    $display("samples by channel clamped below %0d %0d %0d %0d, above %0d %0d %0d %0d, exactly 0 %0d %0d %0d %0d, exactly 4095 %0d %0d %0d %0d",
+             clamp_below[0], clamp_below[1], clamp_below[2], clamp_below[3], clamp_above[0], clamp_above[1],
+             clamp_above[2], clamp_above[3], exact_zero[0], exact_zero[1], exact_zero[2], exact_zero[3],
+             exact_full[0], exact_full[1], exact_full[2], exact_full[3]);
     if (errors == 0) begin
       $display("BENCH PASS");
     end else begin
@@ -379,6 +401,7 @@
 
     // Line schedule, strobes and DAC codes
     step_schedule(at_edge, dac_falls, strobe_rise);
+    judge_clamp(at_edge);
     check_dac(dac_rises);
 
     // Inputs for the next edge
@@ -412,6 +435,9 @@
     length_history.reset(1'b0);
     state_init_history.reset(1'b0);
     segment_history.reset();
+    foreach (clamp_history[c])
+      clamp_history[c].reset();
+    clamp_due = 1'b0;
     line_start_edges.delete();
     sheet_planes.delete();
     select_start.delete();
@@ -794,6 +820,10 @@
         model.fault("a sample written while it may be read changes its flags");
       expect_first[c] = model.trim(c, first[11:0]);
       expect_second[c] = model.trim(c, second[11:0]);
+      raw_first[c] = model.trim_raw(c, first[11:0]);
+      raw_second[c] = model.trim_raw(c, second[11:0]);
+      clamp_open[c] = 1'b1;
+      clamp_due = 1'b1;
       if (first[END_BIT])
         channel_ended[c] = 1'b1;
       if (c == 0) begin
@@ -963,6 +993,52 @@
     dac_known = 1'b1;
   endfunction
 
+  function automatic bit out_of_range(longint raw);
+    return raw < 0 || raw > 4095;
+  endfunction
+
+  // A channel's CLAMPED bit rises on the edge on which its clamped sample's code leaves. Where
+  // the sample may be old or new, the code on dac_sample tells which, unless both give the same
+  // code.
+  function automatic void judge_clamp(longint at_edge);
+    if (!clamp_due)
+      return;
+    clamp_due = 1'b0;
+    for (int c = 0; c < CHANNELS; c++) begin
+      longint raw;
+      bit [11:0] seen;
+      if (!clamp_open[c])
+        continue;
+      clamp_open[c] = 1'b0;
+      raw = raw_first[c];
+      if (raw_first[c] != raw_second[c]) begin
+        seen = dac_sample[12*c +: 12];
+        if (seen === expect_first[c] && seen === expect_second[c]
+            && out_of_range(raw_first[c]) != out_of_range(raw_second[c])) begin
+          clamp_history[c].set_either(at_edge);
+          clamp_either[c]++;
+          continue;
+        end
+        if (seen === expect_second[c] && seen !== expect_first[c])
+          raw = raw_second[c];
+        if (out_of_range(raw_first[c]) != out_of_range(raw_second[c]))
+          clamp_told++;
+      end
+      if (raw < 0)
+        clamp_below[c]++;
+      else if (raw > 4095)
+        clamp_above[c]++;
+      else if (raw == 0)
+        exact_zero[c]++;
+      else if (raw == 4095)
+        exact_full[c]++;
+      if (out_of_range(raw)) begin
+        clamp_history[c].set(at_edge);
+        clamp_sets[c]++;
+      end
+    end
+  endfunction
+
   function automatic void check_dac(bit dac_rises);
     if (!dac_known)
       return;
@@ -1203,6 +1279,9 @@
       // flops of ahb_hclk, so the clear has landed two edges before the access ends
       if (data[SEGMENT_SHORT_BIT])
         segment_history.clear(begin_edge, end_edge - 2);
+      foreach (clamp_history[c])
+        if (data[clamped_bit(c)])
+          clamp_history[c].clear(begin_edge, end_edge - 2);
     end else if (address == LINE_PERIOD_ADDRESS) begin
       model.line_period = data[9:0];
     end else if (address == THRESHOLDS_ADDRESS) begin
@@ -1264,11 +1343,12 @@
   endfunction
 
   // The read samples the bit on an edge inside its access, so the window opens one edge early
-  function automatic void judge_segment_short(bit [31:0] data, longint begin_edge, longint end_edge);
+  function automatic void judge_sticky_bit(bit [31:0] data, int position, sticky_history history,
+                                           longint begin_edge, longint end_edge, string name);
     int value;
-    value = segment_history.over(begin_edge - 1, end_edge);
-    if (value != 2 && data[SEGMENT_SHORT_BIT] != value[0])
-      fail($sformatf("STATUS.SEGMENT_SHORT reads %0d, expected %0d", data[SEGMENT_SHORT_BIT], value));
+    value = history.over(begin_edge - 1, end_edge);
+    if (value != 2 && data[position] != value[0])
+      fail($sformatf("STATUS.%s reads %0d, expected %0d", name, data[position], value));
   endfunction
 
   // Read value of a plain read-write register
@@ -1305,13 +1385,16 @@
             fail($sformatf("CTRL.STATE_INIT reads %0d, expected %0d", data[STATE_INIT_BIT], pending));
         end
         STATUS_ADDRESS: begin
-          compare_field("STATUS", data, '0, ~32'h0000_0707);
+          compare_field("STATUS", data, '0, ~(32'h0000_0707 | CLAMPED_FIELD));
           judge_status_bit(data, RUNNING_BIT, running_history, begin_edge, end_edge, "RUNNING");
           judge_status_bit(data, READY_BIT, ready_history, begin_edge, end_edge, "READY");
           judge_status_bit(data, PRIMING_BIT, priming_history, begin_edge, end_edge, "PRIMING");
           judge_status_bit(data, LATE_CODES_BIT, late_history, begin_edge, end_edge, "LATE_CODES");
           judge_status_bit(data, LINE_LENGTH_BIT, length_history, begin_edge, end_edge, "LINE_LENGTH");
-          judge_segment_short(data, begin_edge, end_edge);
+          judge_sticky_bit(data, SEGMENT_SHORT_BIT, segment_history, begin_edge, end_edge, "SEGMENT_SHORT");
+          foreach (clamp_history[c])
+            judge_sticky_bit(data, clamped_bit(c), clamp_history[c], begin_edge, end_edge,
+                             $sformatf("CLAMPED of channel %0d", c));
           if (data[READY_BIT] && (dac_start_edge < 0 || dac_start_edge > end_edge))
             fail("READY set before dac_clk started");
         end
@@ -1343,9 +1426,11 @@
             fail("SELECT_MAX reads zero after a selection");
         end
         CONFIG_ADDRESS: begin
-          compare_field("CONFIG", data, '0, 32'hFFFF_FFF0);
+          compare_field("CONFIG", data, {20'b0, METAL_REVISION, 8'b0}, 32'hFFFF_FFF0);
           if (data[3:0] != 4 && data[3:0] != 8)
             fail($sformatf("CONFIG.LANES reads %0d", data[3:0]));
+          else if (lanes_known && data[3:0] != lanes)
+            fail($sformatf("CONFIG.LANES reads %0d, after %0d", data[3:0], lanes));
         end
         default:
           compare_field($sformatf("register %h", address), data, '0, '1);
@@ -1634,8 +1719,10 @@
   task automatic read_lanes();
     bit [31:0] data;
     read_register(CONFIG_ADDRESS, data);
-    if (data[3:0] == 4 || data[3:0] == 8)
+    if (data[3:0] == 4 || data[3:0] == 8) begin
       lanes = data[3:0];
+      lanes_known = 1'b1;
+    end
     select_bound = SELECT_BUDGET / lanes;
     select_cycles = lanes == 8 ? SELECT_CYCLES_EIGHT : SELECT_CYCLES_FOUR;
   endtask
@@ -1820,17 +1907,22 @@
   // ---------------------------------------------------------------------
 
   // Sustained printing at 40 kHz with varied codes, table, thresholds and waveforms. With
-  // downgrade, DRY_DOWNGRADE is set from the start and some nozzles fire 3 once dry.
-  task automatic test_workload(bit downgrade = 1'b0);
+  // downgrade, DRY_DOWNGRADE is set from the start and some nozzles fire 3 once dry. With
+  // clipping, every channel's trim clips both ways and CLAMPED is cleared in every line.
+  task automatic test_workload(bit downgrade = 1'b0, bit clipping = 1'b0);
     int first;
     bit [31:0] data;
     common_setup(859);
     if (downgrade)
       write_register(THRESHOLDS_ADDRESS, thresholds(1'b1, 4'd3, 4'd2, 4'd1));
+    if (clipping)
+      e1_trims();
     load_waveform(0, 147, '{17, 34, 51, 68, 85, 102, 119, 131, 139}, 145);
     load_waveform(1, 71, '{5}, 70);
     load_waveform(2, 91, no_boundaries, 90);
     load_waveform(3, 100, no_boundaries, 99);
+    if (clipping)
+      e1_workload_clips();
     write_ctrl(32'h1 << STATE_INIT_BIT);
     stall_per_mille = 30;
     first = next_tag;
@@ -1844,6 +1936,8 @@
     for (int line = 0; line < 7; line++) begin
       wait_line(line, 400);
       check_register(STATUS_ADDRESS);
+      if (clipping)
+        clear_clamped();
       check_register(LINE_COUNT_ADDRESS);
     end
     stop_in_line(6, 1000);
@@ -1851,6 +1945,8 @@
     if (downgrade) begin
       $display("select cycles with DRY_DOWNGRADE set %0d", data[15:0]);
       report_downgrades("workload");
+    end else if (clipping) begin
+      $display("select cycles with clipping trims %0d", data[15:0]);
     end else begin
       $display("FIGURE select_cycles %0d", data[15:0]);
       read_register(CONFIG_ADDRESS, data);
@@ -3183,8 +3279,7 @@
   endfunction
 
   // Reset value, write and read back, clearing by the core reset, and an access in the first
-  // cycle after each reset. The accesses run from tables, because every place that calls the
-  // bus adds a wait that the Verilator build evaluates at every step.
+  // cycle after each reset. The accesses run from tables.
   task automatic b1_register();
     bit [15:0] addresses [$];
     bit [31:0] values [$];
@@ -3454,6 +3549,557 @@
     return codes;
   endfunction
 
+  // ---------------------------------------------------------------------
+  // E1 stepping
+  // ---------------------------------------------------------------------
+
+  // Trims of the e1 run, which clip both ways in every channel, and for each channel the codes
+  // that its trim takes just below 0, to exactly 0, to exactly 4,095 and just above it
+  localparam int E1_SAMPLES = 512;
+  localparam int CLIP_SAMPLE = 50;
+  bit [11:0] e1_gain [CHANNELS] = '{12'hC00, 12'h900, 12'hFFF, 12'hA00};
+  bit [11:0] e1_offset [CHANNELS] = '{12'(-1024), 12'(-200), 12'(-2047), 12'(-100)};
+  bit [11:0] code_below [CHANNELS] = '{12'd682, 12'd177, 12'd1023, 12'd79};
+  bit [11:0] code_zero [CHANNELS] = '{12'd683, 12'd178, 12'd1024, 12'd80};
+  bit [11:0] code_full [CHANNELS] = '{12'd3413, 12'd3818, 12'd3072, 12'd3356};
+  bit [11:0] code_above [CHANNELS] = '{12'd3414, 12'd3819, 12'd3073, 12'd3357};
+  bit [15:0] e1_wave [CHANNELS][E1_SAMPLES];
+
+  task automatic e1_trims();
+    for (int c = 0; c < CHANNELS; c++)
+      write_trim(c, e1_gain[c], e1_offset[c]);
+    for (int c = 0; c < CHANNELS; c++)
+      if (model.trim_raw(c, code_below[c]) >= 0 || model.trim_raw(c, code_zero[c]) != 0
+          || model.trim_raw(c, code_full[c]) != 4095 || model.trim_raw(c, code_above[c]) <= 4095)
+        model.fault($sformatf("the e1 codes of channel %0d do not sit at the ends of its trim", c));
+  endtask
+
+  // Samples 40 and 41 of every channel clip below 0 and above 4,095 in the clipping workload,
+  // whatever its random codes do
+  task automatic e1_workload_clips();
+    for (int c = 0; c < CHANNELS; c++)
+      write_register(samples_address(c, 20), {4'b0, code_above[c], 4'b0, code_below[c]});
+  endtask
+
+  // A STATUS read that a case needs to give one value of the four CLAMPED bits (channel 3 to 0),
+  // which the model must also give over the whole read; with now set, its address phase is in
+  // the present cycle
+  task automatic check_clamped(bit [3:0] expected, string name, bit now = 1'b0);
+    bus_result_t result;
+    bit [3:0] seen;
+    bus_call(REQUEST_READ, 1'b0, STATUS_ADDRESS, '0, 3'd2, ALLOW_OKAY, now, result);
+    foreach (clamp_history[c]) begin
+      int value;
+      value = clamp_history[c].over(result.begin_edge - 1, result.end_edge);
+      if (value != int'(expected[c]))
+        fail($sformatf("%s: the model gives CLAMPED of channel %0d %0d over the read, the case needs %0d",
+                       name, c, value, expected[c]));
+    end
+    seen = result.data[CLAMPED_BIT +: CHANNELS];
+    if (seen !== expected)
+      fail($sformatf("%s: CLAMPED reads %b, expected %b", name, seen, expected));
+    else
+      $display("case passed: %s (CLAMPED %b)", name, expected);
+  endtask
+
+  task automatic clear_clamped(bit [3:0] channels = 4'hF);
+    write_register(STATUS_ADDRESS, 32'(channels) << CLAMPED_BIT);
+  endtask
+
+  function automatic bit [31:0] config_value();
+    return {20'b0, METAL_REVISION, 4'b0, 4'(lanes)};
+  endfunction
+
+  task automatic check_config(string name, bit now = 1'b0);
+    bus_result_t result;
+    bus_call(REQUEST_READ, 1'b0, CONFIG_ADDRESS, '0, 3'd2, ALLOW_OKAY, now, result);
+    if (result.data !== config_value())
+      fail($sformatf("%s: CONFIG reads %h, expected %h", name, result.data, config_value()));
+    else
+      $display("case passed: %s (CONFIG %h)", name, result.data);
+  endtask
+
+  // Words of the e1 waveform that hold samples first to last
+  task automatic e1_write(int channel, int first, int last);
+    for (int k = first / 2; k <= last / 2; k++)
+      write_register(samples_address(channel, k), {e1_wave[channel][2*k+1], e1_wave[channel][2*k]});
+  endtask
+
+  // A waveform whose codes all stay inside the range after the channel's trim, with exactly 0
+  // at sample 10 and exactly 4,095 at sample 20. With low and high given, its codes are drawn
+  // from them alone.
+  task automatic e1_waveform(int channel, int length, int boundaries [$], int end_index, int low = -1,
+                             int high = -1);
+    for (int i = 0; i <= length && i < E1_SAMPLES; i++) begin
+      bit [15:0] value;
+      value = '0;
+      if (low >= 0)
+        value[11:0] = 12'($urandom_range(high, low));
+      else
+        value[11:0] = 12'($urandom_range(int'(code_full[channel]) - 1, int'(code_zero[channel]) + 1));
+      value[15:14] = 2'($urandom());
+      foreach (boundaries[b])
+        if (boundaries[b] == i)
+          value[BOUNDARY_BIT] = 1'b1;
+      if (i == end_index)
+        value[END_BIT] = 1'b1;
+      e1_wave[channel][i] = value;
+    end
+    if (low < 0) begin
+      e1_wave[channel][10][11:0] = code_zero[channel];
+      e1_wave[channel][20][11:0] = code_full[channel];
+    end
+    e1_write(channel, 0, length - 1);
+  endtask
+
+  task automatic e1_put(int channel, int index, bit [11:0] code);
+    e1_wave[channel][index][11:0] = code;
+    e1_write(channel, index, index);
+  endtask
+
+  // Codes at CLIP_SAMPLE for the next line. Each channel in clipping takes its code above
+  // 4,095 where its bit of above is set and its code below 0 where not, and the others play the
+  // in-range code kept for them.
+  bit [11:0] e1_kept [CHANNELS];
+
+  task automatic e1_clip_codes(bit [3:0] clipping, bit [3:0] above);
+    for (int c = 0; c < CHANNELS; c++) begin
+      bit [11:0] code;
+      code = e1_kept[c];
+      if (clipping[c])
+        code = above[c] ? code_above[c] : code_below[c];
+      if (e1_wave[c][CLIP_SAMPLE][11:0] != code)
+        e1_put(c, CLIP_SAMPLE, code);
+    end
+  endtask
+
+  // Codes that reach exactly 0 and 4,095 in every channel, and REST at levels that the trims
+  // would clip, leave every bit clear
+  task automatic e1_exact();
+    int zero_before [CHANNELS];
+    int full_before [CHANNELS];
+    int marks [$];
+
+    foreach (zero_before[c]) begin
+      zero_before[c] = exact_zero[c];
+      full_before[c] = exact_full[c];
+    end
+    write_register(REST_ADDRESS, 32'd4095);
+    marks = '{15, 30, 45, 60, 75, 90};
+    e1_waveform(0, 100, marks, 99);
+    for (int c = 1; c < CHANNELS; c++)
+      e1_waveform(c, 100 - 7 * c, no_boundaries, 99 - 7 * c);
+    print_sheet(3, 1, 100);
+    write_register(REST_ADDRESS, 32'd0);
+    wait_core(40);
+    check_clamped(4'b0000, "exactly 0 and 4,095 in every channel, REST at 4,095 and 0");
+    foreach (zero_before[c])
+      if (exact_zero[c] == zero_before[c] || exact_full[c] == full_before[c])
+        fail($sformatf("channel %0d played no code that its trim takes to exactly 0 or 4,095", c));
+  endtask
+
+  // Channels clip at CLIP_SAMPLE, and the bits are cleared while printing and while stopped.
+  // Lines 0 to 7 clip one channel at a time, above 4,095 and then below 0, and clear its bit
+  // alone. Lines 8 and 9 clip two channels at once and clear one of their bits first. Lines
+  // 10 to 13 clip all four, clear one bit and then all four. Line 14 clips all four and is
+  // left set over the stop, where the bits are cleared one at a time. Channel 1's and then
+  // channel 3's go first, so that each of those clears finds both neighbours set.
+  task automatic e1_channels();
+    int first;
+    bit [3:0] clipping [15];
+    bit [3:0] above [15];
+    bit [3:0] carried;
+
+    foreach (e1_kept[c])
+      e1_kept[c] = e1_wave[c][CLIP_SAMPLE][11:0];
+    for (int line = 0; line < 8; line++) begin
+      clipping[line] = 4'b0001 << (line / 2);
+      above[line] = line % 2 == 0 ? 4'hF : 4'h0;
+    end
+    clipping[8] = 4'b0110;
+    above[8] = 4'b0010;
+    clipping[9] = 4'b1001;
+    above[9] = 4'b1000;
+    for (int line = 10; line < 15; line++) begin
+      clipping[line] = 4'hF;
+      above[line] = line % 2 == 0 ? 4'b0101 : 4'b1010;
+    end
+
+    e1_clip_codes(clipping[0], above[0]);
+    first = queue_sheet(18, 100);
+    wait_tag(first + 1);
+    start_printing();
+    carried = 4'b0000;
+    for (int line = 0; line < 15; line++) begin
+      int clamps_before [CHANNELS];
+      bit [3:0] after;
+
+      wait_line(line, 8);
+      foreach (clamps_before[c])
+        clamps_before[c] = clamp_below[c] + clamp_above[c];
+      check_clamped(carried, $sformatf("line %0d before its clipping sample", line));
+
+      wait_line(line, 4 * CLIP_SAMPLE + 8);
+      foreach (clamps_before[c])
+        if (clamp_below[c] + clamp_above[c] != clamps_before[c] + int'(clipping[line][c]))
+          model.fault($sformatf("line %0d clips other samples than sample %0d of channels %b", line,
+                                CLIP_SAMPLE, clipping[line]));
+      after = carried | clipping[line];
+      check_clamped(after, $sformatf("line %0d, channels %b clipped", line, clipping[line]));
+      if (line < 14)
+        e1_clip_codes(clipping[line + 1], above[line + 1]);
+
+      if (line < 8) begin
+        clear_clamped(clipping[line]);
+        check_clamped(4'b0000, $sformatf("clear of channel %0d's bit while printing", line / 2));
+        carried = 4'b0000;
+      end else if (line == 8) begin
+        clear_clamped(4'b0010);
+        check_clamped(4'b0100, "clear of channel 1's bit leaves channel 2's while printing");
+        carried = 4'b0100;
+      end else if (line == 9) begin
+        clear_clamped(4'b1001);
+        check_clamped(4'b0100, "clear of channels 0 and 3 leaves channel 2's while printing");
+        clear_clamped(4'b0100);
+        check_clamped(4'b0000, "clear of channel 2's bit while printing");
+        carried = 4'b0000;
+      end else if (line < 14) begin
+        bit [3:0] alone;
+        alone = 4'b0001 << (line - 10);
+        clear_clamped(alone);
+        check_clamped(~alone, $sformatf("clear of channel %0d's bit alone with all four set, while printing",
+                                        line - 10));
+        clear_clamped();
+        check_clamped(4'b0000, "write of all four while printing");
+        carried = 4'b0000;
+      end
+    end
+    stop_in_line(14, 4 * CLIP_SAMPLE + 400);
+    e1_clip_codes(4'b0000, 4'b0000);
+
+    check_clamped(4'b1111, "kept over a stop");
+    write_register(STATUS_ADDRESS, ~CLAMPED_FIELD);
+    check_clamped(4'b1111, "write of all ones but bits 15 to 12");
+    write_register(REST_ADDRESS, CLAMPED_FIELD);
+    write_register(CONFIG_ADDRESS, 32'hFFFF_FFFF);
+    write_register(CTRL_ADDRESS, CLAMPED_FIELD);
+    check_clamped(4'b1111, "bits 15 to 12 written to REST, CONFIG and CTRL");
+    clear_clamped(4'b0010);
+    check_clamped(4'b1101, "clear of channel 1's bit while stopped");
+    clear_clamped(4'b1000);
+    check_clamped(4'b0101, "clear of channel 3's bit while stopped");
+    clear_clamped(4'b0001);
+    check_clamped(4'b0100, "clear of channel 0's bit while stopped");
+    clear_clamped(4'b1011);
+    check_clamped(4'b0100, "clear of three clear bits while stopped");
+    clear_clamped();
+    check_clamped(4'b0000, "write of all four while stopped");
+    clear_clamped();
+    check_clamped(4'b0000, "clear of clear bits while stopped");
+  endtask
+
+  // A clipped end-of-waveform code held to the line end on channel 1, and on channel 2 a
+  // waveform that reads to the line end with its last sample clipped, which sets channel 2's
+  // bit at the end of every line and before the stop. Neither the hold, the clearing sequence
+  // nor REST sets a bit again.
+  task automatic e1_hold();
+    int first;
+    int period;
+
+    period = model.line_period;
+    e1_waveform(1, 61, no_boundaries, 60);
+    e1_put(1, 60, code_above[1]);
+    e1_waveform(2, period, no_boundaries, -1);
+    e1_put(2, period - 1, code_below[2]);
+    first = queue_sheet(6, 100);
+    wait_tag(first + 1);
+    start_printing();
+    for (int line = 0; line < 4; line++) begin
+      wait_line(line, 4 * 60 + 8);
+      check_clamped(line == 0 ? 4'b0010 : 4'b0110,
+                    "end-of-waveform sample of channel 1 clipped, and channel 2's last sample before");
+      clear_clamped();
+      check_clamped(4'b0000, "clipped end-of-waveform code held");
+      if (line < 3) begin
+        wait_line(line, 4 * (period - 40));
+        check_clamped(4'b0000, "clipped end-of-waveform code held near the line end");
+      end
+    end
+    stop_in_line(3, 4 * 60 + 200);
+    check_clamped(4'b0100, "last sample of a line clipped before the stop");
+    clear_clamped(4'b0100);
+    wait_core(400);
+    check_clamped(4'b0000, "stopped with a clipped last code");
+
+    e1_waveform(1, 93, no_boundaries, 92);
+    e1_waveform(2, 86, no_boundaries, 85);
+  endtask
+
+  // Sample writes that meet the read of their sample, which may play old or new. Channel 2's
+  // old code stays in range and its new one clips, so the code seen tells whether its bit is
+  // set. Channel 1's old code gives exactly 4,095 and its new one clips to 4,095, so either
+  // value of its bit is allowed until the next clear.
+  task automatic e1_race();
+    int first;
+    int offsets [6];
+    int sample;
+
+    offsets = '{2, 6, 10, 2, 6, 10};
+    sample = 70;
+    first = queue_sheet(9, 100);
+    wait_tag(first + 1);
+    start_printing();
+    for (int line = 0; line < 6; line++) begin
+      int channel;
+      bit [11:0] kept;
+      longint target;
+
+      channel = line < 3 ? 2 : 1;
+      wait_line(line, 8);
+      kept = e1_wave[channel][sample][11:0];
+      if (channel == 1)
+        e1_put(channel, sample, code_full[channel]);
+      target = strobe_edge(sample) - 5 - offsets[line];
+      while (core_edge < target)
+        @(negedge core_clk);
+      e1_put(channel, sample, channel == 1 ? code_above[channel] : code_below[channel]);
+      wait_line(line, 4 * sample + 20);
+      check_register(STATUS_ADDRESS);
+      e1_put(channel, sample, kept);
+      clear_clamped();
+      check_clamped(4'b0000, "cleared after a write that met its sample's read");
+    end
+    stop_in_line(6, 200);
+    $display("writes that met their sample's read: CLAMPED told by the code %0d, either way %0d on channel 1",
+             clamp_told, clamp_either[1]);
+    if (clamp_told == 0 || clamp_either[1] == 0)
+      fail("the writes that meet their sample's read did not give both kinds of case");
+  endtask
+
+  // The largest and the smallest sums that a trim can give, each alone in its line: code 4,095
+  // with gain 0xFFF and offset 2,047 on channel 1, and code 0 with gain 0xFFF and offset -2,048
+  // on channel 2. Channels 0 and 3 pass their codes unchanged and never clip.
+  task automatic e1_extremes();
+    int first;
+    int marks [$];
+
+    write_trim(0, 12'h800, 12'd0);
+    write_trim(1, 12'hFFF, 12'd2047);
+    write_trim(2, 12'hFFF, 12'(-2048));
+    write_trim(3, 12'h800, 12'd0);
+    marks = '{15, 30, 45, 60, 75, 90};
+    e1_waveform(0, 100, marks, 99, 0, 4095);
+    e1_waveform(1, 93, no_boundaries, 92, 0, 1024);
+    e1_waveform(2, 86, no_boundaries, 85, 1025, 3072);
+    e1_waveform(3, 79, no_boundaries, 78, 0, 4095);
+    first = queue_sheet(5, 100);
+    wait_tag(first + 1);
+    start_printing();
+    for (int line = 0; line < 2; line++) begin
+      int channel;
+      bit [11:0] kept;
+
+      channel = line + 1;
+      wait_line(line, 8);
+      kept = e1_wave[channel][CLIP_SAMPLE][11:0];
+      e1_put(channel, CLIP_SAMPLE, line == 0 ? 12'd4095 : 12'd0);
+      check_clamped(4'b0000, $sformatf("line %0d before its clipping sample", line));
+      wait_line(line, 4 * CLIP_SAMPLE + 8);
+      check_clamped(4'b0001 << channel, line == 0 ? "largest sum, 10,234" : "smallest sum, -2,048");
+      e1_put(channel, CLIP_SAMPLE, kept);
+      clear_clamped(4'b0001 << channel);
+      check_clamped(4'b0000, "cleared while printing");
+    end
+    stop_in_line(2, 200);
+
+    e1_trims();
+    e1_waveform(0, 100, marks, 99);
+    e1_waveform(1, 93, no_boundaries, 92);
+    e1_waveform(2, 86, no_boundaries, 85);
+  endtask
+
+  // Clears that start from 20 edges before a set to 7 after it, as for SEGMENT_SHORT, on the
+  // bits of channels 3 and 1. Channel 3 clips alone at samples 41 and 121, and channel 1 at 81
+  // and 161, each clear writes the bit of the channel that clips next, and each channel's clears
+  // step through the whole range.
+  task automatic e1_clear_against_set();
+    int first;
+    int sites [4];
+    int site_channel [4];
+    int trial [CHANNELS];
+    bit [11:0] kept [4];
+    int channel_of [$];
+    longint relative [$];
+    bit outcome [$];
+
+    sites = '{41, 81, 121, 161};
+    site_channel = '{3, 1, 3, 1};
+    trial = '{default: 0};
+    e1_waveform(3, 170, no_boundaries, 165);
+    e1_waveform(1, 170, no_boundaries, 165);
+    foreach (sites[i]) begin
+      kept[i] = e1_wave[site_channel[i]][sites[i]][11:0];
+      e1_put(site_channel[i], sites[i], i < 2 ? code_above[site_channel[i]] : code_below[site_channel[i]]);
+    end
+    first = queue_sheet(17, 100);
+    wait_tag(first + 1);
+    start_printing();
+    for (int line = 0; line < 14; line++) begin
+      foreach (sites[i]) begin
+        int channel;
+        longint set_edge;
+        longint target;
+        bus_result_t result;
+        int sets_before;
+
+        channel = site_channel[i];
+        wait_line(line, 8);
+        set_edge = strobe_edge(sites[i]);
+        target = set_edge - (20 - trial[channel]);
+        sets_before = clamp_sets[channel];
+        while (core_edge < target)
+          @(negedge core_clk);
+        bus_call(REQUEST_WRITE, 1'b1, STATUS_ADDRESS, 32'h1 << clamped_bit(channel), 3'd2, ALLOW_OKAY, 1'b0,
+                 result);
+        while (core_edge < set_edge + 2)
+          @(negedge core_clk);
+        if (clamp_sets[channel] != sets_before + 1)
+          fail($sformatf("not one set of channel %0d at edge %0d for the clear-against-set trial", channel,
+                         set_edge));
+        channel_of.push_back(channel);
+        relative.push_back(result.begin_edge - set_edge);
+        bus_call(REQUEST_READ, 1'b0, STATUS_ADDRESS, '0, 3'd2, ALLOW_OKAY, 1'b0, result);
+        outcome.push_back(result.data[clamped_bit(channel)]);
+        trial[channel]++;
+      end
+    end
+    stop_in_line(14, 200);
+    foreach (sites[i])
+      e1_put(site_channel[i], sites[i], kept[i]);
+
+    // A clear that starts two or more edges after one that cleared the bit must clear it too
+    foreach (relative[i]) begin
+      $display("clear of channel %0d from %0d edges against the set reads %0d", channel_of[i], relative[i],
+               outcome[i]);
+      foreach (relative[j])
+        if (channel_of[j] == channel_of[i] && relative[j] >= relative[i] + 2 && outcome[j] && !outcome[i])
+          fail($sformatf("a clear from edge %0d leaves channel %0d's CLAMPED set but one from edge %0d clears it",
+                         relative[j], channel_of[i], relative[i]));
+    end
+    foreach (site_channel[k]) begin
+      int earliest;
+      int latest;
+      earliest = -1;
+      latest = -1;
+      foreach (relative[i])
+        if (channel_of[i] == site_channel[k]) begin
+          if (earliest < 0)
+            earliest = i;
+          latest = i;
+        end
+      if (earliest < 0 || outcome[earliest] !== 1'b1 || outcome[latest] !== 1'b0)
+        fail($sformatf("the clears of channel %0d did not reach from before the set to after it",
+                       site_channel[k]));
+    end
+  endtask
+
+  // An AHB reset alone keeps the bits and a core reset clears them, with STATUS and CONFIG read
+  // in the first cycle after each reset ends. Every channel's waveform ends on a clipped code,
+  // so the last result that each channel computed before the core reset was clamped.
+  task automatic e1_resets();
+    e1_put(0, 99, code_above[0]);
+    e1_put(1, 165, code_below[1]);
+    e1_put(2, 85, code_above[2]);
+    e1_put(3, 165, code_below[3]);
+    print_sheet(3, 1, 100);
+    check_clamped(4'b1111, "set before the resets");
+    pulse_ahb_reset();
+    check_clamped(4'b1111, "read in the first cycle after an AHB reset", 1'b1);
+    pulse_ahb_reset();
+    check_config("read in the first cycle after an AHB reset", 1'b1);
+    check_clamped(4'b1111, "kept over two AHB resets");
+
+    // ERROR is allowed while the AHB side has not seen the core reset end
+    for (int round = 0; round < 2; round++) begin
+      bus_result_t result;
+      int errors_seen;
+
+      pulse_core_reset();
+      errors_seen = 0;
+      do begin
+        bus_call(REQUEST_READ, 1'b0, round == 0 ? STATUS_ADDRESS : CONFIG_ADDRESS, '0, 3'd2, ALLOW_EITHER,
+                 1'b0, result);
+        if (result.response != OKAY)
+          errors_seen++;
+      end while (result.response != OKAY && errors_seen < 20);
+      if (round == 0 && result.data[CLAMPED_BIT +: CHANNELS] !== 4'b0000)
+        fail($sformatf("CLAMPED reads %b in the first read taken after a core reset",
+                       result.data[CLAMPED_BIT +: CHANNELS]));
+      if (round == 1 && result.data !== config_value())
+        fail($sformatf("CONFIG reads %h in the first read taken after a core reset", result.data));
+      $display("%s read after a core reset: %0d with ERROR before the first OKAY",
+               round == 0 ? "STATUS" : "CONFIG", errors_seen);
+      wait_ready();
+    end
+    wait_core(400);
+    check_clamped(4'b0000, "after a core reset and its clearing sequence");
+  endtask
+
+  // Alone, the run starts from power-up. After the earlier tests of a chained run the bits hold
+  // what those left, which the model judges before the first clear.
+  task automatic test_e1(bit from_power_up);
+    int below_before [CHANNELS];
+    int above_before [CHANNELS];
+    int sets_before [CHANNELS];
+
+    if (from_power_up) begin
+      check_config("reset value");
+      check_clamped(4'b0000, "reset value");
+    end else begin
+      check_config("after the earlier tests");
+      check_register(STATUS_ADDRESS);
+    end
+    write_register(CONFIG_ADDRESS, 32'hFFFF_FFFF);
+    check_config("after a write of all ones");
+    write_register(CONFIG_ADDRESS, 32'h0);
+    check_config("after a write of zero");
+    write_register(STATUS_ADDRESS, 32'hFFFF_FFFF);
+    check_clamped(4'b0000, "write of all ones to STATUS while stopped");
+
+    common_setup(short_period());
+    e1_trims();
+    write_ctrl(32'h1 << STATE_INIT_BIT);
+    e1_exact();
+    e1_channels();
+    e1_hold();
+    e1_race();
+    e1_extremes();
+    e1_clear_against_set();
+    e1_resets();
+
+    foreach (below_before[c]) begin
+      below_before[c] = clamp_below[c];
+      above_before[c] = clamp_above[c];
+      sets_before[c] = clamp_sets[c];
+    end
+    test_workload(1'b0, 1'b1);
+    $display("clipping workload by channel: clamped below %0d %0d %0d %0d, above %0d %0d %0d %0d, sets %0d %0d %0d %0d",
+             clamp_below[0] - below_before[0], clamp_below[1] - below_before[1],
+             clamp_below[2] - below_before[2], clamp_below[3] - below_before[3],
+             clamp_above[0] - above_before[0], clamp_above[1] - above_before[1],
+             clamp_above[2] - above_before[2], clamp_above[3] - above_before[3],
+             clamp_sets[0] - sets_before[0], clamp_sets[1] - sets_before[1], clamp_sets[2] - sets_before[2],
+             clamp_sets[3] - sets_before[3]);
+    foreach (below_before[c])
+      if (clamp_below[c] == below_before[c] || clamp_above[c] == above_before[c]
+          || clamp_sets[c] == sets_before[c])
+        fail($sformatf("channel %0d did not clip both ways and set its bit in the clipping workload", c));
+
+    for (int c = 0; c < CHANNELS; c++)
+      if (clamp_below[c] == 0 || clamp_above[c] == 0 || exact_zero[c] == 0 || exact_full[c] == 0)
+        fail($sformatf("channel %0d did not clip both ways and reach exactly 0 and 4,095", c));
+  endtask
+
 `ifdef LANE_ASSERTIONS
   // Only RTL runs define LANE_ASSERTIONS, because the netlist runs of this bench have no lane
   // hierarchy to name.
@@ -3540,6 +4186,8 @@
     length_history = new(1'b0);
     state_init_history = new(1'b0);
     segment_history = new();
+    foreach (clamp_history[c])
+      clamp_history[c] = new();
     foreach (stall_log[i])
       stall_log[i] = 0;
     foreach (received[p, b]) begin
@@ -3569,6 +4217,13 @@
         test_b1();
         test_workload(1'b1);
       end
+      "a1_b1_e1": begin
+        test_a1();
+        test_b1();
+        test_workload(1'b1);
+        test_e1(1'b0);
+      end
+      "e1": test_e1(1'b1);
       default: fail($sformatf("no test named %s", test_name));
     endcase
     wait_core(50);
diff -ruN a/tb/ginseng_model.sv b/tb/ginseng_model.sv
--- a/tb/ginseng_model.sv
+++ b/tb/ginseng_model.sv
@@ -15,6 +15,9 @@
   localparam int END_WINDOW = 32;
   localparam longint NO_END = 64'h7fff_ffff_ffff_ffff;
 
+  // A sticky bit is never asked about an edge this far before its newest set
+  localparam longint LOOK_BACK = 4096;
+
   // Meniscus states
   localparam bit [1:0] MENISCUS_READY = 2'd0;
   localparam bit [1:0] MENISCUS_SETTLING = 2'd1;
@@ -45,8 +48,18 @@
   localparam int LATE_CODES_BIT = 8;
   localparam int LINE_LENGTH_BIT = 9;
   localparam int SEGMENT_SHORT_BIT = 10;
+  localparam int CLAMPED_BIT = 12;
+  localparam bit [31:0] CLAMPED_FIELD = 32'h0000_F000;
   localparam int DRY_DOWNGRADE_BIT = 12;
 
+  // CLAMPED of channel c
+  function automatic int clamped_bit(int channel);
+    return CLAMPED_BIT + channel;
+  endfunction
+
+  // CONFIG fields
+  localparam bit [3:0] METAL_REVISION = 4'd1;
+
   // Reset values
   localparam bit [9:0] LINE_PERIOD_RESET = 10'd859;
   localparam bit [3:0] SETTLE_RESET = 4'd2;
@@ -771,12 +784,16 @@
       end
     endfunction
 
-    // Gain, offset and clamp
-    function bit [11:0] trim(int channel, bit [11:0] code);
+    // Gain and offset before the clamp
+    function longint trim_raw(int channel, bit [11:0] code);
       longint product;
-      longint value;
       product = longint'(code) * longint'(gain[channel]);
-      value = (product >> 11) + longint'($signed(offset[channel]));
+      return (product >> 11) + longint'($signed(offset[channel]));
+    endfunction
+
+    function bit [11:0] trim(int channel, bit [11:0] code);
+      longint value;
+      value = trim_raw(channel, code);
       if (value < 0)
         value = 0;
       if (value > 4095)
@@ -924,9 +941,11 @@
   endclass
 
   // A W1C status bit that is set on known edges and cleared by writes that land somewhere in a
-  // window of edges. A set and a clear on the same edge leave the bit set.
+  // window of edges. A set and a clear on the same edge leave the bit set. A sample written
+  // while it is read may set the bit or not, which an either-set records.
   class sticky_history;
     longint sets [$];
+    longint either_sets [$];
     longint clear_from [$];
     longint clear_to [$];
 
@@ -936,12 +955,27 @@
 
     function void reset();
       sets.delete();
+      either_sets.delete();
       clear_from.delete();
       clear_to.delete();
     endfunction
 
+    // Sets and clears older than the last set before the look-back are never asked for again
     function void set(longint at_edge);
       sets.push_back(at_edge);
+      while (sets.size() > 1 && sets[1] < at_edge - LOOK_BACK)
+        void'(sets.pop_front());
+      while (either_sets.size() > 0 && either_sets[0] < sets[0])
+        void'(either_sets.pop_front());
+      for (int i = clear_to.size() - 1; i >= 0; i--)
+        if (clear_to[i] < sets[0]) begin
+          clear_from.delete(i);
+          clear_to.delete(i);
+        end
+    endfunction
+
+    function void set_either(longint at_edge);
+      either_sets.push_back(at_edge);
     endfunction
 
     function void clear(longint from_edge, longint to_edge);
@@ -949,28 +983,37 @@
       clear_to.push_back(to_edge);
     endfunction
 
-    // Value after the given edge: 0, 1, or 2 where a clear may or may not have landed since
-    // the last set
-    function int at(longint at_edge);
-      longint last_set;
+    // Value after at_edge of a bit set on set_edge: 0, 1, or 2 where a clear may or may not
+    // have landed since
+    function int after_set(longint set_edge, longint at_edge);
       int value;
-      last_set = -1;
-      foreach (sets[i])
-        if (sets[i] <= at_edge && sets[i] > last_set)
-          last_set = sets[i];
-      if (last_set < 0)
-        return 0;
       value = 1;
       foreach (clear_from[i]) begin
-        if (clear_to[i] <= last_set || clear_from[i] > at_edge)
+        if (clear_to[i] <= set_edge || clear_from[i] > at_edge)
           continue;
-        if (clear_from[i] > last_set && clear_to[i] <= at_edge)
+        if (clear_from[i] > set_edge && clear_to[i] <= at_edge)
           return 0;
         value = 2;
       end
       return value;
     endfunction
 
+    // Value after the given edge
+    function int at(longint at_edge);
+      longint last_set;
+      int value;
+      last_set = -1;
+      foreach (sets[i])
+        if (sets[i] <= at_edge && sets[i] > last_set)
+          last_set = sets[i];
+      value = last_set < 0 ? 0 : after_set(last_set, at_edge);
+      foreach (either_sets[i])
+        if (either_sets[i] > last_set && either_sets[i] <= at_edge
+            && after_set(either_sets[i], at_edge) != value)
+          return 2;
+      return value;
+    endfunction
+
     // 0 or 1 after every edge of the window, or 2
     function int over(longint from_edge, longint to_edge);
       int value;

diff -ruN a/rtl/fire_sequencer.sv b/rtl/fire_sequencer.sv
--- a/rtl/fire_sequencer.sv
+++ b/rtl/fire_sequencer.sv
@@ -341,8 +341,8 @@
       word_slot_prime <= 1'b0;
     end else begin
       read_slot_first <= slot_first;
-      read_slot_window <= slot & (slots_left < 10'd16);
-      read_slot_deadline <= slot & (slots_left == 10'd15);
+      read_slot_window <= slot & (slots_left < 10'(END_WINDOW));
+      read_slot_deadline <= slot & (slots_left == 10'(END_WINDOW - 1));
       read_slot_prime <= slot_first & (sheet_state == SHEET_PRIMING);
       word_slot_first <= read_slot_first;
       word_slot_window <= read_slot_window;
diff -ruN a/rtl/ginseng_hdc.sv b/rtl/ginseng_hdc.sv
--- a/rtl/ginseng_hdc.sv
+++ b/rtl/ginseng_hdc.sv
@@ -112,7 +112,7 @@
 
   // Line input
   logic [1:0]        line_write;
-  logic [7:0]        line_write_addr;
+  logic [ROW_ADDR_BITS-1:0] line_write_addr;
   logic [15:0]       line_wdata;
   logic              line_full;
   logic              line_blank;
@@ -121,17 +121,17 @@
   // Selection
   logic [63:0][9:0]  table_entries;
   logic [1:0]        line_read;
-  logic [7:0]        line_read_addr;
+  logic [ROW_ADDR_BITS-1:0] line_read_addr;
   logic [1:0][15:0]  line_rdata;
   logic [1:0]        bank_enable;
   logic [1:0]        bank_write;
-  logic [1:0][7:0]   bank_addr;
+  logic [1:0][ROW_ADDR_BITS-1:0] bank_addr;
   logic [63:0]       bank_wdata;
   logic [63:0]       bank_wmask;
   logic [1:0][63:0]  bank_rdata;
   logic              result_valid;
   logic              result_last;
-  logic [7:0]        result_row;
+  logic [ROW_ADDR_BITS-1:0] result_row;
   logic              result_pass;
   logic [LANES-1:0][9:0] results;
   logic              result_mask_buffer;
@@ -139,12 +139,12 @@
 
   // Transposer and streamer
   logic [1:0]        mask_write;
-  logic [7:0]        mask_write_addr;
+  logic [MASK_ADDR_BITS-1:0] mask_write_addr;
   logic [63:0]       mask_wdata;
   logic              transpose_busy;
   logic              mask_written;
   logic [1:0]        mask_read;
-  logic [7:0]        mask_read_addr;
+  logic [MASK_ADDR_BITS-1:0] mask_read_addr;
   logic [1:0][63:0]  mask_rdata;
 
   // Channels
@@ -463,25 +463,52 @@
     .gated_clk(line_buf_clk[1])
   );
 
-  sram_256x16 u_line_buf0 (
-    .clk(line_buf_clk[0]),
-    .enable(line_buf_enable[0]),
-    .write(line_write[0]),
-    .addr(line_write[0] ? line_write_addr : line_read_addr),
-    .wdata(line_wdata),
-    .wmask('1),
-    .rdata(line_rdata[0])
-  );
-
-  sram_256x16 u_line_buf1 (
-    .clk(line_buf_clk[1]),
-    .enable(line_buf_enable[1]),
-    .write(line_write[1]),
-    .addr(line_write[1] ? line_write_addr : line_read_addr),
-    .wdata(line_wdata),
-    .wmask('1),
-    .rdata(line_rdata[1])
-  );
+  // The memories take the depth that the head needs. Each choice is a
+  // generate block named after the memory, so that the macro's path begins
+  // with that name at either depth.
+  if (ROW_MEMORY_WORDS > 256) begin : u_line_buf0
+    sram_512x16 u_sram (
+      .clk(line_buf_clk[0]),
+      .enable(line_buf_enable[0]),
+      .write(line_write[0]),
+      .addr(line_write[0] ? line_write_addr : line_read_addr),
+      .wdata(line_wdata),
+      .wmask('1),
+      .rdata(line_rdata[0])
+    );
+  end else begin : u_line_buf0
+    sram_256x16 u_sram (
+      .clk(line_buf_clk[0]),
+      .enable(line_buf_enable[0]),
+      .write(line_write[0]),
+      .addr(line_write[0] ? line_write_addr : line_read_addr),
+      .wdata(line_wdata),
+      .wmask('1),
+      .rdata(line_rdata[0])
+    );
+  end
+
+  if (ROW_MEMORY_WORDS > 256) begin : u_line_buf1
+    sram_512x16 u_sram (
+      .clk(line_buf_clk[1]),
+      .enable(line_buf_enable[1]),
+      .write(line_write[1]),
+      .addr(line_write[1] ? line_write_addr : line_read_addr),
+      .wdata(line_wdata),
+      .wmask('1),
+      .rdata(line_rdata[1])
+    );
+  end else begin : u_line_buf1
+    sram_256x16 u_sram (
+      .clk(line_buf_clk[1]),
+      .enable(line_buf_enable[1]),
+      .write(line_write[1]),
+      .addr(line_write[1] ? line_write_addr : line_read_addr),
+      .wdata(line_wdata),
+      .wmask('1),
+      .rdata(line_rdata[1])
+    );
+  end
 
   // Drop table
   drop_table u_drop_table (
@@ -545,25 +572,49 @@
     .gated_clk(state_bank_clk[1])
   );
 
-  sram_256x64 u_state_bank0 (
-    .clk(state_bank_clk[0]),
-    .enable(bank_enable[0]),
-    .write(bank_write[0]),
-    .addr(bank_addr[0]),
-    .wdata(bank_wdata),
-    .wmask(bank_wmask),
-    .rdata(bank_rdata[0])
-  );
-
-  sram_256x64 u_state_bank1 (
-    .clk(state_bank_clk[1]),
-    .enable(bank_enable[1]),
-    .write(bank_write[1]),
-    .addr(bank_addr[1]),
-    .wdata(bank_wdata),
-    .wmask(bank_wmask),
-    .rdata(bank_rdata[1])
-  );
+  if (ROW_MEMORY_WORDS > 256) begin : u_state_bank0
+    sram_512x64 u_sram (
+      .clk(state_bank_clk[0]),
+      .enable(bank_enable[0]),
+      .write(bank_write[0]),
+      .addr(bank_addr[0]),
+      .wdata(bank_wdata),
+      .wmask(bank_wmask),
+      .rdata(bank_rdata[0])
+    );
+  end else begin : u_state_bank0
+    sram_256x64 u_sram (
+      .clk(state_bank_clk[0]),
+      .enable(bank_enable[0]),
+      .write(bank_write[0]),
+      .addr(bank_addr[0]),
+      .wdata(bank_wdata),
+      .wmask(bank_wmask),
+      .rdata(bank_rdata[0])
+    );
+  end
+
+  if (ROW_MEMORY_WORDS > 256) begin : u_state_bank1
+    sram_512x64 u_sram (
+      .clk(state_bank_clk[1]),
+      .enable(bank_enable[1]),
+      .write(bank_write[1]),
+      .addr(bank_addr[1]),
+      .wdata(bank_wdata),
+      .wmask(bank_wmask),
+      .rdata(bank_rdata[1])
+    );
+  end else begin : u_state_bank1
+    sram_256x64 u_sram (
+      .clk(state_bank_clk[1]),
+      .enable(bank_enable[1]),
+      .write(bank_write[1]),
+      .addr(bank_addr[1]),
+      .wdata(bank_wdata),
+      .wmask(bank_wmask),
+      .rdata(bank_rdata[1])
+    );
+  end
 
   // Transposer
   mask_transposer u_mask_transposer (
@@ -599,25 +650,49 @@
     .gated_clk(mask_buf_clk[1])
   );
 
-  sram_256x64 u_mask_buf0 (
-    .clk(mask_buf_clk[0]),
-    .enable(mask_buf_enable[0]),
-    .write(mask_write[0]),
-    .addr(mask_write[0] ? mask_write_addr : mask_read_addr),
-    .wdata(mask_wdata),
-    .wmask('1),
-    .rdata(mask_rdata[0])
-  );
-
-  sram_256x64 u_mask_buf1 (
-    .clk(mask_buf_clk[1]),
-    .enable(mask_buf_enable[1]),
-    .write(mask_write[1]),
-    .addr(mask_write[1] ? mask_write_addr : mask_read_addr),
-    .wdata(mask_wdata),
-    .wmask('1),
-    .rdata(mask_rdata[1])
-  );
+  if (MASK_MEMORY_WORDS > 256) begin : u_mask_buf0
+    sram_512x64 u_sram (
+      .clk(mask_buf_clk[0]),
+      .enable(mask_buf_enable[0]),
+      .write(mask_write[0]),
+      .addr(mask_write[0] ? mask_write_addr : mask_read_addr),
+      .wdata(mask_wdata),
+      .wmask('1),
+      .rdata(mask_rdata[0])
+    );
+  end else begin : u_mask_buf0
+    sram_256x64 u_sram (
+      .clk(mask_buf_clk[0]),
+      .enable(mask_buf_enable[0]),
+      .write(mask_write[0]),
+      .addr(mask_write[0] ? mask_write_addr : mask_read_addr),
+      .wdata(mask_wdata),
+      .wmask('1),
+      .rdata(mask_rdata[0])
+    );
+  end
+
+  if (MASK_MEMORY_WORDS > 256) begin : u_mask_buf1
+    sram_512x64 u_sram (
+      .clk(mask_buf_clk[1]),
+      .enable(mask_buf_enable[1]),
+      .write(mask_write[1]),
+      .addr(mask_write[1] ? mask_write_addr : mask_read_addr),
+      .wdata(mask_wdata),
+      .wmask('1),
+      .rdata(mask_rdata[1])
+    );
+  end else begin : u_mask_buf1
+    sram_256x64 u_sram (
+      .clk(mask_buf_clk[1]),
+      .enable(mask_buf_enable[1]),
+      .write(mask_write[1]),
+      .addr(mask_write[1] ? mask_write_addr : mask_read_addr),
+      .wdata(mask_wdata),
+      .wmask('1),
+      .rdata(mask_rdata[1])
+    );
+  end
 
   // Streamer
   mask_streamer u_mask_streamer (
diff -ruN a/rtl/ginseng_pkg.sv b/rtl/ginseng_pkg.sv
--- a/rtl/ginseng_pkg.sv
+++ b/rtl/ginseng_pkg.sv
@@ -6,7 +6,7 @@
   localparam int LANES = 8;
 
   // Head and line
-  localparam int NOZZLES = 1280;
+  localparam int NOZZLES = 2560;
   localparam int CODES_PER_BEAT = 16;
   localparam int LINE_BEATS = NOZZLES / CODES_PER_BEAT;
   localparam int NOZZLES_PER_ROW = 8;
@@ -18,6 +18,23 @@
   localparam int BLOCK_NOZZLES = 64;
   localparam int LINE_BLOCKS = NOZZLES / BLOCK_NOZZLES;
   localparam int ROWS_PER_BLOCK = BLOCK_NOZZLES / NOZZLES_PER_ROW;
+  localparam int MASK_WORDS = PLANES * LINE_BLOCKS;
+
+  // Counter and address widths. The beat count holds LINE_BEATS past a
+  // line's end, so it takes one value more than the line has beats.
+  localparam int BEAT_COUNT_BITS = $clog2(LINE_BEATS + 1);
+  localparam int ROW_ADDR_BITS = $clog2(LINE_ROWS);
+  localparam int BLOCK_INDEX_BITS = $clog2(LINE_BLOCKS);
+  localparam int MASK_ADDR_BITS = $clog2(MASK_WORDS);
+
+  // Memory depths: line buffers and state banks by row, mask buffers by word
+  localparam int ROW_MEMORY_WORDS = 2 ** ROW_ADDR_BITS;
+  localparam int MASK_MEMORY_WORDS = 2 ** MASK_ADDR_BITS;
+
+  // End window before the line end in DAC periods, 16 for every 1,280
+  // nozzles, so that a pre-send's three planes fit between the deadline and
+  // the next line's first strobe
+  localparam int END_WINDOW = 16 * NOZZLES / 1280;
 
   // Waveform channels
   localparam int CHANNELS = 4;
diff -ruN a/rtl/line_input.sv b/rtl/line_input.sv
--- a/rtl/line_input.sv
+++ b/rtl/line_input.sv
@@ -21,7 +21,7 @@
 
   // Line buffer writes
   output logic [1:0]  line_write,
-  output logic [7:0]  line_write_addr,
+  output logic [ROW_ADDR_BITS-1:0] line_write_addr,
   output logic [15:0] line_wdata,
 
   // Hand-over to the selection
@@ -45,7 +45,7 @@
   logic        beat_busy;
   logic        beat_store;
   logic        beat_length_ok;
-  logic [6:0]  beat_count;
+  logic [BEAT_COUNT_BITS-1:0] beat_count;
   logic        line_end;
 
   logic [1:0]  buffer_full;
@@ -103,7 +103,7 @@
     .gated_clk(count_clk)
   );
 
-  // Beat position within the line, held at 80 past the end
+  // Beat position within the line, held at LINE_BEATS past the end
   always_ff @(posedge count_clk or negedge rst_n) begin
     if (!rst_n) begin
       beat_count <= '0;
@@ -112,21 +112,21 @@
     end else if (beat_high) begin
       if (input_last) begin
         beat_count <= '0;
-      end else if (beat_count != 7'(LINE_BEATS)) begin
-        beat_count <= beat_count + 7'd1;
+      end else if (beat_count != BEAT_COUNT_BITS'(LINE_BEATS)) begin
+        beat_count <= beat_count + 1'b1;
       end
     end
   end
 
-  assign beat_store = (beat_count < 7'(LINE_BEATS));
-  assign beat_length_ok = (beat_count == 7'(LINE_BEATS - 1));
+  assign beat_store = (beat_count < BEAT_COUNT_BITS'(LINE_BEATS));
+  assign beat_length_ok = (beat_count == BEAT_COUNT_BITS'(LINE_BEATS - 1));
 
   always_comb begin
     line_write = '0;
     line_write[write_buffer] = beat_busy & beat_store;
   end
 
-  assign line_write_addr = {beat_count, beat_high};
+  assign line_write_addr = {beat_count[ROW_ADDR_BITS-2:0], beat_high};
   assign line_wdata = beat_high ? input_data[31:16] : input_data[15:0];
 
   // Ready in every other cycle while the next buffer is free
diff -ruN a/rtl/mask_streamer.sv b/rtl/mask_streamer.sv
--- a/rtl/mask_streamer.sv
+++ b/rtl/mask_streamer.sv
@@ -1,5 +1,5 @@
 // Mask streamer. After each strobe we send the next segment plane of the line
-// in 20 beats, and from the pre-send point the next line's planes 8, 9 and 0
+// block by block, and from the pre-send point the next line's planes 8, 9 and 0
 // once its mask buffer is selected, or zero beats when it is not selected by
 // the deadline. A strobe or the pre-send point drops whatever is still queued.
 // Words reach the output two cycles after their read, through free-running
@@ -33,7 +33,7 @@
 
   // Mask buffers
   output logic [1:0]  mask_read,
-  output logic [7:0]  mask_read_addr,
+  output logic [MASK_ADDR_BITS-1:0] mask_read_addr,
   input  logic [63:0] mask_rdata0,
   input  logic [63:0] mask_rdata1,
 
@@ -48,15 +48,15 @@
   output logic        segment_short
 );
 
-  localparam logic [7:0] PRESEND_ADDR = 8'(8 * LINE_BLOCKS);
+  localparam logic [MASK_ADDR_BITS-1:0] PRESEND_ADDR = MASK_ADDR_BITS'(8 * LINE_BLOCKS);
   localparam logic [3:0] PRESEND_PLANE = 4'd8;
 
   logic        job_active;
   logic        job_zero;
   logic        job_buffer;
-  logic [7:0]  issue_addr;
+  logic [MASK_ADDR_BITS-1:0] issue_addr;
   logic [3:0]  issue_plane;
-  logic [4:0]  issue_block;
+  logic [BLOCK_INDEX_BITS-1:0] issue_block;
   logic [3:0]  job_last_plane;
   logic        issue;
   logic        issue_end_of_plane;
@@ -140,7 +140,7 @@
   // Beat issue
   assign words_held = 3'(fetch_valid) + 3'(word_valid) + offer_count + 3'(mask_valid);
   assign issue = job_active & (words_held < 3'd4) & ~flush;
-  assign issue_end_of_plane = (issue_block == 5'(LINE_BLOCKS - 1));
+  assign issue_end_of_plane = (issue_block == BLOCK_INDEX_BITS'(LINE_BLOCKS - 1));
   assign issue_last = issue_end_of_plane & (issue_plane == job_last_plane);
 
   always_ff @(posedge clk or negedge rst_n) begin
@@ -164,7 +164,7 @@
       job_active <= 1'b1;
       job_zero <= stream_zero;
       job_buffer <= stream_buffer;
-      issue_addr <= 8'(next_segment) * 8'(LINE_BLOCKS);
+      issue_addr <= MASK_ADDR_BITS'(next_segment) * MASK_ADDR_BITS'(LINE_BLOCKS);
       issue_plane <= 4'(next_segment);
       issue_block <= '0;
       job_last_plane <= 4'(next_segment);
@@ -174,12 +174,12 @@
       if (issue_last) begin
         job_active <= 1'b0;
       end
-      issue_block <= issue_end_of_plane ? 5'd0 : issue_block + 5'd1;
+      issue_block <= issue_end_of_plane ? '0 : issue_block + 1'b1;
       if (issue_end_of_plane && issue_plane == 4'(PLANES - 1)) begin
         issue_addr <= '0;
         issue_plane <= '0;
       end else begin
-        issue_addr <= issue_addr + 8'd1;
+        issue_addr <= issue_addr + 1'b1;
         if (issue_end_of_plane) begin
           issue_plane <= issue_plane + 4'd1;
         end
diff -ruN a/rtl/mask_transposer.sv b/rtl/mask_transposer.sv
--- a/rtl/mask_transposer.sv
+++ b/rtl/mask_transposer.sv
@@ -12,14 +12,14 @@
   // Lane results
   input  logic                  result_valid,
   input  logic                  result_last,
-  input  logic [7:0]            result_row,
+  input  logic [ROW_ADDR_BITS-1:0] result_row,
   input  logic                  result_pass,
   input  logic [LANES-1:0][9:0] results,
   input  logic                  result_mask_buffer,
 
   // Mask buffer writes
   output logic [1:0]            mask_write,
-  output logic [7:0]            mask_write_addr,
+  output logic [MASK_ADDR_BITS-1:0] mask_write_addr,
   output logic [63:0]           mask_wdata,
 
   output logic                  transpose_busy,
@@ -30,7 +30,7 @@
 
   logic [1:0][63:0][9:0] collection;
   logic                  block_complete;
-  logic [4:0]            result_block;
+  logic [BLOCK_INDEX_BITS-1:0] result_block;
   logic [2:0]            result_row_in_block;
   logic [5:0]            result_first_nozzle;
 
@@ -40,7 +40,7 @@
   logic                  write_last_block;
   logic                  write_last;
 
-  assign result_block = result_row[7:3];
+  assign result_block = result_row[ROW_ADDR_BITS-1:3];
   assign result_row_in_block = result_row[2:0];
   assign result_first_nozzle = {result_row_in_block, 3'd0} + ((PASSES > 1 && result_pass) ? 6'(LANES) : 6'd0);
   assign block_complete = result_valid & (result_row_in_block == 3'd7) & ((PASSES == 1) | result_pass);
@@ -69,13 +69,13 @@
       write_plane <= '0;
       write_register <= result_block[0];
       write_last_block <= result_last;
-      mask_write_addr <= 8'(result_block);
+      mask_write_addr <= MASK_ADDR_BITS'(result_block);
     end else if (write_active) begin
       if (write_last) begin
         write_active <= 1'b0;
       end
       write_plane <= write_plane + 4'd1;
-      mask_write_addr <= mask_write_addr + 8'(LINE_BLOCKS);
+      mask_write_addr <= mask_write_addr + MASK_ADDR_BITS'(LINE_BLOCKS);
     end
   end
 
diff -ruN a/rtl/nozzle_select.sv b/rtl/nozzle_select.sv
--- a/rtl/nozzle_select.sv
+++ b/rtl/nozzle_select.sv
@@ -28,14 +28,14 @@
 
   // Line buffers
   output logic [1:0]              line_read,
-  output logic [7:0]              line_addr,
+  output logic [ROW_ADDR_BITS-1:0] line_addr,
   input  logic [15:0]             line_rdata0,
   input  logic [15:0]             line_rdata1,
 
   // State banks
   output logic [1:0]              bank_enable,
   output logic [1:0]              bank_write,
-  output logic [1:0][7:0]         bank_addr,
+  output logic [1:0][ROW_ADDR_BITS-1:0] bank_addr,
   output logic [63:0]             bank_wdata,
   output logic [63:0]             bank_wmask,
   input  logic [63:0]             bank_rdata0,
@@ -44,7 +44,7 @@
   // Lane results to the transposer
   output logic                    result_valid,
   output logic                    result_last,
-  output logic [7:0]              result_row,
+  output logic [ROW_ADDR_BITS-1:0] result_row,
   output logic                    result_pass,
   output logic [LANES-1:0][9:0]   results,
   output logic                    result_mask_buffer,
@@ -61,7 +61,7 @@
   logic       code_buffer;
 
   logic       active;
-  logic [7:0] issue_row;
+  logic [ROW_ADDR_BITS-1:0] issue_row;
   logic       issue_pass;
   logic       issue;
   logic       issue_end_of_row;
@@ -70,16 +70,16 @@
 
   logic       fetch_valid;
   logic       fetch_last;
-  logic [7:0] fetch_row;
+  logic [ROW_ADDR_BITS-1:0] fetch_row;
 
   logic       read_valid;
   logic       read_last;
-  logic [7:0] read_row;
+  logic [ROW_ADDR_BITS-1:0] read_row;
   logic       read_pass;
 
   logic       lane_valid;
   logic       lane_last;
-  logic [7:0] lane_row;
+  logic [ROW_ADDR_BITS-1:0] lane_row;
 
   logic [15:0] line_read_data0;
   logic [15:0] line_read_data1;
@@ -111,7 +111,7 @@
 
   // Row issue
   assign issue_end_of_row = (PASSES == 1) | issue_pass;
-  assign issue_last = issue_end_of_row & (issue_row == 8'(LINE_ROWS - 1));
+  assign issue_last = issue_end_of_row & (issue_row == ROW_ADDR_BITS'(LINE_ROWS - 1));
   assign issue_end_of_block = issue_end_of_row & (issue_row[2:0] == 3'd7);
 
   always_ff @(posedge clk or negedge rst_n) begin
@@ -126,7 +126,7 @@
         active <= 1'b0;
       end
       if (issue_end_of_row) begin
-        issue_row <= issue_row + 8'd1;
+        issue_row <= issue_row + 1'b1;
       end
     end
   end
diff -ruN a/rtl/sram_512x16.sv b/rtl/sram_512x16.sv
--- a/rtl/sram_512x16.sv
+++ b/rtl/sram_512x16.sv
@@ -0,0 +1,34 @@
+// 512 x 16 single-port SRAM on the kit macro
+
+module sram_512x16 (
+  input  logic        clk,
+  input  logic        enable,
+  input  logic        write,
+  input  logic [8:0]  addr,
+  input  logic [15:0] wdata,
+  input  logic [15:0] wmask,
+  output logic [15:0] rdata
+);
+
+  // Reading only on a read cycle keeps the output word over writes.
+  RM_IHPSG13_1P_512x16_c2_bm_bist u_macro (
+    .A_CLK(clk),
+    .A_MEN(enable),
+    .A_WEN(write),
+    .A_REN(~write),
+    .A_ADDR(addr),
+    .A_DIN(wdata),
+    .A_DLY(1'b1),
+    .A_DOUT(rdata),
+    .A_BM(wmask),
+    .A_BIST_CLK(1'b0),
+    .A_BIST_EN(1'b0),
+    .A_BIST_MEN(1'b0),
+    .A_BIST_WEN(1'b0),
+    .A_BIST_REN(1'b0),
+    .A_BIST_ADDR(9'd0),
+    .A_BIST_DIN(16'd0),
+    .A_BIST_BM(16'd0)
+  );
+
+endmodule
diff -ruN a/rtl/sram_512x64.sv b/rtl/sram_512x64.sv
--- a/rtl/sram_512x64.sv
+++ b/rtl/sram_512x64.sv
@@ -0,0 +1,34 @@
+// 512 x 64 single-port SRAM on the kit macro
+
+module sram_512x64 (
+  input  logic        clk,
+  input  logic        enable,
+  input  logic        write,
+  input  logic [8:0]  addr,
+  input  logic [63:0] wdata,
+  input  logic [63:0] wmask,
+  output logic [63:0] rdata
+);
+
+  // Reading only on a read cycle keeps the output word over writes.
+  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
+    .A_CLK(clk),
+    .A_MEN(enable),
+    .A_WEN(write),
+    .A_REN(~write),
+    .A_ADDR(addr),
+    .A_DIN(wdata),
+    .A_DLY(1'b1),
+    .A_DOUT(rdata),
+    .A_BM(wmask),
+    .A_BIST_CLK(1'b0),
+    .A_BIST_EN(1'b0),
+    .A_BIST_MEN(1'b0),
+    .A_BIST_WEN(1'b0),
+    .A_BIST_REN(1'b0),
+    .A_BIST_ADDR(9'd0),
+    .A_BIST_DIN(64'd0),
+    .A_BIST_BM(64'd0)
+  );
+
+endmodule
diff -ruN a/tb/ginseng_hdc_tb.sv b/tb/ginseng_hdc_tb.sv
--- a/tb/ginseng_hdc_tb.sv
+++ b/tb/ginseng_hdc_tb.sv
@@ -9,10 +9,10 @@
 
   localparam longint NEVER = NO_END;
   localparam int STALL_HISTORY = 16384;
-  localparam int SELECT_BUDGET = 3360;
-  // A pre-send of 60 beats with 16 stall cycles must fit the 80 cycles after a last boundary
+  localparam int SELECT_BUDGET = 6720;
+  // A pre-send of 120 beats with 16 stall cycles must fit the 140 cycles after a last boundary
   // at the minimum gap, which leaves the streamer 4 cycles of its own. A segment plane that is
-  // given its 20 beats, the stalls and 8 cycles more must also arrive complete.
+  // given its 40 beats, the stalls and 8 cycles more must also arrive complete.
   localparam int PRESEND_SLACK = 4;
   localparam int SEGMENT_SLACK = 8;
 
@@ -21,8 +21,8 @@
   localparam int ACCESS_LIMIT = 16;
 
   // Every selection takes the same time, so SELECT_MAX has one value per lane count
-  localparam int SELECT_CYCLES_EIGHT = 213;
-  localparam int SELECT_CYCLES_FOUR = 335;
+  localparam int SELECT_CYCLES_EIGHT = 413;
+  localparam int SELECT_CYCLES_FOUR = 655;
 
   // First clearing beat after a core reset, counted from the first edge that samples
   // core_rst_n high
@@ -36,7 +36,7 @@
   localparam bit [15:0] UNMAPPED_ADDRESS = 16'h0040;
 
   localparam realtime RESET_LENGTH = 80.0;
-  localparam realtime WATCHDOG_NS = 2_500_000.0;
+  localparam realtime WATCHDOG_NS = 5_000_000.0;
 
   localparam int OKAY = 0;
   localparam int ERROR = 1;
@@ -151,7 +151,7 @@
   // Sheet state
   phase_t phase = PHASE_UNKNOWN;
   int lanes = 4;
-  int select_bound = 840;
+  int select_bound = 1680;
   int select_cycles = SELECT_CYCLES_FOUR;
   int run_period = 859;
   longint start_begin_edge = -1;
@@ -655,7 +655,7 @@
     if (groups.size() == 0 || !groups[0].clearing) begin
       fail("strobe with no clearing planes due");
     end else if (!groups[0].complete()) begin
-      fail($sformatf("clearing strobe after %0d of 60 zero beats", groups[0].position));
+      fail($sformatf("clearing strobe after %0d of 120 zero beats", groups[0].position));
     end else begin
       foreach (groups[0].planes[i])
         for (int b = 0; b < PLANE_BEATS; b++)
@@ -1400,7 +1400,7 @@
     groups.push_back(group);
 
     run_period = model.line_period;
-    if (4 * run_period - 4 * END_WINDOW - 5 < select_bound + 60 + 16 + PRESEND_SLACK)
+    if (4 * run_period - 4 * END_WINDOW - 5 < select_bound + 120 + 16 + PRESEND_SLACK)
       model.fault($sformatf("line period %0d is too short for %0d lanes", run_period, lanes));
     phase = PHASE_PRIMING;
     ready_confirmed = 1'b0;
@@ -1798,7 +1798,7 @@
   endtask
 
   task automatic plain_waveforms();
-    load_waveform(0, 50, '{12, 18, 24, 30, 36, 42, 48}, 49);
+    load_waveform(0, 85, '{17, 28, 39, 50, 61, 72, 83}, 84);
     load_waveform(1, 20, no_boundaries, 19);
     load_waveform(2, 30, '{3}, 29);
     load_waveform(3, 12, no_boundaries, 11);
@@ -1806,13 +1806,13 @@
 
   // The shortest line period, and the usual one, that leave room for a selection at the
   // lane count's limit and a pre-send with 16 stall cycles. The usual one has bit 2 set, which
-  // neither 160 nor 859 has.
+  // neither 320 nor 859 has.
   function automatic int short_period();
-    return lanes == 8 ? 160 : 248;
+    return lanes == 8 ? 320 : 489;
   endfunction
 
   function automatic int usual_period();
-    return lanes == 8 ? 244 : 260;
+    return lanes == 8 ? 484 : 516;
   endfunction
 
   // ---------------------------------------------------------------------
@@ -1827,7 +1827,7 @@
     common_setup(859);
     if (downgrade)
       write_register(THRESHOLDS_ADDRESS, thresholds(1'b1, 4'd3, 4'd2, 4'd1));
-    load_waveform(0, 112, '{12, 24, 36, 48, 60, 72, 84, 96, 104}, 110);
+    load_waveform(0, 147, '{17, 34, 51, 68, 85, 102, 119, 131, 139}, 145);
     load_waveform(1, 71, '{5}, 70);
     load_waveform(2, 91, no_boundaries, 90);
     load_waveform(3, 100, no_boundaries, 99);
@@ -1880,7 +1880,7 @@
     write_ctrl(32'h1 << STATE_INIT_BIT);
 
     // Channel 0 ends its waveform long before selection can end
-    load_waveform(0, 18, '{8}, 16);
+    load_waveform(0, 23, '{13}, 21);
     load_waveform(1, 10, no_boundaries, 9);
     load_waveform(2, 10, no_boundaries, 9);
     load_waveform(3, 10, no_boundaries, 9);
@@ -1891,18 +1891,18 @@
     load_waveform(0, 40, '{5, 10, 15, 20, 25, 30, 35}, 38);
     print_sheet(5, 3, 100);
 
-    // Boundary 7 and the end of waveform exactly 20 DAC periods before the line end,
+    // Boundary 7 and the end of waveform exactly 35 DAC periods before the line end,
     // with 16 cycles of stall in every pre-send
     stall_per_mille = 0;
     write_register(LINE_PERIOD_ADDRESS, period);
-    load_waveform(0, period - 19, '{10, 20, 30, 40, 50, 60, period - 20}, period - 20);
+    load_waveform(0, period - 34, '{15, 30, 45, 60, 75, 90, period - 35}, period - 35);
     first = queue_sheet(6, 100);
     wait_tag(first + 1);
     start_printing();
     for (int line = 0; line < 5; line++) begin
       longint presend;
       wait_line(line, 8);
-      presend = line_start_edge + 4 * longint'(period - 20);
+      presend = line_start_edge + 4 * longint'(period - 35);
       stall_from.push_back(presend + 6);
       stall_to.push_back(presend + 13);
       stall_from.push_back(presend + 30);
@@ -1912,24 +1912,24 @@
     stall_from.delete();
     stall_to.delete();
 
-    // No end of waveform on channels 0 and 1: reads to the line end, pre-send at 16 DAC periods
-    // before it, and a boundary inside those 16 periods sends no strobe
+    // No end of waveform on channels 0 and 1: reads to the line end, pre-send at 32 DAC periods
+    // before it, and a boundary inside those 32 periods sends no strobe
     period = usual_period();
     write_register(LINE_PERIOD_ADDRESS, period);
-    load_waveform(0, period, '{30, 60, 90, 120, period - 10}, -1);
+    load_waveform(0, period, '{30, 60, 90, 120, period - 20}, -1);
     load_waveform(1, period, no_boundaries, -1);
     print_sheet(4, 2, 100);
 
     // A long stall inside segment 3 drops the rest of plane 3; plane 4 follows
-    load_waveform(0, 112, '{10, 20, 30, 40, 50, 60, 70, 80, 90}, 100);
+    load_waveform(0, 147, '{15, 30, 45, 60, 75, 90, 105, 115, 125}, 135);
     load_waveform(1, 10, no_boundaries, 9);
     first = queue_sheet(5, 100);
     wait_tag(first + 1);
     start_printing();
     for (int line = 0; line < 4; line++) begin
       wait_line(line, 8);
-      stall_from.push_back(line_start_edge + 4 * 20 + 4);
-      stall_to.push_back(line_start_edge + 4 * 20 + 34);
+      stall_from.push_back(line_start_edge + 4 * 30 + 4);
+      stall_to.push_back(line_start_edge + 4 * 30 + 34);
     end
     stop_in_line(3, 500);
     stall_from.delete();
@@ -1951,7 +1951,7 @@
 
     common_setup(usual_period());
     for (int c = 0; c < CHANNELS; c++)
-      load_waveform(c, 120, '{10, 25, 40, 55, 70, 85, 100}, 110 - 5 * c);
+      load_waveform(c, 125, '{15, 30, 45, 60, 75, 90, 105}, 115 - 5 * c);
     write_ctrl(32'h1 << STATE_INIT_BIT);
     first = queue_sheet(8, 100);
     wait_tag(first + 1);
@@ -2123,7 +2123,7 @@
 
     // Malformed lines while stopped are discarded
     void'(queue_line(random_codes(500), 60, 0, 0));
-    tag = queue_line(random_codes(500), 85, 0, 0);
+    tag = queue_line(random_codes(500), 165, 0, 0);
     wait_tag(tag);
     wait_core(8);
     check_register(STATUS_ADDRESS);
@@ -2133,7 +2133,7 @@
     // Lines 3 short, 5 long, 8 late
     first = next_tag;
     for (int i = 0; i < 8; i++)
-      void'(queue_line(random_codes(450, 23), i == 3 ? 60 : (i == 5 ? 85 : LINE_BEATS), 150, 0));
+      void'(queue_line(random_codes(450, 23), i == 3 ? 60 : (i == 5 ? 165 : LINE_BEATS), 150, 0));
     wait_tag(first + 1);
     start_printing();
     wait_line(0, 10);
@@ -2843,7 +2843,7 @@
     check_segment(1'b0, "a sheet without stalls at the shortest plain boundary gap");
 
     lines = 8;
-    load_waveform(0, 180, '{20, 50, 57, 90, 115, 150, 165}, 175);
+    load_waveform(0, 180, '{20, 50, 62, 90, 115, 150, 165}, 175);
     first = queue_sheet(lines + 3, 100);
     wait_tag(first + 1);
     start_printing();
@@ -2861,7 +2861,7 @@
         hold_last_beat(5, strobe_edge(90) + 1, strobe_edge(115) + 4);
 
       short_before = segment_sets;
-      wait_line(line, 4 * 57 + 4);
+      wait_line(line, 4 * 62 + 4);
       if (segment_sets > short_before)
         $display("plane 3 with its first beat stalled %0d cycles: %0d beats short", line + 6, missing_beats);
       else
@@ -2923,7 +2923,7 @@
     check_segment(1'b0, "pre-send stalled and dropped by a stop");
 
     // No end of waveform on channel 0, and plane 7 cut by the deadline
-    load_waveform(0, period, '{20, 40, 60, 80, 100, period - 20}, -1);
+    load_waveform(0, period, '{20, 40, 60, 80, 100, period - 36}, -1);
     first = queue_sheet(5, 100);
     wait_tag(first + 1);
     start_printing();
@@ -2998,7 +2998,7 @@
     bit outcome [$];
 
     sites = '{41, 81, 121};
-    load_waveform(0, 130, '{10, 40, 41, 80, 81, 120, 121}, 125);
+    load_waveform(0, 130, '{15, 40, 41, 80, 81, 120, 121}, 125);
     first = queue_sheet(12, 100);
     wait_tag(first + 1);
     start_printing();
@@ -3335,7 +3335,7 @@
         stop_line = 11;
       if (sheet == 4) begin
         change_line = '{2, 4, 6, 8, 10};
-        change_offset = '{40, 500, 600, 150, 10};
+        change_offset = '{40, 1000, 1200, 150, 10};
         change_value = '{1'b0, 1'b1, 1'b0, 1'b1, 1'b0};
       end
       threes = 0;
diff -ruN a/tb/ginseng_model.sv b/tb/ginseng_model.sv
--- a/tb/ginseng_model.sv
+++ b/tb/ginseng_model.sv
@@ -3,16 +3,16 @@
 package ginseng_model;
 
   // Sizes
-  localparam int NOZZLES = 1280;
-  localparam int LINE_BEATS = 80;
-  localparam int PLANE_BEATS = 20;
+  localparam int NOZZLES = 2560;
+  localparam int LINE_BEATS = 160;
+  localparam int PLANE_BEATS = 40;
   localparam int PLANES = 10;
   localparam int PRESEND_PLANES = 3;
   localparam int CHANNELS = 4;
   localparam int SAMPLE_DEPTH = 1024;
   localparam int TABLE_DEPTH = 64;
   localparam int STROBES = 8;
-  localparam int END_WINDOW = 16;
+  localparam int END_WINDOW = 32;
   localparam longint NO_END = 64'h7fff_ffff_ffff_ffff;
 
   // Meniscus states

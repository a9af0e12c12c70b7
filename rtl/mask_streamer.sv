// Mask streamer. After each strobe we send the next segment plane of the line
// in 20 beats, and from the pre-send point the next line's planes 8, 9 and 0
// once its mask buffer is selected, or zero beats when it is not selected by
// the deadline. A strobe or the pre-send point drops whatever is still queued.
// Words reach the output two cycles after their read, through free-running
// read registers at the macro pins. Every word also enters a four-word queue,
// and reads are issued only while the queue, the output and the pipeline hold
// fewer than four words. mask_ready only loads the output registers and one
// plain register, and the queue learns of a taken word a cycle later.

module mask_streamer
  import ginseng_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Line events from the sequencer
  input  logic        strobe,
  input  logic [2:0]  strobe_index,
  input  logic        presend,
  input  logic        presend_buffer,
  input  logic        deadline,
  input  logic        stream_clear,
  input  logic [1:0]  mask_selected,
  output logic        clear_done,

  // Mask buffers
  output logic [1:0]  mask_read,
  output logic [7:0]  mask_read_addr,
  input  logic [63:0] mask_rdata0,
  input  logic [63:0] mask_rdata1,

  // Serializer
  output logic [63:0] mask_data,
  output logic [3:0]  mask_plane,
  output logic        mask_valid,
  input  logic        mask_ready,
  output logic        mask_latch
);

  localparam logic [7:0] PRESEND_ADDR = 8'(8 * LINE_BLOCKS);
  localparam logic [3:0] PRESEND_PLANE = 4'd8;

  logic        job_active;
  logic        job_zero;
  logic        job_buffer;
  logic [7:0]  issue_addr;
  logic [3:0]  issue_plane;
  logic [4:0]  issue_block;
  logic [3:0]  job_last_plane;
  logic        issue;
  logic        issue_end_of_plane;
  logic        issue_last;

  logic        stream_buffer;
  logic        stream_zero;
  logic        presend_waiting;
  logic        clear_pending;

  logic        wait_active;
  logic        wait_buffer;
  logic        wait_selected;
  logic        presend_go;
  logic        flush;
  logic        plane_start;
  logic [2:0]  next_segment;
  logic        drained;

  logic        fetch_valid;
  logic        fetch_zero;
  logic        fetch_buffer;
  logic [3:0]  fetch_plane;

  logic        word_valid;
  logic        word_zero;
  logic        word_buffer;
  logic [3:0]  word_plane;
  logic [63:0] read_data0;
  logic [63:0] read_data1;
  logic [63:0] word_data;

  logic [3:0][63:0] queue_data;
  logic [3:0][3:0]  queue_plane;
  logic [2:0]  queue_count;
  logic [1:0]  queue_head;
  logic [1:0]  queue_tail;
  logic        ready_seen;
  logic        valid_seen;
  logic        offer_seen;
  logic        retire;
  logic [2:0]  offer_count;
  logic [1:0]  offer_head;
  logic        offer_valid;
  logic [63:0] offer_data;
  logic [3:0]  offer_plane;
  logic        output_take;
  logic [2:0]  words_held;

  // Event decode
  assign wait_active = presend | presend_waiting;
  assign wait_buffer = presend ? presend_buffer : stream_buffer;
  assign wait_selected = mask_selected[wait_buffer];
  assign presend_go = ~clear_pending & wait_active & (wait_selected | deadline);
  assign flush = stream_clear | (~clear_pending & (strobe | presend));
  assign plane_start = ~clear_pending & strobe & ~presend & (strobe_index != 3'd7);
  assign next_segment = strobe_index + 3'd1;
  assign drained = ~job_active & (words_held == 3'd0);

  // Line source and pre-send wait
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_buffer <= 1'b0;
      stream_zero <= 1'b0;
      presend_waiting <= 1'b0;
    end else if (stream_clear) begin
      presend_waiting <= 1'b0;
    end else if (presend_go) begin
      stream_buffer <= wait_buffer;
      stream_zero <= ~wait_selected;
      presend_waiting <= 1'b0;
    end else if (presend && !clear_pending) begin
      stream_buffer <= presend_buffer;
      presend_waiting <= 1'b1;
    end
  end

  // Beat issue
  assign words_held = 3'(fetch_valid) + 3'(word_valid) + offer_count + 3'(mask_valid);
  assign issue = job_active & (words_held < 3'd4) & ~flush;
  assign issue_end_of_plane = (issue_block == 5'(LINE_BLOCKS - 1));
  assign issue_last = issue_end_of_plane & (issue_plane == job_last_plane);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_active <= 1'b1;
      job_zero <= 1'b1;
      job_buffer <= 1'b0;
      issue_addr <= PRESEND_ADDR;
      issue_plane <= PRESEND_PLANE;
      issue_block <= '0;
      job_last_plane <= '0;
    end else if (stream_clear || presend_go) begin
      job_active <= 1'b1;
      job_zero <= stream_clear | ~wait_selected;
      job_buffer <= wait_buffer;
      issue_addr <= PRESEND_ADDR;
      issue_plane <= PRESEND_PLANE;
      issue_block <= '0;
      job_last_plane <= '0;
    end else if (plane_start) begin
      job_active <= 1'b1;
      job_zero <= stream_zero;
      job_buffer <= stream_buffer;
      issue_addr <= 8'(next_segment) * 8'(LINE_BLOCKS);
      issue_plane <= 4'(next_segment);
      issue_block <= '0;
      job_last_plane <= 4'(next_segment);
    end else if (flush) begin
      job_active <= 1'b0;
    end else if (issue) begin
      if (issue_last) begin
        job_active <= 1'b0;
      end
      issue_block <= issue_end_of_plane ? 5'd0 : issue_block + 5'd1;
      if (issue_end_of_plane && issue_plane == 4'(PLANES - 1)) begin
        issue_addr <= '0;
        issue_plane <= '0;
      end else begin
        issue_addr <= issue_addr + 8'd1;
        if (issue_end_of_plane) begin
          issue_plane <= issue_plane + 4'd1;
        end
      end
    end
  end

  // Strobes, and the clearing strobe once the zero planes have left
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_pending <= 1'b1;
      clear_done <= 1'b0;
      mask_latch <= 1'b0;
    end else if (stream_clear) begin
      clear_pending <= 1'b1;
      clear_done <= 1'b0;
      mask_latch <= 1'b0;
    end else if (clear_pending) begin
      clear_pending <= ~drained;
      clear_done <= drained;
      mask_latch <= drained;
    end else begin
      clear_done <= 1'b0;
      mask_latch <= strobe;
    end
  end

  // Mask buffer reads
  always_comb begin
    mask_read = '0;
    mask_read[job_buffer] = issue & ~job_zero;
  end

  assign mask_read_addr = issue_addr;

  // Fetch and read stages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      word_valid <= 1'b0;
    end else if (flush) begin
      fetch_valid <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      fetch_valid <= issue;
      word_valid <= fetch_valid;
    end
  end

  always_ff @(posedge clk) begin
    fetch_zero <= job_zero;
    fetch_buffer <= job_buffer;
    fetch_plane <= issue_plane;
    word_zero <= fetch_zero;
    word_buffer <= fetch_buffer;
    word_plane <= fetch_plane;
  end

  // Read registers at the macro pins; each macro holds its word between reads.
  always_ff @(posedge clk) begin
    read_data0 <= mask_rdata0;
    read_data1 <= mask_rdata1;
  end

  always_comb begin
    if (word_zero) begin
      word_data = '0;
    end else if (word_buffer) begin
      word_data = read_data1;
    end else begin
      word_data = read_data0;
    end
  end

  // Taken word, seen one cycle late. The output register loaded at the last
  // edge if it was empty or its word was taken, and what it loaded is the
  // queue's head, which retires now.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_seen <= 1'b0;
      valid_seen <= 1'b0;
      offer_seen <= 1'b0;
    end else begin
      ready_seen <= mask_ready;
      valid_seen <= mask_valid;
      offer_seen <= offer_valid & ~flush;
    end
  end

  assign retire = offer_seen & (ready_seen | ~valid_seen);

  // Next word for the output, from the queue or else from the read stage. A
  // word from the read stage also enters the queue, at the offered place.
  // Without a word, or over a flush, the output keeps its word.
  assign offer_count = queue_count - 3'(retire);
  assign offer_head = queue_head + 2'(retire);
  assign offer_valid = (offer_count != 3'd0) | word_valid;

  always_comb begin
    if (flush || !offer_valid) begin
      offer_data = mask_data;
      offer_plane = mask_plane;
    end else if (offer_count != 3'd0) begin
      offer_data = queue_data[offer_head];
      offer_plane = queue_plane[offer_head];
    end else begin
      offer_data = word_data;
      offer_plane = word_plane;
    end
  end

  // Queue
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= '0;
      queue_head <= '0;
      queue_tail <= '0;
    end else if (flush) begin
      queue_count <= '0;
      queue_head <= '0;
      queue_tail <= '0;
    end else begin
      queue_count <= offer_count + 3'(word_valid);
      queue_head <= offer_head;
      if (word_valid) begin
        queue_tail <= queue_tail + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid) begin
      queue_data[queue_tail] <= word_data;
      queue_plane[queue_tail] <= word_plane;
    end
  end

  // Output registers
  assign output_take = ~mask_valid | mask_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mask_valid <= 1'b0;
    end else if (flush) begin
      mask_valid <= 1'b0;
    end else if (output_take) begin
      mask_valid <= offer_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mask_data <= '0;
      mask_plane <= '0;
    end else if (output_take) begin
      mask_data <= offer_data;
      mask_plane <= offer_plane;
    end
  end

  // The issue limit keeps the queue within its four words.
  queue_room : assert property (@(posedge clk) disable iff (!rst_n)
    !word_valid || offer_count != 3'd4);

  // A mask buffer is read only once its line is selected.
  mask_read_selected : assert property (@(posedge clk) disable iff (!rst_n)
    (mask_read & ~mask_selected) == 2'b00);

endmodule

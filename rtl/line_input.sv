// Line input. Each accepted beat is written to the line buffer as two 16-bit
// rows, so line_ready is high in at most every other cycle. At a line's end we
// keep it (full buffer), keep it blank (wrong length while running), or drop
// it (late line, or wrong length while stopped). Lines are written and
// selected in buffer order, and a late selection consumes the next line.

module line_input
  import ginseng_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        capture_clk,
  output logic        capture_enable,

  // Line stream
  input  logic [31:0] line_data,
  input  logic        line_last,
  input  logic        line_valid,
  output logic        line_ready,

  // Line buffer writes
  output logic [1:0]  line_write,
  output logic [7:0]  line_write_addr,
  output logic [15:0] line_wdata,

  // Hand-over to the selection
  input  logic        running,
  input  logic        selection_start,
  input  logic        select_done,
  input  logic        sheet_clear,
  output logic        line_full,
  output logic        line_blank,
  output logic        line_read_buffer,

  output logic        event_line_length
);

  localparam int LATE_BITS = 8;

  logic [31:0] input_data;
  logic        input_last;
  logic        input_valid;
  logic        beat_high;
  logic        beat_busy;
  logic        beat_store;
  logic        beat_length_ok;
  logic [6:0]  beat_count;
  logic        line_end;

  logic [1:0]  buffer_full;
  logic [1:0]  buffer_blank;
  logic        write_buffer;
  logic        read_buffer;
  logic        selecting;
  logic        late_selection;
  logic [LATE_BITS-1:0] late_count;
  logic        late_discard;

  // Input registers, loaded with a beat that line_ready accepts. They run on
  // capture_clk, whose gate opens only for such a beat, so an idle stream
  // stops their clock. They are read only while beat_busy is high, which
  // follows an accepted beat.
  assign capture_enable = line_ready & line_valid;

  always_ff @(posedge capture_clk) begin
    if (capture_enable) begin
      input_data <= line_data;
      input_last <= line_last;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else if (line_ready && !sheet_clear) begin
      input_valid <= line_valid;
    end else begin
      input_valid <= 1'b0;
    end
  end

  // Two row writes per beat, the low half while input_valid is high and the
  // high half in the next cycle. The input registers hold the beat for both,
  // because line_ready is low in the first.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_high <= 1'b0;
    end else begin
      beat_high <= input_valid & ~sheet_clear;
    end
  end

  assign beat_busy = input_valid | beat_high;

  // Beat position within the line, held at 80 past the end
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_count <= '0;
    end else if (sheet_clear) begin
      beat_count <= '0;
    end else if (beat_high) begin
      if (input_last) begin
        beat_count <= '0;
      end else if (beat_count != 7'(LINE_BEATS)) begin
        beat_count <= beat_count + 7'd1;
      end
    end
  end

  assign beat_store = (beat_count < 7'(LINE_BEATS));
  assign beat_length_ok = (beat_count == 7'(LINE_BEATS - 1));

  always_comb begin
    line_write = '0;
    line_write[write_buffer] = beat_busy & beat_store;
  end

  assign line_write_addr = {beat_count, beat_high};
  assign line_wdata = beat_high ? input_data[31:16] : input_data[15:0];

  // Ready in every other cycle while the next buffer is free
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_ready <= 1'b0;
    end else begin
      line_ready <= ~line_ready & ~buffer_full[write_buffer] & ~(beat_busy & input_last) & ~sheet_clear;
    end
  end

  // Line end
  assign line_end = beat_high & input_last;
  assign late_selection = selection_start & ~buffer_full[read_buffer];
  assign late_discard = line_end & ((late_count != '0) | late_selection);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      late_count <= '0;
    end else if (sheet_clear) begin
      late_count <= '0;
    end else if (late_selection && !late_discard && late_count != '1) begin
      late_count <= late_count + 1'b1;
    end else if (late_discard && !late_selection) begin
      late_count <= late_count - 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_line_length <= 1'b0;
    end else begin
      event_line_length <= line_end & ~beat_length_ok & ~sheet_clear;
    end
  end

  // Buffer flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_full <= '0;
      buffer_blank <= '0;
      write_buffer <= 1'b0;
      read_buffer <= 1'b0;
      selecting <= 1'b0;
    end else if (sheet_clear) begin
      buffer_full <= '0;
      buffer_blank <= '0;
      write_buffer <= 1'b0;
      read_buffer <= 1'b0;
      selecting <= 1'b0;
    end else begin
      if (line_end && !late_discard && (beat_length_ok || running)) begin
        buffer_full[write_buffer] <= 1'b1;
        buffer_blank[write_buffer] <= ~beat_length_ok;
        write_buffer <= ~write_buffer;
      end

      if (selection_start && buffer_full[read_buffer]) begin
        selecting <= 1'b1;
      end else if (select_done && selecting) begin
        selecting <= 1'b0;
        buffer_full[read_buffer] <= 1'b0;
        read_buffer <= ~read_buffer;
      end
    end
  end

  // The input writes only a free buffer.
  write_free_buffer : assert property (@(posedge clk) disable iff (!rst_n)
    (line_write & buffer_full) == 2'b00);

  assign line_full = buffer_full[read_buffer];
  assign line_blank = buffer_blank[read_buffer];
  assign line_read_buffer = read_buffer;

endmodule

// Firing sequencer. It divides core_clk by four for dac_clk, counts the line
// in DAC periods, starts each line's selection, and hands the mask buffers
// over through their selected flags. Channel 0's boundary and end flags pass
// through a delay line that puts each strobe on the edge at which its sample
// leaves. It also runs the start, the priming period, the stop and the
// clearing after a reset.
//
// The line timer, the line count, the selection registers and the strobe
// pipeline run on sequence_clk, whose gate opens while a sheet is active
// (priming, firing or clearing), on a start command, during the core reset and
// while any of the pipeline's one-bit stages still holds a one. With the gate
// closed the sheet is idle, so no slot is counted and no selection starts, and
// every pipeline stage and every source feeding one (flag_valid, mask_written)
// is zero: each register so clocked would load the value it holds. The
// divider, the sheet state, the state-init request and the strobe index stay on
// clk, since they change or follow values that change outside a sheet.

module fire_sequencer
  import ginseng_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_in_reset,
  input  logic        sequence_clk,
  output logic        sequence_enable,

  // Configuration and commands
  input  logic [9:0]  cfg_line_period,
  input  logic        cmd_start,
  input  logic        cmd_stop,
  input  logic        cmd_state_init,

  // DAC clock and channel schedule
  output logic        dac_clk,
  output logic        sample_read,
  output logic        sample_ahead,
  output logic        trim_slot,
  output logic [9:0]  sample_index,
  output logic        output_load,
  output logic        channel_rest,
  input  logic        flag_valid,
  input  logic        flag_boundary,
  input  logic        flag_end,

  // Selection
  output logic        selection_start,
  output logic        select_state_init,
  output logic        select_state_bank,
  output logic        select_mask_buffer,
  input  logic        line_full,
  input  logic        mask_written,

  // Streamer
  output logic        strobe,
  output logic [2:0]  strobe_index,
  output logic        presend,
  output logic        presend_buffer,
  output logic        deadline,
  output logic        stream_clear,
  output logic [1:0]  mask_selected,
  input  logic        clear_done,

  // Status
  output logic        engine_active,
  output logic        sheet_clear,
  output logic        status_running,
  output logic        status_ready,
  output logic        status_priming,
  output logic        status_state_init,
  output logic        event_late_codes,
  output logic [15:0] line_count,
  output logic        select_done,
  output logic [15:0] select_cycles
);

  typedef enum logic [1:0] {
    SHEET_IDLE,
    SHEET_PRIMING,
    SHEET_FIRING,
    SHEET_CLEARING
  } sheet_state_t;

  sheet_state_t sheet_state;

  logic [1:0] dac_phase;
  logic       divider_run;
  logic       stop_requested;
  logic       clear_seen;
  logic       clear_sent;
  logic       clear_finish;
  logic       start_accept;
  logic       slot;
  logic       slot_first;
  logic       line_end;
  logic [9:0] slots_left;
  logic       state_read_bank;
  logic       select_armed;
  logic [9:0] select_counter;
  logic       rest_level;
  logic       select_busy;

  logic       read_slot_first;
  logic       read_slot_window;
  logic       read_slot_deadline;
  logic       read_slot_prime;
  logic       word_slot_first;
  logic       word_slot_window;
  logic       word_slot_deadline;
  logic       word_slot_prime;
  logic       boundary;
  logic       waveform_end;
  logic       flag_slot_first;
  logic       flag_slot_window;
  logic       flag_slot_deadline;
  logic       flag_slot_prime;
  logic [3:0] boundary_count;
  logic       presend_done;
  logic       strobe_next;
  logic       presend_next;
  logic       strobe_pending;
  logic [2:0] strobe_pending_index;
  logic       presend_pending;
  logic       deadline_pending;
  logic       pipeline_busy;

  // Gate of sequence_clk
  assign pipeline_busy = selection_start | event_late_codes | select_busy | select_done
                       | read_slot_first | read_slot_window | read_slot_deadline | read_slot_prime
                       | word_slot_first | word_slot_window | word_slot_deadline | word_slot_prime
                       | boundary | waveform_end
                       | flag_slot_first | flag_slot_window | flag_slot_deadline | flag_slot_prime
                       | strobe_pending | presend_pending | deadline_pending
                       | strobe | presend | deadline;
  assign sequence_enable = engine_active | cmd_start | pipeline_busy | flag_valid | mask_written
                         | core_in_reset;

  // Divider, held low until the clearing strobe after a reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dac_phase <= '0;
      divider_run <= 1'b0;
    end else begin
      if (divider_run || clear_done) begin
        dac_phase <= dac_phase + 2'd1;
      end
      if (clear_done) begin
        divider_run <= 1'b1;
      end
    end
  end

  assign dac_clk = dac_phase[1];
  assign output_load = (dac_phase == 2'd3);

  // Sheet control
  assign start_accept = (sheet_state == SHEET_IDLE) & cmd_start;
  assign slot = (dac_phase == 2'd2) & ((sheet_state == SHEET_PRIMING) | (sheet_state == SHEET_FIRING));
  assign slot_first = slot & (sample_index == 10'd0);
  assign line_end = slot & (slots_left == 10'd0);
  assign clear_sent = clear_seen | clear_done;
  assign clear_finish = (sheet_state == SHEET_CLEARING) & clear_sent & output_load & ~select_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sheet_state <= SHEET_CLEARING;
      status_running <= 1'b0;
      stop_requested <= 1'b0;
      clear_seen <= 1'b0;
      rest_level <= 1'b1;
      stream_clear <= 1'b0;
    end else begin
      stream_clear <= 1'b0;

      if (cmd_stop && status_running) begin
        stop_requested <= 1'b1;
      end

      case (sheet_state)
        SHEET_IDLE: begin
          if (cmd_start) begin
            sheet_state <= SHEET_PRIMING;
            status_running <= 1'b1;
          end
        end
        SHEET_PRIMING, SHEET_FIRING: begin
          if (line_end) begin
            if (stop_requested) begin
              sheet_state <= SHEET_CLEARING;
              clear_seen <= 1'b0;
              stream_clear <= 1'b1;
            end else begin
              sheet_state <= SHEET_FIRING;
              rest_level <= 1'b0;
            end
          end
        end
        default: begin
          if (clear_done) begin
            clear_seen <= 1'b1;
            rest_level <= 1'b1;
          end
          if (clear_finish) begin
            sheet_state <= SHEET_IDLE;
            status_running <= 1'b0;
            stop_requested <= 1'b0;
          end
        end
      endcase
    end
  end

  assign channel_rest = rest_level | clear_done;
  assign sheet_clear = clear_finish & status_running;
  assign engine_active = (sheet_state != SHEET_IDLE);
  assign status_ready = (sheet_state == SHEET_IDLE);
  assign status_priming = (sheet_state == SHEET_PRIMING);

  // Line timer in DAC periods
  always_ff @(posedge sequence_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_index <= '0;
      slots_left <= '0;
    end else if (start_accept || line_end) begin
      sample_index <= '0;
      slots_left <= cfg_line_period - 10'd1;
    end else if (slot) begin
      sample_index <= sample_index + 10'd1;
      slots_left <= slots_left - 10'd1;
    end
  end

  assign sample_read = (dac_phase == 2'd2) & (sheet_state == SHEET_FIRING);
  assign sample_ahead = (dac_phase == 2'd1);

  // A sample takes its gain on the edge after its read and its offset on the
  // next read edge, so a TRIM that changes on a read edge, or while the
  // divider stands, reaches every sample whole.
  assign trim_slot = (dac_phase == 2'd2) | ~divider_run;

  // Line count and state bank
  always_ff @(posedge sequence_clk or negedge rst_n) begin
    if (!rst_n) begin
      line_count <= '0;
      state_read_bank <= 1'b0;
    end else if (start_accept) begin
      line_count <= '0;
    end else if (slot_first && sheet_state == SHEET_FIRING) begin
      line_count <= line_count + 16'd1;
      state_read_bank <= ~state_read_bank;
    end
  end

  // Selection start
  always_ff @(posedge sequence_clk or negedge rst_n) begin
    if (!rst_n) begin
      selection_start <= 1'b0;
      select_state_init <= 1'b0;
      select_state_bank <= 1'b0;
      select_mask_buffer <= 1'b0;
      select_armed <= 1'b0;
    end else begin
      selection_start <= slot_first;
      if (slot_first) begin
        select_state_init <= status_state_init;
        select_armed <= (sheet_state == SHEET_FIRING);
        if (sheet_state == SHEET_FIRING) begin
          select_state_bank <= ~state_read_bank;
          select_mask_buffer <= ~line_count[0];
        end else begin
          select_state_bank <= state_read_bank;
          select_mask_buffer <= line_count[0];
        end
      end
    end
  end

  // State-init request, set by a command at any time
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_state_init <= 1'b0;
    end else if (cmd_state_init) begin
      status_state_init <= 1'b1;
    end else if (slot_first) begin
      status_state_init <= 1'b0;
    end
  end

  always_ff @(posedge sequence_clk or negedge rst_n) begin
    if (!rst_n) begin
      event_late_codes <= 1'b0;
    end else begin
      event_late_codes <= selection_start & select_armed & ~line_full;
    end
  end

  // Selection time and selected flags
  always_ff @(posedge sequence_clk or negedge rst_n) begin
    if (!rst_n) begin
      select_busy <= 1'b0;
      select_counter <= '0;
      select_done <= 1'b0;
      mask_selected <= '0;
    end else begin
      select_done <= mask_written;
      if (slot_first) begin
        select_busy <= 1'b1;
        select_counter <= '0;
      end else if (select_busy) begin
        select_counter <= select_counter + 10'd1;
        if (mask_written) begin
          select_busy <= 1'b0;
        end
      end

      if (sheet_clear) begin
        mask_selected <= '0;
      end else if (slot_first) begin
        mask_selected[(sheet_state == SHEET_FIRING) ? ~line_count[0] : line_count[0]] <= 1'b0;
      end else if (mask_written) begin
        mask_selected[select_mask_buffer] <= 1'b1;
      end
    end
  end

  assign select_cycles = {6'd0, select_counter};

  // A selection ends before the next line starts.
  selection_within_line : assert property (@(posedge clk) disable iff (!rst_n)
    !slot_first || !select_busy);

  // Slot tags at the read edge and the read register
  always_ff @(posedge sequence_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_slot_first <= 1'b0;
      read_slot_window <= 1'b0;
      read_slot_deadline <= 1'b0;
      read_slot_prime <= 1'b0;
      word_slot_first <= 1'b0;
      word_slot_window <= 1'b0;
      word_slot_deadline <= 1'b0;
      word_slot_prime <= 1'b0;
    end else begin
      read_slot_first <= slot_first;
      read_slot_window <= slot & (slots_left < 10'd16);
      read_slot_deadline <= slot & (slots_left == 10'd15);
      read_slot_prime <= slot_first & (sheet_state == SHEET_PRIMING);
      word_slot_first <= read_slot_first;
      word_slot_window <= read_slot_window;
      word_slot_deadline <= read_slot_deadline;
      word_slot_prime <= read_slot_prime;
    end
  end

  // Flag capture from channel 0's read register
  always_ff @(posedge sequence_clk or negedge rst_n) begin
    if (!rst_n) begin
      boundary <= 1'b0;
      waveform_end <= 1'b0;
      flag_slot_first <= 1'b0;
      flag_slot_window <= 1'b0;
      flag_slot_deadline <= 1'b0;
      flag_slot_prime <= 1'b0;
    end else begin
      boundary <= flag_valid & (word_slot_first | flag_boundary);
      waveform_end <= flag_valid & flag_end;
      flag_slot_first <= word_slot_first;
      flag_slot_window <= word_slot_window;
      flag_slot_deadline <= word_slot_deadline;
      flag_slot_prime <= word_slot_prime;
    end
  end

  // Boundary count and pre-send point
  assign strobe_next = boundary & ~flag_slot_window & (flag_slot_first | (boundary_count < 4'd8));
  assign presend_next = (flag_slot_prime | (strobe_next & ~flag_slot_first & (boundary_count == 4'd7)) | waveform_end | flag_slot_deadline)
                      & (flag_slot_first | ~presend_done);

  always_ff @(posedge sequence_clk or negedge rst_n) begin
    if (!rst_n) begin
      boundary_count <= '0;
      presend_done <= 1'b0;
    end else begin
      if (flag_slot_first) begin
        boundary_count <= {3'd0, boundary};
      end else if (strobe_next) begin
        boundary_count <= boundary_count + 4'd1;
      end

      if (flag_slot_first) begin
        presend_done <= presend_next;
      end else if (presend_next) begin
        presend_done <= 1'b1;
      end
    end
  end

  // Strobe delay, so that mask_latch rises on the edge at which the sample
  // leaves, five edges after its read
  always_ff @(posedge sequence_clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_pending <= 1'b0;
      presend_pending <= 1'b0;
      deadline_pending <= 1'b0;
      strobe <= 1'b0;
      presend <= 1'b0;
      presend_buffer <= 1'b0;
      deadline <= 1'b0;
    end else begin
      strobe_pending <= strobe_next;
      presend_pending <= presend_next;
      deadline_pending <= flag_slot_deadline;
      strobe <= strobe_pending;
      presend <= presend_pending;
      presend_buffer <= line_count[0];
      deadline <= deadline_pending;
    end
  end

  // The strobe index follows the boundary count, which holds any value while
  // idle, so it stays on the free clock.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_pending_index <= '0;
      strobe_index <= '0;
    end else begin
      strobe_pending_index <= flag_slot_first ? 3'd0 : boundary_count[2:0];
      strobe_index <= strobe_pending_index;
    end
  end

endmodule

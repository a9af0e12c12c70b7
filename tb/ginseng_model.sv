// Reference model of ginseng-hdc, written from the interface specification

package ginseng_model;

  // Sizes
  localparam int NOZZLES = 1280;
  localparam int LINE_BEATS = 80;
  localparam int PLANE_BEATS = 20;
  localparam int PLANES = 10;
  localparam int PRESEND_PLANES = 3;
  localparam int CHANNELS = 4;
  localparam int SAMPLE_DEPTH = 1024;
  localparam int TABLE_DEPTH = 64;
  localparam int STROBES = 8;
  localparam int END_WINDOW = 16;
  localparam longint NO_END = 64'h7fff_ffff_ffff_ffff;

  // Meniscus states
  localparam bit [1:0] MENISCUS_READY = 2'd0;
  localparam bit [1:0] MENISCUS_SETTLING = 2'd1;
  localparam bit [1:0] MENISCUS_RECOVERING = 2'd2;
  localparam bit [1:0] MENISCUS_DRY = 2'd3;

  // Register map
  localparam bit [15:0] CTRL_ADDRESS = 16'h0000;
  localparam bit [15:0] STATUS_ADDRESS = 16'h0004;
  localparam bit [15:0] LINE_PERIOD_ADDRESS = 16'h0008;
  localparam bit [15:0] THRESHOLDS_ADDRESS = 16'h000C;
  localparam bit [15:0] REST_ADDRESS = 16'h0010;
  localparam bit [15:0] LINE_COUNT_ADDRESS = 16'h0014;
  localparam bit [15:0] SELECT_MAX_ADDRESS = 16'h0018;
  localparam bit [15:0] CONFIG_ADDRESS = 16'h001C;
  localparam bit [15:0] TRIM_ADDRESS = 16'h0020;
  localparam bit [15:0] TABLE_ADDRESS = 16'h0100;
  localparam bit [15:0] SAMPLES_ADDRESS = 16'h2000;
  localparam bit [15:0] SAMPLES_STRIDE = 16'h0800;

  // CTRL and STATUS bits
  localparam int START_BIT = 0;
  localparam int STOP_BIT = 1;
  localparam int STATE_INIT_BIT = 2;
  localparam int RUNNING_BIT = 0;
  localparam int READY_BIT = 1;
  localparam int PRIMING_BIT = 2;
  localparam int LATE_CODES_BIT = 8;
  localparam int LINE_LENGTH_BIT = 9;
  localparam int SEGMENT_SHORT_BIT = 10;

  // Reset values
  localparam bit [9:0] LINE_PERIOD_RESET = 10'd859;
  localparam bit [3:0] SETTLE_RESET = 4'd2;
  localparam bit [3:0] RECOVER_RESET = 4'd4;
  localparam bit [3:0] DRY_RESET = 4'd8;
  localparam bit [11:0] GAIN_RESET = 12'h800;

  // Sample fields
  localparam int BOUNDARY_BIT = 12;
  localparam int END_BIT = 13;

  // Codes of one line
  class line_codes;
    bit [1:0] code [NOZZLES];

    function new();
      foreach (code[n])
        code[n] = 2'd0;
    endfunction

    // Beat b carries nozzles 16b to 16b+15
    function bit [31:0] beat(int index);
      bit [31:0] data;
      for (int i = 0; i < 16; i++)
        data[2*i +: 2] = code[16*index + i];
      return data;
    endfunction
  endclass

  // Ten planes of one line: bit i of block b is nozzle 64b+i
  class line_planes;
    bit [63:0] word [PLANES][PLANE_BEATS];

    function new();
      foreach (word[p, b])
        word[p][b] = '0;
    endfunction
  endclass

  typedef struct {
    line_codes codes;
    longint end_edge;
  } full_line_t;

  typedef struct {
    int channel;
    int index;
    bit [15:0] old_value;
    bit [15:0] new_value;
    longint begin_edge;
    longint end_edge;
    bit open;
  } sample_write_t;

  function automatic bit [15:0] samples_address(int channel, int word);
    return SAMPLES_ADDRESS + 16'(channel) * SAMPLES_STRIDE + 16'(4 * word);
  endfunction

  class ginseng_reference;

    // Configuration
    bit [9:0] drop_table [TABLE_DEPTH];
    bit [3:0] settle;
    bit [3:0] recover;
    bit [3:0] dry;
    bit [11:0] gain [CHANNELS];
    bit [11:0] offset [CHANNELS];
    bit [11:0] rest;
    bit [9:0] line_period;
    bit state_init;

    // Sample memories and the writes still open or recent
    bit [15:0] samples [CHANNELS][SAMPLE_DEPTH];
    bit sample_known [CHANNELS][SAMPLE_DEPTH];
    sample_write_t writes [$];

    // Nozzle state banks
    bit [7:0] bank [2][NOZZLES];
    bit bank_valid;
    int read_bank;
    int unfired_banks [$];

    // Line input
    full_line_t full_lines [$];
    int late_count;
    bit late_codes;
    bit line_length;
    int lines_discarded;
    int lines_blank;

    // Model faults, which are faults of the stimulus
    int faults;

    function new();
      foreach (samples[c, i]) begin
        samples[c][i] = '0;
        sample_known[c][i] = 1'b0;
      end
      foreach (bank[b, n]) bank[b][n] = '0;
      faults = 0;
      lines_discarded = 0;
      lines_blank = 0;
      core_reset();
    endfunction

    function void fault(string text);
      faults++;
      $display("ERROR model: %s", text);
    endfunction

    // Core reset: registers, table and flags; memories keep their contents
    function void core_reset();
      foreach (drop_table[i]) drop_table[i] = '0;
      settle = SETTLE_RESET;
      recover = RECOVER_RESET;
      dry = DRY_RESET;
      foreach (gain[c]) gain[c] = GAIN_RESET;
      foreach (offset[c]) offset[c] = '0;
      rest = '0;
      line_period = LINE_PERIOD_RESET;
      state_init = 1'b0;
      bank_valid = 1'b0;
      read_bank = 0;
      unfired_banks.delete();
      clear_input();
      late_codes = 1'b0;
      line_length = 1'b0;
    endfunction

    function void clear_input();
      full_lines.delete();
      late_count = 0;
    endfunction

    // Register writes
    function void write_thresholds(bit [31:0] data);
      settle = data[3:0];
      recover = data[7:4];
      dry = data[11:8];
    endfunction

    function void write_trim(int channel, bit [31:0] data);
      gain[channel] = data[11:0];
      offset[channel] = data[27:16];
    endfunction

    // Meniscus rule
    function bit [1:0] advance_meniscus(bit [1:0] previous, bit [1:0] meniscus, bit [3:0] idle);
      if (previous != 2'd0) begin
        if (meniscus == MENISCUS_DRY || meniscus == MENISCUS_RECOVERING)
          return MENISCUS_RECOVERING;
        return MENISCUS_SETTLING;
      end
      case (meniscus)
        MENISCUS_READY: return (idle >= dry) ? MENISCUS_DRY : MENISCUS_READY;
        MENISCUS_SETTLING: return (idle >= settle) ? MENISCUS_READY : MENISCUS_SETTLING;
        MENISCUS_RECOVERING: return (idle >= recover) ? MENISCUS_READY : MENISCUS_RECOVERING;
        default: return MENISCUS_DRY;
      endcase
    endfunction

    // Selection of one line: reads one bank (or the reset state), writes the other
    function line_planes select_line(line_codes codes);
      line_planes planes;
      bit from_reset;
      int write_bank;

      planes = new();
      from_reset = state_init;
      if (!from_reset && !bank_valid)
        fault("a line reads a state bank that no line has written since reset; set STATE_INIT");
      write_bank = read_bank ^ 1;

      for (int n = 0; n < NOZZLES; n++) begin
        bit [7:0] stored;
        bit [1:0] previous;
        bit [1:0] meniscus;
        bit [3:0] idle;
        bit [1:0] code;
        bit [1:0] advanced;
        bit [3:0] idle_next;
        bit [9:0] entry;

        stored = from_reset ? 8'h00 : bank[read_bank][n];
        previous = stored[1:0];
        meniscus = stored[3:2];
        idle = stored[7:4];
        code = codes.code[n];
        advanced = advance_meniscus(previous, meniscus, idle);
        entry = drop_table[{previous, code, advanced}];
        if (code != 2'd0)
          idle_next = 4'd0;
        else if (idle == 4'd15)
          idle_next = 4'd15;
        else
          idle_next = idle + 4'd1;
        bank[write_bank][n] = {idle_next, advanced, code};

        for (int p = 0; p < PLANES; p++)
          planes.word[p][n / 64][n % 64] = entry[p];
      end

      state_init = 1'b0;
      bank_valid = 1'b1;
      unfired_banks.push_back(read_bank);
      read_bank = write_bank;
      return planes;
    endfunction

    // A selected line fires
    function void line_fired();
      if (unfired_banks.size() > 0)
        void'(unfired_banks.pop_front());
    endfunction

    // At a stop the next start reads the state written by the last line that fired
    function void stop_done();
      if (unfired_banks.size() > 0)
        read_bank = unfired_banks[0];
      unfired_banks.delete();
      clear_input();
    endfunction

    // A line ends at the input
    function void input_line_end(line_codes codes, int beats, bit running, longint at_edge);
      full_line_t entry;

      if (late_count > 0) begin
        late_count--;
        lines_discarded++;
        return;
      end
      entry.end_edge = at_edge;
      if (beats == LINE_BEATS) begin
        entry.codes = codes;
        full_lines.push_back(entry);
      end else begin
        line_length = 1'b1;
        if (running) begin
          entry.codes = new();
          full_lines.push_back(entry);
          lines_blank++;
        end else begin
          lines_discarded++;
        end
      end
    endfunction

    // Codes of a line at its selection start; a missing line is selected as all zero
    function line_codes take_line(longint at_edge, bit first_line, int margin);
      line_codes codes;

      if (full_lines.size() > 0 && full_lines[0].end_edge <= at_edge - margin) begin
        codes = full_lines[0].codes;
        full_lines.delete(0);
        return codes;
      end
      if (full_lines.size() > 0)
        fault($sformatf("a line ended at edge %0d, too near the selection start at edge %0d",
                        full_lines[0].end_edge, at_edge));
      late_count++;
      if (!first_line)
        late_codes = 1'b1;
      codes = new();
      return codes;
    endfunction

    function int full_count(longint at_edge);
      int count;
      count = 0;
      foreach (full_lines[i])
        if (full_lines[i].end_edge <= at_edge)
          count++;
      return count;
    endfunction

    // Sample memories
    function void sample_write_begin(int channel, int word, bit [31:0] data, longint at_edge);
      for (int half = 0; half < 2; half++) begin
        sample_write_t entry;
        int index;
        index = 2 * word + half;
        entry.channel = channel;
        entry.index = index;
        entry.old_value = samples[channel][index];
        entry.new_value = data[16*half +: 16];
        entry.begin_edge = at_edge;
        entry.end_edge = -1;
        entry.open = 1'b1;
        if (!sample_known[channel][index])
          entry.old_value = entry.new_value;
        writes.push_back(entry);
        samples[channel][index] = entry.new_value;
      end
    endfunction

    // The write has surely landed by this edge
    function void sample_write_end(int channel, int word, longint at_edge);
      foreach (writes[i])
        if (writes[i].open && writes[i].channel == channel && writes[i].index / 2 == word) begin
          writes[i].open = 1'b0;
          writes[i].end_edge = at_edge;
          sample_known[channel][writes[i].index] = 1'b1;
        end
    endfunction

    // A write cut off by a reset: it may or may not have landed until it is read back
    function void sample_write_unsure(int channel, int word);
      foreach (writes[i])
        if (writes[i].open && writes[i].channel == channel && writes[i].index / 2 == word) begin
          writes[i].open = 1'b0;
          writes[i].end_edge = NO_END;
          sample_known[channel][writes[i].index] = 1'b1;
        end
    endfunction

    function bit sample_unsure(int channel, int index);
      foreach (writes[i])
        if (writes[i].channel == channel && writes[i].index == index
            && writes[i].end_edge == NO_END)
          return 1'b1;
      return 1'b0;
    endfunction

    // Read-back of a word settles a write that was cut off
    // Memory contents are random, or unknown, where no write has reached them
    function bit word_known(int channel, int word);
      return sample_known[channel][2 * word] && sample_known[channel][2 * word + 1];
    endfunction

    function bit sample_read_back(int channel, int word, bit [31:0] data, output bit [31:0] expected);
      bit matched;
      matched = 1'b1;
      for (int half = 0; half < 2; half++) begin
        int index;
        bit [15:0] value;
        index = 2 * word + half;
        value = data[16*half +: 16];
        expected[16*half +: 16] = samples[channel][index];
        for (int i = writes.size() - 1; i >= 0; i--)
          if (writes[i].channel == channel && writes[i].index == index
              && writes[i].end_edge == NO_END) begin
            if (value == writes[i].old_value || value == writes[i].new_value) begin
              samples[channel][index] = value;
              expected[16*half +: 16] = value;
            end
            writes.delete(i);
            break;
          end
        if (!sample_known[channel][index])
          expected[16*half +: 16] = value;
        if (expected[16*half +: 16] != value)
          matched = 1'b0;
      end
      return matched;
    endfunction

    function void forget_writes(longint at_edge);
      for (int i = writes.size() - 1; i >= 0; i--)
        if (!writes[i].open && writes[i].end_edge != NO_END && writes[i].end_edge + 64 < at_edge)
          writes.delete(i);
    endfunction

    // The one or two values that a read at this edge may return
    function void sample_at(int channel, int index, longint at_edge,
                            output bit [15:0] first, output bit [15:0] second);
      bit [15:0] value;
      value = samples[channel][index];
      first = value;
      second = value;
      if (!sample_known[channel][index]) begin
        bit pending;
        pending = 1'b0;
        foreach (writes[i])
          if (writes[i].channel == channel && writes[i].index == index)
            pending = 1'b1;
        if (!pending)
          fault($sformatf("channel %0d reads sample %0d, which was never loaded", channel, index));
      end
      for (int i = writes.size() - 1; i >= 0; i--) begin
        if (writes[i].channel != channel || writes[i].index != index)
          continue;
        if (at_edge < writes[i].begin_edge) begin
          value = writes[i].old_value;
          first = value;
          second = value;
          continue;
        end
        if (writes[i].open || at_edge <= writes[i].end_edge) begin
          first = writes[i].old_value;
          second = writes[i].new_value;
        end
        break;
      end
    endfunction

    // Gain, offset and clamp
    function bit [11:0] trim(int channel, bit [11:0] code);
      longint product;
      longint value;
      product = longint'(code) * longint'(gain[channel]);
      value = (product >> 11) + longint'($signed(offset[channel]));
      if (value < 0)
        value = 0;
      if (value > 4095)
        value = 4095;
      return 12'(value);
    endfunction

  endclass

  // One group of mask planes that a strobe latches, in stream order
  class mask_group;
    int planes [$];
    line_planes data;
    int position;
    longint start_edge;
    longint window_edge;
    int line;
    int boundary;
    bit clearing;
    bit soft_cut;
    int slack;

    function new(line_planes source, int line_number, int boundary_number, longint earliest);
      if (source == null)
        data = new();
      else
        data = source;
      position = 0;
      start_edge = earliest;
      window_edge = earliest;
      line = line_number;
      boundary = boundary_number;
      clearing = 1'b0;
      soft_cut = 1'b0;
      slack = 8;
      if (boundary_number == 0) begin
        planes.push_back(8);
        planes.push_back(9);
        planes.push_back(0);
      end else begin
        planes.push_back(boundary_number);
      end
    endfunction

    function int total();
      return planes.size() * PLANE_BEATS;
    endfunction

    function bit complete();
      return position >= total();
    endfunction

    function int next_plane();
      return planes[position / PLANE_BEATS];
    endfunction

    function bit [63:0] next_word();
      return data.word[planes[position / PLANE_BEATS]][position % PLANE_BEATS];
    endfunction

    function bit fits(int plane, bit [63:0] word);
      if (complete())
        return 1'b0;
      return plane == next_plane() && word == next_word();
    endfunction

    function string name();
      if (clearing)
        return "clearing planes";
      if (boundary == 0)
        return $sformatf("pre-send of line %0d", line);
      return $sformatf("plane %0d of line %0d", boundary, line);
    endfunction
  endclass

  // A status bit whose changes are known to within a window of edges
  class bit_history;
    typedef struct {
      longint from_edge;
      longint to_edge;
      bit value;
    } change_t;

    bit first_value;
    change_t changes [$];

    function new(bit value);
      reset(value);
    endfunction

    function void reset(bit value);
      first_value = value;
      changes.delete();
    endfunction

    function void change(longint from_edge, longint to_edge, bit value);
      change_t entry;
      entry.from_edge = from_edge;
      entry.to_edge = to_edge;
      entry.value = value;
      changes.push_back(entry);
    endfunction

    // Close the last change that has no end yet
    function void settle(longint to_edge);
      for (int i = changes.size() - 1; i >= 0; i--)
        if (changes[i].to_edge == NO_END) begin
          changes[i].to_edge = to_edge;
          return;
        end
    endfunction

    // 0 or 1 over the whole window, or 2 where it may change inside it
    function int over(longint from_edge, longint to_edge);
      bit value;
      value = first_value;
      foreach (changes[i]) begin
        if (changes[i].to_edge < from_edge)
          value = changes[i].value;
        else if (changes[i].from_edge <= to_edge)
          return 2;
      end
      return value;
    endfunction

    function bit now();
      if (changes.size() == 0)
        return first_value;
      return changes[changes.size() - 1].value;
    endfunction
  endclass

endpackage

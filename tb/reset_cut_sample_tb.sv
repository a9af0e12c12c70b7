// Core reset swept across the edge at which a sample memory takes a host write

module reset_cut_sample_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHANNELS = 4;
  localparam int WORDS = 512;

  localparam bit [15:0] CTRL_ADDRESS = 16'h0000;
  localparam bit [15:0] STATUS_ADDRESS = 16'h0004;
  localparam bit [15:0] LINE_PERIOD_ADDRESS = 16'h0008;
  localparam bit [15:0] SAMPLES_ADDRESS = 16'h2000;
  localparam bit [15:0] SAMPLES_STRIDE = 16'h0800;
  localparam int START_BIT = 0;
  localparam int STATE_INIT_BIT = 2;
  localparam int RUNNING_BIT = 0;
  localparam int READY_BIT = 1;
  localparam int PRIMING_BIT = 2;

  // Flag bits of both samples stay clear, so that every channel reads its
  // whole line and channel 0 sends only the line's first strobe.
  localparam bit [31:0] FLAG_BITS = 32'h3000_3000;

  localparam realtime CORE_PERIOD = 7.272;
  localparam realtime AHB_PERIOD = 20.0;
  localparam realtime RESET_LENGTH = 200.0;

  // Sweep of the reset against the write edge, in ps, once idle and once
  // printing. The write edge is known one cycle ahead, so no offset may reach
  // back a whole cycle. LINE_PERIOD 320 keeps the host rules of every level.
  localparam int FIRST_OFFSET = -3000;
  localparam int LAST_OFFSET = 2000;
  localparam int STEP = 10;
  localparam int POINTS = (LAST_OFFSET - FIRST_OFFSET) / STEP + 1;
  localparam int PRINT_PERIOD = 320;

  localparam int ACCESS_LIMIT = 16;
  localparam int HANG_CYCLES = 200;
  localparam int FAULTS_SHOWN = 4;

  typedef enum int {RESPONSE_OKAY, RESPONSE_ERROR, RESPONSE_HUNG, RESPONSE_BAD} response_t;

  // Clocks, unrelated in phase
  logic core_clk = 1'b0;
  logic ahb_hclk = 1'b0;
  logic core_rst_n = 1'b1;
  logic ahb_hresetn = 1'b1;

  initial begin
    #1.317;
    forever #(CORE_PERIOD / 2) core_clk = ~core_clk;
  end

  always #(AHB_PERIOD / 2) ahb_hclk = ~ahb_hclk;

  // Ports
  logic [31:0] line_data = '0;
  logic        line_last = 1'b0;
  logic        line_valid = 1'b0;
  logic        line_ready;
  logic [63:0] mask_data;
  logic [3:0]  mask_plane;
  logic        mask_valid;
  logic        mask_ready = 1'b1;
  logic        mask_latch;
  logic        dac_clk;
  logic [47:0] dac_sample;
  logic        ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = '0;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  assign ahb_hready = ahb_hreadyout;

  ginseng_hdc dut (.*);

  // Ports of the four sample memories, ahead of their pin delays
  logic [CHANNELS-1:0] port_enable;
  logic [CHANNELS-1:0] port_write;
  logic [CHANNELS-1:0][7:0] port_addr;

  assign port_enable = {dut.u_sample_mem3.enable, dut.u_sample_mem2.enable, dut.u_sample_mem1.enable, dut.u_sample_mem0.enable};
  assign port_write = {dut.u_sample_mem3.write, dut.u_sample_mem2.write, dut.u_sample_mem1.write, dut.u_sample_mem0.write};
  assign port_addr = {dut.u_sample_mem3.addr, dut.u_sample_mem2.addr, dut.u_sample_mem1.addr, dut.u_sample_mem0.addr};

  // Memory contents, read and mended through the stand-ins
  function automatic logic [63:0] peek(int channel, int address);
    case (channel)
      0: return dut.u_sample_mem0.u_memory.words[address];
      1: return dut.u_sample_mem1.u_memory.words[address];
      2: return dut.u_sample_mem2.u_memory.words[address];
      default: return dut.u_sample_mem3.u_memory.words[address];
    endcase
  endfunction

  function automatic void poke(int channel, int address, logic [63:0] value);
    case (channel)
      0: dut.u_sample_mem0.u_memory.words[address] = value;
      1: dut.u_sample_mem1.u_memory.words[address] = value;
      2: dut.u_sample_mem2.u_memory.words[address] = value;
      default: dut.u_sample_mem3.u_memory.words[address] = value;
    endcase
  endfunction

  function automatic realtime last_write(int channel);
    case (channel)
      0: return dut.u_sample_mem0.u_memory.last_write_time;
      1: return dut.u_sample_mem1.u_memory.last_write_time;
      2: return dut.u_sample_mem2.u_memory.last_write_time;
      default: return dut.u_sample_mem3.u_memory.last_write_time;
    endcase
  endfunction

  function automatic realtime last_corrupt(int channel);
    case (channel)
      0: return dut.u_sample_mem0.u_memory.last_corrupt_time;
      1: return dut.u_sample_mem1.u_memory.last_corrupt_time;
      2: return dut.u_sample_mem2.u_memory.last_corrupt_time;
      default: return dut.u_sample_mem3.u_memory.last_corrupt_time;
    endcase
  endfunction

  function automatic logic [31:0] word_of(int channel, int word);
    logic [63:0] pair;
    pair = peek(channel, word / 2);
    return (word % 2 == 1) ? pair[63:32] : pair[31:0];
  endfunction

  function automatic void set_word(int channel, int word, logic [31:0] value);
    logic [63:0] pair;
    pair = peek(channel, word / 2);
    if (word % 2 == 1)
      pair[63:32] = value;
    else
      pair[31:0] = value;
    poke(channel, word / 2, pair);
  endfunction

  // First core edge with the core's synchronized reset low
  bit watch_reset = 1'b0;
  realtime reset_edge = -1.0;

  always @(posedge core_clk)
    if (watch_reset && reset_edge < 0.0 && dut.u_core_reset_sync.rst_out_n === 1'b0)
      reset_edge = $realtime;

  // Verdict
  logic [31:0] expected [CHANNELS][WORDS];
  int points_run = 0;
  int points_failed = 0;
  int setup_faults = 0;
  int point_faults = 0;
  int next_to_read = 0;
  int landed_new = 0;
  int landed_old = 0;

  function automatic void fault(string text);
    point_faults++;
    if (point_faults <= FAULTS_SHOWN)
      $display("%t FAULT %s", $realtime, text);
  endfunction

  // AHB-Lite master. The address phase is driven after an edge and sampled on
  // the next one; the response is judged at the edges of the data phase.
  task automatic bus_access(input bit write, input bit [15:0] address, input bit [31:0] data,
                            output response_t response, output logic [31:0] read_data,
                            output int cycles);
    bit error_first;

    @(posedge ahb_hclk);
    #1.0;
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;
    @(posedge ahb_hclk);
    #1.0;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = data;

    cycles = 0;
    error_first = 1'b0;
    response = RESPONSE_HUNG;
    read_data = 'x;
    while (cycles < HANG_CYCLES) begin
      @(posedge ahb_hclk);
      cycles++;
      if (ahb_hreadyout === 1'b1) begin
        if (ahb_hresp === 1'b1)
          response = error_first ? RESPONSE_ERROR : RESPONSE_BAD;
        else
          response = error_first ? RESPONSE_BAD : RESPONSE_OKAY;
        read_data = ahb_hrdata;
        break;
      end
      // Two-cycle ERROR: hresp high with hreadyout low for exactly one cycle
      if (ahb_hreadyout !== 1'b0 || $isunknown(ahb_hresp) || error_first) begin
        response = RESPONSE_BAD;
        break;
      end
      error_first = ahb_hresp === 1'b1;
    end
  endtask

  // A stalled slave is freed by the AHB reset, so that the sweep goes on.
  task automatic free_bus();
    @(posedge ahb_hclk);
    #1.0;
    ahb_hresetn = 1'b0;
    #(5 * AHB_PERIOD);
    ahb_hresetn = 1'b1;
    #(4 * AHB_PERIOD);
  endtask

  task automatic bus_write(bit [15:0] address, bit [31:0] data);
    response_t response;
    logic [31:0] read_data;
    int cycles;
    bus_access(1'b1, address, data, response, read_data, cycles);
    if (response != RESPONSE_OKAY || cycles > ACCESS_LIMIT)
      fault($sformatf("write of %h to %h ended with %s after %0d cycles", data, address, response.name(), cycles));
    if (response == RESPONSE_HUNG)
      free_bus();
  endtask

  task automatic bus_read(input bit [15:0] address, output response_t response, output logic [31:0] data);
    int cycles;
    bus_access(1'b0, address, 32'd0, response, data, cycles);
    if (response == RESPONSE_BAD || response == RESPONSE_HUNG || cycles > ACCESS_LIMIT)
      fault($sformatf("read of %h ended with %s after %0d cycles", address, response.name(), cycles));
    if (response == RESPONSE_HUNG)
      free_bus();
  endtask

  // STATUS until the given bits are set and clear, ERROR taken while the core
  // is still coming out of reset
  task automatic wait_status(bit [31:0] set_bits, bit [31:0] clear_bits, int polls, string what);
    response_t response;
    logic [31:0] data;
    for (int poll = 0; poll < polls; poll++) begin
      bus_read(STATUS_ADDRESS, response, data);
      if (response == RESPONSE_OKAY && (data & set_bits) == set_bits && (data & clear_bits) == 0)
        return;
      #(1000.0);
    end
    fault($sformatf("%s never seen in STATUS", what));
  endtask

  function automatic bit [15:0] samples_address(int channel, int word);
    return SAMPLES_ADDRESS + SAMPLES_STRIDE * 16'(channel) + 16'(4 * word);
  endfunction

  // One reset time: a SAMPLES write, the reset at the given offset from the
  // edge at which the macro takes it, and every word judged afterwards
  task automatic cut_write(int point, int offset, bit printing);
    int channel;
    int word;
    logic [31:0] old_value;
    logic [31:0] new_value;
    response_t response;
    logic [31:0] read_data;
    int cycles;
    realtime write_edge = -1.0;
    realtime begin_time;
    bit read_before;
    bit read_after;
    bit found;
    string mode;
    string outcome;
    int others;

    channel = point % CHANNELS;
    word = (point * 181 + 511) % WORDS;
    old_value = expected[channel][word];
    new_value = old_value ^ ~FLAG_BITS;
    mode = printing ? "printing" : "idle";
    point_faults = 0;

    if (printing) begin
      wait_status(32'h1 << READY_BIT, 32'h0, 20, "READY");
      bus_write(LINE_PERIOD_ADDRESS, PRINT_PERIOD);
      bus_write(CTRL_ADDRESS, 32'h1 << STATE_INIT_BIT);
      bus_write(CTRL_ADDRESS, 32'h1 << START_BIT);
      #(4 * PRINT_PERIOD * CORE_PERIOD);
      wait_status(32'h1 << RUNNING_BIT, 32'h1 << PRIMING_BIT, 20, "printing");
      #(real'(point % 7) * 3.1);
    end
    setup_faults += point_faults;
    point_faults = 0;

    reset_edge = -1.0;
    begin_time = $realtime;
    found = 1'b0;
    read_before = 1'b0;
    read_after = 1'b0;
    fork
      bus_access(1'b1, samples_address(channel, word), new_value, response, read_data, cycles);
      begin
        // The macro takes the write on the edge after its ports first show it.
        bit read_seen;
        read_seen = 1'b0;
        repeat (400) begin
          @(posedge core_clk);
          #0.001;
          if (port_enable[channel] === 1'b1 && port_write[channel] === 1'b1
              && port_addr[channel] === 8'(word / 2)) begin
            found = 1'b1;
            read_before = read_seen;
            break;
          end
          read_seen = port_enable[channel] === 1'b1 && port_write[channel] === 1'b0;
        end
        if (found) begin
          write_edge = $realtime - 0.001 + CORE_PERIOD;
          watch_reset = 1'b1;
          fork
            begin
              @(posedge core_clk);
              #0.001;
              read_after = core_rst_n === 1'b1 && port_enable[channel] === 1'b1 && port_write[channel] === 1'b0;
            end
          join_none
          #(write_edge + real'(offset) / 1000.0 - $realtime);
          core_rst_n <= 1'b0;
          #(RESET_LENGTH);
          core_rst_n <= 1'b1;
        end
      end
    join
    watch_reset = 1'b0;
    if (read_before || read_after)
      next_to_read++;

    if (!found) begin
      fault($sformatf("SAMPLES write to word 0x%0h of channel %0d never reached the memory", word, channel));
      outcome = "not issued";
    end else begin
      if (response == RESPONSE_HUNG || response == RESPONSE_BAD || cycles > ACCESS_LIMIT)
        fault($sformatf("cut write ended with %s after %0d cycles", response.name(), cycles));
      if (response == RESPONSE_HUNG)
        free_bus();
      wait_status(32'h1 << READY_BIT, 32'h0, 20, "READY after the reset");

      // Every word of the four memories
      outcome = "bad";
      others = 0;
      for (int c = 0; c < CHANNELS; c++) begin
        for (int w = 0; w < WORDS; w++) begin
          logic [31:0] value;
          value = word_of(c, w);
          if ($isunknown(value)) begin
            fault($sformatf("word 0x%0h of channel %0d unknown (%h)", w, c, value));
            if (c != channel || w != word)
              others++;
            set_word(c, w, (c == channel && w == word) ? old_value : expected[c][w]);
          end else if (c == channel && w == word) begin
            if (value === new_value) begin
              landed_new++;
              outcome = "new";
              expected[c][w] = new_value;
            end else if (value === old_value) begin
              landed_old++;
              outcome = "old";
              if (response == RESPONSE_OKAY)
                fault($sformatf("OKAY for a write to word 0x%0h of channel %0d that did not land", w, c));
            end else begin
              fault($sformatf("cut word 0x%0h of channel %0d holds %h, neither old %h nor new %h",
                              w, c, value, old_value, new_value));
              set_word(c, w, old_value);
            end
          end else if (value !== expected[c][w]) begin
            fault($sformatf("word 0x%0h of channel %0d overwritten with %h, expected %h", w, c, value, expected[c][w]));
            others++;
            set_word(c, w, expected[c][w]);
          end
        end

        // No write after the reset has begun
        if (reset_edge < 0.0) begin
          if (c == 0)
            fault("no core edge seen with the synchronized reset low");
        end else begin
          if (last_write(c) > reset_edge)
            fault($sformatf("write landed in channel %0d at %t, after the first core edge in reset at %t",
                            c, last_write(c), reset_edge));
          if (last_corrupt(c) >= begin_time)
            fault($sformatf("write pins of channel %0d moved inside the window of the edge at %t", c, last_corrupt(c)));
        end
      end
    end

    points_run++;
    if (point_faults != 0) begin
      points_failed++;
      $display("%t point %0d %s, reset %0d ps from the write edge at %t (channel %0d word 0x%0h%s): %s, cut word %s, %0d other words hit, %0d faults",
               $realtime, point, mode, offset, write_edge, channel, word,
               read_before ? ", after a read" : (read_after ? ", before a read" : ""),
               response.name(), outcome, others, point_faults);
    end
  endtask

  task automatic sweep(bit printing);
    for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset += STEP)
      cut_write(points_run, offset, printing);
  endtask

  initial begin
    // Both resets from power-up
    #0.001;
    core_rst_n = 1'b0;
    ahb_hresetn = 1'b0;
    #(RESET_LENGTH);
    core_rst_n = 1'b1;
    ahb_hresetn = 1'b1;
    wait_status(32'h1 << READY_BIT, 32'h0, 20, "READY after power-up");

    // Known contents through the SAMPLES window
    for (int c = 0; c < CHANNELS; c++) begin
      for (int w = 0; w < WORDS; w++) begin
        expected[c][w] = $urandom() & ~FLAG_BITS;
        bus_write(samples_address(c, w), expected[c][w]);
      end
    end
    for (int c = 0; c < CHANNELS; c++)
      for (int w = 0; w < WORDS; w++)
        if (word_of(c, w) !== expected[c][w])
          fault($sformatf("fill: word 0x%0h of channel %0d holds %h, expected %h", w, c, word_of(c, w), expected[c][w]));
    setup_faults += point_faults;
    point_faults = 0;
    $display("%t filled %0d words, %0d faults", $realtime, CHANNELS * WORDS, setup_faults);

    sweep(1'b0);
    $display("%t idle sweep: %0d reset times, %0d failed", $realtime, points_run, points_failed);
    sweep(1'b1);
    $display("%t both sweeps: %0d reset times, %0d failed, %0d writes next to a read slot", $realtime,
             points_run, points_failed, next_to_read);
    $display("cut words: %0d new, %0d old; window faults of every memory: %0d writes, %0d reads (not judged outside the sample memories)",
             landed_new, landed_old, reset_cut_memory_log::write_faults, reset_cut_memory_log::read_faults);

    if (points_run != 2 * POINTS || setup_faults != 0) begin
      $display("RESET-CUT-SAMPLE FAIL: %0d reset times swept of %0d, %0d failed, %0d faults outside the sweep",
               points_run, 2 * POINTS, points_failed, setup_faults);
      $fatal(1, "sweep incomplete or faults outside it");
    end else if (points_failed != 0) begin
      $display("RESET-CUT-SAMPLE FAIL: %0d reset times swept, %0d failed", points_run, points_failed);
      $fatal(1, "reset cut faults");
    end
    $display("RESET-CUT-SAMPLE PASS: %0d reset times swept, 0 failed", points_run);
    $finish;
  end

  initial begin
    #(40_000_000.0);
    $display("RESET-CUT-SAMPLE FAIL: time-out after %0d reset times of %0d", points_run, 2 * POINTS);
    $fatal(1, "time-out");
  end

endmodule

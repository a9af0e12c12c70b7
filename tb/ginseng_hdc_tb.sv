// Self-checking top-level testbench of ginseng-hdc

module ginseng_hdc_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import ginseng_model::*;

  localparam longint NEVER = NO_END;
  localparam int STALL_HISTORY = 16384;
  localparam int SELECT_BUDGET = 3360;
  // A pre-send of 60 beats with 16 stall cycles must fit the 80 cycles after a last boundary
  // at the minimum gap, which leaves the streamer 4 cycles of its own. A segment plane that is
  // given its 20 beats, the stalls and 8 cycles more must also arrive complete.
  localparam int PRESEND_SLACK = 4;
  localparam int SEGMENT_SLACK = 8;

  // Lines that end this near a selection start make the stimulus ambiguous
  localparam int SELECT_MARGIN = 8;
  localparam int ACCESS_LIMIT = 16;

  // Every selection takes the same time, so SELECT_MAX has one value per lane count
  localparam int SELECT_CYCLES_EIGHT = 213;
  localparam int SELECT_CYCLES_FOUR = 335;

  // First clearing beat after a core reset, counted from the first edge that samples
  // core_rst_n high
  localparam int CLEAR_OFFER_EDGES = 4;

  // Data phase of an access that the AHB side answers alone (unmapped, or of another size up
  // to its first ERROR cycle), and the wait added in the first cycle after ahb_hresetn rises
  localparam int DECIDE_CYCLES = 2;
  localparam int RESET_SETTLE_CYCLES = 3;

  localparam bit [15:0] UNMAPPED_ADDRESS = 16'h0040;

  localparam realtime RESET_LENGTH = 80.0;
  localparam realtime WATCHDOG_NS = 2_500_000.0;

  localparam int OKAY = 0;
  localparam int ERROR = 1;
  localparam int CUT = 2;
  localparam int ALLOW_OKAY = 1;
  localparam int ALLOW_ERROR = 2;
  localparam int ALLOW_EITHER = 3;

  typedef enum int {
    PHASE_UNKNOWN,
    PHASE_RESET,
    PHASE_CLEARING,
    PHASE_STOPPED,
    PHASE_PRIMING,
    PHASE_PRINTING,
    PHASE_STOPPING
  } phase_t;

  typedef struct {
    line_codes codes;
    int beats;
    int gap_per_mille;
    longint not_before;
    int tag;
  } line_job_t;

  // Clocks and resets
  realtime core_period = 7.272;
  realtime ahb_period = 20.0;
  logic core_clk = 1'b0;
  logic ahb_hclk = 1'b0;
  logic core_rst_n = 1'b1;
  logic ahb_hresetn = 1'b1;

  // Line input
  logic [31:0] line_data = '0;
  logic line_last = 1'b0;
  logic line_valid = 1'b0;
  logic line_ready;

  // Mask stream
  logic [63:0] mask_data;
  logic [3:0] mask_plane;
  logic mask_valid;
  logic mask_ready = 1'b0;
  logic mask_latch;

  // DAC
  logic dac_clk;
  logic [47:0] dac_sample;

  // AHB-Lite
  logic ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;

  // Test
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  // Single slave, so the bus ready is the slave's own
  assign ahb_hready = ahb_hreadyout;

  ginseng_hdc dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .line_data     (line_data),
    .line_last     (line_last),
    .line_valid    (line_valid),
    .line_ready    (line_ready),
    .mask_data     (mask_data),
    .mask_plane    (mask_plane),
    .mask_valid    (mask_valid),
    .mask_ready    (mask_ready),
    .mask_latch    (mask_latch),
    .dac_clk       (dac_clk),
    .dac_sample    (dac_sample),
    .ahb_hclk      (ahb_hclk),
    .ahb_hresetn   (ahb_hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Reference model
  ginseng_reference model;

  // Verdict
  int errors = 0;
  string test_name = "workload";

  // Sheet state
  phase_t phase = PHASE_UNKNOWN;
  int lanes = 4;
  int select_bound = 840;
  int select_cycles = SELECT_CYCLES_FOUR;
  int run_period = 859;
  longint start_begin_edge = -1;
  longint start_end_edge = -1;
  longint first_start = -1;
  bit late_start_reported = 1'b0;
  int current_line = -1;
  longint line_start_edge = -1;
  int stop_after = -1;
  longint stop_edge = -1;
  longint clear_strobe_edge = -1;
  bit stop_hold = 1'b0;
  int boundary_count = 0;
  bit presend_passed = 1'b0;
  bit channel_ended [CHANNELS] = '{default: 1'b0};
  line_planes sheet_planes [int];
  longint select_start [int];
  longint line_start_edges [$];
  int selections_since_clear = 0;
  longint last_select_start = -1;
  int lines_fired = 0;
  int strobes_seen = 0;
  int dropped_planes = 0;
  int beats_seen = 0;
  int dac_captures = 0;

  // DAC expectations
  bit dac_known = 1'b0;
  bit [11:0] expect_first [CHANNELS] = '{default: 12'd0};
  bit [11:0] expect_second [CHANNELS] = '{default: 12'd0};
  bit [11:0] rest_previous = '0;
  longint rest_settle_edge = -1;
  bit dac_running = 1'b0;
  longint dac_anchor = 0;
  longint dac_start_edge = -1;

  // Outputs of the previous cycle and inputs driven for the next edge
  longint core_edge = 0;
  logic prev_line_ready = 1'b0;
  logic prev_mask_valid = 1'b0;
  logic prev_mask_latch = 1'b0;
  logic prev_dac_clk = 1'b0;
  logic [3:0] prev_mask_plane = '0;
  logic [63:0] prev_mask_data = '0;
  logic [47:0] prev_dac_sample = '0;
  bit driven_line_valid = 1'b0;
  bit driven_mask_ready = 1'b0;

  // Serializer
  bit [63:0] received [PLANES][PLANE_BEATS];
  int received_count [PLANES] = '{default: 0};
  bit [63:0] latched [PLANES][PLANE_BEATS];

  // Expected mask stream
  mask_group groups [$];

  // mask_ready stalls
  longint stall_total = 0;
  longint stall_log [STALL_HISTORY];
  int stall_per_mille = 0;
  longint stall_from [$];
  longint stall_to [$];

  // Line source
  int no_boundaries [$];
  line_job_t line_jobs [$];
  line_job_t job;
  bit job_active = 1'b0;
  int job_beat = 0;
  int dut_beats = 0;
  bit driver_hold = 1'b0;
  longint job_end [int];
  int next_tag = 0;
  bit ready_confirmed = 1'b0;

  // Status as seen over time
  bit_history running_history;
  bit_history ready_history;
  bit_history priming_history;
  bit_history late_history;
  bit_history length_history;
  bit_history state_init_history;

  // AHB side
  realtime ahb_rise_time = 0.0;
  bit ahb_busy = 1'b0;
  bit ahb_reset_seen = 1'b0;
  int core_resets = 0;
  realtime core_reset_time = -1.0;
  realtime core_release_time = -1.0;
  longint core_release_edge = -1;
  bit clear_offer_due = 1'b0;
  realtime final_cycle_time = 0.0;
  int access_cycles = 0;
  bit read_unknown = 1'b0;

  // Failures
  function automatic void fail(string text);
    errors++;
    if (errors <= 60)
      $display("ERROR at %0.3f ns, core edge %0d: %s", $realtime, core_edge, text);
  endfunction

  task automatic finish_bench();
    if (model.faults > 0)
      errors += model.faults;
    $display("lines fired %0d, strobes %0d, mask beats %0d, DAC captures %0d, planes cut short %0d",
             lines_fired, strobes_seen, beats_seen, dac_captures, dropped_planes);
    $display("input lines discarded %0d, printed blank %0d, core resets %0d",
             model.lines_discarded, model.lines_blank, core_resets);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors in test %s)", errors, test_name);
      $error("%0d checks failed", errors);
    end
    $finish;
  endtask

  // Clocks
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial
    forever #(ahb_period / 2.0) ahb_hclk = ~ahb_hclk;

  // Edge count, and the first edge that samples core_rst_n high
  always @(posedge core_clk) begin
    core_edge = core_edge + 1;
    if (core_rst_n !== 1'b1)
      core_release_edge = -1;
    else if (core_release_edge < 0)
      core_release_edge = core_edge;
  end

  always @(posedge ahb_hclk)
    ahb_rise_time = $realtime;

  // Watchdog
  initial begin
    #(WATCHDOG_NS);
    fail("watchdog: the test did not finish");
    finish_bench();
  end

  // ---------------------------------------------------------------------
  // Core side, checked at every falling edge of core_clk
  // ---------------------------------------------------------------------

  always @(negedge core_clk)
    core_step();

  function automatic void core_step();
    longint at_edge;
    bit dac_falls;
    bit dac_rises;
    bit strobe_rise;

    at_edge = core_edge;

    // Reset
    if (core_rst_n !== 1'b1) begin
      if (phase != PHASE_RESET)
        enter_reset();
      check_reset_outputs();
      drive_mask_ready(at_edge);
      keep_outputs();
      return;
    end
    if (phase == PHASE_UNKNOWN) begin
      keep_outputs();
      return;
    end
    if (phase == PHASE_RESET)
      leave_reset(at_edge);

    if (at_edge % 256 == 0)
      model.forget_writes(at_edge);

    // Transfers at this edge
    if (prev_line_ready === 1'b1 && driven_line_valid)
      line_beat_taken(at_edge);
    if (prev_mask_valid === 1'b1 && driven_mask_ready)
      mask_beat_taken(at_edge, prev_mask_plane, prev_mask_data);

    // Outputs after this edge
    if ($isunknown({line_ready, mask_valid, mask_latch, dac_clk, dac_sample}))
      fail("a core output is unknown after reset");
    if (mask_valid === 1'b1 && $isunknown({mask_plane, mask_data}))
      fail("mask beat with unknown bits");
    check_line_ready(at_edge);
    if (clear_offer_due && mask_valid === 1'b1) begin
      clear_offer_due = 1'b0;
      if (at_edge - core_release_edge != CLEAR_OFFER_EDGES)
        fail($sformatf("first clearing beat offered %0d edges after the first edge with core_rst_n high, not %0d",
                       at_edge - core_release_edge, CLEAR_OFFER_EDGES));
    end
    dac_falls = prev_dac_clk === 1'b1 && dac_clk === 1'b0;
    dac_rises = prev_dac_clk === 1'b0 && dac_clk === 1'b1;
    check_dac_clock(at_edge, dac_rises);
    if (dac_sample !== prev_dac_sample && !dac_falls)
      fail($sformatf("dac_sample changed from %h to %h on an edge where dac_clk does not fall",
                     prev_dac_sample, dac_sample));
    strobe_rise = mask_latch === 1'b1 && prev_mask_latch !== 1'b1;
    if (mask_latch === 1'b1 && prev_mask_latch === 1'b1)
      fail("mask_latch high for more than one cycle");

    // Line schedule, strobes and DAC codes
    step_schedule(at_edge, dac_falls, strobe_rise);
    check_dac(dac_rises);

    // Inputs for the next edge
    drive_line(at_edge);
    drive_mask_ready(at_edge);
    keep_outputs();
  endfunction

  function automatic void keep_outputs();
    prev_line_ready = line_ready;
    prev_mask_valid = mask_valid;
    prev_mask_latch = mask_latch;
    prev_dac_clk = dac_clk;
    prev_mask_plane = mask_plane;
    prev_mask_data = mask_data;
    prev_dac_sample = dac_sample;
  endfunction

  // Core reset

  function automatic void enter_reset();
    phase = PHASE_RESET;
    ready_confirmed = 1'b0;
    core_resets++;
    groups.delete();
    model.core_reset();
    running_history.reset(1'b0);
    ready_history.reset(1'b0);
    priming_history.reset(1'b0);
    late_history.reset(1'b0);
    length_history.reset(1'b0);
    state_init_history.reset(1'b0);
    line_start_edges.delete();
    sheet_planes.delete();
    select_start.delete();
    selections_since_clear = 0;
    first_start = -1;
    current_line = -1;
    stop_after = -1;
    stop_edge = -1;
    clear_strobe_edge = -1;
    stop_hold = 1'b0;
    dac_running = 1'b0;
    dac_start_edge = -1;
    rest_settle_edge = -1;
    dut_beats = 0;
    dac_known = 1'b1;
    foreach (expect_first[c]) begin
      expect_first[c] = '0;
      expect_second[c] = '0;
    end
  endfunction

  function automatic void check_reset_outputs();
    if (line_ready !== 1'b0)
      fail("line_ready not low during core reset");
    if (mask_valid !== 1'b0)
      fail("mask_valid not low during core reset");
    if (mask_latch !== 1'b0)
      fail("mask_latch not low during core reset");
    if (dac_clk !== 1'b0)
      fail("dac_clk not low during core reset");
    if (dac_sample !== '0)
      fail($sformatf("dac_sample %h during core reset, not zero", dac_sample));
  endfunction

  function automatic void leave_reset(longint at_edge);
    mask_group clearing;
    phase = PHASE_CLEARING;
    clear_offer_due = 1'b1;
    clearing = new(null, -1, 0, at_edge);
    clearing.clearing = 1'b1;
    groups.push_back(clearing);
  endfunction

  // Line input

  function automatic void drive_line(longint at_edge);
    if (!job_active && line_jobs.size() > 0 && !driver_hold && at_edge >= line_jobs[0].not_before) begin
      job = line_jobs.pop_front();
      job_active = 1'b1;
      job_beat = 0;
    end
    if (job_active && $urandom_range(999) >= job.gap_per_mille) begin
      driven_line_valid = 1'b1;
      line_valid = 1'b1;
      line_data = (job_beat < LINE_BEATS) ? job.codes.beat(job_beat) : $urandom();
      line_last = job_beat == job.beats - 1;
    end else begin
      driven_line_valid = 1'b0;
      line_valid = 1'b0;
      line_data = $urandom();
      line_last = 1'($urandom_range(1));
    end
  endfunction

  function automatic void line_beat_taken(longint at_edge);
    int running;
    bit was_length;

    job_beat++;
    dut_beats++;
    if (job_beat < job.beats)
      return;

    running = running_history.over(at_edge - 2, at_edge);
    if (running == 2)
      model.fault("a line ends while RUNNING changes");
    was_length = model.line_length;
    model.input_line_end(job.codes, dut_beats, running == 1, at_edge);
    if (model.line_length && !was_length)
      length_history.change(at_edge, at_edge + 4, 1'b1);
    job_end[job.tag] = at_edge;
    dut_beats = 0;
    job_active = 1'b0;
  endfunction

  function automatic void check_line_ready(longint at_edge);
    if (line_ready === 1'b1 && prev_line_ready === 1'b1)
      fail("line_ready high in two cycles in a row");
    if (line_ready === 1'b1 && model.full_count(at_edge - 2) >= 2)
      fail("line_ready high while both line buffers hold lines not yet selected");
  endfunction

  // Mask stream

  function automatic void drive_mask_ready(longint at_edge);
    bit ready;
    ready = 1'b1;
    if (stall_per_mille > 0 && $urandom_range(999) < stall_per_mille)
      ready = 1'b0;
    foreach (stall_from[i])
      if (at_edge + 1 >= stall_from[i] && at_edge + 1 <= stall_to[i])
        ready = 1'b0;
    mask_ready = ready;
    driven_mask_ready = ready;
    if (!ready)
      stall_total++;
    stall_log[(at_edge + 1) % STALL_HISTORY] = stall_total;
  endfunction

  function automatic longint stalls_between(longint from_edge, longint to_edge);
    if (to_edge < from_edge)
      return 0;
    if (from_edge < 1)
      from_edge = 1;
    if (to_edge - from_edge >= STALL_HISTORY - 2)
      return NEVER / 4;
    return stall_log[to_edge % STALL_HISTORY] - stall_log[(from_edge - 1) % STALL_HISTORY];
  endfunction

  function automatic void mask_beat_taken(longint at_edge, logic [3:0] plane, logic [63:0] data);
    int index;

    beats_seen++;
    if (plane >= PLANES) begin
      fail($sformatf("mask beat names plane %0d", plane));
      return;
    end
    received[plane][received_count[plane] % PLANE_BEATS] = data;
    received_count[plane]++;

    index = 0;
    while (index < groups.size() && groups[index].complete())
      index++;
    if (index >= groups.size()) begin
      fail($sformatf("mask beat of plane %0d with no plane due (data %h)", plane, data));
      return;
    end
    if (!groups[index].fits(plane, data) && groups[index].soft_cut && index + 1 < groups.size()
        && groups[index + 1].fits(plane, data)) begin
      groups[index].position = groups[index].total();
      index++;
    end
    if (!groups[index].fits(plane, data)) begin
      fail($sformatf("mask beat of %s, block %0d: expected plane %0d data %h, seen plane %0d data %h",
                     groups[index].name(), groups[index].position % PLANE_BEATS,
                     groups[index].next_plane(), groups[index].next_word(), plane, data));
    end else if (at_edge < groups[index].start_edge) begin
      fail($sformatf("beat of %s at edge %0d, before edge %0d at which it may start",
                     groups[index].name(), at_edge, groups[index].start_edge));
    end
    groups[index].position++;
  endfunction

  function automatic void serializer_latch();
    for (int p = 0; p < PLANES; p++) begin
      int count;
      count = received_count[p] > PLANE_BEATS ? PLANE_BEATS : received_count[p];
      if (received_count[p] >= PLANE_BEATS)
        for (int b = 0; b < PLANE_BEATS; b++)
          latched[p][b] = received[p][b];
      else
        for (int b = 0; b < count; b++)
          latched[p][b] = received[p][b];
      received_count[p] = 0;
    end
  endfunction

  function automatic void judge_group(mask_group group, longint at_edge);
    if (group.complete()) begin
      foreach (group.planes[i])
        for (int b = 0; b < PLANE_BEATS; b++)
          if (latched[group.planes[i]][b] !== group.data.word[group.planes[i]][b])
            fail($sformatf("latched plane %0d block %0d of %s is %h, expected %h",
                           group.planes[i], b, group.name(), latched[group.planes[i]][b],
                           group.data.word[group.planes[i]][b]));
    end else begin
      longint window;
      longint needed;
      window = at_edge - group.window_edge + 1;
      needed = group.total() + stalls_between(group.window_edge, at_edge) + group.slack;
      if (window >= needed)
        fail($sformatf("%s has %0d of %0d beats at its strobe, with %0d edges to send them",
                       group.name(), group.position, group.total(), window));
      else
        dropped_planes++;
    end
  endfunction

  // A boundary strobe latches the planes due and opens the next one
  function automatic void boundary_strobe(longint at_edge, int line, int boundary);
    bit found;
    mask_group group;

    strobes_seen++;
    serializer_latch();
    found = 1'b0;
    while (groups.size() > 0 && !found) begin
      group = groups.pop_front();
      if (!group.clearing && group.line == line && group.boundary == boundary) begin
        judge_group(group, at_edge);
        found = 1'b1;
      end
    end
    if (!found)
      fail($sformatf("no planes were due at the strobe of boundary %0d of line %0d", boundary, line));
    if (boundary < STROBES - 1) begin
      group = new(sheet_planes[line], line, boundary + 1, at_edge + 1);
      group.slack = SEGMENT_SLACK;
      groups.push_back(group);
    end
  endfunction

  function automatic void clearing_strobe(longint at_edge);
    strobes_seen++;
    serializer_latch();
    if (groups.size() == 0 || !groups[0].clearing) begin
      fail("strobe with no clearing planes due");
    end else if (!groups[0].complete()) begin
      fail($sformatf("clearing strobe after %0d of 60 zero beats", groups[0].position));
    end else begin
      foreach (groups[0].planes[i])
        for (int b = 0; b < PLANE_BEATS; b++)
          if (latched[groups[0].planes[i]][b] !== '0)
            fail($sformatf("plane %0d block %0d latched at the clearing strobe is %h, not zero",
                           groups[0].planes[i], b, latched[groups[0].planes[i]][b]));
    end
    groups.delete();
    clear_strobe_edge = at_edge;
    if (phase == PHASE_STOPPING)
      running_history.settle(at_edge + 16);
    ready_history.change(at_edge, at_edge + 32, 1'b1);
    phase = PHASE_STOPPED;
  endfunction

  // Line schedule

  function automatic void step_schedule(longint at_edge, bit dac_falls, bit strobe_rise);
    bit strobe_due;
    int strobe_boundary;
    bit end_of_waveform;

    strobe_due = 1'b0;
    strobe_boundary = 0;
    end_of_waveform = 1'b0;

    // Line starts and the stop
    if (phase == PHASE_PRIMING) begin
      if (strobe_rise) begin
        if (start_end_edge < 0 || at_edge < start_begin_edge + 4 * run_period + 5
            || at_edge > start_end_edge + 4 * run_period + 5 + 8)
          fail($sformatf("line 0 starts at edge %0d, START was written from edge %0d to %0d, period %0d",
                         at_edge, start_begin_edge, start_end_edge, run_period));
        first_start = at_edge;
        priming_history.settle(at_edge);
        phase = PHASE_PRINTING;
        begin_line(0, at_edge);
      end else if (start_end_edge >= 0 && at_edge > start_end_edge + 4 * run_period + 5 + 8
                   && !late_start_reported) begin
        fail("line 0 did not start at the end of the priming period");
        late_start_reported = 1'b1;
      end
    end else if (phase == PHASE_PRINTING || phase == PHASE_STOPPING) begin
      longint next_start;
      next_start = first_start + 4 * longint'(run_period) * (current_line + 1);
      if (phase == PHASE_PRINTING && stop_after == current_line && at_edge == next_start - 5)
        begin_stop(at_edge);
      if (phase == PHASE_STOPPING && at_edge == stop_edge + 5)
        while (groups.size() > 0 && !groups[0].clearing)
          void'(groups.pop_front());
      if (phase == PHASE_PRINTING && at_edge == next_start)
        begin_line(current_line + 1, at_edge);
    end

    // Samples of the line in progress
    if ((phase == PHASE_PRINTING || phase == PHASE_STOPPING) && current_line >= 0
        && at_edge >= line_start_edge && (at_edge - line_start_edge) % 4 == 0
        && (at_edge - line_start_edge) / 4 < run_period) begin
      if (!dac_falls)
        fail($sformatf("sample %0d of line %0d is due on an edge where dac_clk does not fall",
                       (at_edge - line_start_edge) / 4, current_line));
      play_sample(at_edge, int'((at_edge - line_start_edge) / 4), strobe_due, strobe_boundary, end_of_waveform);
    end else if (dac_falls && (phase == PHASE_STOPPED || phase == PHASE_PRIMING
                               || phase == PHASE_CLEARING)) begin
      rest_level(at_edge);
    end

    // Strobes
    if (strobe_due) begin
      if (!strobe_rise)
        fail($sformatf("no strobe for boundary %0d of line %0d", strobe_boundary, current_line));
      else
        boundary_strobe(at_edge, current_line, strobe_boundary);
    end else if (strobe_rise) begin
      if (phase == PHASE_CLEARING || (phase == PHASE_STOPPING && at_edge > stop_edge))
        clearing_strobe(at_edge);
      else
        fail($sformatf("strobe that no boundary or stop calls for (phase %s)", phase.name()));
    end

    // Pre-send point
    if ((phase == PHASE_PRINTING || phase == PHASE_STOPPING) && current_line >= 0 && !presend_passed
        && at_edge <= stop_edge_or_never()) begin
      if ((strobe_due && strobe_boundary == STROBES - 1) || end_of_waveform
          || at_edge == line_start_edge - 5 + 4 * longint'(run_period - END_WINDOW))
        presend_point(at_edge);
    end
  endfunction

  function automatic longint stop_edge_or_never();
    return stop_edge < 0 ? NEVER : stop_edge;
  endfunction

  function automatic void begin_line(int line, longint at_edge);
    line_codes codes;
    int late_before;
    bit init_pending;

    current_line = line;
    line_start_edge = at_edge;
    boundary_count = 0;
    presend_passed = 1'b0;
    foreach (channel_ended[c])
      channel_ended[c] = 1'b0;
    line_start_edges.push_back(at_edge - 5);
    lines_fired++;
    model.line_fired();

    // Selection of the next line started with this line
    late_before = model.late_count;
    init_pending = model.state_init;
    codes = model.take_line(at_edge - 5, 1'b0, SELECT_MARGIN);
    if (model.late_count > late_before)
      late_history.change(at_edge - 7, at_edge + 2, 1'b1);
    if (init_pending)
      state_init_history.change(at_edge - 7, at_edge + 2, 1'b0);
    sheet_planes[line + 1] = model.select_line(codes);
    select_start[line + 1] = at_edge - 5;
    last_select_start = at_edge - 5;
    selections_since_clear++;
  endfunction

  function automatic void play_sample(longint at_edge, int index, output bit strobe_due,
                                      output int strobe_boundary, output bit end_of_waveform);
    strobe_due = 1'b0;
    strobe_boundary = 0;
    end_of_waveform = 1'b0;
    for (int c = 0; c < CHANNELS; c++) begin
      bit [15:0] first;
      bit [15:0] second;
      if (channel_ended[c])
        continue;
      model.sample_at(c, index, at_edge - 5, first, second);
      follow_trim(c, at_edge, first, second);
      if (first[END_BIT:BOUNDARY_BIT] != second[END_BIT:BOUNDARY_BIT])
        model.fault("a sample written while it may be read changes its flags");
      expect_first[c] = model.trim(c, first[11:0]);
      expect_second[c] = model.trim(c, second[11:0]);
      if (first[END_BIT])
        channel_ended[c] = 1'b1;
      if (c == 0) begin
        if (index == 0 || first[BOUNDARY_BIT]) begin
          if (boundary_count < STROBES && index < run_period - END_WINDOW) begin
            strobe_due = 1'b1;
            strobe_boundary = boundary_count;
          end
          boundary_count++;
        end
        if (first[END_BIT])
          end_of_waveform = 1'b1;
      end
    end
    dac_known = 1'b1;
  endfunction

  // TRIM writes while printing. The model keeps a channel's old trim until the channel plays a
  // sample with the new one, and only the new one after that, so every code, and every CLAMPED
  // set where STATUS has the field, is judged with the trim that its sample played with.
  bit trim_pending [CHANNELS] = '{default: 1'b0};
  bit trim_taken [CHANNELS] = '{default: 1'b0};
  bit [31:0] trim_before [CHANNELS];
  bit [31:0] trim_after [CHANNELS];
  longint trim_from [CHANNELS];
  longint trim_to [CHANNELS];
  longint trim_begin [CHANNELS];
  longint trim_first_read [CHANNELS];
  int trim_resets [CHANNELS];
  int trim_old_samples = 0;
  int trim_new_samples = 0;
  int trim_bad_samples = 0;
  int trim_clipped_old = 0;
  int trim_clipped_new = 0;
  int trim_first_new [int];
  int trim_phases [CHANNELS][4] = '{default: '{default: 0}};

  // floor(code x GAIN / 2048) + OFFSET of a TRIM word, before the clamp
  function automatic longint trim_sum(bit [31:0] trim, bit [11:0] code);
    return ((longint'(code) * longint'(trim[11:0])) >> 11) + longint'($signed(trim[27:16]));
  endfunction

  function automatic bit trim_clips(bit [31:0] trim, bit [11:0] code);
    return trim_sum(trim, code) < 0 || trim_sum(trim, code) > 4095;
  endfunction

  function automatic bit [11:0] trim_code(bit [31:0] trim, bit [11:0] code);
    longint sum;
    sum = trim_sum(trim, code);
    if (sum < 0)
      return 12'd0;
    if (sum > 4095)
      return 12'd4095;
    return 12'(sum);
  endfunction

  function automatic bit [31:0] model_trim(int channel);
    return {4'b0, model.offset[channel], 4'b0, model.gain[channel]};
  endfunction

  // The window of a TRIM write closes at the first sample read more than two edges after the
  // access ended
  function automatic void close_trim(int channel);
    if (!trim_taken[channel])
      model.write_trim(channel, trim_after[channel]);
    else
      trim_first_new[int'(trim_first_read[channel] - trim_begin[channel])]++;
    trim_pending[channel] = 1'b0;
  endfunction

  function automatic void follow_trim(int channel, longint at_edge, bit [15:0] first, bit [15:0] second);
    bit [11:0] seen;
    bit [11:0] old_code;
    bit [11:0] new_code;
    string again;

    if (!trim_pending[channel] || at_edge < trim_from[channel])
      return;
    if (core_resets != trim_resets[channel]) begin
      trim_pending[channel] = 1'b0;
      return;
    end
    if (at_edge - 5 > trim_to[channel]) begin
      close_trim(channel);
      return;
    end
    if (first != second) begin
      model.fault("a sample write and a TRIM write meet on one sample");
      return;
    end

    seen = dac_sample[12*channel +: 12];
    old_code = trim_code(trim_before[channel], first[11:0]);
    new_code = trim_code(trim_after[channel], first[11:0]);
    if (old_code == new_code)
      model.fault($sformatf("code %0d plays alike with both trims of channel %0d", first[11:0], channel));
    if (seen === new_code) begin
      if (!trim_taken[channel]) begin
        model.write_trim(channel, trim_after[channel]);
        trim_taken[channel] = 1'b1;
        trim_first_read[channel] = at_edge - 5;
      end
      trim_new_samples++;
      if (trim_clips(trim_after[channel], first[11:0]))
        trim_clipped_new++;
    end else if (seen === old_code && !trim_taken[channel]) begin
      trim_old_samples++;
      if (trim_clips(trim_before[channel], first[11:0]))
        trim_clipped_old++;
    end else begin
      trim_bad_samples++;
      again = trim_taken[channel] ? " (played before)" : "";
      if (trim_bad_samples <= 20)
        $display("TRIM write: channel %0d plays %0d for code %0d read at edge %0d, old trim %0d, new trim %0d%s, old gain with new offset %0d, new gain with old offset %0d",
                 channel, seen, first[11:0], at_edge - 5, old_code, new_code, again,
                 trim_code({trim_after[channel][31:16], trim_before[channel][15:0]}, first[11:0]),
                 trim_code({trim_before[channel][31:16], trim_after[channel][15:0]}, first[11:0]));
    end
  endfunction

  function automatic void presend_point(longint at_edge);
    mask_group group;

    presend_passed = 1'b1;
    foreach (groups[i])
      if (!groups[i].clearing && groups[i].line == current_line && groups[i].boundary >= boundary_count)
        groups[i].soft_cut = 1'b1;
    if (!sheet_planes.exists(current_line + 1)) begin
      fail($sformatf("no line selected after line %0d", current_line));
      return;
    end
    group = new(sheet_planes[current_line + 1], current_line + 1, 0, at_edge + 1);
    group.window_edge = at_edge + 1;
    if (select_start[current_line + 1] + select_bound + 1 > group.window_edge)
      group.window_edge = select_start[current_line + 1] + select_bound + 1;
    group.slack = PRESEND_SLACK;
    groups.push_back(group);
  endfunction

  function automatic void begin_stop(longint at_edge);
    mask_group clearing;
    phase = PHASE_STOPPING;
    stop_edge = at_edge;
    foreach (groups[i])
      groups[i].soft_cut = 1'b1;
    clearing = new(null, -1, 0, at_edge + 1);
    clearing.clearing = 1'b1;
    groups.push_back(clearing);
    model.stop_done();
    running_history.change(at_edge, NEVER, 1'b0);
    stop_hold = 1'b1;
  endfunction

  // DAC codes

  function automatic void rest_level(longint at_edge);
    foreach (expect_first[c]) begin
      if (stop_hold && clear_strobe_edge >= 0 && at_edge <= clear_strobe_edge + 4) begin
        expect_second[c] = model.rest;
      end else begin
        expect_first[c] = model.rest;
        expect_second[c] = (at_edge <= rest_settle_edge) ? rest_previous : model.rest;
      end
    end
    if (!(stop_hold && clear_strobe_edge >= 0 && at_edge <= clear_strobe_edge + 4))
      stop_hold = 1'b0;
    dac_known = 1'b1;
  endfunction

  function automatic void check_dac(bit dac_rises);
    if (!dac_known)
      return;
    if (dac_rises)
      dac_captures++;
    for (int c = 0; c < CHANNELS; c++) begin
      bit [11:0] seen;
      seen = dac_sample[12*c +: 12];
      if (seen !== expect_first[c] && seen !== expect_second[c]) begin
        fail($sformatf("channel %0d drives %0d, expected %0d%s (line %0d, phase %s)", c, seen,
                       expect_first[c],
                       expect_first[c] == expect_second[c] ? "" : $sformatf(" or %0d", expect_second[c]),
                       current_line, phase.name()));
        expect_first[c] = seen;
      end else begin
        expect_first[c] = seen;
      end
      expect_second[c] = expect_first[c];
    end
  endfunction

  function automatic void check_dac_clock(longint at_edge, bit dac_rises);
    if (!dac_running) begin
      if (dac_rises) begin
        if (clear_strobe_edge < 0 || at_edge <= clear_strobe_edge)
          fail("dac_clk starts before the clearing strobe after reset");
        dac_running = 1'b1;
        dac_anchor = at_edge - 2;
        dac_start_edge = at_edge;
      end else if (dac_clk !== 1'b0) begin
        fail("dac_clk not low before it starts");
      end
    end else if (dac_clk !== (((at_edge - dac_anchor) % 4) >= 2)) begin
      fail("dac_clk is not core_clk divided by four");
      dac_anchor = dac_clk ? at_edge - 2 : at_edge;
    end
  endfunction

  // ---------------------------------------------------------------------
  // AHB side
  // ---------------------------------------------------------------------

  always @(negedge ahb_hclk) begin
    if (ahb_hresetn !== 1'b1) begin
      if (ahb_reset_seen && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
        fail("AHB slave not ready with OKAY during its reset");
      ahb_reset_seen = 1'b1;
    end else if (ahb_reset_seen && !ahb_busy && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)) begin
      fail($sformatf("AHB slave shows hreadyout %b hresp %b with no transfer in its data phase",
                     ahb_hreadyout, ahb_hresp));
    end
  end

  // One transfer: address phase from the next falling edge of ahb_hclk, or from now
  task automatic ahb_access(input bit write, input bit [15:0] address, input bit [31:0] data,
                            input bit [2:0] size, input bit now, output int response,
                            output bit [31:0] read_data, output longint begin_edge,
                            output longint end_edge);
    bit error_first;
    int cycles;

    if (!now)
      @(negedge ahb_hclk);
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_hsize = size;
    ahb_hwdata = $urandom();
    @(posedge ahb_hclk);
    begin_edge = core_edge;
    end_edge = core_edge;
    read_data = '0;
    if (ahb_hresetn !== 1'b1) begin
      response = CUT;
      return;
    end
    if (ahb_hreadyout !== 1'b1)
      fail("address phase while the slave is not ready");
    ahb_busy = 1'b1;

    @(negedge ahb_hclk);
    ahb_hsel = 1'($urandom_range(1));
    ahb_htrans = 2'b00;
    ahb_haddr = $urandom();
    ahb_hwrite = 1'($urandom_range(1));
    ahb_hwdata = write ? data : $urandom();
    error_first = 1'b0;
    cycles = 1;
    forever begin
      if (ahb_hresetn !== 1'b1) begin
        response = CUT;
        ahb_busy = 1'b0;
        ahb_hsel = 1'b0;
        return;
      end
      if (ahb_hreadyout === 1'b1)
        break;
      if (ahb_hresp === 1'b1) begin
        if (error_first)
          fail("ERROR response held with hreadyout low for two cycles");
        error_first = 1'b1;
      end else if (error_first) begin
        fail("first ERROR cycle not followed by the second");
        error_first = 1'b0;
      end
      @(negedge ahb_hclk);
      cycles++;
      if (cycles > 64) begin
        fail($sformatf("access to %h never ends", address));
        break;
      end
    end
    if (cycles > ACCESS_LIMIT)
      fail($sformatf("access to %h took %0d cycles of ahb_hclk", address, cycles));
    response = (ahb_hresp === 1'b1) ? ERROR : OKAY;
    if (response == ERROR && !error_first)
      fail("ERROR response without its first cycle");
    if (response == OKAY && error_first)
      fail("first ERROR cycle followed by OKAY");
    read_data = ahb_hrdata;
    read_unknown = !write && response == OKAY && $isunknown(ahb_hrdata);
    final_cycle_time = ahb_rise_time;
    access_cycles = cycles;
    @(posedge ahb_hclk);
    end_edge = core_edge;
    ahb_busy = 1'b0;
  endtask

  function automatic bit allowed(int response, int allow);
    if (response == OKAY)
      return (allow & ALLOW_OKAY) != 0;
    if (response == ERROR)
      return (allow & ALLOW_ERROR) != 0;
    return 1'b1;
  endfunction

  function automatic string response_name(int response);
    if (response == OKAY)
      return "OKAY";
    if (response == ERROR)
      return "ERROR";
    return "cut off";
  endfunction

  function automatic bit is_samples(bit [15:0] address);
    return address >= SAMPLES_ADDRESS && address < SAMPLES_ADDRESS + 4 * SAMPLES_STRIDE;
  endfunction

  function automatic int samples_channel(bit [15:0] address);
    return int'((address - SAMPLES_ADDRESS) / SAMPLES_STRIDE);
  endfunction

  function automatic int samples_word(bit [15:0] address);
    return int'(((address - SAMPLES_ADDRESS) % SAMPLES_STRIDE) / 4);
  endfunction

  function automatic bit is_mapped(bit [15:0] address);
    return address <= 16'h002C || (address >= TABLE_ADDRESS && address < TABLE_ADDRESS + 4 * TABLE_DEPTH)
           || is_samples(address);
  endfunction

  // Register write with its effect on the model
  task automatic serve_write(input bit [15:0] address, input bit [31:0] data, input int allow,
                             input bit now, output int response, output longint begin_edge,
                             output longint end_edge);
    int resets_before;
    bit [31:0] ignored;
    bit sample;
    bit rest;

    resets_before = core_resets;
    sample = is_samples(address) && address[1:0] == 2'b00;
    rest = address == REST_ADDRESS;
    if (address >= TABLE_ADDRESS && address < TABLE_ADDRESS + 4 * TABLE_DEPTH
        && (phase == PHASE_PRIMING || phase == PHASE_PRINTING || phase == PHASE_STOPPING))
      model.fault("the table is written while printing");
    if (sample)
      model.sample_write_begin(samples_channel(address), samples_word(address), data, core_edge);
    if (rest) begin
      rest_previous = model.rest;
      model.rest = data[11:0];
      rest_settle_edge = NEVER;
    end

    ahb_access(1'b1, address, data, 3'd2, now, response, ignored, begin_edge, end_edge);
    if (!allowed(response, allow))
      fail($sformatf("write of %h to %h ends %s", data, address, response_name(response)));

    if (sample) begin
      if (response == OKAY)
        model.sample_write_end(samples_channel(address), samples_word(address), end_edge);
      else
        model.sample_write_unsure(samples_channel(address), samples_word(address));
    end
    if (rest) begin
      if (response == ERROR && core_resets == resets_before)
        model.rest = rest_previous;
      rest_settle_edge = end_edge + 6;
    end
    if (response == OKAY && core_resets == resets_before)
      write_effect(address, data, begin_edge, end_edge);
  endtask

  function automatic void write_effect(bit [15:0] address, bit [31:0] data, longint begin_edge,
                                       longint end_edge);
    if (address == CTRL_ADDRESS) begin
      if (data[STATE_INIT_BIT]) begin
        model.state_init = 1'b1;
        state_init_history.change(begin_edge, end_edge + 2, 1'b1);
      end
    end else if (address == STATUS_ADDRESS) begin
      if (data[LATE_CODES_BIT]) begin
        model.late_codes = 1'b0;
        late_history.change(begin_edge, end_edge + 2, 1'b0);
      end
      if (data[LINE_LENGTH_BIT]) begin
        model.line_length = 1'b0;
        length_history.change(begin_edge, end_edge + 2, 1'b0);
      end
    end else if (address == LINE_PERIOD_ADDRESS) begin
      model.line_period = data[9:0];
    end else if (address == THRESHOLDS_ADDRESS) begin
      model.write_thresholds(data);
    end else if (address == SELECT_MAX_ADDRESS) begin
      selections_since_clear = 0;
    end else if (address >= TRIM_ADDRESS && address < TRIM_ADDRESS + 16) begin
      model.write_trim((address - TRIM_ADDRESS) / 4, data);
    end else if (address >= TABLE_ADDRESS && address < TABLE_ADDRESS + 4 * TABLE_DEPTH) begin
      model.drop_table[(address - TABLE_ADDRESS) / 4] = data[9:0];
    end
  endfunction

  // Register read, judged a few edges later so that every event up to its end is known
  task automatic serve_read(input bit [15:0] address, input int allow, input bit now,
                            output int response, output bit [31:0] data);
    longint begin_edge;
    longint end_edge;
    int resets_before;
    bit unknown;

    resets_before = core_resets;
    ahb_access(1'b0, address, '0, 3'd2, now, response, data, begin_edge, end_edge);
    unknown = read_unknown;
    if (!allowed(response, allow))
      fail($sformatf("read of %h ends %s", address, response_name(response)));
    if (response != OKAY)
      return;
    while (core_edge < end_edge + 8)
      @(negedge core_clk);
    if (core_resets == resets_before && phase != PHASE_RESET)
      judge_read(address, data, begin_edge, end_edge);
    else if (is_samples(address))
      judge_read(address, data, begin_edge, end_edge);
    if (unknown && !(is_samples(address) && !model.word_known(samples_channel(address), samples_word(address))))
      fail($sformatf("read of %h returns unknown bits", address));
  endtask

  function automatic void compare_field(string name, bit [31:0] seen, bit [31:0] expected,
                                        bit [31:0] mask);
    if ((seen & mask) !== (expected & mask))
      fail($sformatf("%s reads %h, expected %h in bits %h", name, seen, expected, mask));
  endfunction

  function automatic int line_count_at(longint at_edge);
    int count;
    count = 0;
    foreach (line_start_edges[i])
      if (line_start_edges[i] <= at_edge)
        count++;
    return count;
  endfunction

  function automatic void judge_status_bit(bit [31:0] data, int position, bit_history history,
                                           longint begin_edge, longint end_edge, string name);
    int value;
    value = history.over(begin_edge, end_edge);
    if (value != 2 && data[position] != value[0])
      fail($sformatf("STATUS.%s reads %0d, expected %0d", name, data[position], value));
  endfunction

  // Read value of a plain read-write register
  function automatic bit [31:0] setting(bit [15:0] address);
    if (address == LINE_PERIOD_ADDRESS)
      return {22'b0, model.line_period};
    if (address == THRESHOLDS_ADDRESS)
      return {20'b0, model.dry, model.recover, model.settle};
    if (address >= TRIM_ADDRESS && address < TRIM_ADDRESS + 16)
      return {4'b0, model.offset[(address - TRIM_ADDRESS) / 4], 4'b0, model.gain[(address - TRIM_ADDRESS) / 4]};
    return {22'b0, model.drop_table[(address - TABLE_ADDRESS) / 4]};
  endfunction

  function automatic void judge_read(bit [15:0] address, bit [31:0] data, longint begin_edge,
                                     longint end_edge);
    if (is_samples(address)) begin
      bit [31:0] expected;
      if (!model.sample_read_back(samples_channel(address), samples_word(address), data, expected))
        fail($sformatf("samples word %0d of channel %0d reads %h, expected %h",
                       samples_word(address), samples_channel(address), data, expected));
    end else if (!is_mapped(address)) begin
      compare_field($sformatf("unmapped address %h", address), data, '0, '1);
    end else if (address >= TABLE_ADDRESS && address < TABLE_ADDRESS + 4 * TABLE_DEPTH) begin
      compare_field($sformatf("TABLE%0d", (address - TABLE_ADDRESS) / 4), data, setting(address), '1);
    end else if (address >= TRIM_ADDRESS && address < TRIM_ADDRESS + 16) begin
      compare_field($sformatf("TRIM%0d", (address - TRIM_ADDRESS) / 4), data, setting(address), '1);
    end else begin
      case (address)
        CTRL_ADDRESS: begin
          int pending;
          pending = state_init_history.over(begin_edge, end_edge);
          compare_field("CTRL", data, '0, 32'hFFFF_FFFB);
          if (pending != 2 && data[STATE_INIT_BIT] != pending[0])
            fail($sformatf("CTRL.STATE_INIT reads %0d, expected %0d", data[STATE_INIT_BIT], pending));
        end
        STATUS_ADDRESS: begin
          compare_field("STATUS", data, '0, ~32'h0000_0307);
          judge_status_bit(data, RUNNING_BIT, running_history, begin_edge, end_edge, "RUNNING");
          judge_status_bit(data, READY_BIT, ready_history, begin_edge, end_edge, "READY");
          judge_status_bit(data, PRIMING_BIT, priming_history, begin_edge, end_edge, "PRIMING");
          judge_status_bit(data, LATE_CODES_BIT, late_history, begin_edge, end_edge, "LATE_CODES");
          judge_status_bit(data, LINE_LENGTH_BIT, length_history, begin_edge, end_edge, "LINE_LENGTH");
          if (data[READY_BIT] && (dac_start_edge < 0 || dac_start_edge > end_edge))
            fail("READY set before dac_clk started");
        end
        LINE_PERIOD_ADDRESS:
          compare_field("LINE_PERIOD", data, setting(address), '1);
        THRESHOLDS_ADDRESS:
          compare_field("THRESHOLDS", data, setting(address), '1);
        REST_ADDRESS:
          compare_field("REST", data, {20'b0, model.rest}, '1);
        LINE_COUNT_ADDRESS: begin
          int low;
          int high;
          low = line_count_at(begin_edge - 2) % 65536;
          high = line_count_at(end_edge + 2) % 65536;
          compare_field("LINE_COUNT", data, '0, 32'hFFFF_0000);
          if (!(data[15:0] >= low && data[15:0] <= high))
            fail($sformatf("LINE_COUNT reads %0d, expected %0d to %0d", data[15:0], low, high));
        end
        SELECT_MAX_ADDRESS: begin
          compare_field("SELECT_MAX", data, '0, 32'hFFFF_0000);
          if (data[15:0] > select_bound)
            fail($sformatf("SELECT_MAX reads %0d, over the limit of %0d cycles", data[15:0], select_bound));
          if (data[15:0] != 0 && data[15:0] != select_cycles)
            fail($sformatf("SELECT_MAX reads %0d, every selection takes %0d cycles", data[15:0], select_cycles));
          if (selections_since_clear == 0 && data[15:0] != 0)
            fail($sformatf("SELECT_MAX reads %0d with no selection since it was cleared", data[15:0]));
          if (selections_since_clear > 0 && last_select_start + select_bound + 4 < begin_edge
              && data[15:0] == 0)
            fail("SELECT_MAX reads zero after a selection");
        end
        CONFIG_ADDRESS: begin
          compare_field("CONFIG", data, '0, 32'hFFFF_FFF0);
          if (data[3:0] != 4 && data[3:0] != 8)
            fail($sformatf("CONFIG.LANES reads %0d", data[3:0]));
        end
        default:
          compare_field($sformatf("register %h", address), data, '0, '1);
      endcase
    end
  endfunction

  // CTRL writes act on the sheet, so the bench follows them
  task automatic serve_ctrl(input bit [31:0] data, input int allow, output int response,
                            output longint begin_edge, output longint end_edge);
    bit starts;
    bit stops;

    starts = data[START_BIT] && phase == PHASE_STOPPED
             && (ready_confirmed || ready_history.over(core_edge, NEVER) == 1);
    stops = data[STOP_BIT] && phase == PHASE_PRINTING && stop_after < 0;
    if (data[STATE_INIT_BIT] && starts)
      model.fault("STATE_INIT and START in one write");
    if (starts)
      prepare_start();
    serve_write(CTRL_ADDRESS, data, allow, 1'b0, response, begin_edge, end_edge);
    if (starts && response == OKAY)
      finish_start(begin_edge, end_edge);
    else if (starts)
      fail("START not taken");
    if (stops && response == OKAY)
      note_stop(begin_edge, end_edge);
  endtask

  function automatic void prepare_start();
    line_codes codes;
    mask_group group;
    bit init_pending;
    longint at_edge;

    at_edge = core_edge;
    init_pending = model.state_init;
    codes = model.take_line(at_edge, 1'b1, SELECT_MARGIN);
    line_start_edges.delete();
    sheet_planes.delete();
    select_start.delete();
    sheet_planes[0] = model.select_line(codes);
    select_start[0] = at_edge;
    last_select_start = at_edge;
    selections_since_clear++;
    if (init_pending)
      state_init_history.change(at_edge, NEVER, 1'b0);

    group = new(sheet_planes[0], 0, 0, at_edge + 1);
    group.window_edge = NEVER;
    group.slack = PRESEND_SLACK;
    groups.push_back(group);

    run_period = model.line_period;
    if (4 * run_period - 4 * END_WINDOW - 5 < select_bound + 60 + 16 + PRESEND_SLACK)
      model.fault($sformatf("line period %0d is too short for %0d lanes", run_period, lanes));
    phase = PHASE_PRIMING;
    ready_confirmed = 1'b0;
    first_start = -1;
    late_start_reported = 1'b0;
    current_line = -1;
    stop_after = -1;
    stop_edge = -1;
    stop_hold = 1'b0;
    start_begin_edge = at_edge;
    start_end_edge = -1;
    running_history.change(at_edge, NEVER, 1'b1);
    ready_history.change(at_edge, NEVER, 1'b0);
    priming_history.change(at_edge, NEVER, 1'b1);
  endfunction

  function automatic void finish_start(longint begin_edge, longint end_edge);
    start_begin_edge = begin_edge;
    start_end_edge = end_edge;
    running_history.settle(end_edge + 2);
    ready_history.settle(end_edge + 2);
    priming_history.settle(end_edge + 2);
    state_init_history.settle(end_edge + 2);
    priming_history.change(begin_edge + 4 * run_period, NEVER, 1'b0);
    foreach (groups[i])
      if (groups[i].line == 0 && groups[i].boundary == 0)
        groups[i].window_edge = end_edge + select_bound + 1;
  endfunction

  function automatic void note_stop(longint begin_edge, longint end_edge);
    longint line_end;
    line_end = line_start_edge - 5 + 4 * longint'(run_period);
    if (current_line < 0 || begin_edge < line_start_edge || end_edge + 12 > line_end)
      model.fault("STOP written too near a line start");
    stop_after = current_line;
  endfunction

  // Bus server: every access runs here, one at a time, so that its checks exist once
  localparam int REQUEST_WRITE = 0;
  localparam int REQUEST_READ = 1;
  localparam int REQUEST_CTRL = 2;
  localparam int REQUEST_RAW = 3;

  typedef struct {
    int kind;
    bit write;
    bit [15:0] address;
    bit [31:0] data;
    bit [2:0] size;
    int allow;
    bit now;
  } bus_request_t;

  typedef struct {
    int response;
    bit [31:0] data;
    longint begin_edge;
    longint end_edge;
  } bus_result_t;

  bus_request_t bus_requests [$];
  bus_result_t bus_results [int];
  int bus_tickets = 0;
  int bus_taken = 0;
  int bus_served = 0;

  initial begin
    bus_request_t request;
    bus_result_t result;
    forever begin
      wait (bus_tickets > bus_taken);
      request = bus_requests.pop_front();
      bus_taken++;
      result.data = '0;
      case (request.kind)
        REQUEST_WRITE:
          serve_write(request.address, request.data, request.allow, request.now, result.response,
                      result.begin_edge, result.end_edge);
        REQUEST_READ: begin
          serve_read(request.address, request.allow, request.now, result.response, result.data);
          result.begin_edge = 0;
          result.end_edge = 0;
        end
        REQUEST_CTRL:
          serve_ctrl(request.data, request.allow, result.response, result.begin_edge, result.end_edge);
        default:
          ahb_access(request.write, request.address, request.data, request.size, request.now,
                     result.response, result.data, result.begin_edge, result.end_edge);
      endcase
      bus_results[bus_served] = result;
      bus_served++;
    end
  end

  task automatic bus_call(input int kind, input bit write, input bit [15:0] address,
                          input bit [31:0] data, input bit [2:0] size, input int allow,
                          input bit now, output bus_result_t result);
    bus_request_t request;
    int ticket;
    request.kind = kind;
    request.write = write;
    request.address = address;
    request.data = data;
    request.size = size;
    request.allow = allow;
    request.now = now;
    ticket = bus_tickets;
    bus_requests.push_back(request);
    bus_tickets++;

    // Wait on changes of bus_served alone. A wait on an expression that holds this call's own
    // ticket costs the Verilator build one trigger for every place that calls the bus, each
    // evaluated at every step.
    while (bus_served <= ticket)
      @(bus_served);
    result = bus_results[ticket];
    bus_results.delete(ticket);
  endtask

  task automatic bus_write(input bit [15:0] address, input bit [31:0] data, input int allow,
                           input bit now, output int response, output longint begin_edge,
                           output longint end_edge);
    bus_result_t result;
    bus_call(REQUEST_WRITE, 1'b1, address, data, 3'd2, allow, now, result);
    response = result.response;
    begin_edge = result.begin_edge;
    end_edge = result.end_edge;
  endtask

  task automatic bus_read(input bit [15:0] address, input int allow, input bit now,
                          output int response, output bit [31:0] data);
    bus_result_t result;
    bus_call(REQUEST_READ, 1'b0, address, '0, 3'd2, allow, now, result);
    response = result.response;
    data = result.data;
  endtask

  task automatic write_register(bit [15:0] address, bit [31:0] data, int allow = ALLOW_OKAY);
    bus_result_t result;
    bus_call(REQUEST_WRITE, 1'b1, address, data, 3'd2, allow, 1'b0, result);
  endtask

  task automatic read_register(bit [15:0] address, output bit [31:0] data, input int allow = ALLOW_OKAY);
    bus_result_t result;
    bus_call(REQUEST_READ, 1'b0, address, '0, 3'd2, allow, 1'b0, result);
    data = result.data;
  endtask

  task automatic check_register(bit [15:0] address);
    bus_result_t result;
    bus_call(REQUEST_READ, 1'b0, address, '0, 3'd2, ALLOW_OKAY, 1'b0, result);
  endtask

  task automatic write_ctrl(bit [31:0] data, int allow = ALLOW_OKAY);
    bus_result_t result;
    bus_call(REQUEST_CTRL, 1'b1, CTRL_ADDRESS, data, 3'd2, allow, 1'b0, result);
  endtask

  // A transfer with no effect on the model, for other sizes
  task automatic raw_access(input bit write, input bit [15:0] address, input bit [31:0] data,
                            input bit [2:0] size, output int response, input bit now = 1'b0);
    bus_result_t result;
    bus_call(REQUEST_RAW, write, address, data, size, ALLOW_EITHER, now, result);
    response = result.response;
  endtask

  // ---------------------------------------------------------------------
  // Stimulus tasks
  // ---------------------------------------------------------------------

  task automatic wait_core(int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  task automatic wait_line(int line, int offset);
    int guard;
    guard = 0;
    while (!(phase == PHASE_PRINTING && current_line == line && core_edge >= line_start_edge + offset)
           && !(current_line > line)) begin
      @(negedge core_clk);
      guard++;
      if (guard > 200000) begin
        fail($sformatf("line %0d never came", line));
        finish_bench();
      end
    end
  endtask

  // Poll READY; ERROR is taken only while the AHB side may still see the core reset
  task automatic wait_ready();
    bit [31:0] data;
    int response;
    int polls;
    polls = 0;
    forever begin
      int allow;
      allow = ($realtime - core_release_time < 12 * ahb_period) ? ALLOW_EITHER : ALLOW_OKAY;
      bus_read(STATUS_ADDRESS, allow, 1'b0, response, data);
      if (response == OKAY && data[READY_BIT]) begin
        ready_confirmed = phase == PHASE_STOPPED;
        break;
      end
      polls++;
      if (polls > 400) begin
        fail("READY never set");
        finish_bench();
      end
      wait_core(8);
    end
  endtask

  task automatic pulse_core_reset();
    @(negedge core_clk);
    #0.001;
    core_rst_n = 1'b0;
    core_reset_time = $realtime;
    #(RESET_LENGTH);
    core_rst_n = 1'b1;
    core_release_time = $realtime;
  endtask

  task automatic pulse_ahb_reset();
    @(negedge ahb_hclk);
    #0.001;
    ahb_hresetn = 1'b0;
    repeat (4) @(negedge ahb_hclk);
    #0.001;
    ahb_hresetn = 1'b1;
  endtask

  task automatic read_lanes();
    bit [31:0] data;
    read_register(CONFIG_ADDRESS, data);
    if (data[3:0] == 4 || data[3:0] == 8)
      lanes = data[3:0];
    select_bound = SELECT_BUDGET / lanes;
    select_cycles = lanes == 8 ? SELECT_CYCLES_EIGHT : SELECT_CYCLES_FOUR;
  endtask

  // Both resets from power-up, at their minimum length
  task automatic power_up();
    // Both resets fall just after time zero, so that their asynchronous assertion is an event
    #0.001;
    core_rst_n = 1'b0;
    ahb_hresetn = 1'b0;
    #(RESET_LENGTH);
    @(negedge ahb_hclk);
    #0.001;
    core_rst_n = 1'b1;
    core_release_time = $realtime;
    ahb_hresetn = 1'b1;
    wait_ready();
    read_lanes();
  endtask

  // Random codes; nozzles that are multiples of quiet_step never fire
  function automatic line_codes random_codes(int zero_per_mille, int quiet_step = 0);
    line_codes codes;
    codes = new();
    for (int n = 0; n < NOZZLES; n++)
      if (quiet_step > 0 && n % quiet_step == 0)
        codes.code[n] = 2'd0;
      else
        codes.code[n] = ($urandom_range(999) < zero_per_mille) ? 2'd0 : 2'($urandom_range(3, 1));
    return codes;
  endfunction

  function automatic int queue_line(line_codes codes, int beats, int gap_per_mille,
                                    longint not_before);
    line_job_t entry;
    entry.codes = codes;
    entry.beats = beats;
    entry.gap_per_mille = gap_per_mille;
    entry.not_before = not_before;
    entry.tag = next_tag;
    line_jobs.push_back(entry);
    next_tag++;
    return entry.tag;
  endfunction

  task automatic wait_source_idle();
    int guard;
    guard = 0;
    while (job_active) begin
      @(negedge core_clk);
      guard++;
      if (guard > 20000) begin
        fail("line source never finished its line");
        finish_bench();
      end
    end
  endtask

  task automatic wait_mid_line_input(int low, int high);
    int guard;
    guard = 0;
    while (!(job_active && job_beat > low && job_beat < high)) begin
      @(negedge core_clk);
      guard++;
      if (guard > 20000) begin
        fail("the line source never came to the middle of a line");
        finish_bench();
      end
    end
  endtask

  task automatic load_table_random();
    for (int i = 0; i < TABLE_DEPTH; i++)
      write_register(TABLE_ADDRESS + 16'(4 * i), $urandom());
  endtask

  task automatic write_trim(int channel, bit [11:0] gain, bit [11:0] offset);
    write_register(TRIM_ADDRESS + 16'(4 * channel), {4'($urandom()), offset, 4'($urandom()), gain});
  endtask

  // A waveform of length samples: codes along a ramp, boundary and end flags as given
  task automatic load_waveform(int channel, int length, int boundaries [$], int end_index);
    bit [15:0] samples [$];
    for (int i = 0; i < length; i++) begin
      bit [15:0] value;
      value = '0;
      value[11:0] = 12'(($urandom_range(4095) + 37 * i) % 4096);
      value[15:14] = 2'($urandom());
      foreach (boundaries[b])
        if (boundaries[b] == i)
          value[BOUNDARY_BIT] = 1'b1;
      if (i == end_index)
        value[END_BIT] = 1'b1;
      samples.push_back(value);
    end
    if (samples.size() % 2 == 1)
      samples.push_back(16'($urandom()) & 16'hDFFF);
    for (int k = 0; k < samples.size() / 2; k++)
      write_register(samples_address(channel, k), {samples[2*k+1], samples[2*k]});
  endtask

  // A sheet of lines at the source; returns the tag of its first line
  function automatic int queue_sheet(int count, int gap_per_mille);
    int first;
    first = next_tag;
    for (int i = 0; i < count; i++)
      void'(queue_line(random_codes(450), LINE_BEATS, gap_per_mille, 0));
    return first;
  endfunction

  task automatic wait_tag(int tag);
    int guard;
    guard = 0;
    while (!job_end.exists(tag)) begin
      @(negedge core_clk);
      guard++;
      if (guard > 200000) begin
        fail($sformatf("line %0d never ended at the input", tag));
        finish_bench();
      end
    end
  endtask

  task automatic start_printing();
    write_ctrl(32'h1 << START_BIT);
  endtask

  // Stop inside the given line, clear of its start and end
  task automatic stop_in_line(int line, int offset);
    driver_hold = 1'b1;
    wait_line(line, offset);
    wait_source_idle();
    wait_line(line, offset);
    if (core_edge + longint'(ACCESS_LIMIT * ahb_period / core_period) + 60
        > line_start_edge - 5 + 4 * longint'(run_period))
      wait_line(line + 1, offset);
    write_ctrl(32'h1 << STOP_BIT);
    wait_ready();
    line_jobs.delete();
    driver_hold = 1'b0;
  endtask

  task automatic print_sheet(int lines, int stop_line, int gap_per_mille);
    int first;
    first = queue_sheet(lines, gap_per_mille);
    wait_tag(first + 1);
    start_printing();
    stop_in_line(stop_line, 4 * run_period / 3);
    check_register(SELECT_MAX_ADDRESS);
  endtask

  task automatic common_setup(int period);
    write_register(LINE_PERIOD_ADDRESS, period);
    write_register(THRESHOLDS_ADDRESS, {20'h0, 4'd3, 4'd2, 4'd1});
    load_table_random();
    write_trim(0, 12'h800, 12'h000);
    write_trim(1, 12'hA00, 12'(-100));
    write_trim(2, 12'h5C0, 12'd300);
    write_trim(3, 12'hFFF, 12'd50);
  endtask

  task automatic plain_waveforms();
    load_waveform(0, 50, '{12, 18, 24, 30, 36, 42, 48}, 49);
    load_waveform(1, 20, no_boundaries, 19);
    load_waveform(2, 30, '{3}, 29);
    load_waveform(3, 12, no_boundaries, 11);
  endtask

  // The shortest line period, and the usual one, that leave room for a selection at the
  // lane count's limit and a pre-send with 16 stall cycles. The usual one has bit 2 set, which
  // neither 160 nor 859 has.
  function automatic int short_period();
    return lanes == 8 ? 160 : 248;
  endfunction

  function automatic int usual_period();
    return lanes == 8 ? 244 : 260;
  endfunction

  // ---------------------------------------------------------------------
  // Tests
  // ---------------------------------------------------------------------

  // Sustained printing at 40 kHz with varied codes, table, thresholds and waveforms
  task automatic test_workload();
    int first;
    bit [31:0] data;
    common_setup(859);
    load_waveform(0, 112, '{12, 24, 36, 48, 60, 72, 84, 96, 104}, 110);
    load_waveform(1, 71, '{5}, 70);
    load_waveform(2, 91, no_boundaries, 90);
    load_waveform(3, 100, no_boundaries, 99);
    write_ctrl(32'h1 << STATE_INIT_BIT);
    stall_per_mille = 30;
    first = queue_sheet(10, 200);
    wait_tag(first + 1);
    start_printing();
    for (int line = 0; line < 7; line++) begin
      wait_line(line, 400);
      check_register(STATUS_ADDRESS);
      check_register(LINE_COUNT_ADDRESS);
    end
    stop_in_line(6, 1000);
    read_register(SELECT_MAX_ADDRESS, data);
    $display("FIGURE select_cycles %0d", data[15:0]);
    read_register(CONFIG_ADDRESS, data);
    $display("FIGURE lanes %0d", data[3:0]);
    check_register(LINE_COUNT_ADDRESS);
    stall_per_mille = 0;

    // The head idles between sheets: stopped, with clocks running and no
    // traffic, before the closing status read
    #(20_000.0);
    check_register(STATUS_ADDRESS);
  endtask

  // Stopped and READY with clocks running and no traffic
  task automatic test_idle();
    #(20_000.0);
    check_register(STATUS_ADDRESS);
  endtask

  // Last boundary before selection ends, at the minimum gap, strobes and dropped planes
  task automatic test_boundaries();
    int first;
    int period;
    period = short_period();
    common_setup(usual_period());
    write_ctrl(32'h1 << STATE_INIT_BIT);

    // Channel 0 ends its waveform long before selection can end
    load_waveform(0, 18, '{8}, 16);
    load_waveform(1, 10, no_boundaries, 9);
    load_waveform(2, 10, no_boundaries, 9);
    load_waveform(3, 10, no_boundaries, 9);
    stall_per_mille = 20;
    print_sheet(6, 3, 100);

    // Eight boundaries in the first 35 DAC periods, with planes cut short
    load_waveform(0, 40, '{5, 10, 15, 20, 25, 30, 35}, 38);
    print_sheet(5, 3, 100);

    // Boundary 7 and the end of waveform exactly 20 DAC periods before the line end,
    // with 16 cycles of stall in every pre-send
    stall_per_mille = 0;
    write_register(LINE_PERIOD_ADDRESS, period);
    load_waveform(0, period - 19, '{10, 20, 30, 40, 50, 60, period - 20}, period - 20);
    first = queue_sheet(6, 100);
    wait_tag(first + 1);
    start_printing();
    for (int line = 0; line < 5; line++) begin
      longint presend;
      wait_line(line, 8);
      presend = line_start_edge + 4 * longint'(period - 20);
      stall_from.push_back(presend + 6);
      stall_to.push_back(presend + 13);
      stall_from.push_back(presend + 30);
      stall_to.push_back(presend + 37);
    end
    stop_in_line(4, 200);
    stall_from.delete();
    stall_to.delete();

    // No end of waveform on channels 0 and 1: reads to the line end, pre-send at 16 DAC periods
    // before it, and a boundary inside those 16 periods sends no strobe
    period = usual_period();
    write_register(LINE_PERIOD_ADDRESS, period);
    load_waveform(0, period, '{30, 60, 90, 120, period - 10}, -1);
    load_waveform(1, period, no_boundaries, -1);
    print_sheet(4, 2, 100);

    // A long stall inside segment 3 drops the rest of plane 3; plane 4 follows
    load_waveform(0, 112, '{10, 20, 30, 40, 50, 60, 70, 80, 90}, 100);
    load_waveform(1, 10, no_boundaries, 9);
    first = queue_sheet(5, 100);
    wait_tag(first + 1);
    start_printing();
    for (int line = 0; line < 4; line++) begin
      wait_line(line, 8);
      stall_from.push_back(line_start_edge + 4 * 20 + 4);
      stall_to.push_back(line_start_edge + 4 * 20 + 34);
    end
    stop_in_line(3, 500);
    stall_from.delete();
    stall_to.delete();
  endtask

  // Samples loaded while idle and read back, then written and read while printing
  task automatic test_samples();
    int first;
    bit [31:0] data;
    int words [$];
    words = '{0, 1, 2, 3, 127, 128, 255, 256, 383, 384, 510, 511};
    for (int c = 0; c < CHANNELS; c++)
      foreach (words[i])
        write_register(samples_address(c, words[i]), $urandom());
    for (int c = 0; c < CHANNELS; c++)
      foreach (words[i])
        read_register(samples_address(c, words[i]), data);

    common_setup(usual_period());
    for (int c = 0; c < CHANNELS; c++)
      load_waveform(c, 120, '{10, 25, 40, 55, 70, 85, 100}, 110 - 5 * c);
    write_ctrl(32'h1 << STATE_INIT_BIT);
    first = queue_sheet(8, 100);
    wait_tag(first + 1);
    start_printing();
    wait_line(0, 20);

    // Rewrite codes of words in play, keeping their flags, and read them back
    for (int round = 0; round < 90; round++) begin
      int c;
      int k;
      bit [31:0] word;
      bit [31:0] fresh;
      c = $urandom_range(CHANNELS - 1);
      k = $urandom_range(59);
      read_register(samples_address(c, k), word);
      fresh = word;
      fresh[11:0] = $urandom();
      fresh[27:16] = $urandom();
      write_register(samples_address(c, k), fresh);
      read_register(samples_address(c, $urandom_range(200, 60)), data);
      if (round % 10 == 0)
        write_register(samples_address(c, $urandom_range(400, 300)), $urandom());
    end
    stop_in_line(current_line + 1, 100);
    for (int c = 0; c < CHANNELS; c++)
      for (int k = 0; k < 60; k += 7)
        read_register(samples_address(c, k), data);
  endtask

  // Core reset of minimum length in each cycle of an AHB write and read
  task automatic test_access_reset();
    bit [31:0] data;
    int length;
    int response;
    longint begin_edge;
    longint end_edge;

    write_register(LINE_PERIOD_ADDRESS, 300);
    read_register(LINE_PERIOD_ADDRESS, data);
    length = access_cycles + 1;

    // Kinds: 0 sample write, 1 register write, 2 register read
    for (int kind = 0; kind < 3; kind++) begin
      for (int cycle = 0; cycle <= length; cycle++) begin
        bit [15:0] address;
        bit [31:0] value;
        int cut_response;

        address = kind == 0 ? samples_address(cycle % CHANNELS, 64 + cycle) : LINE_PERIOD_ADDRESS;
        value = kind == 0 ? $urandom() : 32'(161 + cycle);
        if (kind == 0)
          write_register(address, $urandom());
        write_register(LINE_PERIOD_ADDRESS, 300);
        wait_core($urandom_range(5));

        // The access, and the reset in its given cycle
        fork
          begin
            if (kind == 2)
              bus_read(address, ALLOW_EITHER, 1'b0, cut_response, data);
            else
              bus_write(address, value, ALLOW_EITHER, 1'b0, cut_response, begin_edge, end_edge);
          end
          begin
            @(negedge ahb_hclk);
            @(posedge ahb_hclk);
            repeat (cycle) @(posedge ahb_hclk);
            #(($urandom_range(3) + 0.5) * core_period);
            pulse_core_reset();
          end
        join

        // ERROR unless the AHB side saw the reset only after the access had
        // been answered: the core status reaches the slave through two
        // synchronizer edges, so a reset in the final cycle or the two before
        // it may still end OKAY
        if (cut_response == OKAY && core_reset_time < final_cycle_time - 2 * ahb_period)
          fail($sformatf("access to %h with a reset in cycle %0d ends OKAY, reset at %0.3f ns, final cycle from %0.3f ns",
                         address, cycle, core_reset_time, final_cycle_time));

        // An access in the first cycle after the reset
        if (kind == 0)
          bus_read(address, ALLOW_EITHER, 1'b0, response, data);
        else if (kind == 1)
          bus_read(LINE_PERIOD_ADDRESS, ALLOW_EITHER, 1'b0, response, data);
        else
          bus_write(LINE_PERIOD_ADDRESS, 32'd400, ALLOW_EITHER, 1'b0, response, begin_edge, end_edge);
        wait_ready();
        read_register(address, data);
        read_register(LINE_PERIOD_ADDRESS, data);
        wait_core(100);
        read_register(address, data);
      end
    end

    // Printing still works after all of this
    common_setup(usual_period());
    plain_waveforms();
    write_ctrl(32'h1 << STATE_INIT_BIT);
    print_sheet(4, 2, 100);
  endtask

  // Start from power-up, stop mid-line, restart with the line in flight
  task automatic test_restart();
    line_codes sheet [$];
    int tags [$];

    common_setup(usual_period());
    plain_waveforms();
    write_ctrl(32'h1 << STATE_INIT_BIT);
    for (int i = 0; i < 8; i++)
      sheet.push_back(random_codes(400));
    for (int i = 0; i < 8; i++)
      tags.push_back(queue_line(sheet[i], LINE_BEATS, 100, 0));
    wait_tag(tags[1]);
    start_printing();
    check_register(STATUS_ADDRESS);
    check_register(LINE_COUNT_ADDRESS);
    wait_line(0, 30);
    check_register(STATUS_ADDRESS);
    wait_line(1, 300);
    check_register(STATUS_ADDRESS);
    check_register(LINE_COUNT_ADDRESS);

    // STOP in line 2, with line 3 selected and later lines in the buffers
    stop_in_line(2, 400);
    check_register(LINE_COUNT_ADDRESS);
    check_register(STATUS_ADDRESS);

    // The next sheet goes on from line 3, from the state that line 2 wrote;
    // START and STOP in one write only starts
    tags.delete();
    for (int i = 3; i < 8; i++)
      tags.push_back(queue_line(sheet[i], LINE_BEATS, 100, 0));
    wait_tag(tags[1]);
    write_ctrl((32'h1 << START_BIT) | (32'h1 << STOP_BIT));
    wait_line(0, 50);
    check_register(STATUS_ADDRESS);

    // START and STOP in one write while printing only stops
    wait_line(2, 100);
    driver_hold = 1'b1;
    wait_source_idle();
    wait_line(2, 300);
    write_ctrl((32'h1 << START_BIT) | (32'h1 << STOP_BIT));
    wait_ready();
    line_jobs.delete();
    driver_hold = 1'b0;
    check_register(LINE_COUNT_ADDRESS);

    // A start with new trims
    write_trim(0, 12'h7FF, 12'(-2048));
    write_trim(1, 12'h001, 12'd2047);
    print_sheet(3, 1, 100);
  endtask

  // Late, short and long lines, and a malformed line in mid-sheet
  task automatic test_lines();
    bit [31:0] data;
    int first;
    int tag;

    common_setup(usual_period());
    plain_waveforms();
    write_ctrl(32'h1 << STATE_INIT_BIT);

    // Quiet nozzles reach the saturated idle count, and only then turn dry
    write_register(THRESHOLDS_ADDRESS, {20'h0, 4'd15, 4'd5, 4'd4});

    // Malformed lines while stopped are discarded
    void'(queue_line(random_codes(500), 60, 0, 0));
    tag = queue_line(random_codes(500), 85, 0, 0);
    wait_tag(tag);
    wait_core(8);
    check_register(STATUS_ADDRESS);
    write_register(STATUS_ADDRESS, 32'h1 << LINE_LENGTH_BIT);
    check_register(STATUS_ADDRESS);

    // Lines 3 short, 5 long, 8 late
    first = next_tag;
    for (int i = 0; i < 8; i++)
      void'(queue_line(random_codes(450, 23), i == 3 ? 60 : (i == 5 ? 85 : LINE_BEATS), 150, 0));
    wait_tag(first + 1);
    start_printing();
    wait_line(0, 10);
    void'(queue_line(random_codes(450, 23), LINE_BEATS, 0, first_start + 4 * 7 * longint'(run_period) + 100));
    for (int i = 9; i < 13; i++)
      void'(queue_line(random_codes(450, 23), LINE_BEATS, 150, 0));
    wait_line(4, 100);
    check_register(STATUS_ADDRESS);
    write_register(STATUS_ADDRESS, 32'h1 << LINE_LENGTH_BIT);
    wait_line(8, 100);
    check_register(STATUS_ADDRESS);
    wait_line(9, 100);
    check_register(STATUS_ADDRESS);
    write_register(STATUS_ADDRESS, (32'h1 << LATE_CODES_BIT) | (32'h1 << LINE_LENGTH_BIT));
    check_register(STATUS_ADDRESS);
    stop_in_line(11, 200);
    check_register(STATUS_ADDRESS);

    // Line 0 of a sheet late: selected blank, no LATE_CODES
    start_printing();
    wait_core(20);
    for (int i = 0; i < 5; i++)
      void'(queue_line(random_codes(450, 23), LINE_BEATS, i == 0 ? 0 : 150, 0));
    wait_line(1, 100);
    check_register(STATUS_ADDRESS);
    stop_in_line(3, 200);
    read_register(STATUS_ADDRESS, data);

    // Line 2 late in mid-sheet, then LATE_CODES cleared while stopped
    first = next_tag;
    for (int i = 0; i < 2; i++)
      void'(queue_line(random_codes(450, 23), LINE_BEATS, 150, 0));
    wait_tag(first + 1);
    start_printing();
    wait_line(0, 10);
    void'(queue_line(random_codes(450, 23), LINE_BEATS, 0, first_start + 4 * longint'(run_period) + 100));
    for (int i = 3; i < 6; i++)
      void'(queue_line(random_codes(450, 23), LINE_BEATS, 150, 0));
    stop_in_line(4, 200);
    check_register(STATUS_ADDRESS);
    read_register(STATUS_ADDRESS, data);
    if (!data[LATE_CODES_BIT])
      fail("LATE_CODES not set by a late line in mid-sheet");
    write_register(STATUS_ADDRESS, 32'h1 << LATE_CODES_BIT);
    check_register(STATUS_ADDRESS);
  endtask

  // Core reset alone in mid-line, mid-traffic, then a new sheet
  task automatic test_core_reset();
    bit [31:0] data;
    int response;
    int first;
    longint begin_edge;
    longint end_edge;

    common_setup(usual_period());
    plain_waveforms();
    write_ctrl(32'h1 << STATE_INIT_BIT);
    first = queue_sheet(10, 150);
    wait_tag(first + 1);
    start_printing();
    wait_line(2, 200);
    wait_mid_line_input(20, 60);
    driver_hold = 1'b1;

    // Reset while a read waits on the core, in mid-line at the input and the head;
    // stalls stretch the clearing planes so that a START can land before READY
    stall_per_mille = 700;
    fork
      bus_read(STATUS_ADDRESS, ALLOW_ERROR, 1'b0, response, data);
      begin
        @(negedge ahb_hclk);
        @(posedge ahb_hclk);
        @(posedge ahb_hclk);
        pulse_core_reset();
      end
    join

    // START in the first cycle after the reset, and again before READY, is not taken
    bus_write(CTRL_ADDRESS, 32'h1 << START_BIT, ALLOW_EITHER, 1'b0, response, begin_edge, end_edge);
    repeat (6) @(negedge ahb_hclk);
    bus_write(CTRL_ADDRESS, 32'h1 << START_BIT, ALLOW_OKAY, 1'b0, response, begin_edge, end_edge);
    if (phase != PHASE_CLEARING)
      fail("the second START came after the clearing strobe, so it shows nothing");
    stall_per_mille = 0;
    wait_ready();
    wait_source_idle();
    line_jobs.delete();
    driver_hold = 1'b0;
    wait_core(8);
    check_register(STATUS_ADDRESS);
    check_register(LINE_PERIOD_ADDRESS);
    check_register(THRESHOLDS_ADDRESS);
    check_register(TRIM_ADDRESS);
    check_register(TABLE_ADDRESS + 16'h40);
    check_register(LINE_COUNT_ADDRESS);
    check_register(CTRL_ADDRESS);
    write_register(STATUS_ADDRESS, 32'h1 << LINE_LENGTH_BIT);

    // A new sheet prints exactly
    common_setup(usual_period());
    write_ctrl(32'h1 << STATE_INIT_BIT);
    print_sheet(5, 3, 150);

    // Reset with a sample write in flight while stopped, then a read in the first cycle
    write_register(samples_address(2, 300), 32'h0F0F_3C3C);
    fork
      bus_write(samples_address(2, 300), 32'h1234_5678, ALLOW_EITHER, 1'b0, response, begin_edge, end_edge);
      begin
        @(negedge ahb_hclk);
        @(posedge ahb_hclk);
        repeat (2) @(posedge ahb_hclk);
        pulse_core_reset();
      end
    join
    bus_read(samples_address(2, 300), ALLOW_EITHER, 1'b0, response, data);
    wait_ready();
    read_register(samples_address(2, 300), data);
  endtask

  // AHB reset alone in mid-traffic while printing
  task automatic test_ahb_reset();
    bit [31:0] data;
    int response;
    int cut_response;
    int first;
    longint begin_edge;
    longint end_edge;

    common_setup(usual_period());
    plain_waveforms();
    write_ctrl(32'h1 << STATE_INIT_BIT);
    write_register(samples_address(1, 400), 32'h1111_2222);
    first = queue_sheet(8, 150);
    wait_tag(first + 1);
    start_printing();

    // A REST write cut off, then another REST write in the first cycle
    wait_line(0, 100);
    fork
      bus_write(REST_ADDRESS, 32'd1111, ALLOW_EITHER, 1'b0, cut_response, begin_edge, end_edge);
      begin
        @(negedge ahb_hclk);
        @(posedge ahb_hclk);
        @(posedge ahb_hclk);
        pulse_ahb_reset();
        bus_write(REST_ADDRESS, 32'd2222, ALLOW_OKAY, 1'b1, response, begin_edge, end_edge);
      end
    join
    if (cut_response != CUT)
      fail("the REST write was not cut off by the AHB reset");
    check_register(REST_ADDRESS);

    // A sample write cut off, then a read of the word in the first cycle
    wait_line(1, 100);
    fork
      bus_write(samples_address(1, 400), 32'hCAFE_F00D, ALLOW_EITHER, 1'b0, cut_response, begin_edge,
                end_edge);
      begin
        @(negedge ahb_hclk);
        @(posedge ahb_hclk);
        repeat (2) @(posedge ahb_hclk);
        pulse_ahb_reset();
        bus_read(samples_address(1, 400), ALLOW_OKAY, 1'b1, response, data);
      end
    join
    wait_core(200);
    read_register(samples_address(1, 400), data);

    // A reset with no transfer, then a read of STATUS in the first cycle
    wait_line(2, 100);
    pulse_ahb_reset();
    bus_read(STATUS_ADDRESS, ALLOW_OKAY, 1'b1, response, data);
    check_register(LINE_COUNT_ADDRESS);

    // Accesses that the AHB side answers alone, at other times and in the first cycle after
    // an AHB reset, where they wait for the synchronized reset
    timed_access(1'b1, UNMAPPED_ADDRESS, 3'd2, 1'b0);
    timed_access(1'b0, REST_ADDRESS, 3'd1, 1'b0);
    timed_access(1'b1, UNMAPPED_ADDRESS, 3'd2, 1'b1);
    timed_access(1'b0, UNMAPPED_ADDRESS, 3'd2, 1'b1);
    timed_access(1'b1, REST_ADDRESS, 3'd0, 1'b1);
    check_register(REST_ADDRESS);
    stop_in_line(4, 200);
    check_register(REST_ADDRESS);
  endtask

  // An access decided on the AHB side, its data phase counted exactly
  task automatic timed_access(bit write, bit [15:0] address, bit [2:0] size, bit after_reset);
    int response;
    int expected_response;
    int expected_cycles;

    if (after_reset)
      pulse_ahb_reset();
    raw_access(write, address, $urandom(), size, response, after_reset);
    expected_response = size == 3'd2 ? OKAY : ERROR;
    expected_cycles = DECIDE_CYCLES + (after_reset ? RESET_SETTLE_CYCLES : 0) + (size == 3'd2 ? 0 : 1);
    if (response != expected_response)
      fail($sformatf("access to %h of size %0d ends %s", address, size, response_name(response)));
    else if (access_cycles != expected_cycles)
      fail($sformatf("access to %h of size %0d%s takes %0d cycles of ahb_hclk, not %0d", address, size,
                     after_reset ? " in the first cycle after the AHB reset" : "", access_cycles,
                     expected_cycles));
  endtask

  // Both resets together, from a random start and in mid-traffic
  task automatic test_resets();
    bit [31:0] data;
    int response;
    int first;
    longint begin_edge;
    longint end_edge;

    common_setup(usual_period());
    plain_waveforms();
    write_ctrl(32'h1 << STATE_INIT_BIT);
    write_register(samples_address(3, 500), 32'h7777_8888);
    first = queue_sheet(8, 150);
    wait_tag(first + 1);
    start_printing();
    wait_line(1, 200);
    wait_mid_line_input(10, 70);
    driver_hold = 1'b1;

    fork
      bus_write(samples_address(3, 500), 32'h0BAD_BEEF, ALLOW_EITHER, 1'b0, response, begin_edge, end_edge);
      begin
        @(negedge ahb_hclk);
        @(posedge ahb_hclk);
        @(posedge ahb_hclk);
        @(negedge ahb_hclk);
        #0.001;
        core_rst_n = 1'b0;
        ahb_hresetn = 1'b0;
        core_reset_time = $realtime;
        #(RESET_LENGTH);
        core_rst_n = 1'b1;
        ahb_hresetn = 1'b1;
        core_release_time = $realtime;
        bus_read(samples_address(3, 500), ALLOW_EITHER, 1'b1, response, data);
      end
    join
    wait_ready();
    wait_source_idle();
    line_jobs.delete();
    driver_hold = 1'b0;
    wait_core(8);
    read_register(samples_address(3, 500), data);
    check_register(STATUS_ADDRESS);
    write_register(STATUS_ADDRESS, 32'h1 << LINE_LENGTH_BIT);

    common_setup(usual_period());
    write_ctrl(32'h1 << STATE_INIT_BIT);
    print_sheet(4, 2, 150);
  endtask

  // Trims of the trim run. Each channel has a base trim, which keeps every code of its waveform
  // in range, and two others. The second clips often, above 4,095 on channels 0 and 2 and below
  // 0 on channels 1 and 3. Channel 0's first pair is GAIN 1.0 and OFFSET 0 against 0.5 and -100.
  localparam int TRIM_FIRST_SAMPLE = 8;
  localparam int TRIM_ROOM = 40;
  bit [11:0] trim_gain [CHANNELS][3] = '{'{12'h800, 12'h400, 12'hA00}, '{12'h900, 12'h600, 12'h400},
                                         '{12'h5C0, 12'h900, 12'hA00}, '{12'h7FF, 12'h480, 12'h300}};
  bit [11:0] trim_offset [CHANNELS][3] = '{'{12'd0, 12'(-100), 12'd1200}, '{12'd150, 12'(-300), 12'(-1200)},
                                           '{12'd300, 12'(-50), 12'd1500}, '{12'd40, 12'd1000, 12'(-900)}};

  function automatic bit [31:0] trim_value(int channel, int which);
    return {4'b0, trim_offset[channel][which], 4'b0, trim_gain[channel][which]};
  endfunction

  // A code fits a channel when its base trim keeps it in range, and when for both pairs the old
  // trim, the new trim and the two mixtures of their fields give four different codes, so that
  // the code played tells which trim the sample played with
  function automatic bit trim_code_fits(int channel, bit [11:0] code);
    bit [31:0] base;
    base = trim_value(channel, 0);
    if (trim_clips(base, code))
      return 1'b0;
    for (int which = 1; which < 3; which++) begin
      bit [31:0] other;
      bit [11:0] codes [4];
      other = trim_value(channel, which);
      codes[0] = trim_code(base, code);
      codes[1] = trim_code(other, code);
      codes[2] = trim_code({other[31:16], base[15:0]}, code);
      codes[3] = trim_code({base[31:16], other[15:0]}, code);
      for (int i = 0; i < 4; i++)
        for (int j = i + 1; j < 4; j++)
          if (codes[i] == codes[j])
            return 1'b0;
    end
    return 1'b1;
  endfunction

  // Waveforms of fitting codes, all of one length, with boundaries every 40 samples
  task automatic trim_waveforms(int length);
    for (int c = 0; c < CHANNELS; c++) begin
      bit [15:0] samples [$];
      for (int i = 0; i < length; i++) begin
        bit [15:0] value;
        value = '0;
        do
          value[11:0] = 12'($urandom());
        while (!trim_code_fits(c, value[11:0]));
        value[15:14] = 2'($urandom());
        value[BOUNDARY_BIT] = c == 0 && i % 40 == 0 && i + 40 < length;
        value[END_BIT] = i == length - 1;
        samples.push_back(value);
      end
      if (samples.size() % 2 == 1)
        samples.push_back(samples[samples.size() - 1] & 16'hDFFF);
      for (int k = 0; k < samples.size() / 2; k++)
        write_register(samples_address(c, k), {samples[2*k+1], samples[2*k]});
    end
  endtask

  // Position of a time after the read edge of the samples, in core cycles from 0 to 4. Core
  // edge n comes at (n - 0.5) periods.
  function automatic real read_position(realtime at_time);
    real position;
    position = at_time / core_period + 0.5 - real'(line_start_edge - 5);
    return position - 4.0 * $floor(position / 4.0);
  endfunction

  // One TRIM write, its address phase on the first ahb_hclk edge in the given half cycle of the
  // DAC period after a read edge, while every channel reads from the middle of its waveform
  task automatic trim_write(int channel, int which, int half, int length);
    bit [31:0] data;
    bus_result_t result;
    realtime address_time;
    int guard;

    guard = 0;
    while (!(phase == PHASE_PRINTING && current_line >= 0
             && core_edge >= line_start_edge + 4 * TRIM_FIRST_SAMPLE
             && core_edge < line_start_edge + 4 * (length - TRIM_ROOM))) begin
      @(negedge core_clk);
      guard++;
      if (guard > 200000) begin
        fail("no line came for a TRIM write");
        finish_bench();
      end
    end
    guard = 0;
    do begin
      @(negedge ahb_hclk);
      guard++;
      if (guard > 64) begin
        model.fault($sformatf("no ahb_hclk edge falls in half cycle %0d of the DAC period", half));
        break;
      end
    end while (int'($floor(2.0 * read_position($realtime + ahb_period / 2.0))) != half);
    address_time = $realtime + ahb_period / 2.0;

    if (trim_pending[channel]) begin
      if (core_edge - 5 <= trim_to[channel])
        model.fault($sformatf("a TRIM write to channel %0d while the last one may still take effect", channel));
      close_trim(channel);
    end
    data = {4'($urandom()), trim_offset[channel][which], 4'($urandom()), trim_gain[channel][which]};
    trim_before[channel] = model_trim(channel);
    trim_after[channel] = data;
    trim_from[channel] = core_edge;
    trim_to[channel] = NEVER;
    trim_taken[channel] = 1'b0;
    trim_resets[channel] = core_resets;
    trim_pending[channel] = 1'b1;
    bus_call(REQUEST_RAW, 1'b1, TRIM_ADDRESS + 16'(4 * channel), data, 3'd2, ALLOW_OKAY, 1'b1, result);
    if (result.response != OKAY)
      fail($sformatf("TRIM write to channel %0d while printing ends %s", channel, response_name(result.response)));
    if (result.begin_edge != longint'($floor(address_time / core_period + 0.5)))
      model.fault($sformatf("a TRIM write's address phase is at edge %0d, not at the edge placed", result.begin_edge));
    trim_phases[channel][int'((result.begin_edge - line_start_edge + 5) % 4)]++;
    trim_begin[channel] = result.begin_edge;
    trim_to[channel] = result.end_edge + 2;
  endtask

  // TRIM writes while every channel prints. A write reaches the core a fixed time after its
  // address phase, so the landing edge is the first core edge after that time. Each channel takes
  // 32 writes: from the base trim to the first other and back, then to the second other and
  // back, every one of these four in each half cycle of the DAC period. Eight address phases half
  // a cycle apart put the landing edge on each of the four core edges of a DAC period twice. A
  // write that lands k edges after sample n's read (k = 1 to 4) meets sample n in stage k of its
  // five-cycle computation and sample n - 1 in stage k + 4, so stages 1 to 5 are all met.
  task automatic test_trim();
    int length;
    int first;

    common_setup(usual_period());
    length = model.line_period - 60;
    for (int c = 0; c < CHANNELS; c++)
      write_trim(c, trim_gain[c][0], trim_offset[c][0]);
    trim_waveforms(length);
    write_ctrl(32'h1 << STATE_INIT_BIT);
    first = queue_sheet(40, 100);
    wait_tag(first + 1);
    start_printing();

    // CLAMPED (STATUS[15:12] where it exists) is read while another trim holds and cleared
    // after the base trims are back
    write_register(STATUS_ADDRESS, 32'h0000_F000);
    for (int round = 0; round < 32; round++) begin
      int pair;
      bit back;
      int half;
      pair = (round / 2) % 2;
      back = round % 2;
      half = round / 4;
      for (int c = 0; c < CHANNELS; c++)
        trim_write(c, back ? 0 : pair + 1, half, length);
      if (back)
        write_register(STATUS_ADDRESS, 32'h0000_F000);
      check_register(STATUS_ADDRESS);
    end
    stop_in_line(current_line + 1, 4 * TRIM_FIRST_SAMPLE);
    for (int c = 0; c < CHANNELS; c++) begin
      if (trim_pending[c])
        close_trim(c);
      check_register(TRIM_ADDRESS + 16'(4 * c));
    end

    for (int c = 0; c < CHANNELS; c++) begin
      $display("TRIM writes to channel %0d with the address phase 0, 1, 2 and 3 edges after a read: %0d %0d %0d %0d",
               c, trim_phases[c][0], trim_phases[c][1], trim_phases[c][2], trim_phases[c][3]);
      foreach (trim_phases[c][edge_after])
        if (trim_phases[c][edge_after] == 0)
          model.fault($sformatf("no TRIM write to channel %0d has its address phase %0d edges after a read", c,
                                edge_after));
    end
    if (trim_clipped_old == 0 || trim_clipped_new == 0)
      model.fault("no clipped sample met a TRIM write with the old trim and with the new");
    $display("TRIM writes while printing 128; samples in their windows with the old trim %0d, with the new %0d, with neither %0d",
             trim_old_samples, trim_new_samples, trim_bad_samples);
    $display("clipped samples in the windows with the old trim %0d, with the new %0d", trim_clipped_old,
             trim_clipped_new);
    foreach (trim_first_new[offset])
      $display("new trim first played by the sample read %0d edges after the address phase: %0d writes", offset,
               trim_first_new[offset]);
    if (trim_bad_samples > 0)
      fail($sformatf("%0d samples after TRIM writes played neither the old trim nor the new one",
                     trim_bad_samples));
  endtask

  // Back-to-back transfers of a pipelining master: each address phase is presented during the
  // wait states of the transfer before, at once or after some IDLE cycles
  task automatic pipelined_transfers(int count);
    bit writes [$];
    bit [15:0] addresses [$];
    bit [31:0] values [$];
    int next;
    int active;
    bit presented;
    bit ready;
    int cycles;

    // Writes and reads in turn, the model following the writes in their order
    for (int i = 0; i < count; i++) begin
      bit write;
      bit [15:0] address;
      bit [31:0] value;
      write = i % 2 == 0;
      if (!write && $urandom_range(2) != 0) begin
        address = addresses[i - 1];
      end else begin
        case ($urandom_range(5))
          0: address = LINE_PERIOD_ADDRESS;
          1: address = THRESHOLDS_ADDRESS;
          2: address = TRIM_ADDRESS + 16'(4 * $urandom_range(CHANNELS - 1));
          3: address = UNMAPPED_ADDRESS;
          default: address = TABLE_ADDRESS + 16'(4 * $urandom_range(TABLE_DEPTH - 1));
        endcase
      end
      value = $urandom();
      if (write && address != UNMAPPED_ADDRESS)
        write_effect(address, value, core_edge, core_edge);
      if (!write)
        value = (address == UNMAPPED_ADDRESS) ? '0 : setting(address);
      writes.push_back(write);
      addresses.push_back(address);
      values.push_back(value);
    end

    ahb_busy = 1'b1;
    @(negedge ahb_hclk);
    next = 0;
    active = -1;
    presented = 1'b0;
    cycles = 0;
    while (active >= 0 || next < count) begin

      // Address phase of the next transfer, or IDLE
      if (!presented && next < count && (active < 0 || $urandom_range(2) != 0)) begin
        ahb_hsel = 1'b1;
        ahb_htrans = 2'b10;
        ahb_haddr = addresses[next];
        ahb_hwrite = writes[next];
        ahb_hsize = 3'd2;
        presented = 1'b1;
      end else if (!presented) begin
        ahb_hsel = 1'($urandom_range(1));
        ahb_htrans = 2'b00;
        ahb_haddr = $urandom();
        ahb_hwrite = 1'($urandom_range(1));
      end
      if (active < 0 || !writes[active])
        ahb_hwdata = $urandom();

      // The slave's outputs in this cycle decide the coming edge
      ready = ahb_hreadyout === 1'b1;
      if (active >= 0) begin
        cycles++;
        if (ahb_hresp !== 1'b0)
          fail($sformatf("pipelined transfer %0d to %h answered with ERROR", active, addresses[active]));
        if (cycles > ACCESS_LIMIT) begin
          fail($sformatf("pipelined transfer %0d to %h never ends", active, addresses[active]));
          break;
        end
        if (ready && !writes[active] && ahb_hrdata !== values[active])
          fail($sformatf("pipelined read %0d of %h returns %h, expected %h", active, addresses[active],
                         ahb_hrdata, values[active]));
      end else if (!ready) begin
        fail("slave not ready with no transfer in its data phase");
      end
      @(negedge ahb_hclk);

      // Data phase of the transfer taken on that edge
      if (ready) begin
        active = -1;
        if (presented) begin
          active = next;
          next++;
          presented = 1'b0;
          cycles = 0;
          ahb_hwdata = writes[active] ? values[active] : $urandom();
        end
      end
    end
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_busy = 1'b0;
  endtask

  // Registers, responses and reset values
  task automatic test_registers();
    bit [31:0] data;
    int response;
    longint begin_edge;
    longint end_edge;
    bit [15:0] unmapped [$];

    // Reset values
    foreach (model.drop_table[i])
      if (i % 9 == 0)
        check_register(TABLE_ADDRESS + 16'(4 * i));
    for (bit [15:0] address = 0; address <= 16'h002C; address += 4)
      check_register(address);

    // Every register with all ones and a pattern
    write_register(LINE_PERIOD_ADDRESS, 32'hFFFF_FFFF);
    check_register(LINE_PERIOD_ADDRESS);
    write_register(LINE_PERIOD_ADDRESS, 32'h0000_0155);
    check_register(LINE_PERIOD_ADDRESS);
    write_register(THRESHOLDS_ADDRESS, 32'hFFFF_FFFF);
    check_register(THRESHOLDS_ADDRESS);
    write_register(THRESHOLDS_ADDRESS, 32'h0000_0A5C);
    check_register(THRESHOLDS_ADDRESS);
    write_register(REST_ADDRESS, 32'hFFFF_FFFF);
    check_register(REST_ADDRESS);
    wait_core(40);
    write_register(REST_ADDRESS, 32'h0000_0A5A);
    check_register(REST_ADDRESS);
    wait_core(40);
    for (int c = 0; c < CHANNELS; c++) begin
      write_register(TRIM_ADDRESS + 16'(4 * c), 32'hFFFF_FFFF);
      check_register(TRIM_ADDRESS + 16'(4 * c));
      write_register(TRIM_ADDRESS + 16'(4 * c), $urandom());
      check_register(TRIM_ADDRESS + 16'(4 * c));
    end
    for (int i = 0; i < TABLE_DEPTH; i++)
      write_register(TABLE_ADDRESS + 16'(4 * i), $urandom());
    for (int i = 0; i < TABLE_DEPTH; i++)
      check_register(TABLE_ADDRESS + 16'(4 * i));
    pipelined_transfers(60);
    check_register(THRESHOLDS_ADDRESS);
    check_register(LINE_PERIOD_ADDRESS);
    write_register(LINE_COUNT_ADDRESS, 32'hFFFF_FFFF);
    write_register(CONFIG_ADDRESS, 32'hFFFF_FFFF);
    check_register(LINE_COUNT_ADDRESS);
    check_register(CONFIG_ADDRESS);
    write_register(STATUS_ADDRESS, 32'hFFFF_FFFF);
    check_register(STATUS_ADDRESS);
    write_ctrl(32'h1 << STATE_INIT_BIT);
    check_register(CTRL_ADDRESS);

    // Unmapped addresses read zero and ignore writes
    unmapped = '{16'h0030, 16'h00FC, 16'h0200, 16'h1000, 16'h1FFC, 16'h4000, 16'h8000, 16'hFFFC};
    foreach (unmapped[i]) begin
      write_register(unmapped[i], 32'hFFFF_FFFF);
      check_register(unmapped[i]);
    end
    check_register(LINE_PERIOD_ADDRESS);

    // Other sizes get ERROR and have no effect
    write_register(samples_address(0, 5), 32'h0123_4567);
    raw_access(1'b1, LINE_PERIOD_ADDRESS, 32'h0000_0200, 3'd0, response);
    if (response != ERROR)
      fail("byte write not answered with ERROR");
    raw_access(1'b1, REST_ADDRESS, 32'h0000_0123, 3'd1, response);
    if (response != ERROR)
      fail("halfword write not answered with ERROR");
    raw_access(0, THRESHOLDS_ADDRESS, '0, 3'd3, response);
    if (response != ERROR)
      fail("doubleword read not answered with ERROR");
    raw_access(1'b1, samples_address(0, 5), 32'h5555_5555, 3'd0, response);
    if (response != ERROR)
      fail("byte write to a sample memory not answered with ERROR");
    check_register(LINE_PERIOD_ADDRESS);
    check_register(samples_address(0, 5));
    check_register(REST_ADDRESS);

    // IDLE and BUSY transfers, and a transfer to another slave
    for (int kind = 0; kind < 3; kind++) begin
      @(negedge ahb_hclk);
      ahb_hsel = kind != 2;
      ahb_haddr = LINE_PERIOD_ADDRESS;
      ahb_htrans = kind == 0 ? 2'b00 : (kind == 1 ? 2'b01 : 2'b10);
      ahb_hwrite = 1'b1;
      ahb_hsize = 3'd2;
      @(negedge ahb_hclk);
      ahb_hwdata = 32'h0000_0300;
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
        fail("IDLE, BUSY or unselected transfer not given a zero-wait OKAY");
      @(negedge ahb_hclk);
    end
    check_register(LINE_PERIOD_ADDRESS);

    // Samples of every channel at both ends
    for (int c = 0; c < CHANNELS; c++) begin
      write_register(samples_address(c, 0), $urandom());
      write_register(samples_address(c, 511), $urandom());
    end
    for (int c = 0; c < CHANNELS; c++) begin
      check_register(samples_address(c, 0));
      check_register(samples_address(c, 511));
    end

    // SELECT_MAX after a short sheet, and cleared by a write
    common_setup(usual_period());
    plain_waveforms();
    print_sheet(3, 1, 100);
    check_register(SELECT_MAX_ADDRESS);
    write_register(SELECT_MAX_ADDRESS, 32'h0);
    check_register(SELECT_MAX_ADDRESS);
    check_register(CTRL_ADDRESS);
  endtask

  // ---------------------------------------------------------------------
  // Main
  // ---------------------------------------------------------------------

  initial begin
    model = new();
    running_history = new(1'b0);
    ready_history = new(1'b0);
    priming_history = new(1'b0);
    late_history = new(1'b0);
    length_history = new(1'b0);
    state_init_history = new(1'b0);
    foreach (stall_log[i])
      stall_log[i] = 0;
    foreach (received[p, b]) begin
      received[p][b] = '0;
      latched[p][b] = '0;
    end
    void'($value$plusargs("test=%s", test_name));

    power_up();
    case (test_name)
      "workload": test_workload();
      "idle": test_idle();
      "boundaries": test_boundaries();
      "samples": test_samples();
      "access_reset": test_access_reset();
      "restart": test_restart();
      "trim": test_trim();
      "lines": test_lines();
      "core_reset": test_core_reset();
      "ahb_reset": test_ahb_reset();
      "resets": test_resets();
      "registers": test_registers();
      default: fail($sformatf("no test named %s", test_name));
    endcase
    wait_core(50);

    // A level's longest run takes the trim test after its own, with +then_trim
    if ($test$plusargs("then_trim")) begin
      test_trim();
      wait_core(50);
    end
    finish_bench();
  end

endmodule

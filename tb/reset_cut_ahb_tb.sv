// Core reset swept across an ahb_hclk edge while an AHB access waits on the core

module reset_cut_ahb_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime CORE_PERIOD = 7.272;
  localparam realtime AHB_PERIOD = 20.0;
  localparam realtime RESET_LENGTH = 200.0;

  // Wire delays. The four status signals into the slave take 0.3 ns. The
  // reset paths differ from each other; the core reset reaches the AHB side's
  // status synchronizer first, as a short local branch would.
  localparam realtime STATUS_DELAY = 0.30;
  localparam realtime CORE_SYNC_DELAY = 0.40;
  localparam realtime CORE_AHB_SYNC_DELAY = 0.03;
  localparam realtime CORE_RESET_AHB_DELAY = 0.02;
  localparam realtime CROSSING_CORE_RESET_DELAY = 0.25;
  localparam realtime STUB_RESET_DELAY = 0.55;
  localparam realtime SLAVE_RESET_DELAY = 0.10;
  localparam realtime AHB_SYNC_DELAY = 0.20;
  localparam realtime CROSSING_AHB_RESET_DELAY = 0.15;

  // Sweep of core_rst_n against the ahb_hclk edge E, in ps, at four phases
  // of core_clk against E. The address phase is five cycles before E.
  localparam int FIRST_OFFSET = -2000;
  localparam int LAST_OFFSET = 1000;
  localparam int STEP = 10;
  localparam int PHASES = 4;
  localparam int OFFSETS = (LAST_OFFSET - FIRST_OFFSET) / STEP + 1;
  localparam int LEAD_CYCLES = 5;

  localparam int ACCESS_LIMIT = 16;
  localparam realtime WATCH_LENGTH = 4000.0;
  localparam int STUB_CYCLES = 3;
  localparam bit [15:0] STATUS_ADDRESS = 16'h0004;
  localparam bit [31:0] STUB_DATA = 32'h5A00_0000;

  // Clocks. core_clk can be retimed between points by stretching one low phase.
  logic core_clk = 1'b0;
  logic ahb_hclk = 1'b0;
  realtime core_rise = 0.0;
  realtime core_stretch = 0.0;
  bit core_retime = 1'b0;

  initial begin
    #1.317;
    forever begin
      core_rise = $realtime;
      core_clk = 1'b1;
      #(CORE_PERIOD / 2);
      core_clk = 1'b0;
      #(CORE_PERIOD / 2);
      if (core_retime) begin
        #(core_stretch);
        core_retime = 1'b0;
      end
    end
  end

  always #(AHB_PERIOD / 2) ahb_hclk = ~ahb_hclk;

  // Resets and their delayed branches
  logic core_rst_n = 1'b1;
  logic ahb_hresetn = 1'b1;
  logic core_rst_sync_in_n;
  logic core_rst_sync_n;
  logic crossing_core_rst_n;
  logic stub_rst_n;
  logic slave_hresetn;
  logic ahb_sync_in_n;
  logic ahb_rst_sync_n;
  logic crossing_ahb_rst_n;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;

  assign #(CORE_SYNC_DELAY) core_rst_sync_in_n = core_rst_n;
  assign #(CROSSING_CORE_RESET_DELAY) crossing_core_rst_n = core_rst_sync_n;
  assign #(STUB_RESET_DELAY) stub_rst_n = core_rst_sync_n;
  assign #(SLAVE_RESET_DELAY) slave_hresetn = ahb_hresetn;
  assign #(AHB_SYNC_DELAY) ahb_sync_in_n = ahb_hresetn;
  assign #(CROSSING_AHB_RESET_DELAY) crossing_ahb_rst_n = ahb_rst_sync_n;

  // AHB-Lite
  logic        ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;

  assign ahb_hready = ahb_hreadyout;

  // Slave and crossing
  logic        host_clk;
  logic        host_start;
  logic        host_write;
  logic [13:0] host_addr;
  logic        link_settled;
  logic        link_ready;
  logic        core_down;
  logic        host_done;
  logic        host_error;
  logic [31:0] host_rdata;
  logic        slave_link_ready;
  logic        slave_core_down;
  logic        slave_host_done;
  logic        slave_host_error;

  assign #(STATUS_DELAY) slave_link_ready = link_ready;
  assign #(STATUS_DELAY) slave_core_down = core_down;
  assign #(STATUS_DELAY) slave_host_done = host_done;
  assign #(STATUS_DELAY) slave_host_error = host_error;

  logic        access_clk;
  logic        access_enable;
  logic        reg_access;
  logic        reg_busy;
  logic        reg_write;
  logic [13:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_done;
  logic [31:0] reg_rdata;

  reset_sync u_core_reset_sync (
    .clk(core_clk),
    .rst_in_n(core_rst_sync_in_n),
    .test_mode(test_mode),
    .rst_out_n(core_rst_sync_n)
  );

  reset_sync u_ahb_reset_sync (
    .clk(ahb_hclk),
    .rst_in_n(ahb_sync_in_n),
    .test_mode(test_mode),
    .rst_out_n(ahb_rst_sync_n)
  );

  // A crossing with a core_reset_ahb_n port takes the core reset through a
  // synchronizer of its own on ahb_hclk, as the top wires it.
`ifdef CORE_RESET_AHB_PORT
  logic core_reset_ahb_in_n;
  logic core_reset_ahb_n;
  logic crossing_core_reset_ahb_n;

  assign #(CORE_AHB_SYNC_DELAY) core_reset_ahb_in_n = core_rst_n;
  assign #(CORE_RESET_AHB_DELAY) crossing_core_reset_ahb_n = core_reset_ahb_n;

  reset_sync u_core_reset_ahb_sync (
    .clk(ahb_hclk),
    .rst_in_n(core_reset_ahb_in_n),
    .test_mode(test_mode),
    .rst_out_n(core_reset_ahb_n)
  );
`endif

  ahb_slave u_ahb_slave (
    .ahb_hclk(ahb_hclk),
    .ahb_hresetn(slave_hresetn),
    .scan_en(scan_en),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .host_clk(host_clk),
    .host_start(host_start),
    .host_write(host_write),
    .host_addr(host_addr),
    .link_settled(link_settled),
    .link_ready(slave_link_ready),
    .core_down(slave_core_down),
    .host_done(slave_host_done),
    .host_error(slave_host_error),
    .host_rdata(host_rdata)
  );

  reg_crossing u_reg_crossing (
    .ahb_hclk(ahb_hclk),
    .ahb_rst_n(crossing_ahb_rst_n),
`ifdef CORE_RESET_AHB_PORT
    .core_reset_ahb_n(crossing_core_reset_ahb_n),
`endif
    .host_clk(host_clk),
    .host_start(host_start),
    .host_write(host_write),
    .host_addr(host_addr),
    .host_wdata(ahb_hwdata),
    .link_settled(link_settled),
    .link_ready(link_ready),
    .core_down(core_down),
    .host_done(host_done),
    .host_error(host_error),
    .host_rdata(host_rdata),
    .core_clk(core_clk),
    .core_rst_n(crossing_core_rst_n),
    .access_clk(access_clk),
    .access_enable(access_enable),
    .reg_access(reg_access),
    .reg_busy(reg_busy),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_done(reg_done),
    .reg_rdata(reg_rdata)
  );

  clock_gate u_access_gate (
    .clk(core_clk),
    .enable(access_enable),
    .test_enable(scan_en),
    .gated_clk(access_clk)
  );

  // Core stub: a one-cycle done some cycles after the access, or never
  bit stub_answers = 1'b0;
  int stub_count = 0;

  always @(posedge core_clk or negedge stub_rst_n) begin
    if (!stub_rst_n) begin
      stub_count <= 0;
      reg_done <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_done <= 1'b0;
      if (reg_access) begin
        stub_count <= stub_answers ? STUB_CYCLES : 0;
      end else if (stub_count == 1) begin
        stub_count <= 0;
        reg_done <= 1'b1;
        reg_rdata <= STUB_DATA | 32'(reg_addr);
      end else if (stub_count > 1) begin
        stub_count <= stub_count - 1;
      end
    end
  end

  // Verdict
  int points_run = 0;
  int points_failed = 0;
  int setup_faults = 0;
  int point_faults = 0;
  string failed_offsets [PHASES];

  function automatic void fault(string text);
    point_faults++;
    if (point_faults <= 3)
      $display("%t FAULT %s", $realtime, text);
  endfunction

  // Next core rising edge at target, give or take whole periods
  task automatic align_core(realtime target);
    realtime extra;
    @(posedge core_clk);
    extra = target - (core_rise + CORE_PERIOD);
    extra = extra - CORE_PERIOD * $floor(extra / CORE_PERIOD);
    core_stretch = real'($rtoi(extra * 1000.0 + 0.5)) / 1000.0;
    core_retime = 1'b1;
  endtask

  // Data phase of an access whose address phase is sampled on the next edge.
  // Returns the cycles from the address phase to the last response cycle, and
  // 0 with okay and error both clear for an access that never ends.
  task automatic data_phase(input int limit, output bit okay, output bit error, output int cycles,
                            output logic [31:0] read_data);
    bit error_first;
    @(posedge ahb_hclk);
    #1.0;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    okay = 1'b0;
    error = 1'b0;
    error_first = 1'b0;
    read_data = 'x;
    for (cycles = 1; cycles <= limit; cycles++) begin
      @(posedge ahb_hclk);
      if (ahb_hreadyout === 1'b1) begin
        okay = ahb_hresp === 1'b0 && !error_first;
        error = ahb_hresp === 1'b1 && error_first;
        if (!okay && !error)
          fault($sformatf("response ends with hresp %b after %s", ahb_hresp,
                          error_first ? "a first ERROR cycle" : "no first ERROR cycle"));
        read_data = ahb_hrdata;
        return;
      end
      if (ahb_hreadyout !== 1'b0 || $isunknown(ahb_hresp) || error_first) begin
        fault($sformatf("bad wait state: hreadyout %b, hresp %b%s", ahb_hreadyout, ahb_hresp,
                        error_first ? " after a first ERROR cycle" : ""));
        return;
      end
      error_first = ahb_hresp === 1'b1;
    end
    cycles = 0;
  endtask

  task automatic start_read(bit [15:0] address);
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
  endtask

  // A read that must end within the AHB-Lite limit
  task automatic bus_read(input bit [15:0] address, output bit okay, output bit error,
                          output logic [31:0] data);
    int cycles;
    @(posedge ahb_hclk);
    #1.0;
    if (ahb_hreadyout !== 1'b1) begin
      fault($sformatf("slave not ready for a new access (hreadyout %b)", ahb_hreadyout));
      okay = 1'b0;
      error = 1'b0;
      return;
    end
    start_read(address);
    data_phase(ACCESS_LIMIT, okay, error, cycles, data);
    if (cycles == 0)
      fault($sformatf("read of %h did not end within %0d cycles", address, ACCESS_LIMIT));
  endtask

  // A stalled slave is freed by the AHB reset, so that the sweep goes on.
  task automatic reset_ahb();
    @(posedge ahb_hclk);
    #1.0;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hresetn = 1'b0;
    #(5 * AHB_PERIOD);
    ahb_hresetn = 1'b1;
    #(6 * AHB_PERIOD);
  endtask

  // STATUS reads until one returns OKAY with the stub's data
  task automatic read_until_okay(int tries, string what);
    bit okay;
    bit error;
    logic [31:0] data;
    for (int attempt = 0; attempt < tries; attempt++) begin
      bus_read(STATUS_ADDRESS, okay, error, data);
      if (okay) begin
        if (data !== (STUB_DATA | 32'(STATUS_ADDRESS >> 2)))
          fault($sformatf("%s: read data %h, expected %h", what, data, STUB_DATA | 32'(STATUS_ADDRESS >> 2)));
        return;
      end
      if (!error)
        return;
    end
    fault($sformatf("%s: no OKAY in %0d reads", what, tries));
  endtask

  // One reset time: a STATUS read left waiting, core_rst_n falling at the
  // offset from edge E, the waiting read judged, then a new read
  task automatic cut_access(int phase, int offset);
    realtime edge_time;
    realtime reset_time;
    realtime core_phase;
    bit okay;
    bit error;
    int cycles;
    logic [31:0] data;
    bit ended;

    point_faults = 0;
    stub_answers = 1'b0;
    @(posedge ahb_hclk);
    edge_time = $realtime + (LEAD_CYCLES + 3) * AHB_PERIOD;
    core_phase = (real'(phase) + 0.25) * CORE_PERIOD / PHASES;
    align_core(edge_time + core_phase);
    reset_time = edge_time + real'(offset) / 1000.0;

    // Address phase LEAD_CYCLES before E
    while ($realtime < edge_time - (LEAD_CYCLES + 1) * AHB_PERIOD)
      @(posedge ahb_hclk);
    #1.0;
    if (ahb_hreadyout !== 1'b1)
      fault("slave not ready before the access");
    setup_faults += point_faults;
    point_faults = 0;
    start_read(STATUS_ADDRESS);

    fork
      begin
        #(reset_time - $realtime);
        core_rst_n <= 1'b0;
        #(RESET_LENGTH);
        core_rst_n <= 1'b1;
      end
      begin
        #(edge_time - 1.0 - $realtime);
        if (!(u_ahb_slave.pending === 1'b1 && u_ahb_slave.sent === 1'b1 && u_reg_crossing.request === 1'b1
              && ahb_hreadyout === 1'b0))
          fault("access not waiting on the core at E");
      end
      data_phase(ACCESS_LIMIT, okay, error, cycles, data);
    join

    ended = cycles != 0;
    if (!ended) begin
      fault($sformatf("waiting access did not end within %0d cycles (request %b, pending %b, sent %b, hresp %b, hreadyout %b)",
                      ACCESS_LIMIT, u_reg_crossing.request, u_ahb_slave.pending, u_ahb_slave.sent, ahb_hresp, ahb_hreadyout));
      #(reset_time + WATCH_LENGTH - $realtime);
      if (ahb_hreadyout !== 1'b1)
        fault($sformatf("hreadyout still low %0.0f ns after the reset (request %b, pending %b, sent %b, hresp %b)",
                        WATCH_LENGTH, u_reg_crossing.request, u_ahb_slave.pending, u_ahb_slave.sent, ahb_hresp));
    end else if (!error) begin
      fault($sformatf("waiting access ended with %s after %0d cycles, not ERROR", okay ? "OKAY" : "a bad response", cycles));
    end

    // A new access once the core is out of reset
    if ($realtime < reset_time + RESET_LENGTH)
      #(reset_time + RESET_LENGTH - $realtime);
    stub_answers = 1'b1;
    if (ahb_hreadyout !== 1'b1) begin
      fault("slave not ready after the reset; freed by the AHB reset");
      reset_ahb();
    end else begin
      read_until_okay(8, "after the reset");
    end
    #(4 * AHB_PERIOD);

    points_run++;
    if (point_faults != 0) begin
      points_failed++;
      failed_offsets[phase] = {failed_offsets[phase], $sformatf(" %0d", offset)};
      $display("%t point: core phase %0.3f ns, reset %0d ps from E at %t: %0d faults",
               $realtime, core_phase, offset, edge_time, point_faults);
    end
  endtask

  initial begin
    // Both resets from power-up
    #0.001;
    core_rst_n = 1'b0;
    ahb_hresetn = 1'b0;
    #(RESET_LENGTH);
    core_rst_n = 1'b1;
    ahb_hresetn = 1'b1;
    #(10 * AHB_PERIOD);
    stub_answers = 1'b1;
    read_until_okay(8, "after power-up");
    setup_faults += point_faults;

`ifdef CORE_RESET_AHB_PORT
    $display("crossing with core_reset_ahb_n and u_core_reset_ahb_sync");
`else
    $display("crossing without core_reset_ahb_n");
`endif

    for (int phase = 0; phase < PHASES; phase++) begin
      failed_offsets[phase] = "";
      for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset += STEP)
        cut_access(phase, offset);
      $display("%t core phase %0d: failed at offsets (ps)%s", $realtime, phase,
               failed_offsets[phase] == "" ? " none" : failed_offsets[phase]);
    end

    if (points_run != PHASES * OFFSETS || setup_faults != 0) begin
      $display("RESET-CUT-AHB FAIL: %0d reset times swept of %0d, %0d failed, %0d faults outside the sweep",
               points_run, PHASES * OFFSETS, points_failed, setup_faults);
      $fatal(1, "sweep incomplete or faults outside it");
    end else if (points_failed != 0) begin
      $display("RESET-CUT-AHB FAIL: %0d reset times swept, %0d failed", points_run, points_failed);
      $fatal(1, "reset cut faults");
    end
    $display("RESET-CUT-AHB PASS: %0d reset times swept, 0 failed", points_run);
    $finish;
  end

  initial begin
    #(20_000_000.0);
    $display("RESET-CUT-AHB FAIL: time-out after %0d reset times of %0d", points_run, PHASES * OFFSETS);
    $fatal(1, "time-out");
  end

endmodule

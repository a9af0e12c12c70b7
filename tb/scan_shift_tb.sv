// Scan shift through every chain of the final netlist
`timescale 1ns / 1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam real SHIFT_PERIOD = 40.0;
  localparam int FLUSH_CYCLES = 8;
  localparam int PATTERN_CYCLES = 160;

  logic shift_clock = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  // Both clocks at the shift rate, resets held released
  always #(SHIFT_PERIOD / 2.0) shift_clock = ~shift_clock;

  ginseng_hdc dut (
    .ahb_hclk(shift_clock),
    .ahb_hresetn(1'b1),
    .ahb_hsel(1'b0),
    .ahb_haddr(16'h0000),
    .ahb_hwrite(1'b0),
    .ahb_hsize(3'b010),
    .ahb_htrans(2'b00),
    .ahb_hwdata(32'h0000_0000),
    .ahb_hready(1'b1),
    .ahb_hrdata(),
    .ahb_hreadyout(),
    .ahb_hresp(),
    .core_clk(shift_clock),
    .core_rst_n(1'b1),
    .dac_clk(),
    .line_data(32'h0000_0000),
    .line_last(1'b0),
    .line_valid(1'b0),
    .line_ready(),
    .mask_data(),
    .mask_plane(),
    .mask_valid(),
    .mask_latch(),
    .mask_ready(1'b0),
    .dac_sample(),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Longest chain
  function automatic int longest();
    int result = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      result = (CHAIN_LENGTH[chain] > result) ? CHAIN_LENGTH[chain] : result;
    end
    return result;
  endfunction

  localparam int MARKER_CYCLE = longest() + FLUSH_CYCLES;
  localparam int TOTAL_CYCLES = MARKER_CYCLE + longest() + PATTERN_CYCLES + FLUSH_CYCLES;

  // Stimulus bit of a chain in a shift cycle
  // Zeros flush the chain, then a lone one marks its length. Alternating
  // bits, a lone zero in ones and a pseudo-random run follow; the random run
  // is seeded by the chain number, so that crossed chains differ.
  function automatic logic stimulus(int chain, int cycle);
    int offset;
    logic [15:0] lfsr;
    offset = cycle - MARKER_CYCLE;
    if (offset < 0) begin
      return 1'b0;
    end
    if (offset == 0) begin
      return 1'b1;
    end
    if (offset < 16) begin
      return 1'b0;
    end
    if (offset < 48) begin
      return offset[0];
    end
    if (offset < 80) begin
      return offset != 64;
    end
    if (offset < PATTERN_CYCLES) begin
      lfsr = 16'hACE1 ^ (16'h1111 * (chain + 1));
      for (int step = 80; step <= offset; step++) begin
        lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
      end
      return lfsr[0];
    end
    return 1'b0;
  endfunction

  int errors = 0;
  int measured [CHAIN_COUNT];
  logic [7:0] sampled;
  logic expected;

  initial begin
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      measured[chain] = -1;
    end

    for (int cycle = 0; cycle < TOTAL_CYCLES; cycle++) begin
      // Drive on the falling edge, sample just before the rising one
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        scan_in[chain] = stimulus(chain, cycle);
      end
      #(SHIFT_PERIOD / 2.0 - 1.0);
      sampled = scan_out;
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        if (cycle < MARKER_CYCLE) begin
          continue;
        end
        if (measured[chain] < 0 && (sampled[chain] ^ CHAIN_INVERTED[chain]) === 1'b1) begin
          measured[chain] = cycle - MARKER_CYCLE;
        end
        expected = stimulus(chain, cycle - CHAIN_LENGTH[chain]) ^ CHAIN_INVERTED[chain];
        if (sampled[chain] !== expected) begin
          errors++;
          if (errors <= 20) begin
            $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, sampled[chain], expected);
          end
        end
      end
      #(SHIFT_PERIOD / 2.0 + 1.0);
    end

    // Lengths
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      $display("chain %0d: %0d flops expected, %0d measured", chain, CHAIN_LENGTH[chain], measured[chain]);
      if (measured[chain] != CHAIN_LENGTH[chain]) begin
        errors++;
      end
    end

    if (errors == 0) begin
      $display("SCAN-SHIFT PASS");
    end else begin
      $error("SCAN-SHIFT FAIL: %0d mismatches", errors);
    end
    $finish;
  end

endmodule

// Four-state check that no control output is unknown once reset has acted

`timescale 1ns/1ps

module reset_x_tb;

  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        ahb_hclk = 1'b0;
  logic        ahb_hresetn = 1'b0;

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
  logic        ahb_hready = 1'b1;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  int unsigned unknown_count = 0;

  ginseng_hdc dut (.*);

  always #3.636 core_clk = ~core_clk;
  always #10.0 ahb_hclk = ~ahb_hclk;

  // Control outputs, sampled on every core edge after reset
  task automatic check_known(input string name, input logic [63:0] value);
    if ($isunknown(value)) begin
      unknown_count++;
      if (unknown_count <= 10) begin
        $display("%t unknown %s = %h", $realtime, name, value);
      end
    end
  endtask

  initial begin
    #200.0;
    core_rst_n = 1'b1;
    ahb_hresetn = 1'b1;
    repeat (50) @(posedge core_clk);
    repeat (400) begin
      @(posedge core_clk);
      #0.5;
      check_known("line_ready", 64'(line_ready));
      check_known("mask_valid", 64'(mask_valid));
      check_known("mask_plane", 64'(mask_plane));
      check_known("mask_latch", 64'(mask_latch));
      check_known("dac_clk", 64'(dac_clk));
      check_known("dac_sample", 64'(dac_sample));
      check_known("ahb_hreadyout", 64'(ahb_hreadyout));
      check_known("ahb_hresp", 64'(ahb_hresp));
      check_known("scan_out", 64'(scan_out));
      if (mask_valid === 1'b1) begin
        check_known("mask_data", mask_data);
      end
    end
    if (unknown_count != 0) begin
      $error("%0d unknown control outputs after reset", unknown_count);
      $display("RESET-X FAIL");
    end else begin
      $display("RESET-X PASS");
    end
    $finish;
  end

endmodule

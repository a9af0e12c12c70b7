// AHB-Lite slave of the register crossing. We capture each transfer in the
// address phase and answer in the data phase, with wait states until the
// crossing returns and at least one because every output comes from a
// register. The address-phase and ready registers use the raw fabric reset,
// whose release is timed as an input, so a transfer in the first cycle after
// reset is captured and then waits for the crossing to settle.

module ahb_slave (
  input  logic        ahb_hclk,
  input  logic        ahb_hresetn,
  input  logic        scan_en,

  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  output logic        host_clk,
  output logic        host_start,
  output logic        host_write,
  output logic [13:0] host_addr,
  input  logic        link_settled,
  input  logic        link_ready,
  input  logic        core_down,
  input  logic        host_done,
  input  logic        host_error,
  input  logic [31:0] host_rdata
);

  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam logic [1:0] TRANS_SEQ = 2'b11;

  logic accept;
  logic word_access;
  logic mapped;
  logic pending;
  logic pending_write;
  logic pending_word;
  logic pending_mapped;
  logic [13:0] pending_addr;
  logic sent;
  logic deciding;
  logic reject;
  logic respond_error;
  logic respond_okay;

  // Address phase decode
  assign accept = ahb_hsel & ahb_hready & ((ahb_htrans == TRANS_NONSEQ) | (ahb_htrans == TRANS_SEQ));
  assign word_access = (ahb_hsize == 3'd2) & (ahb_haddr[1:0] == 2'b00);
  assign mapped = ((ahb_haddr[15:6] == 10'd0) & (ahb_haddr[5:2] < 4'd12))
                | (ahb_haddr[15:8] == 8'h01)
                | (ahb_haddr[15:13] == 3'b001);

  // Data phase decision
  assign deciding = pending & link_settled;
  assign reject = ~pending_word | core_down;
  assign host_start = deciding & ~sent & ~reject & pending_mapped & link_ready;
  assign respond_error = deciding & ((~sent & reject) | (sent & host_done & host_error));
  assign respond_okay = deciding & ((~sent & ~reject & ~pending_mapped) | (sent & host_done & ~host_error));
  assign host_write = pending_write;
  assign host_addr = pending_addr;

  // Address phase and ready registers
  always_ff @(posedge ahb_hclk or negedge ahb_hresetn) begin
    if (!ahb_hresetn) begin
      pending <= 1'b0;
      pending_write <= 1'b0;
      pending_word <= 1'b0;
      pending_mapped <= 1'b0;
      pending_addr <= '0;
      sent <= 1'b0;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
    end else if (accept) begin
      pending <= 1'b1;
      pending_write <= ahb_hwrite;
      pending_word <= word_access;
      pending_mapped <= mapped;
      pending_addr <= ahb_haddr[15:2];
      sent <= 1'b0;
      ahb_hreadyout <= 1'b0;
      ahb_hresp <= 1'b0;
    end else if (ahb_hresp && !ahb_hreadyout) begin
      ahb_hreadyout <= 1'b1;
    end else if (ahb_hreadyout) begin
      ahb_hresp <= 1'b0;
    end else if (respond_error) begin
      pending <= 1'b0;
      sent <= 1'b0;
      ahb_hresp <= 1'b1;
    end else if (respond_okay) begin
      pending <= 1'b0;
      sent <= 1'b0;
      ahb_hreadyout <= 1'b1;
    end else if (host_start) begin
      sent <= 1'b1;
    end
  end

  // Branch clock, running while a transfer is in flight and during reset
  clock_gate u_host_clock_gate (
    .clk(ahb_hclk),
    .enable(pending | ~ahb_hresetn),
    .test_enable(scan_en),
    .gated_clk(host_clk)
  );

  // Read data
  always_ff @(posedge host_clk or negedge ahb_hresetn) begin
    if (!ahb_hresetn) begin
      ahb_hrdata <= '0;
    end else if (respond_okay) begin
      ahb_hrdata <= sent ? host_rdata : 32'd0;
    end
  end

endmodule

// Four-phase request and acknowledge between ahb_hclk and core_clk. The AHB
// side loads address and data into held registers as it raises the request,
// and the core side copies them once its synchronized request rises, runs the
// access and holds the response while it acknowledges. A core reset seen on
// the AHB side through the core status synchronizer aborts the request with
// an error. After a reset neither side
// starts until its synchronizers show real samples, and the core side takes a
// request only after it has seen it low, so an aborted write never lands late.

module reg_crossing (
  // AHB side
  input  logic        ahb_hclk,
  input  logic        ahb_rst_n,
  input  logic        host_clk,
  input  logic        host_start,
  input  logic        host_write,
  input  logic [13:0] host_addr,
  input  logic [31:0] host_wdata,
  output logic        link_settled,
  output logic        link_ready,
  output logic        core_down,
  output logic        host_done,
  output logic        host_error,
  output logic [31:0] host_rdata,

  // Core side
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        access_clk,
  output logic        access_enable,
  output logic        reg_access,
  output logic        reg_busy,
  output logic        reg_write,
  output logic [13:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_done,
  input  logic [31:0] reg_rdata
);

  logic [1:0] host_live;
  logic request;
  logic held_write;
  logic [13:0] held_addr;
  logic [31:0] held_wdata;
  logic acknowledge_sync;
  logic core_up_sync;

  logic [1:0] core_live;
  logic request_sync;
  logic armed;
  logic take;
  logic acknowledge;
  logic [31:0] response;

  // AHB side handshake
  assign link_settled = host_live[1];
  assign link_ready = host_live[1] & core_up_sync & ~request & ~acknowledge_sync;
  assign core_down = ~core_up_sync;
  assign host_done = request & (acknowledge_sync | ~core_up_sync);
  assign host_error = ~core_up_sync;
  assign host_rdata = response;

  // The synchronizers read their reset value for two edges after ahb_rst_n
  // rises, so host_live holds the slave off until they show real samples.
  always_ff @(posedge ahb_hclk or negedge ahb_rst_n) begin
    if (!ahb_rst_n) begin
      host_live <= 2'b00;
      request <= 1'b0;
    end else begin
      host_live <= {host_live[0], 1'b1};
      if (host_start) begin
        request <= 1'b1;
      end else if (host_done) begin
        request <= 1'b0;
      end
    end
  end

  // Held request
  always_ff @(posedge host_clk) begin
    if (host_start) begin
      held_write <= host_write;
      held_addr <= host_addr;
      held_wdata <= host_wdata;
    end
  end

  // Acknowledge and core status into ahb_hclk
  sync_2ff #(.WIDTH(1)) u_acknowledge_sync (
    .clk(ahb_hclk),
    .rst_n(ahb_rst_n),
    .d(acknowledge),
    .q(acknowledge_sync)
  );

  // The core status takes the AHB reset alone. Clearing it with the core
  // reset as well would reach request and the slave's registers through
  // logic, at any point of the ahb_hclk period, and could leave a waiting
  // access with no response.
  sync_2ff #(.WIDTH(1)) u_core_up_sync (
    .clk(ahb_hclk),
    .rst_n(ahb_rst_n),
    .d(core_live[1]),
    .q(core_up_sync)
  );

  // Request into core_clk
  sync_2ff #(.WIDTH(1)) u_request_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .d(request),
    .q(request_sync)
  );

  // Core side handshake
  assign take = armed & request_sync & ~reg_busy & ~acknowledge;

  // After a core reset, armed waits for a low request seen through settled
  // synchronizer stages, because a request still high from before the reset
  // belongs to an access that the AHB side is aborting.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_live <= 2'b00;
      armed <= 1'b0;
      reg_access <= 1'b0;
      reg_busy <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      core_live <= {core_live[0], 1'b1};
      if (core_live[1] && !request_sync) begin
        armed <= 1'b1;
      end
      reg_access <= take;
      if (take) begin
        reg_busy <= 1'b1;
      end else if (reg_done) begin
        reg_busy <= 1'b0;
      end
      if (reg_busy && reg_done) begin
        acknowledge <= 1'b1;
      end else if (!request_sync) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // The copies of the request and the response run on access_clk, whose gate
  // opens only in the cycles that load one of them.
  assign access_enable = take | (reg_busy & reg_done);

  // Copy of the held request
  always_ff @(posedge access_clk) begin
    if (take) begin
      reg_write <= held_write;
      reg_addr <= held_addr;
      reg_wdata <= held_wdata;
    end
  end

  // Held response
  always_ff @(posedge access_clk) begin
    if (reg_busy && reg_done) begin
      response <= reg_rdata;
    end
  end

endmodule

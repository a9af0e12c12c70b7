// Behavioral stand-ins for the SRAM wrappers, with pin delays and a timing window

// Window faults of every stand-in, for the benches' summaries
package reset_cut_memory_log;
  int unsigned write_faults = 0;
  int unsigned read_faults = 0;
endpackage

module reset_cut_memory #(
  parameter int ADDR_BITS = 8,
  parameter int WIDTH = 64
) (
  input  logic                 clk,
  input  logic                 enable,
  input  logic                 write,
  input  logic [ADDR_BITS-1:0] addr,
  input  logic [WIDTH-1:0]     wdata,
  input  logic [WIDTH-1:0]     wmask,
  output logic [WIDTH-1:0]     rdata
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int WORDS = 2 ** ADDR_BITS;
  localparam int REPORT_LIMIT = 5;

  // Window at the clock pin and read access time
  localparam realtime SETUP = 0.2;
  localparam realtime HOLD = 0.1;
  localparam realtime ACCESS = 1.0;

  // Wire delays from the wrapper's ports to the macro pins. Address bit i
  // arrives 0.1 ns after bit i-1, and data bits spread over 0.3 ns, so that a
  // cleared address or word reaches the macro a bit at a time.
  localparam realtime ENABLE_DELAY = 0.40;
  localparam realtime WRITE_DELAY = 0.25;
  localparam realtime ADDR_DELAY = 0.15;
  localparam realtime ADDR_STEP = 0.10;
  localparam realtime DATA_DELAY = 0.30;
  localparam realtime DATA_STEP = 0.30 / WIDTH;
  localparam realtime MASK_DELAY = 0.65;

  typedef struct {
    realtime at;
    logic enable;
    logic write;
    logic [ADDR_BITS-1:0] addr;
  } pin_state_t;

  logic [WIDTH-1:0] words [WORDS];

  logic                 enable_pin;
  logic                 write_pin;
  logic [ADDR_BITS-1:0] addr_pin;
  logic [WIDTH-1:0]     wdata_pin;
  logic [WIDTH-1:0]     wmask_pin;

  // Landed writes and window faults, read by the benches
  int unsigned write_count = 0;
  int unsigned corrupt_count = 0;
  int unsigned read_count = 0;
  int unsigned read_fault_count = 0;
  realtime last_write_time = -1.0;
  realtime last_corrupt_time = -1.0;
  realtime last_read_time = -1.0;
  int last_write_addr = -1;

  realtime control_change = -1000.0;
  realtime data_change = -1000.0;
  pin_state_t history [$];

  // Pin delays
  assign #(ENABLE_DELAY) enable_pin = enable;
  assign #(WRITE_DELAY) write_pin = write;
  assign #(MASK_DELAY) wmask_pin = wmask;

  for (genvar bit_index = 0; bit_index < ADDR_BITS; bit_index++) begin : g_addr
    assign #(ADDR_DELAY + ADDR_STEP * bit_index) addr_pin[bit_index] = addr[bit_index];
  end

  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_data
    assign #(DATA_DELAY + DATA_STEP * bit_index) wdata_pin[bit_index] = wdata[bit_index];
  end

  // Pin history
  initial begin
    history.push_back('{at: 0.0, enable: 1'bx, write: 1'bx, addr: 'x});
  end

  always @(enable_pin or write_pin or addr_pin) begin
    control_change = $realtime;
    history.push_back('{at: $realtime, enable: enable_pin, write: write_pin, addr: addr_pin});
  end

  always @(wdata_pin or wmask_pin) begin
    data_change = $realtime;
  end

  // Clock edge. The decision waits for the end of the hold time. A write with
  // any pin moving in the window, or with an unknown enable or write, fills
  // every address that the pins showed in the window with X. A read whose
  // enable, write or address moves returns X.
  always @(posedge clk) begin
    realtime edge_time;
    logic edge_enable;
    logic edge_write;
    logic [ADDR_BITS-1:0] edge_addr;
    logic [WIDTH-1:0] edge_wdata;
    logic [WIDTH-1:0] edge_wmask;
    bit control_moved;
    bit data_moved;
    bit may_write;
    bit may_read;
    bit any_address;
    logic [ADDR_BITS-1:0] seen [$];
    int first;

    seen.delete();
    edge_time = $realtime;
    edge_enable = enable_pin;
    edge_write = write_pin;
    edge_addr = addr_pin;
    edge_wdata = wdata_pin;
    edge_wmask = wmask_pin;
    #(HOLD);

    // Pin states inside the window
    first = 0;
    for (int i = 0; i < history.size(); i++)
      if (history[i].at <= edge_time - SETUP)
        first = i;
    for (int i = 0; i < first; i++)
      void'(history.pop_front());
    control_moved = control_change >= edge_time - SETUP;
    data_moved = data_change >= edge_time - SETUP;
    may_write = 1'b0;
    may_read = 1'b0;
    any_address = 1'b0;
    foreach (history[i]) begin
      if (history[i].enable !== 1'b0 && history[i].write !== 1'b0)
        may_write = 1'b1;
      if (history[i].enable !== 1'b0 && history[i].write !== 1'b1)
        may_read = 1'b1;
      if ($isunknown(history[i].addr))
        any_address = 1'b1;
      else
        seen.push_back(history[i].addr);
    end

    if (may_write && (control_moved || data_moved || $isunknown({edge_enable, edge_write}))) begin
      if (corrupt_count < REPORT_LIMIT) begin
        string addresses;
        addresses = "";
        foreach (seen[i])
          addresses = {addresses, $sformatf(" %h", seen[i])};
        $display("%t %m: write pins moved in the window of the edge at %t, addresses%s%s", $realtime, edge_time,
                 addresses, any_address ? " and unknown" : "");
      end
      if (any_address) begin
        foreach (words[a])
          words[a] = 'x;
      end else begin
        foreach (seen[i])
          words[seen[i]] = 'x;
      end
      corrupt_count++;
      reset_cut_memory_log::write_faults++;
      last_corrupt_time = edge_time;
      if (may_read)
        rdata <= #(ACCESS - HOLD) 'x;
    end else if (may_read && (control_moved || $isunknown({edge_enable, edge_write}))) begin
      read_fault_count++;
      reset_cut_memory_log::read_faults++;
      rdata <= #(ACCESS - HOLD) 'x;
    end else if (edge_enable === 1'b1 && edge_write === 1'b1) begin
      if ($isunknown(edge_addr)) begin
        foreach (words[a])
          words[a] = 'x;
      end else begin
        words[edge_addr] = (words[edge_addr] & ~edge_wmask) | (edge_wdata & edge_wmask);
      end
      write_count++;
      last_write_time = edge_time;
      last_write_addr = int'(edge_addr);
    end else if (edge_enable === 1'b1 && edge_write === 1'b0) begin
      read_count++;
      last_read_time = edge_time;
      rdata <= #(ACCESS - HOLD) ($isunknown(edge_addr) ? 'x : words[edge_addr]);
    end
  end

endmodule

module sram_256x64 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,
  output logic [63:0] rdata
);
  reset_cut_memory #(.ADDR_BITS(8), .WIDTH(64)) u_memory (.*);
endmodule

module sram_256x16 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [15:0] wdata,
  input  logic [15:0] wmask,
  output logic [15:0] rdata
);
  reset_cut_memory #(.ADDR_BITS(8), .WIDTH(16)) u_memory (.*);
endmodule

module sram_512x64 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [8:0]  addr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,
  output logic [63:0] rdata
);
  reset_cut_memory #(.ADDR_BITS(9), .WIDTH(64)) u_memory (.*);
endmodule

module sram_512x16 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [8:0]  addr,
  input  logic [15:0] wdata,
  input  logic [15:0] wmask,
  output logic [15:0] rdata
);
  reset_cut_memory #(.ADDR_BITS(9), .WIDTH(16)) u_memory (.*);
endmodule

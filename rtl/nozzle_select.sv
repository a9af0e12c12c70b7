// Selection of one line. Each cycle we read one row of eight nozzles from the
// full line buffer and the read state bank, run it through the lanes and write
// the new state to the other bank. With eight lanes a row takes one cycle and
// we pause two cycles after every block of eight rows, so that the transposer
// can write each block's ten planes; with four lanes a row takes two passes.

module nozzle_select
  import ginseng_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // Start, with the line's buffers
  input  logic                    selection_start,
  input  logic                    line_full,
  input  logic                    line_blank,
  input  logic                    line_buffer,
  input  logic                    state_init,
  input  logic                    state_read_bank,
  input  logic                    mask_buffer,

  // Thresholds and table
  input  logic [3:0]              cfg_settle,
  input  logic [3:0]              cfg_recover,
  input  logic [3:0]              cfg_dry,
  input  logic [63:0][9:0]        entries,

  // Line buffers
  output logic [1:0]              line_read,
  output logic [7:0]              line_addr,
  input  logic [15:0]             line_rdata0,
  input  logic [15:0]             line_rdata1,

  // State banks
  output logic [1:0]              bank_enable,
  output logic [1:0]              bank_write,
  output logic [1:0][7:0]         bank_addr,
  output logic [63:0]             bank_wdata,
  output logic [63:0]             bank_wmask,
  input  logic [63:0]             bank_rdata0,
  input  logic [63:0]             bank_rdata1,

  // Lane results to the transposer
  output logic                    result_valid,
  output logic                    result_last,
  output logic [7:0]              result_row,
  output logic                    result_pass,
  output logic [LANES-1:0][9:0]   results,
  output logic                    result_mask_buffer,

  output logic                    select_running
);

  localparam int PASSES = NOZZLES_PER_ROW / LANES;
  localparam int PAUSE_CYCLES = (PASSES == 1) ? PLANES - ROWS_PER_BLOCK : 0;

  logic       use_codes;
  logic       use_state;
  logic       read_bank;
  logic       code_buffer;

  logic       active;
  logic [7:0] issue_row;
  logic       issue_pass;
  logic       issue;
  logic       issue_end_of_row;
  logic       issue_last;
  logic       issue_end_of_block;

  logic       fetch_valid;
  logic       fetch_last;
  logic [7:0] fetch_row;

  logic       read_valid;
  logic       read_last;
  logic [7:0] read_row;
  logic       read_pass;

  logic       lane_valid;
  logic       lane_last;
  logic [7:0] lane_row;

  logic [15:0] line_read_data0;
  logic [15:0] line_read_data1;
  logic [63:0] bank_read_data0;
  logic [63:0] bank_read_data1;
  logic [15:0] row_codes;
  logic [63:0] row_states;

  logic [LANES-1:0][7:0] lane_states;
  logic [LANES-1:0][1:0] lane_codes;
  logic [LANES-1:0][7:0] lane_writeback;

  // Line setup
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      use_codes <= 1'b0;
      use_state <= 1'b0;
      read_bank <= 1'b0;
      code_buffer <= 1'b0;
      result_mask_buffer <= 1'b0;
    end else if (selection_start) begin
      use_codes <= line_full & ~line_blank;
      use_state <= ~state_init;
      read_bank <= state_read_bank;
      code_buffer <= line_buffer;
      result_mask_buffer <= mask_buffer;
    end
  end

  // Row issue
  assign issue_end_of_row = (PASSES == 1) | issue_pass;
  assign issue_last = issue_end_of_row & (issue_row == 8'(LINE_ROWS - 1));
  assign issue_end_of_block = issue_end_of_row & (issue_row[2:0] == 3'd7);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      issue_row <= '0;
    end else if (selection_start) begin
      active <= 1'b1;
      issue_row <= '0;
    end else if (issue) begin
      if (issue_last) begin
        active <= 1'b0;
      end
      if (issue_end_of_row) begin
        issue_row <= issue_row + 8'd1;
      end
    end
  end

  // Passes over a row
  if (PASSES > 1) begin : g_passes
    logic fetch_pass;
    logic lane_pass;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        issue_pass <= 1'b0;
      end else if (selection_start) begin
        issue_pass <= 1'b0;
      end else if (issue) begin
        issue_pass <= ~issue_pass;
      end
    end

    always_ff @(posedge clk) begin
      fetch_pass <= issue_pass;
      read_pass <= fetch_pass;
      lane_pass <= read_pass;
      result_pass <= lane_pass;
    end

    assign bank_wmask = {{32{lane_pass}}, {32{~lane_pass}}};
  end else begin : g_single_pass
    assign issue_pass = 1'b0;
    assign read_pass = 1'b0;
    assign result_pass = 1'b0;
    assign bank_wmask = '1;
  end

  // Block pause
  if (PAUSE_CYCLES > 0) begin : g_pause
    logic [1:0] pause_count;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pause_count <= '0;
      end else if (selection_start) begin
        pause_count <= '0;
      end else if (issue && issue_end_of_block) begin
        pause_count <= 2'(PAUSE_CYCLES);
      end else if (pause_count != 2'd0) begin
        pause_count <= pause_count - 2'd1;
      end
    end

    assign issue = active & (pause_count == 2'd0);
  end else begin : g_no_pause
    assign issue = active;
  end

  // Memory reads
  always_comb begin
    line_read = '0;
    line_read[code_buffer] = issue & ~issue_pass & use_codes;
  end

  assign line_addr = issue_row;

  always_comb begin
    bank_enable = '0;
    bank_write = '0;
    bank_addr[0] = issue_row;
    bank_addr[1] = issue_row;
    bank_enable[read_bank] = issue & ~issue_pass & use_state;
    bank_enable[~read_bank] = lane_valid;
    bank_write[~read_bank] = 1'b1;
    bank_addr[~read_bank] = lane_row;
  end

  // Fetch and read stage tags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      fetch_valid <= issue;
      read_valid <= fetch_valid;
    end
  end

  always_ff @(posedge clk) begin
    fetch_last <= issue_last;
    fetch_row <= issue_row;
    read_last <= fetch_last;
    read_row <= fetch_row;
  end

  // Read registers at the macro pins; each macro holds its word between reads.
  always_ff @(posedge clk) begin
    line_read_data0 <= line_rdata0;
    line_read_data1 <= line_rdata1;
    bank_read_data0 <= bank_rdata0;
    bank_read_data1 <= bank_rdata1;
  end

  // Lane inputs
  assign row_codes = code_buffer ? line_read_data1 : line_read_data0;
  assign row_states = read_bank ? bank_read_data1 : bank_read_data0;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    localparam int HIGH_NOZZLE = (PASSES > 1) ? lane + LANES : lane;

    logic [7:0] stored_state;
    logic [1:0] code;

    always_comb begin
      if (read_pass) begin
        stored_state = row_states[8 * HIGH_NOZZLE +: 8];
        code = row_codes[2 * HIGH_NOZZLE +: 2];
      end else begin
        stored_state = row_states[8 * lane +: 8];
        code = row_codes[2 * lane +: 2];
      end
    end

    assign lane_states[lane] = use_state ? stored_state : 8'd0;
    assign lane_codes[lane] = use_codes ? code : 2'd0;

    select_lane u_select_lane (
      .clk(clk),
      .index_load(read_valid),
      .stored_state(lane_states[lane]),
      .code(lane_codes[lane]),
      .settle(cfg_settle),
      .recover(cfg_recover),
      .dry(cfg_dry),
      .entries(entries),
      .state_writeback(lane_writeback[lane]),
      .result(results[lane])
    );
  end

  // Lane stage tags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_valid <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      lane_valid <= read_valid;
      result_valid <= lane_valid;
    end
  end

  always_ff @(posedge clk) begin
    lane_last <= read_last;
    lane_row <= read_row;
    result_last <= lane_last;
    result_row <= lane_row;
  end

  // State write-back, one half word a pass with four lanes
  assign bank_wdata = {PASSES{lane_writeback}};

  assign select_running = active | fetch_valid | read_valid | lane_valid | result_valid;

endmodule

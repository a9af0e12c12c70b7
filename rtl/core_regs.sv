// Register file of the core domain. Each access from the register crossing
// arrives as a one-cycle pulse with a stable address and data, and is answered
// with a one-cycle done pulse and the read data. The configuration registers,
// the drop-table write port and the sample-memory window run on a branch that
// is gated on while an access is in progress. The sticky status bits and
// SELECT_MAX follow engine events and stay on the ungated clock.

module core_regs
  import ginseng_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,

  // Configuration
  output logic [9:0]  cfg_line_period,
  output logic [3:0]  cfg_settle,
  output logic [3:0]  cfg_recover,
  output logic [3:0]  cfg_dry,
  output logic [11:0] cfg_rest,
  output logic [3:0][11:0] cfg_gain,
  output logic [3:0][11:0] cfg_offset,

  // Commands
  output logic        cmd_start,
  output logic        cmd_stop,
  output logic        cmd_state_init,

  // Drop table
  output logic        table_write,
  output logic [5:0]  table_addr,
  output logic [9:0]  table_wdata,
  input  logic [9:0]  table_rdata,

  // Sample memories
  input  logic        trim_slot,
  output logic        sample_req,
  output logic [1:0]  sample_channel,
  output logic        sample_write,
  output logic [8:0]  sample_addr,
  output logic [31:0] sample_wdata,
  input  logic        sample_ack,
  input  logic [31:0] sample_rdata,

  // Engine status
  input  logic        status_running,
  input  logic        status_ready,
  input  logic        status_priming,
  input  logic        status_state_init,
  input  logic        event_late_codes,
  input  logic        event_line_length,
  input  logic [15:0] line_count,
  input  logic        select_done,
  input  logic [15:0] select_cycles,

  // Register crossing
  input  logic        reg_access,
  input  logic        reg_busy,
  input  logic        reg_write,
  input  logic [13:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_done,
  output logic [31:0] reg_rdata
);

  localparam logic [3:0] INDEX_CTRL = 4'd0;
  localparam logic [3:0] INDEX_STATUS = 4'd1;
  localparam logic [3:0] INDEX_LINE_PERIOD = 4'd2;
  localparam logic [3:0] INDEX_THRESHOLDS = 4'd3;
  localparam logic [3:0] INDEX_REST = 4'd4;
  localparam logic [3:0] INDEX_LINE_COUNT = 4'd5;
  localparam logic [3:0] INDEX_SELECT_MAX = 4'd6;
  localparam logic [3:0] INDEX_CONFIG = 4'd7;

  logic config_clk;
  logic segment_short;
  logic in_registers;
  logic in_table;
  logic in_samples;
  logic [3:0] index;
  logic register_write;
  logic register_read;
  logic trim_write;
  logic trim_pending;
  logic trim_apply;
  logic table_read_wait;
  logic late_codes;
  logic line_length;
  logic [15:0] select_max;
  logic [31:0] register_value;

  // Configuration branch. The gate also runs during reset, so the
  // registers behind it reset even in a simulation whose reset net starts
  // low and never shows a falling edge.
  clock_gate u_config_clock_gate (
    .clk(core_clk),
    .enable(reg_busy | ~core_rst_n),
    .test_enable(scan_en),
    .gated_clk(config_clk)
  );

  // SEGMENT_SHORT is held low by a kit tie cell, so that the A1 metal change
  // can reach the read mux from a spare flop without adding an instance.
  sg13g2_tielo u_segment_short_tie (
    .L_LO(segment_short)
  );

  // Address decode
  assign in_registers = (reg_addr[13:4] == 10'd0);
  assign in_table = (reg_addr[13:6] == 8'h01);
  assign in_samples = (reg_addr[13:11] == 3'b001);
  assign index = reg_addr[3:0];
  assign register_write = reg_access & reg_write & in_registers;
  assign register_read = reg_access & ~reg_write & in_registers;

  // A TRIM write waits for the channels' read edge and is answered then
  assign trim_write = register_write & (index[3:2] == 2'b10);
  assign trim_apply = trim_pending & trim_slot;

  // Register read mux
  always_comb begin
    register_value = '0;
    case (index)
      INDEX_CTRL: register_value[2] = status_state_init;
      INDEX_STATUS: begin
        register_value[0] = status_running;
        register_value[1] = status_ready;
        register_value[2] = status_priming;
        register_value[8] = late_codes;
        register_value[9] = line_length;
        register_value[10] = segment_short;
      end
      INDEX_LINE_PERIOD: register_value[9:0] = cfg_line_period;
      INDEX_THRESHOLDS: register_value[11:0] = {cfg_dry, cfg_recover, cfg_settle};
      INDEX_REST: register_value[11:0] = cfg_rest;
      INDEX_LINE_COUNT: register_value[15:0] = line_count;
      INDEX_SELECT_MAX: register_value[15:0] = select_max;
      INDEX_CONFIG: register_value[3:0] = 4'(LANES);
      default: begin
        register_value[11:0] = cfg_gain[index[1:0]];
        register_value[27:16] = cfg_offset[index[1:0]];
      end
    endcase
  end

  // Configuration registers
  always_ff @(posedge config_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfg_line_period <= 10'd859;
      cfg_settle <= 4'd2;
      cfg_recover <= 4'd4;
      cfg_dry <= 4'd8;
      cfg_rest <= '0;
      cfg_gain <= {4{12'h800}};
      cfg_offset <= '0;
    end else begin
      if (register_write) begin
        case (index)
          INDEX_LINE_PERIOD: cfg_line_period <= reg_wdata[9:0];
          INDEX_THRESHOLDS: begin
            cfg_settle <= reg_wdata[3:0];
            cfg_recover <= reg_wdata[7:4];
            cfg_dry <= reg_wdata[11:8];
          end
          INDEX_REST: cfg_rest <= reg_wdata[11:0];
          default: ;
        endcase
      end
      if (trim_apply) begin
        cfg_gain[index[1:0]] <= reg_wdata[11:0];
        cfg_offset[index[1:0]] <= reg_wdata[27:16];
      end
    end
  end

  // The crossing holds the address and data until the access is answered
  always_ff @(posedge config_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      trim_pending <= 1'b0;
    end else if (trim_write) begin
      trim_pending <= 1'b1;
    end else if (trim_apply) begin
      trim_pending <= 1'b0;
    end
  end

  // Command pulses
  always_ff @(posedge config_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cmd_start <= 1'b0;
      cmd_stop <= 1'b0;
      cmd_state_init <= 1'b0;
    end else begin
      cmd_start <= register_write & (index == INDEX_CTRL) & reg_wdata[0];
      cmd_stop <= register_write & (index == INDEX_CTRL) & reg_wdata[1];
      cmd_state_init <= register_write & (index == INDEX_CTRL) & reg_wdata[2];
    end
  end

  // Drop table port
  always_ff @(posedge config_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      table_write <= 1'b0;
      table_addr <= '0;
      table_wdata <= '0;
      table_read_wait <= 1'b0;
    end else begin
      table_write <= reg_access & reg_write & in_table;
      table_read_wait <= reg_access & ~reg_write & in_table;
      if (reg_access && in_table) begin
        table_addr <= reg_addr[5:0];
        table_wdata <= reg_wdata[9:0];
      end
    end
  end

  // Sample memory window, request held until the engine acknowledges. The
  // access itself takes no reset: it drives the macro pins, which must not
  // change when a core reset cuts a write.
  always_ff @(posedge config_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sample_req <= 1'b0;
    end else if (reg_access && in_samples) begin
      sample_req <= 1'b1;
    end else if (sample_ack) begin
      sample_req <= 1'b0;
    end
  end

  always_ff @(posedge config_clk) begin
    if (reg_access && in_samples) begin
      sample_channel <= reg_addr[10:9];
      sample_write <= reg_write;
      sample_addr <= reg_addr[8:0];
      sample_wdata <= reg_wdata;
    end
  end

  // Response to the crossing
  always_ff @(posedge config_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      reg_done <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_done <= (reg_access & ~in_table & ~in_samples & ~trim_write)
                | trim_apply
                | table_read_wait
                | (reg_access & reg_write & in_table)
                | (sample_req & sample_ack);
      if (register_read) begin
        reg_rdata <= register_value;
      end else if (table_read_wait) begin
        reg_rdata <= {22'd0, table_rdata};
      end else if (sample_req && sample_ack) begin
        reg_rdata <= sample_rdata;
      end
    end
  end

  // Sticky status, set wins over a clear in the same cycle
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      late_codes <= 1'b0;
      line_length <= 1'b0;
    end else begin
      if (event_late_codes) begin
        late_codes <= 1'b1;
      end else if (register_write && index == INDEX_STATUS && reg_wdata[8]) begin
        late_codes <= 1'b0;
      end
      if (event_line_length) begin
        line_length <= 1'b1;
      end else if (register_write && index == INDEX_STATUS && reg_wdata[9]) begin
        line_length <= 1'b0;
      end
    end
  end

  // Longest selection, a selection ending with the clearing write is kept
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      select_max <= '0;
    end else if (register_write && index == INDEX_SELECT_MAX) begin
      select_max <= select_done ? select_cycles : 16'd0;
    end else if (select_done && select_cycles > select_max) begin
      select_max <= select_cycles;
    end
  end

endmodule

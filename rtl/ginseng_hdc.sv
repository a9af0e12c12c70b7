// ginseng-hdc top level: the host side, the firing engine, the ten SRAMs
// with their clock gates, and the root clock gates of the engine branches.

module ginseng_hdc
  import ginseng_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic [31:0] line_data,
  input  logic        line_last,
  input  logic        line_valid,
  output logic        line_ready,

  output logic [63:0] mask_data,
  output logic [3:0]  mask_plane,
  output logic        mask_valid,
  input  logic        mask_ready,
  output logic        mask_latch,

  output logic        dac_clk,
  output logic [47:0] dac_sample,

  input  logic        ahb_hclk,
  input  logic        ahb_hresetn,
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Core registers, engine side
  logic [9:0]        cfg_line_period;
  logic [3:0]        cfg_settle;
  logic [3:0]        cfg_recover;
  logic [3:0]        cfg_dry;
  logic [11:0]       cfg_rest;
  logic [3:0][11:0]  cfg_gain;
  logic [3:0][11:0]  cfg_offset;
  logic              cmd_start;
  logic              cmd_stop;
  logic              cmd_state_init;
  logic              table_write;
  logic [5:0]        table_addr;
  logic [9:0]        table_wdata;
  logic [9:0]        table_rdata;
  logic              sample_req;
  logic [1:0]        sample_channel;
  logic              sample_write;
  logic [8:0]        sample_addr;
  logic [31:0]       sample_wdata;
  logic              sample_ack;
  logic [31:0]       sample_rdata;
  logic              status_running;
  logic              status_ready;
  logic              status_priming;
  logic              status_state_init;
  logic              event_late_codes;
  logic              event_line_length;
  logic [15:0]       line_count;
  logic              select_done;
  logic [15:0]       select_cycles;

  // Branch clocks
  logic              core_in_reset;
  logic              select_clk;
  logic              transpose_clk;
  logic              stream_clk;
  logic              channel_clk;
  logic              table_clk;
  logic              sequence_clk;
  logic              sequence_enable;
  logic              capture_clk;
  logic              capture_enable;
  logic              access_clk;
  logic              access_enable;

  // Sequencer
  logic              sample_read;
  logic              sample_ahead;
  logic              trim_slot;
  logic [9:0]        sample_index;
  logic              output_load;
  logic              channel_rest;
  logic              selection_start;
  logic              select_state_init;
  logic              select_state_bank;
  logic              select_mask_buffer;
  logic              strobe;
  logic [2:0]        strobe_index;
  logic              presend;
  logic              presend_buffer;
  logic              deadline;
  logic              stream_clear;
  logic [1:0]        mask_selected;
  logic              clear_done;
  logic              engine_active;
  logic              sheet_clear;

  // Line input
  logic [1:0]        line_write;
  logic [7:0]        line_write_addr;
  logic [15:0]       line_wdata;
  logic              line_full;
  logic              line_blank;
  logic              line_read_buffer;

  // Selection
  logic [63:0][9:0]  table_entries;
  logic [1:0]        line_read;
  logic [7:0]        line_read_addr;
  logic [1:0][15:0]  line_rdata;
  logic [1:0]        bank_enable;
  logic [1:0]        bank_write;
  logic [1:0][7:0]   bank_addr;
  logic [63:0]       bank_wdata;
  logic [63:0]       bank_wmask;
  logic [1:0][63:0]  bank_rdata;
  logic              result_valid;
  logic              result_last;
  logic [7:0]        result_row;
  logic              result_pass;
  logic [LANES-1:0][9:0] results;
  logic              result_mask_buffer;
  logic              select_running;

  // Transposer and streamer
  logic [1:0]        mask_write;
  logic [7:0]        mask_write_addr;
  logic [63:0]       mask_wdata;
  logic              transpose_busy;
  logic              mask_written;
  logic [1:0]        mask_read;
  logic [7:0]        mask_read_addr;
  logic [1:0][63:0]  mask_rdata;

  // Channels
  logic [CHANNELS-1:0] mem_enable;
  logic [CHANNELS-1:0] mem_write;
  logic [CHANNELS-1:0][7:0] mem_addr;
  logic [CHANNELS-1:0][63:0] mem_wdata;
  logic [CHANNELS-1:0][63:0] mem_wmask;
  logic [CHANNELS-1:0][63:0] mem_rdata;
  logic [CHANNELS-1:0] channel_ack;
  logic [CHANNELS-1:0][31:0] channel_rdata;
  logic              flag_valid;
  logic              flag_boundary;
  logic              flag_end;
  logic [CHANNELS-1:0][11:0] dac_code;
  logic              rest_update;

  // Memory clocks and enables
  logic [1:0]        line_buf_enable;
  logic [1:0]        line_buf_clk;
  logic [1:0]        state_bank_clk;
  logic [1:0]        mask_buf_enable;
  logic [1:0]        mask_buf_clk;
  logic [CHANNELS-1:0] sample_mem_clk;

  // Host side
  logic        core_rst_sync_n;
  logic        ahb_rst_sync_n;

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

  logic        reg_access;
  logic        reg_busy;
  logic        reg_write;
  logic [13:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_done;
  logic [31:0] reg_rdata;

  // Reset synchronizers
  reset_sync u_core_reset_sync (
    .clk(core_clk),
    .rst_in_n(core_rst_n),
    .test_mode(test_mode),
    .rst_out_n(core_rst_sync_n)
  );

  reset_sync u_ahb_reset_sync (
    .clk(ahb_hclk),
    .rst_in_n(ahb_hresetn),
    .test_mode(test_mode),
    .rst_out_n(ahb_rst_sync_n)
  );

  // AHB-Lite slave
  ahb_slave u_ahb_slave (
    .ahb_hclk(ahb_hclk),
    .ahb_hresetn(ahb_hresetn),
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
    .link_ready(link_ready),
    .core_down(core_down),
    .host_done(host_done),
    .host_error(host_error),
    .host_rdata(host_rdata)
  );

  // Register crossing
  reg_crossing u_reg_crossing (
    .ahb_hclk(ahb_hclk),
    .ahb_rst_n(ahb_rst_sync_n),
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
    .core_rst_n(core_rst_sync_n),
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

  // The crossing's copies of request and response load only in an access.
  clock_gate u_access_gate (
    .clk(core_clk),
    .enable(access_enable),
    .test_enable(scan_en),
    .gated_clk(access_clk)
  );

  // Core registers
  core_regs u_core_regs (
    .core_clk(core_clk),
    .core_rst_n(core_rst_sync_n),
    .scan_en(scan_en),
    .cfg_line_period(cfg_line_period),
    .cfg_settle(cfg_settle),
    .cfg_recover(cfg_recover),
    .cfg_dry(cfg_dry),
    .cfg_rest(cfg_rest),
    .cfg_gain(cfg_gain),
    .cfg_offset(cfg_offset),
    .cmd_start(cmd_start),
    .cmd_stop(cmd_stop),
    .cmd_state_init(cmd_state_init),
    .table_write(table_write),
    .table_addr(table_addr),
    .table_wdata(table_wdata),
    .table_rdata(table_rdata),
    .trim_slot(trim_slot),
    .sample_req(sample_req),
    .sample_channel(sample_channel),
    .sample_write(sample_write),
    .sample_addr(sample_addr),
    .sample_wdata(sample_wdata),
    .sample_ack(sample_ack),
    .sample_rdata(sample_rdata),
    .status_running(status_running),
    .status_ready(status_ready),
    .status_priming(status_priming),
    .status_state_init(status_state_init),
    .event_late_codes(event_late_codes),
    .event_line_length(event_line_length),
    .line_count(line_count),
    .select_done(select_done),
    .select_cycles(select_cycles),
    .reg_access(reg_access),
    .reg_busy(reg_busy),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_done(reg_done),
    .reg_rdata(reg_rdata)
  );

  // Every engine gate also opens while the core reset is asserted. A reset
  // that starts low has no falling edge in simulation, so the registers behind
  // a closed gate would otherwise never take their asynchronous reset.
  assign core_in_reset = ~core_rst_sync_n;

  // Root clock gates
  clock_gate u_select_gate (
    .clk(core_clk),
    .enable(selection_start | select_running | core_in_reset),
    .test_enable(scan_en),
    .gated_clk(select_clk)
  );

  clock_gate u_transpose_gate (
    .clk(core_clk),
    .enable(select_running | transpose_busy | core_in_reset),
    .test_enable(scan_en),
    .gated_clk(transpose_clk)
  );

  clock_gate u_stream_gate (
    .clk(core_clk),
    .enable(engine_active | core_in_reset),
    .test_enable(scan_en),
    .gated_clk(stream_clk)
  );

  // Outside a sheet the channels wake for host accesses and for a new REST.
  assign rest_update = (dac_sample != {4{cfg_rest}});

  clock_gate u_channel_gate (
    .clk(core_clk),
    .enable(engine_active | sample_req | rest_update | core_in_reset),
    .test_enable(scan_en),
    .gated_clk(channel_clk)
  );

  clock_gate u_table_gate (
    .clk(core_clk),
    .enable(table_write | core_in_reset),
    .test_enable(scan_en),
    .gated_clk(table_clk)
  );

  // Sequencer
  clock_gate u_sequence_gate (
    .clk(core_clk),
    .enable(sequence_enable),
    .test_enable(scan_en),
    .gated_clk(sequence_clk)
  );

  fire_sequencer u_fire_sequencer (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .core_in_reset(core_in_reset),
    .sequence_clk(sequence_clk),
    .sequence_enable(sequence_enable),
    .cfg_line_period(cfg_line_period),
    .cmd_start(cmd_start),
    .cmd_stop(cmd_stop),
    .cmd_state_init(cmd_state_init),
    .dac_clk(dac_clk),
    .sample_read(sample_read),
    .sample_ahead(sample_ahead),
    .trim_slot(trim_slot),
    .sample_index(sample_index),
    .output_load(output_load),
    .channel_rest(channel_rest),
    .flag_valid(flag_valid),
    .flag_boundary(flag_boundary),
    .flag_end(flag_end),
    .selection_start(selection_start),
    .select_state_init(select_state_init),
    .select_state_bank(select_state_bank),
    .select_mask_buffer(select_mask_buffer),
    .line_full(line_full),
    .mask_written(mask_written),
    .strobe(strobe),
    .strobe_index(strobe_index),
    .presend(presend),
    .presend_buffer(presend_buffer),
    .deadline(deadline),
    .stream_clear(stream_clear),
    .mask_selected(mask_selected),
    .clear_done(clear_done),
    .engine_active(engine_active),
    .sheet_clear(sheet_clear),
    .status_running(status_running),
    .status_ready(status_ready),
    .status_priming(status_priming),
    .status_state_init(status_state_init),
    .event_late_codes(event_late_codes),
    .line_count(line_count),
    .select_done(select_done),
    .select_cycles(select_cycles)
  );

  // Line input
  clock_gate u_capture_gate (
    .clk(core_clk),
    .enable(capture_enable),
    .test_enable(scan_en),
    .gated_clk(capture_clk)
  );

  line_input u_line_input (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .capture_clk(capture_clk),
    .capture_enable(capture_enable),
    .line_data(line_data),
    .line_last(line_last),
    .line_valid(line_valid),
    .line_ready(line_ready),
    .line_write(line_write),
    .line_write_addr(line_write_addr),
    .line_wdata(line_wdata),
    .running(status_running),
    .selection_start(selection_start),
    .select_done(select_done),
    .sheet_clear(sheet_clear),
    .line_full(line_full),
    .line_blank(line_blank),
    .line_read_buffer(line_read_buffer),
    .event_line_length(event_line_length)
  );

  // Line buffers
  assign line_buf_enable = line_write | line_read;

  clock_gate u_line_buf0_gate (
    .clk(core_clk),
    .enable(line_buf_enable[0] | core_in_reset),
    .test_enable(scan_en),
    .gated_clk(line_buf_clk[0])
  );

  clock_gate u_line_buf1_gate (
    .clk(core_clk),
    .enable(line_buf_enable[1] | core_in_reset),
    .test_enable(scan_en),
    .gated_clk(line_buf_clk[1])
  );

  sram_256x16 u_line_buf0 (
    .clk(line_buf_clk[0]),
    .enable(line_buf_enable[0]),
    .write(line_write[0]),
    .addr(line_write[0] ? line_write_addr : line_read_addr),
    .wdata(line_wdata),
    .wmask('1),
    .rdata(line_rdata[0])
  );

  sram_256x16 u_line_buf1 (
    .clk(line_buf_clk[1]),
    .enable(line_buf_enable[1]),
    .write(line_write[1]),
    .addr(line_write[1] ? line_write_addr : line_read_addr),
    .wdata(line_wdata),
    .wmask('1),
    .rdata(line_rdata[1])
  );

  // Drop table
  drop_table u_drop_table (
    .clk(table_clk),
    .rst_n(core_rst_sync_n),
    .table_write(table_write),
    .table_addr(table_addr),
    .table_wdata(table_wdata),
    .table_rdata(table_rdata),
    .entries(table_entries)
  );

  // Selection
  nozzle_select u_nozzle_select (
    .clk(select_clk),
    .rst_n(core_rst_sync_n),
    .selection_start(selection_start),
    .line_full(line_full),
    .line_blank(line_blank),
    .line_buffer(line_read_buffer),
    .state_init(select_state_init),
    .state_read_bank(select_state_bank),
    .mask_buffer(select_mask_buffer),
    .cfg_settle(cfg_settle),
    .cfg_recover(cfg_recover),
    .cfg_dry(cfg_dry),
    .entries(table_entries),
    .line_read(line_read),
    .line_addr(line_read_addr),
    .line_rdata0(line_rdata[0]),
    .line_rdata1(line_rdata[1]),
    .bank_enable(bank_enable),
    .bank_write(bank_write),
    .bank_addr(bank_addr),
    .bank_wdata(bank_wdata),
    .bank_wmask(bank_wmask),
    .bank_rdata0(bank_rdata[0]),
    .bank_rdata1(bank_rdata[1]),
    .result_valid(result_valid),
    .result_last(result_last),
    .result_row(result_row),
    .result_pass(result_pass),
    .results(results),
    .result_mask_buffer(result_mask_buffer),
    .select_running(select_running)
  );

  // State banks
  clock_gate u_state_bank0_gate (
    .clk(core_clk),
    .enable(bank_enable[0] | core_in_reset),
    .test_enable(scan_en),
    .gated_clk(state_bank_clk[0])
  );

  clock_gate u_state_bank1_gate (
    .clk(core_clk),
    .enable(bank_enable[1] | core_in_reset),
    .test_enable(scan_en),
    .gated_clk(state_bank_clk[1])
  );

  sram_256x64 u_state_bank0 (
    .clk(state_bank_clk[0]),
    .enable(bank_enable[0]),
    .write(bank_write[0]),
    .addr(bank_addr[0]),
    .wdata(bank_wdata),
    .wmask(bank_wmask),
    .rdata(bank_rdata[0])
  );

  sram_256x64 u_state_bank1 (
    .clk(state_bank_clk[1]),
    .enable(bank_enable[1]),
    .write(bank_write[1]),
    .addr(bank_addr[1]),
    .wdata(bank_wdata),
    .wmask(bank_wmask),
    .rdata(bank_rdata[1])
  );

  // Transposer
  mask_transposer u_mask_transposer (
    .clk(transpose_clk),
    .rst_n(core_rst_sync_n),
    .result_valid(result_valid),
    .result_last(result_last),
    .result_row(result_row),
    .result_pass(result_pass),
    .results(results),
    .result_mask_buffer(result_mask_buffer),
    .mask_write(mask_write),
    .mask_write_addr(mask_write_addr),
    .mask_wdata(mask_wdata),
    .transpose_busy(transpose_busy),
    .select_done(mask_written)
  );

  // Mask buffers
  assign mask_buf_enable = mask_write | mask_read;

  clock_gate u_mask_buf0_gate (
    .clk(core_clk),
    .enable(mask_buf_enable[0] | core_in_reset),
    .test_enable(scan_en),
    .gated_clk(mask_buf_clk[0])
  );

  clock_gate u_mask_buf1_gate (
    .clk(core_clk),
    .enable(mask_buf_enable[1] | core_in_reset),
    .test_enable(scan_en),
    .gated_clk(mask_buf_clk[1])
  );

  sram_256x64 u_mask_buf0 (
    .clk(mask_buf_clk[0]),
    .enable(mask_buf_enable[0]),
    .write(mask_write[0]),
    .addr(mask_write[0] ? mask_write_addr : mask_read_addr),
    .wdata(mask_wdata),
    .wmask('1),
    .rdata(mask_rdata[0])
  );

  sram_256x64 u_mask_buf1 (
    .clk(mask_buf_clk[1]),
    .enable(mask_buf_enable[1]),
    .write(mask_write[1]),
    .addr(mask_write[1] ? mask_write_addr : mask_read_addr),
    .wdata(mask_wdata),
    .wmask('1),
    .rdata(mask_rdata[1])
  );

  // Streamer
  mask_streamer u_mask_streamer (
    .clk(stream_clk),
    .rst_n(core_rst_sync_n),
    .strobe(strobe),
    .strobe_index(strobe_index),
    .presend(presend),
    .presend_buffer(presend_buffer),
    .deadline(deadline),
    .stream_clear(stream_clear),
    .mask_selected(mask_selected),
    .clear_done(clear_done),
    .mask_read(mask_read),
    .mask_read_addr(mask_read_addr),
    .mask_rdata0(mask_rdata[0]),
    .mask_rdata1(mask_rdata[1]),
    .mask_data(mask_data),
    .mask_plane(mask_plane),
    .mask_valid(mask_valid),
    .mask_ready(mask_ready),
    .mask_latch(mask_latch)
  );

  // Waveform channels
  wave_channel u_wave_channel0 (
    .clk(channel_clk),
    .rst_n(core_rst_sync_n),
    .sample_read(sample_read),
    .sample_ahead(sample_ahead),
    .sample_index(sample_index),
    .output_load(output_load),
    .channel_rest(channel_rest),
    .cfg_gain(cfg_gain[0]),
    .cfg_offset(cfg_offset[0]),
    .cfg_rest(cfg_rest),
    .mem_enable(mem_enable[0]),
    .mem_write(mem_write[0]),
    .mem_addr(mem_addr[0]),
    .mem_wdata(mem_wdata[0]),
    .mem_wmask(mem_wmask[0]),
    .mem_rdata(mem_rdata[0]),
    .host_request(sample_req & (sample_channel == 2'd0)),
    .host_write(sample_write),
    .host_addr(sample_addr),
    .host_wdata(sample_wdata),
    .host_ack(channel_ack[0]),
    .host_rdata(channel_rdata[0]),
    .flag_valid(flag_valid),
    .flag_boundary(flag_boundary),
    .flag_end(flag_end),
    .dac_code(dac_code[0])
  );

  wave_channel u_wave_channel1 (
    .clk(channel_clk),
    .rst_n(core_rst_sync_n),
    .sample_read(sample_read),
    .sample_ahead(sample_ahead),
    .sample_index(sample_index),
    .output_load(output_load),
    .channel_rest(channel_rest),
    .cfg_gain(cfg_gain[1]),
    .cfg_offset(cfg_offset[1]),
    .cfg_rest(cfg_rest),
    .mem_enable(mem_enable[1]),
    .mem_write(mem_write[1]),
    .mem_addr(mem_addr[1]),
    .mem_wdata(mem_wdata[1]),
    .mem_wmask(mem_wmask[1]),
    .mem_rdata(mem_rdata[1]),
    .host_request(sample_req & (sample_channel == 2'd1)),
    .host_write(sample_write),
    .host_addr(sample_addr),
    .host_wdata(sample_wdata),
    .host_ack(channel_ack[1]),
    .host_rdata(channel_rdata[1]),
    .flag_valid(),
    .flag_boundary(),
    .flag_end(),
    .dac_code(dac_code[1])
  );

  wave_channel u_wave_channel2 (
    .clk(channel_clk),
    .rst_n(core_rst_sync_n),
    .sample_read(sample_read),
    .sample_ahead(sample_ahead),
    .sample_index(sample_index),
    .output_load(output_load),
    .channel_rest(channel_rest),
    .cfg_gain(cfg_gain[2]),
    .cfg_offset(cfg_offset[2]),
    .cfg_rest(cfg_rest),
    .mem_enable(mem_enable[2]),
    .mem_write(mem_write[2]),
    .mem_addr(mem_addr[2]),
    .mem_wdata(mem_wdata[2]),
    .mem_wmask(mem_wmask[2]),
    .mem_rdata(mem_rdata[2]),
    .host_request(sample_req & (sample_channel == 2'd2)),
    .host_write(sample_write),
    .host_addr(sample_addr),
    .host_wdata(sample_wdata),
    .host_ack(channel_ack[2]),
    .host_rdata(channel_rdata[2]),
    .flag_valid(),
    .flag_boundary(),
    .flag_end(),
    .dac_code(dac_code[2])
  );

  wave_channel u_wave_channel3 (
    .clk(channel_clk),
    .rst_n(core_rst_sync_n),
    .sample_read(sample_read),
    .sample_ahead(sample_ahead),
    .sample_index(sample_index),
    .output_load(output_load),
    .channel_rest(channel_rest),
    .cfg_gain(cfg_gain[3]),
    .cfg_offset(cfg_offset[3]),
    .cfg_rest(cfg_rest),
    .mem_enable(mem_enable[3]),
    .mem_write(mem_write[3]),
    .mem_addr(mem_addr[3]),
    .mem_wdata(mem_wdata[3]),
    .mem_wmask(mem_wmask[3]),
    .mem_rdata(mem_rdata[3]),
    .host_request(sample_req & (sample_channel == 2'd3)),
    .host_write(sample_write),
    .host_addr(sample_addr),
    .host_wdata(sample_wdata),
    .host_ack(channel_ack[3]),
    .host_rdata(channel_rdata[3]),
    .flag_valid(),
    .flag_boundary(),
    .flag_end(),
    .dac_code(dac_code[3])
  );

  // Sample memories
  clock_gate u_sample_mem0_gate (
    .clk(core_clk),
    .enable(mem_enable[0] | core_in_reset),
    .test_enable(scan_en),
    .gated_clk(sample_mem_clk[0])
  );

  clock_gate u_sample_mem1_gate (
    .clk(core_clk),
    .enable(mem_enable[1] | core_in_reset),
    .test_enable(scan_en),
    .gated_clk(sample_mem_clk[1])
  );

  clock_gate u_sample_mem2_gate (
    .clk(core_clk),
    .enable(mem_enable[2] | core_in_reset),
    .test_enable(scan_en),
    .gated_clk(sample_mem_clk[2])
  );

  clock_gate u_sample_mem3_gate (
    .clk(core_clk),
    .enable(mem_enable[3] | core_in_reset),
    .test_enable(scan_en),
    .gated_clk(sample_mem_clk[3])
  );

  sram_256x64 u_sample_mem0 (
    .clk(sample_mem_clk[0]),
    .enable(mem_enable[0]),
    .write(mem_write[0]),
    .addr(mem_addr[0]),
    .wdata(mem_wdata[0]),
    .wmask(mem_wmask[0]),
    .rdata(mem_rdata[0])
  );

  sram_256x64 u_sample_mem1 (
    .clk(sample_mem_clk[1]),
    .enable(mem_enable[1]),
    .write(mem_write[1]),
    .addr(mem_addr[1]),
    .wdata(mem_wdata[1]),
    .wmask(mem_wmask[1]),
    .rdata(mem_rdata[1])
  );

  sram_256x64 u_sample_mem2 (
    .clk(sample_mem_clk[2]),
    .enable(mem_enable[2]),
    .write(mem_write[2]),
    .addr(mem_addr[2]),
    .wdata(mem_wdata[2]),
    .wmask(mem_wmask[2]),
    .rdata(mem_rdata[2])
  );

  sram_256x64 u_sample_mem3 (
    .clk(sample_mem_clk[3]),
    .enable(mem_enable[3]),
    .write(mem_write[3]),
    .addr(mem_addr[3]),
    .wdata(mem_wdata[3]),
    .wmask(mem_wmask[3]),
    .rdata(mem_rdata[3])
  );

  // Host window onto the sample memories
  assign sample_ack = |channel_ack;
  assign sample_rdata = channel_rdata[sample_channel];

  // Outputs
  assign dac_sample = dac_code;
  assign scan_out = '0;

endmodule

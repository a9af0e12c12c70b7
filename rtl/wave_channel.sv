// One waveform channel. In each DAC period of a line we read one sample from
// the channel's memory, scale it by the gain, add the offset, clamp it and
// load it into the DAC output register five cycles after the read, on the
// edge at which dac_clk falls. Host accesses to the memory take any cycle that
// is not the channel's read cycle, and drive the macro from registers alone,
// so a core reset never changes its pins in the middle of a write.

module wave_channel
  import ginseng_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Schedule from the sequencer
  input  logic        sample_read,
  input  logic        sample_ahead,
  input  logic [9:0]  sample_index,
  input  logic        output_load,
  input  logic        channel_rest,

  // Trim
  input  logic [11:0] cfg_gain,
  input  logic [11:0] cfg_offset,
  input  logic [11:0] cfg_rest,

  // Sample memory
  output logic        mem_enable,
  output logic        mem_write,
  output logic [7:0]  mem_addr,
  output logic [63:0] mem_wdata,
  output logic [63:0] mem_wmask,
  input  logic [63:0] mem_rdata,

  // Host access
  input  logic        host_request,
  input  logic        host_write,
  input  logic [8:0]  host_addr,
  input  logic [31:0] host_wdata,
  output logic        host_ack,
  output logic [31:0] host_rdata,

  // Flags of the sample in the read register
  output logic        flag_valid,
  output logic        flag_boundary,
  output logic        flag_end,

  output logic [11:0] dac_code
);

  logic        reading;
  logic        channel_read;
  logic        host_access;
  logic        host_busy;
  logic        host_issued;
  logic        host_wait;

  logic        read_token;
  logic        word_token;
  logic [3:0]  read_lane;
  logic [63:0] read_word;
  logic [13:0] read_sample;

  logic [11:0] gain_times1;
  logic [13:0] gain_times3;
  logic [14:0] gain_times5;
  logic [14:0] gain_times7;
  logic [3:0][14:0] partials;
  logic        multiply_token;
  logic [11:0] product_low;
  logic [3:1][14:0] products;
  logic [9:0]  low_sum;
  logic        scale_token;
  logic [12:0] scaled_high;
  logic [1:0]  scaled_carry;
  logic        offset_token;
  logic [14:0] offset_sum;
  logic [11:0] clamped;

  // Read schedule, stopping after the end-of-waveform sample
  assign channel_read = sample_read & (reading | (sample_index == 10'd0));
  assign host_busy = host_issued | host_wait | host_ack;
  assign host_access = host_request & ~host_busy & ~sample_ahead;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
    end else if (channel_read) begin
      reading <= 1'b1;
    end else if (flag_valid && flag_end) begin
      reading <= 1'b0;
    end
  end

  // Memory port. A host access is decided a cycle ahead and never in the
  // cycle before a read slot, so its pins come from host_issued and from the
  // core registers' request, which take no asynchronous reset.
  assign mem_enable = channel_read | host_issued;
  assign mem_write = host_issued & host_write;
  assign mem_addr = host_issued ? host_addr[8:1] : sample_index[9:2];
  assign mem_wdata = {2{host_wdata}};
  assign mem_wmask = host_addr[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

  // Host handshake. The core reset clears it at a clock edge, so a write
  // whose pins are up lands whole and no later one starts.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_issued <= 1'b0;
      host_wait <= 1'b0;
      host_ack <= 1'b0;
    end else begin
      host_issued <= host_access;
      host_wait <= host_issued;
      host_ack <= host_wait;
    end
  end

  assign host_rdata = host_addr[0] ? read_word[63:32] : read_word[31:0];

  // Read register at the macro pins; the macro holds its word between reads.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_token <= 1'b0;
      word_token <= 1'b0;
    end else begin
      read_token <= channel_read;
      word_token <= read_token;
    end
  end

  // The lane is kept one-hot, so that the sample select in front of the
  // multiply is a single AND-OR level.
  always_ff @(posedge clk) begin
    if (channel_read) begin
      read_lane <= 4'b0001 << sample_index[1:0];
    end
    read_word <= mem_rdata;
  end

  // Sample select
  always_comb begin
    read_sample = '0;
    for (int lane = 0; lane < 4; lane++) begin
      read_sample = read_sample | (read_word[16 * lane +: 14] & {14{read_lane[lane]}});
    end
  end

  assign flag_valid = word_token;
  assign flag_boundary = read_sample[12];
  assign flag_end = read_sample[13];

  // Pipeline tokens
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      multiply_token <= 1'b0;
      scale_token <= 1'b0;
      offset_token <= 1'b0;
    end else begin
      multiply_token <= word_token;
      scale_token <= multiply_token;
      offset_token <= scale_token;
    end
  end

  // Gain multiples for the radix-8 digits of the code. They are registered
  // together, so that every sample sees one gain, and a new TRIM reaches the
  // multiply one cycle later than the register. The core registers change a
  // TRIM only on a read edge, so each sample takes its gain and its offset
  // from the same one.
  always_ff @(posedge clk) begin
    gain_times1 <= cfg_gain;
    gain_times3 <= {1'b0, cfg_gain, 1'b0} + {2'b00, cfg_gain};
    gain_times5 <= {1'b0, cfg_gain, 2'b00} + {3'b000, cfg_gain};
    gain_times7 <= {cfg_gain, 3'b000} - {3'b000, cfg_gain};
  end

  // Multiply, first stage: each three-bit digit of the code picks a multiple
  // of the gain, so this stage holds no carry chain. The low product's three
  // lowest bits are alone in their columns and never carry, so they are not
  // kept.
  always_comb begin
    for (int digit = 0; digit < 4; digit++) begin
      case (read_sample[3 * digit +: 3])
        3'd0: partials[digit] = '0;
        3'd1: partials[digit] = {3'b000, gain_times1};
        3'd2: partials[digit] = {2'b00, gain_times1, 1'b0};
        3'd3: partials[digit] = {1'b0, gain_times3};
        3'd4: partials[digit] = {1'b0, gain_times1, 2'b00};
        3'd5: partials[digit] = gain_times5;
        3'd6: partials[digit] = {gain_times3, 1'b0};
        default: partials[digit] = gain_times7;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (word_token) begin
      product_low <= partials[0][14:3];
      for (int digit = 1; digit < 4; digit++) begin
        products[digit] <= partials[digit];
      end
    end
  end

  // Multiply, second stage, code x gain / 2048, counted in eighths of the
  // product. The sum is split at bit 8: the high part is added here, and the
  // low part passes on only its carry, which the offset stage adds.
  assign low_sum = {2'b00, products[3][1:0], 6'd0} + {2'b00, products[2][4:0], 3'd0} + {2'b00, products[1][7:0]} + {2'b00, product_low[7:0]};

  always_ff @(posedge clk) begin
    if (multiply_token) begin
      scaled_high <= products[3][14:2] + {3'd0, products[2][14:5]} + {6'd0, products[1][14:8]} + {9'd0, product_low[11:8]};
      scaled_carry <= 2'(low_sum >> 8);
    end
  end

  // Offset
  always_ff @(posedge clk) begin
    if (scale_token) begin
      offset_sum <= {2'b00, scaled_high} + {13'd0, scaled_carry} + {{3{cfg_offset[11]}}, cfg_offset};
    end
  end

  // Clamp and DAC output register
  always_comb begin
    if (offset_sum[14]) begin
      clamped = '0;
    end else if (offset_sum[13:12] != 2'b00) begin
      clamped = '1;
    end else begin
      clamped = offset_sum[11:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dac_code <= '0;
    end else if (output_load) begin
      if (offset_token) begin
        dac_code <= clamped;
      end else if (channel_rest) begin
        dac_code <= cfg_rest;
      end
    end
  end

  // Host pins never meet a read slot
  host_apart_from_reads : assert property (@(posedge clk) disable iff (!rst_n)
    !(host_issued && channel_read));

  // Every sample reaches the output stage on an edge at which dac_clk falls.
  sample_on_falling_edge : assert property (@(posedge clk) disable iff (!rst_n)
    !offset_token || output_load);

endmodule

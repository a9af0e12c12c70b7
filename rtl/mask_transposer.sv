// Transposer from lane results to mask-buffer planes. We collect the 64
// nozzles of a block into one of two collection registers, even blocks in one
// and odd blocks in the other, and write the block's ten planes (eight segment
// masks, two choice bits) while the lanes fill the other register.

module mask_transposer
  import ginseng_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // Lane results
  input  logic                  result_valid,
  input  logic                  result_last,
  input  logic [7:0]            result_row,
  input  logic                  result_pass,
  input  logic [LANES-1:0][9:0] results,
  input  logic                  result_mask_buffer,

  // Mask buffer writes
  output logic [1:0]            mask_write,
  output logic [7:0]            mask_write_addr,
  output logic [63:0]           mask_wdata,

  output logic                  transpose_busy,
  output logic                  select_done
);

  localparam int PASSES = NOZZLES_PER_ROW / LANES;

  logic [1:0][63:0][9:0] collection;
  logic                  block_complete;
  logic [4:0]            result_block;
  logic [2:0]            result_row_in_block;
  logic [5:0]            result_first_nozzle;

  logic                  write_active;
  logic [3:0]            write_plane;
  logic                  write_register;
  logic                  write_last_block;
  logic                  write_last;

  assign result_block = result_row[7:3];
  assign result_row_in_block = result_row[2:0];
  assign result_first_nozzle = {result_row_in_block, 3'd0} + ((PASSES > 1 && result_pass) ? 6'(LANES) : 6'd0);
  assign block_complete = result_valid & (result_row_in_block == 3'd7) & ((PASSES == 1) | result_pass);

  // Collection
  always_ff @(posedge clk) begin
    if (result_valid) begin
      for (int lane = 0; lane < LANES; lane++) begin
        collection[result_block[0]][result_first_nozzle + 6'(lane)] <= results[lane];
      end
    end
  end

  // Plane write sequence
  assign write_last = write_active & (write_plane == 4'(PLANES - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_active <= 1'b0;
      write_plane <= '0;
      write_register <= 1'b0;
      write_last_block <= 1'b0;
      mask_write_addr <= '0;
    end else if (block_complete) begin
      write_active <= 1'b1;
      write_plane <= '0;
      write_register <= result_block[0];
      write_last_block <= result_last;
      mask_write_addr <= 8'(result_block);
    end else if (write_active) begin
      if (write_last) begin
        write_active <= 1'b0;
      end
      write_plane <= write_plane + 4'd1;
      mask_write_addr <= mask_write_addr + 8'(LINE_BLOCKS);
    end
  end

  // Plane word. Plane bit 3 picks the choice bits (planes 8 and 9) over the
  // segment masks, so that every index spans exactly the bits it selects.
  for (genvar nozzle = 0; nozzle < BLOCK_NOZZLES; nozzle++) begin : g_plane_bit
    logic [SEGMENTS-1:0] segment_bits;
    logic [1:0]          choice_bits;

    assign segment_bits = collection[write_register][nozzle][SEGMENTS-1:0];
    assign choice_bits = collection[write_register][nozzle][PLANES-1:SEGMENTS];
    assign mask_wdata[nozzle] = write_plane[3] ? choice_bits[write_plane[0]] : segment_bits[write_plane[2:0]];
  end

  always_comb begin
    mask_write = '0;
    mask_write[result_mask_buffer] = write_active;
  end

  assign transpose_busy = write_active;
  assign select_done = write_last & write_last_block;

  // A block completes only after the previous block's last plane write.
  block_after_writes : assert property (@(posedge clk) disable iff (!rst_n)
    !block_complete || !write_active || write_last);

endmodule

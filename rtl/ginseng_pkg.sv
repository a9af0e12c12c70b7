// Sizes and codes used across ginseng-hdc

package ginseng_pkg;

  // Selection lanes, 4 or 8
  localparam int LANES = 8;

  // Head and line
  localparam int NOZZLES = 1280;
  localparam int CODES_PER_BEAT = 16;
  localparam int LINE_BEATS = NOZZLES / CODES_PER_BEAT;
  localparam int NOZZLES_PER_ROW = 8;
  localparam int LINE_ROWS = NOZZLES / NOZZLES_PER_ROW;

  // Mask planes and blocks
  localparam int SEGMENTS = 8;
  localparam int PLANES = SEGMENTS + 2;
  localparam int BLOCK_NOZZLES = 64;
  localparam int LINE_BLOCKS = NOZZLES / BLOCK_NOZZLES;
  localparam int ROWS_PER_BLOCK = BLOCK_NOZZLES / NOZZLES_PER_ROW;

  // Waveform channels
  localparam int CHANNELS = 4;

  // Meniscus states
  localparam logic [1:0] MENISCUS_READY = 2'd0;
  localparam logic [1:0] MENISCUS_SETTLING = 2'd1;
  localparam logic [1:0] MENISCUS_RECOVERING = 2'd2;
  localparam logic [1:0] MENISCUS_DRY = 2'd3;

endpackage

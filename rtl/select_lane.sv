// One selection lane. It advances a nozzle's meniscus state against the
// thresholds, registers the table index and the new state separately, and
// reads the drop table in the following cycle.

module select_lane
  import ginseng_pkg::*;
(
  input  logic             clk,

  input  logic             index_load,
  input  logic [7:0]       stored_state,
  input  logic [1:0]       code,
  input  logic [3:0]       settle,
  input  logic [3:0]       recover,
  input  logic [3:0]       dry,
  input  logic [63:0][9:0] entries,

  output logic [7:0]       state_writeback,
  output logic [9:0]       result
);

  logic [1:0] previous;
  logic [1:0] meniscus;
  logic [3:0] idle;
  logic [1:0] advanced;
  logic [3:0] idle_next;
  logic [5:0] table_index;

  assign previous = stored_state[1:0];
  assign meniscus = stored_state[3:2];
  assign idle = stored_state[7:4];

  // Meniscus advance
  always_comb begin
    if (previous != 2'd0) begin
      advanced = meniscus[1] ? MENISCUS_RECOVERING : MENISCUS_SETTLING;
    end else begin
      case (meniscus)
        MENISCUS_READY: advanced = (idle >= dry) ? MENISCUS_DRY : MENISCUS_READY;
        MENISCUS_SETTLING: advanced = (idle >= settle) ? MENISCUS_READY : MENISCUS_SETTLING;
        MENISCUS_RECOVERING: advanced = (idle >= recover) ? MENISCUS_READY : MENISCUS_RECOVERING;
        default: advanced = MENISCUS_DRY;
      endcase
    end
  end

  // Idle count, saturating
  always_comb begin
    if (code != 2'd0) begin
      idle_next = 4'd0;
    end else if (idle == 4'd15) begin
      idle_next = 4'd15;
    end else begin
      idle_next = idle + 4'd1;
    end
  end

  // The index loads only with a row in the lane stage, which keeps the table
  // read quiet in pause cycles. Its own enable also keeps it from merging with
  // state_writeback: the A1 stepping rewrites the index's meniscus bits alone.
  always_ff @(posedge clk) begin
    if (index_load) begin
      table_index <= {previous, code, advanced};
    end
  end

  // State write-back
  always_ff @(posedge clk) begin
    state_writeback <= {idle_next, advanced, code};
  end

  // Table read
  always_ff @(posedge clk) begin
    result <= entries[table_index];
  end

endmodule

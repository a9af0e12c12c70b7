// Drop table, 64 entries of {choice, mask} in flops

module drop_table (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             table_write,
  input  logic [5:0]       table_addr,
  input  logic [9:0]       table_wdata,
  output logic [9:0]       table_rdata,
  output logic [63:0][9:0] entries
);

  // Entry write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entries <= '0;
    end else if (table_write) begin
      entries[table_addr] <= table_wdata;
    end
  end

  // Host read-back
  assign table_rdata = entries[table_addr];

endmodule

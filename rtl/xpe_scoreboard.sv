module xpe_scoreboard
  import xpe_pkg::*;
#(
  parameter int WORD_LINES = 64
) (
  input  logic clk,
  input  logic rst,

  input  logic cmd_valid,
  input  logic [63:0] cmd_data,

  output logic done_valid,
  output logic [63:0] done_record,

  output logic [1:0] rel_valid,
  output logic [1:0][DIE_BITS-1:0] rel_die,
  output logic [1:0][LINE_BITS-1:0] rel_line,
  output logic [1:0][GROUP_BITS-1:0] rel_group,

  output logic [6:0] free_entries
);
endmodule

module xpe_release_if
  import xpe_pkg::*;
(
  input  logic clk,
  input  logic rst,

  input  logic [1:0] rel_valid,
  input  logic [1:0][DIE_BITS-1:0] rel_die,
  input  logic [1:0][LINE_BITS-1:0] rel_line,
  input  logic [1:0][GROUP_BITS-1:0] rel_group,
  input  logic cmd_taken,
  output logic space_ok,

  output logic release_valid,
  input  logic release_ready,
  output logic [DIE_BITS-1:0] release_die,
  output logic [LINE_BITS-1:0] release_line,
  output logic [GROUP_BITS-1:0] release_group
);
endmodule

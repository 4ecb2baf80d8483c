module xpe_sched_if
  import xpe_pkg::*;
(
  input  logic clk,
  input  logic rst,

  input  logic sched_cmd_valid,
  output logic sched_cmd_ready,
  input  logic [63:0] sched_cmd_data,
  output logic sched_status_valid,
  input  logic sched_status_ready,
  output logic [63:0] sched_status_data,

  output logic cmd_valid,
  output logic [63:0] cmd_data,
  input  logic release_space_ok,
  input  logic done_valid,
  input  logic [63:0] done_record,

  input  logic [1:0] err_valid,
  output logic [1:0] err_ready,
  input  logic [1:0][63:0] err_record,

  input  logic flush_valid,
  output logic flush_ready,
  input  logic [63:0] flush_record
);
endmodule

module xpe_steer
  import xpe_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  logic [1:0] cand_valid,
  input  logic [1:0][2:0] cand_bank,
  input  logic [1:0][ROW_BITS-1:0] cand_row,
  input  logic [1:0] cand_slot,
  input  logic [1:0][DATA_BITS-1:0] cand_data,
  input  logic [1:0] cand_first,
  input  logic [1:0] cand_last,
  output logic [1:0] cand_grant,

  output logic [BANKS-1:0] steer_valid,
  output logic [BANKS-1:0][ROW_BITS-1:0] steer_row,
  output logic [BANKS-1:0][DATA_BITS-1:0] steer_data,
  output logic [BANKS-1:0] steer_first,
  output logic [BANKS-1:0] steer_last,
  output logic [BANKS-1:0] steer_slot
);
endmodule

module xpe_parity_bank
  import xpe_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  logic steer_valid,
  input  logic [ROW_BITS-1:0] steer_row,
  input  logic [DATA_BITS-1:0] steer_data,
  input  logic steer_first,
  input  logic steer_last,
  input  logic steer_slot,

  input  logic flush_req,
  input  logic flush_we,
  input  logic [ROW_BITS-1:0] flush_row,
  input  logic [DATA_BITS-1:0] flush_wdata,
  output logic flush_ack,
  output logic [DATA_BITS-1:0] rd_data,

  output logic land_valid,
  output logic land_slot,
  output logic land_last,
  output logic [SLOTS-1:0] slot_busy
);
endmodule

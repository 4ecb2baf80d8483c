module xpe_reorder_queue
  import xpe_pkg::*;
#(
  parameter bit PORT = 1'b0
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  logic enq_valid,
  input  logic [DATA_BITS-1:0] enq_data,
  input  logic [OFFSET_BITS-1:0] enq_offset,
  input  logic [STRIPE_BITS-1:0] enq_stripe,
  input  logic enq_first,
  input  logic enq_last,
  output logic [3:0] free_count,

  input  logic [SLOTS-1:0][2:0] slot_state,
  input  logic [SLOTS-1:0][STRIPE_BITS-1:0] slot_stripe,
  input  logic [SLOTS-1:0] slot_port,

  input  logic [BANKS-1:0] bank_busy,
  input  logic [BANKS-1:0][ROW_BITS-1:0] bank_busy_row,

  output logic cand_valid,
  output logic [2:0] cand_bank,
  output logic [ROW_BITS-1:0] cand_row,
  output logic cand_slot,
  output logic [DATA_BITS-1:0] cand_data,
  output logic cand_first,
  output logic cand_last,
  input  logic cand_grant,

  output logic slot_req_valid,
  output logic [STRIPE_BITS-1:0] slot_req_stripe,
  output logic slot_req_first,
  output logic [SLOTS-1:0] slot_queued
);
endmodule

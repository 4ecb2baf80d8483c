module xpe_slot_table
  import xpe_pkg::*;
(
  input  logic clk,
  input  logic rst,

  output logic [SLOTS-1:0][2:0] slot_state,
  output logic [SLOTS-1:0][STRIPE_BITS-1:0] slot_stripe,
  output logic [SLOTS-1:0] slot_port,

  input  logic [1:0] req_valid,
  input  logic [1:0][STRIPE_BITS-1:0] req_stripe,
  input  logic [1:0] req_first,
  input  logic [1:0][SLOTS-1:0] queued,

  input  logic [BANKS-1:0][SLOTS-1:0] bank_slot_busy,
  input  logic [BANKS-1:0] land_valid,
  input  logic [BANKS-1:0] land_slot,
  input  logic [BANKS-1:0] land_last,

  output logic job_valid,
  output logic [1:0] job_kind,
  output logic job_slot,
  output logic [STRIPE_BITS-1:0] job_stripe,
  input  logic job_ready,
  input  logic job_done
);
endmodule

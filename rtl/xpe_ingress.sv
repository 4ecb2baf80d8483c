module xpe_ingress
  import xpe_pkg::*;
#(
  parameter bit PORT = 1'b0
) (
  input  logic clk,
  input  logic rst,
  input  logic port_enable,

  input  logic s_tvalid,
  output logic s_tready,
  input  logic [DATA_BITS-1:0] s_tdata,
  input  logic [TAG_BITS-1:0] s_tuser,

  input  logic [SLOTS-1:0][2:0] slot_state,
  input  logic [SLOTS-1:0][STRIPE_BITS-1:0] slot_stripe,
  input  logic [SLOTS-1:0] slot_port,

  input  logic [3:0] queue_free,
  output logic enq_valid,
  output logic [DATA_BITS-1:0] enq_data,
  output logic [OFFSET_BITS-1:0] enq_offset,
  output logic [STRIPE_BITS-1:0] enq_stripe,
  output logic enq_first,
  output logic enq_last,

  output logic err_valid,
  input  logic err_ready,
  output logic [63:0] err_record,
  output logic err_event
);
endmodule

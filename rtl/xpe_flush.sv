module xpe_flush
  import xpe_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  logic job_valid,
  input  logic [1:0] job_kind,
  input  logic job_slot,
  input  logic [STRIPE_BITS-1:0] job_stripe,
  output logic job_ready,
  output logic job_done,

  output logic [BANKS-1:0] bank_req,
  output logic bank_we,
  output logic [ROW_BITS-1:0] bank_row,
  output logic [DATA_BITS-1:0] bank_wdata,
  input  logic [BANKS-1:0] bank_ack,
  input  logic [BANKS-1:0][DATA_BITS-1:0] bank_rd_data,

  output logic fifo_wr_valid,
  output logic [DATA_BITS-1:0] fifo_wr_data,
  input  logic fifo_wr_ready,
  input  logic fifo_empty,
  input  logic fifo_reset,

  output logic spill_tvalid,
  input  logic spill_tready,
  output logic [DATA_BITS-1:0] spill_tdata,
  output logic [STRIPE_BITS+OFFSET_BITS-1:0] spill_tuser,
  output logic spill_tlast,

  output logic fill_req_valid,
  input  logic fill_req_ready,
  output logic [STRIPE_BITS-1:0] fill_req_stripe,
  input  logic fill_tvalid,
  output logic fill_tready,
  input  logic [DATA_BITS-1:0] fill_tdata,
  input  logic fill_tlast,

  output logic stat_valid,
  input  logic stat_ready,
  output logic [63:0] stat_record,

  output logic page_sent_event,
  output logic spill_done_event,
  output logic fill_done_event
);
endmodule

module xpe_csr
  import xpe_pkg::*;
#(
  parameter int WORD_LINES = 64
) (
  input  logic cfg_clk,
  input  logic cfg_rst,
  input  logic core_clk,
  input  logic core_rst,

  input  logic csr_awvalid,
  output logic csr_awready,
  input  logic [11:0] csr_awaddr,
  input  logic csr_wvalid,
  output logic csr_wready,
  input  logic [31:0] csr_wdata,
  input  logic [3:0] csr_wstrb,
  output logic csr_bvalid,
  input  logic csr_bready,
  output logic [1:0] csr_bresp,
  input  logic csr_arvalid,
  output logic csr_arready,
  input  logic [11:0] csr_araddr,
  output logic csr_rvalid,
  input  logic csr_rready,
  output logic [31:0] csr_rdata,
  output logic [1:0] csr_rresp,

  output logic host_enable,
  output logic reloc_enable,
  input  logic [1:0] stripe_error_event,
  input  logic page_sent_event,
  input  logic spill_done_event,
  input  logic fill_done_event,
  input  logic [SLOTS-1:0][2:0] slot_state,
  input  logic [SLOTS-1:0] slot_port,
  input  logic [6:0] free_entries
);
endmodule

module xpe_egress_fifo
  import xpe_pkg::*;
(
  input  logic core_clk,
  input  logic core_rst,
  input  logic nand_clk,
  input  logic nand_rst,
  input  logic scan_en,

  input  logic wr_valid,
  input  logic [DATA_BITS-1:0] wr_data,
  output logic wr_ready,
  output logic core_empty,
  output logic core_side_reset,

  output logic egress_tvalid,
  input  logic egress_tready,
  output logic [DATA_BITS-1:0] egress_tdata,
  output logic egress_tlast
);
endmodule

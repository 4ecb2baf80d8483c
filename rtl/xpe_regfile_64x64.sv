module xpe_regfile_64x64 (
  input  logic wclk,
  input  logic rclk,
  input  logic scan_en,
  input  logic we,
  input  logic [5:0] waddr,
  input  logic [63:0] wdata,
  input  logic re,
  input  logic [5:0] raddr,
  output logic [63:0] rdata
);
endmodule

module xpe_readret_pipe (
  input  logic clk,
  input  logic rst,
  input  logic [255:0] in_data,
  input  logic [15:0] in_side,
  output logic [255:0] out_data,
  output logic [15:0] out_side
);
endmodule

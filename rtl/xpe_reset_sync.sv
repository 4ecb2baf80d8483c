module xpe_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_out
);
endmodule

module xpe_clock_mux (
  input  logic func_clk,
  input  logic scan_clk,
  input  logic test_mode,
  output logic clk_out
);

  // plain mux, because test_mode does not change while the clocks run
  assign clk_out = test_mode ? scan_clk : func_clk;

endmodule

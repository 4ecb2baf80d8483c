module xpe_sram_256x128 (
  input  logic clk,
  input  logic scan_en,
  input  logic ce,
  input  logic we,
  input  logic [7:0] addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  // the macro is not scanned, so it stays disabled during shift
  logic macro_enable;

  assign macro_enable = ce & ~scan_en;

  fakeram_256x128 u_macro (
    .rd_out (rdata),
    .addr_in(addr),
    .we_in  (we),
    .wd_in  (wdata),
    .clk    (clk),
    .ce_in  (macro_enable)
  );

endmodule

module xpe_steer
  import xpe_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  logic [1:0] cand_valid,
  input  logic [1:0][2:0] cand_bank,
  input  logic [1:0][ROW_BITS-1:0] cand_row,
  input  logic [1:0] cand_slot,
  input  logic [1:0][DATA_BITS-1:0] cand_data,
  input  logic [1:0] cand_first,
  input  logic [1:0] cand_last,
  output logic [1:0] cand_grant,
  output logic [BANKS-1:0] bank_load,
  output logic [BANKS-1:0] bank_from_reloc,

  output logic [BANKS-1:0] steer_valid,
  output logic [BANKS-1:0][ROW_BITS-1:0] steer_row,
  output logic [BANKS-1:0][DATA_BITS-1:0] steer_data,
  output logic [BANKS-1:0] steer_first,
  output logic [BANKS-1:0] steer_last,
  output logic [BANKS-1:0] steer_slot
);

  // port conflict
  logic conflict;
  logic favor;

  assign conflict = cand_valid[0] & cand_valid[1] & (cand_bank[0] == cand_bank[1]);
  assign cand_grant[0] = cand_valid[0] & ~(conflict & favor);
  assign cand_grant[1] = cand_valid[1] & ~(conflict & ~favor);

  // the port that loses a conflict wins the next one
  always_ff @(posedge clk) begin
    if (rst) begin
      favor <= 1'b0;
    end else if (conflict) begin
      favor <= ~favor;
    end
  end

  // bank requests
  // a bank loads whenever either port asks for it, because one of them is
  // always granted. This keeps the load enables off the conflict logic.
  logic [1:0][BANKS-1:0] wanted;
  logic [BANKS-1:0] load;
  logic [BANKS-1:0] from_reloc;

  always_comb begin
    for (int port = 0; port < 2; port++) begin
      wanted[port] = {BANKS{cand_valid[port]}} & (BANKS'(1) << cand_bank[port]);
    end
  end

  assign load = wanted[0] | wanted[1];
  assign from_reloc = wanted[1] & ~(wanted[0] & {BANKS{~favor}});
  assign bank_load = load;
  assign bank_from_reloc = from_reloc;

  always_ff @(posedge clk) begin
    if (rst) begin
      steer_valid <= '0;
    end else begin
      steer_valid <= load;
    end
  end

  // steering registers
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic gclk;
    logic port;
    logic [ROW_BITS-1:0] row;
    logic [DATA_BITS-1:0] data;
    logic first;
    logic last;
    logic slot;

    assign port = from_reloc[bank];

    xpe_clock_gate u_gate (
      .clk    (clk),
      .enable (load[bank]),
      .scan_en(scan_en),
      .gclk   (gclk)
    );

    always_ff @(posedge gclk) begin
      row <= cand_row[port];
      data <= cand_data[port];
      first <= cand_first[port];
      last <= cand_last[port];
      slot <= cand_slot[port];
    end

    assign steer_row[bank] = row;
    assign steer_data[bank] = data;
    assign steer_first[bank] = first;
    assign steer_last[bank] = last;
    assign steer_slot[bank] = slot;
  end

endmodule

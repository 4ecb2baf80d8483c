module xpe_parity_bank
  import xpe_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  logic steer_valid,
  input  logic [ROW_BITS-1:0] steer_row,
  input  logic [DATA_BITS-1:0] steer_data,
  input  logic steer_first,
  input  logic steer_last,
  input  logic steer_slot,

  input  logic flush_req,
  input  logic flush_we,
  input  logic [ROW_BITS-1:0] flush_row,
  input  logic [DATA_BITS-1:0] flush_wdata,
  output logic flush_ack,
  output logic [DATA_BITS-1:0] rd_data,

  output logic land_valid,
  output logic land_slot,
  output logic land_last,
  output logic [SLOTS-1:0] slot_busy
);

  // stage R
  logic beat_valid;
  logic [ROW_BITS-1:0] beat_row;
  logic [DATA_BITS-1:0] beat_data;
  logic beat_first;
  logic beat_last;
  logic beat_slot;
  logic beat_forward;
  logic beat_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= steer_valid;
    end
  end

  xpe_clock_gate u_beat_gate (
    .clk    (clk),
    .enable (steer_valid),
    .scan_en(scan_en),
    .gclk   (beat_clk)
  );

  // a beat that follows another into R always has the same row, since the
  // bank is busy for other rows while the steering register is full
  always_ff @(posedge beat_clk) begin
    beat_row <= steer_row;
    beat_data <= steer_data;
    beat_first <= steer_first;
    beat_last <= steer_last;
    beat_slot <= steer_slot;
    beat_forward <= beat_valid;
  end

  // fold and register W
  logic [DATA_BITS-1:0] rd_out;
  logic [DATA_BITS-1:0] previous;
  logic [DATA_BITS-1:0] result;
  logic [DATA_BITS-1:0] written;
  logic written_clk;

  assign previous = beat_forward ? written : rd_out;
  assign result = beat_first ? beat_data : previous ^ beat_data;

  xpe_clock_gate u_written_gate (
    .clk    (clk),
    .enable (beat_valid),
    .scan_en(scan_en),
    .gclk   (written_clk)
  );

  always_ff @(posedge written_clk) begin
    written <= result;
  end

  // SRAM access order
  logic port_read;
  logic sram_ce;
  logic sram_we;
  logic [ROW_BITS-1:0] sram_addr;
  logic [DATA_BITS-1:0] sram_wdata;

  assign port_read = steer_valid & ~steer_first & ~beat_valid;
  assign flush_ack = flush_req & ~beat_valid & ~port_read;

  assign sram_ce = beat_valid | port_read | flush_req;
  assign sram_we = beat_valid | (~port_read & flush_we);

  always_comb begin
    if (beat_valid) begin
      sram_addr = beat_row;
    end else if (port_read) begin
      sram_addr = steer_row;
    end else begin
      sram_addr = flush_row;
    end
  end

  assign sram_wdata = beat_valid ? result : flush_wdata;

  xpe_sram_256x128 u_sram (
    .clk    (clk),
    .scan_en(scan_en),
    .ce     (sram_ce),
    .we     (sram_we),
    .addr   (sram_addr),
    .wdata  (sram_wdata),
    .rdata  (rd_out)
  );

  assign rd_data = rd_out;

  // landing and slot use
  assign land_valid = beat_valid;
  assign land_slot = beat_slot;
  assign land_last = beat_last;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_busy[slot] = (steer_valid & (steer_slot == slot[0])) | (beat_valid & (beat_slot == slot[0]));
    end
  end

  // invariants
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(beat_valid && steer_valid) || (steer_row == beat_row));
    end
  end

endmodule

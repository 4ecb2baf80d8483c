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

  // reset crossings
  // each side also stays in reset until its own reset has come back from
  // the other side. neither side then leaves reset while the other still
  // shows an old pointer, however short the pulse
  logic core_reset_in_nand;
  logic core_reset_echo;
  logic nand_reset_in_core;
  logic nand_reset_echo;
  logic nand_side_reset;

  xpe_sync #(
    .WIDTH(2)
  ) u_reset_to_nand (
    .clk(nand_clk),
    .d  ({nand_reset_in_core, core_rst}),
    .q  ({nand_reset_echo, core_reset_in_nand})
  );

  xpe_sync #(
    .WIDTH(2)
  ) u_reset_to_core (
    .clk(core_clk),
    .d  ({core_reset_in_nand, nand_rst}),
    .q  ({core_reset_echo, nand_reset_in_core})
  );

  assign core_side_reset = core_rst | nand_reset_in_core | core_reset_echo;
  assign nand_side_reset = nand_rst | core_reset_in_nand | nand_reset_echo;

  // write side
  logic [6:0] write_count;
  logic [6:0] write_next;
  logic [6:0] write_gray;
  logic [6:0] accepted_gray;
  logic [6:0] accepted_in_core;
  logic full;
  logic write;

  xpe_sync #(
    .WIDTH(7)
  ) u_accepted_sync (
    .clk(core_clk),
    .d  (accepted_gray),
    .q  (accepted_in_core)
  );

  assign full = (write_gray == {~accepted_in_core[6:5], accepted_in_core[4:0]});
  assign wr_ready = ~full & ~core_side_reset;
  assign core_empty = (accepted_in_core == write_gray);
  assign write = wr_valid & wr_ready;
  assign write_next = write_count + 7'd1;

  always_ff @(posedge core_clk) begin
    if (core_side_reset) begin
      write_count <= '0;
      write_gray <= '0;
    end else if (write) begin
      write_count <= write_next;
      write_gray <= write_next ^ (write_next >> 1);
    end
  end

  // storage
  logic read;
  logic [6:0] read_count;
  logic [DATA_BITS-1:0] read_data;

  xpe_regfile_64x64 u_low (
    .wclk   (core_clk),
    .rclk   (nand_clk),
    .scan_en(scan_en),
    .we     (write),
    .waddr  (write_count[5:0]),
    .wdata  (wr_data[63:0]),
    .re     (read),
    .raddr  (read_count[5:0]),
    .rdata  (read_data[63:0])
  );

  xpe_regfile_64x64 u_high (
    .wclk   (core_clk),
    .rclk   (nand_clk),
    .scan_en(scan_en),
    .we     (write),
    .waddr  (write_count[5:0]),
    .wdata  (wr_data[127:64]),
    .re     (read),
    .raddr  (read_count[5:0]),
    .rdata  (read_data[127:64])
  );

  // read side
  // the macro output is the first read-ahead stage and holds its word until
  // the next read. a new read is issued only when that word moves on
  logic [6:0] write_in_nand;
  logic [6:0] read_gray;
  logic fetched;
  logic move;
  logic accept;
  logic [9:0] accept_count;
  logic [6:0] accept_next;
  logic out_clk;

  xpe_sync #(
    .WIDTH(7)
  ) u_write_sync (
    .clk(nand_clk),
    .d  (write_gray),
    .q  (write_in_nand)
  );

  assign read_gray = read_count ^ (read_count >> 1);
  assign accept = egress_tvalid & egress_tready;
  assign move = fetched & (~egress_tvalid | egress_tready);
  assign read = (read_gray != write_in_nand) & (~fetched | move) & ~nand_side_reset;
  assign accept_next = accept_count[6:0] + 7'd1;

  always_ff @(posedge nand_clk) begin
    if (nand_side_reset) begin
      read_count <= '0;
      fetched <= 1'b0;
    end else begin
      if (read) begin
        read_count <= read_count + 7'd1;
      end
      fetched <= read | (fetched & ~move);
    end
  end

  always_ff @(posedge nand_clk) begin
    if (nand_side_reset) begin
      egress_tvalid <= 1'b0;
      egress_tlast <= 1'b0;
      accept_count <= '0;
      accepted_gray <= '0;
    end else begin
      egress_tvalid <= move | (egress_tvalid & ~egress_tready);
      if (accept) begin
        egress_tlast <= (accept_count == 10'd1022);
        accept_count <= accept_count + 10'd1;
        accepted_gray <= accept_next ^ (accept_next >> 1);
      end
    end
  end

  xpe_clock_gate u_out_gate (
    .clk    (nand_clk),
    .enable (move),
    .scan_en(scan_en),
    .gclk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    egress_tdata <= read_data;
  end

endmodule

module xpe_csr_command_proof
  import xpe_pkg::*;
(
  input logic core_clk,
  input logic core_reset_request,
  input logic cfg_reset_request,
  input logic csr_awvalid,
  input logic [11:0] csr_awaddr,
  input logic csr_wvalid,
  input logic [31:0] csr_wdata,
  input logic [3:0] csr_wstrb,
  input logic csr_bready,
  input logic csr_arvalid,
  input logic [11:0] csr_araddr,
  input logic csr_rready,
  input logic [1:0] stripe_error_event,
  input logic page_sent_event,
  input logic spill_done_event,
  input logic fill_done_event,
  input logic [SLOTS-1:0][2:0] slot_state,
  input logic [SLOTS-1:0] slot_port,
  input logic [6:0] free_entries
);

  // cfg_clk divided 2:1 from core_clk, rising with every second core_clk edge
  logic cfg_clk;

  always_ff @(posedge core_clk) begin
    cfg_clk <= ~cfg_clk;
  end

  // each reset is a register of its domain. The core reset is seen at two core_clk edges at least, which the
  // shortest reset pulse at the pin gives, so that a cfg_clk edge falls inside it.
  logic core_rst;
  logic cfg_rst;
  logic [1:0] core_reset_edges;

  always_ff @(posedge core_clk) begin
    core_rst <= core_reset_request;
    if (!core_rst) begin
      core_reset_edges <= 2'd0;
    end else if (core_reset_edges != 2'd3) begin
      core_reset_edges <= core_reset_edges + 2'd1;
    end
  end

  always_ff @(posedge cfg_clk) begin
    cfg_rst <= cfg_reset_request;
  end

  always_comb begin
    if (core_rst && core_reset_edges == 2'd0) begin
      assume (core_reset_request);
    end
  end

  logic csr_awready;
  logic csr_wready;
  logic csr_bvalid;
  logic [1:0] csr_bresp;
  logic csr_arready;
  logic csr_rvalid;
  logic [31:0] csr_rdata;
  logic [1:0] csr_rresp;
  logic host_enable;
  logic reloc_enable;

  xpe_csr u_csr (.*);

  // the core takes command_clear only while the last cfg_clk edge is the one that took the command
  logic last_edge_command;
  logic core_reset_seen = 1'b0;
  logic cfg_reset_seen = 1'b0;

  always_ff @(posedge cfg_clk) begin
    last_edge_command <= u_csr.write_taken && csr_awaddr[11:2] == 10'h002;
    if (cfg_rst) begin
      cfg_reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      core_reset_seen <= 1'b1;
    end
  end

  always_comb begin
    if (core_reset_seen && cfg_reset_seen && u_csr.command_run) begin
      assert (last_edge_command);
    end
  end

  // a clear keeps the refusals of its own cycle, which the bench cannot tell from a clear one cycle later
  logic clear_done = 1'b0;
  logic [15:0] clear_errors;

  always_ff @(posedge core_clk) begin
    clear_done <= u_csr.command_run && u_csr.command_clear;
    clear_errors <= 16'(stripe_error_event[0]) + 16'(stripe_error_event[1]);
  end

  always_comb begin
    if (clear_done) begin
      assert (u_csr.stripe_errors == clear_errors);
    end
  end

  // both values of the flag are taken by a command
  always_comb begin
    if (core_reset_seen && cfg_reset_seen) begin
      cover (u_csr.command_run && u_csr.command_clear);
      cover (u_csr.command_run && !u_csr.command_clear);
      cover (clear_done && clear_errors == 16'd2);
    end
  end

endmodule

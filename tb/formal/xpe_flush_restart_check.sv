module xpe_flush_restart_check
  import xpe_pkg::*;
(
  input logic clk,
  input logic rst,
  input logic job_valid,
  input logic [1:0] job_kind,
  input logic [2:0] step,
  input logic [1:0] kind,
  input logic egress_job,
  input logic spill_job,
  input logic fill_job,
  input logic reading,
  input logic fifo_reset,
  input logic load,
  input logic acked,
  input logic [BANKS-1:0] bank_req,
  input logic flight_valid,
  input logic [1:0] count,
  input logic [1:0] count_after,
  input logic [2:0] entry_valid,
  input logic [2:0] valid_next,
  input logic fifo_wr_valid,
  input logic spill_tvalid,
  input logic fill_req_valid,
  input logic fill_tready,
  input logic [OFFSET_BITS:0] request_offset,
  input logic [OFFSET_BITS-1:0] out_offset,
  input logic [OFFSET_BITS:0] fill_count
);

  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  // the slot table loads only the three job kinds
  always_comb begin
    if (!reset_seen) begin
      assume (rst);
    end
    assume (!job_valid || job_kind != 2'd3);
  end

  // a restart widened to every step of an egress job would clear registers that already hold their cleared
  // value, and the next step does not depend on it outside the copy and finish steps
  always_comb begin
    if (reset_seen && egress_job && fifo_reset && step != 3'd2 && step != 3'd3) begin
      assert (bank_req == '0);
      assert (!load);
      assert (!acked);
      assert (!reading);
      assert (count_after == 2'd0);
      assert (valid_next == 3'd0);
    end
  end

  // the widened restart's steps are reached
  always_comb begin
    if (reset_seen) begin
      cover (egress_job && fifo_reset && step == 3'd0);
      cover (egress_job && fifo_reset && step == 3'd1);
      cover (egress_job && fifo_reset && step == 3'd4);
    end
  end

  // invariants that make the proof inductive
  always_comb begin
    if (reset_seen) begin
      assert (step <= 3'd5);
      assert (step == 3'd0 || kind != 2'd3);
      assert ((step == 3'd5) == fill_req_valid);
      assert (step != 3'd5 || fill_job);
      assert (!fill_tready || (step == 3'd2 && fill_job));
      assert (entry_valid == 3'b000 || entry_valid == 3'b001 || entry_valid == 3'b011 || entry_valid == 3'b111);
      assert (count == 2'(entry_valid[0]) + 2'(entry_valid[1]) + 2'(entry_valid[2]));
      assert ((bank_req & (bank_req - 1'b1)) == '0);
      assert (fifo_wr_valid == (egress_job & entry_valid[0]));
      assert (spill_tvalid == (spill_job & entry_valid[0]));
      assert (!flight_valid || reading);
      if (step != 3'd2) begin
        assert (bank_req == '0);
        assert (count == 2'd0);
      end
      if (reading) begin
        assert (!fill_tready);
        assert (request_offset <= 11'd1024);
        assert (3'(count) + 3'(flight_valid) + 3'(bank_req != '0) <= 3'd3);
        assert (request_offset == 11'(out_offset) + 11'(count) + 11'(flight_valid) + 11'(bank_req != '0));
      end
      if (step == 3'd2 && fill_job) begin
        assert (request_offset <= 11'd1024);
        assert (fill_count <= 11'd1024);
        assert (fill_count == request_offset + 11'(count));
        assert (!fill_tready || (fill_count < 11'd1024 && count != 2'd3));
      end
    end
  end

endmodule

bind xpe_flush xpe_flush_restart_check u_restart_check (.*);

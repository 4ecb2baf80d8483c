module xpe_slot_table
  import xpe_pkg::*;
(
  input  logic clk,
  input  logic rst,

  output logic [SLOTS-1:0][2:0] slot_state,
  output logic [SLOTS-1:0][STRIPE_BITS-1:0] slot_stripe,
  output logic [SLOTS-1:0] slot_port,

  input  logic [1:0] req_valid,
  input  logic [1:0][STRIPE_BITS-1:0] req_stripe,
  input  logic [1:0] req_first,
  input  logic [1:0][SLOTS-1:0] queued,

  input  logic [BANKS-1:0][SLOTS-1:0] bank_slot_busy,
  input  logic [BANKS-1:0] land_valid,
  input  logic [BANKS-1:0] land_slot,
  input  logic [BANKS-1:0] land_last,

  output logic job_valid,
  output logic [1:0] job_kind,
  output logic job_slot,
  output logic [STRIPE_BITS-1:0] job_stripe,
  input  logic job_ready,
  input  logic job_done
);

  // landed last-page beats
  logic [SLOTS-1:0][3:0] landed;
  logic [SLOTS-1:0][3:0] landed_sum;
  logic [SLOTS-1:0][10:0] landed_count;
  logic [SLOTS-1:0] slot_busy;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      landed_sum[slot] = '0;
      slot_busy[slot] = 1'b0;
      for (int bank = 0; bank < BANKS; bank++) begin
        landed_sum[slot] = landed_sum[slot] + {3'd0, land_valid[bank] & land_last[bank] & (land_slot[bank] == slot[0])};
        slot_busy[slot] = slot_busy[slot] | bank_slot_busy[bank][slot];
      end
    end
  end

  // requests
  // a queue registers its request, which can still name a stripe that took
  // a slot one cycle before. such a request is ignored
  logic [1:0] req_known;
  logic [1:0] req_live;
  logic reloc_first;
  logic chosen_valid;
  logic chosen_port;
  logic chosen_first;

  always_comb begin
    for (int port = 0; port < 2; port++) begin
      req_known[port] = 1'b0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        req_known[port] = req_known[port] | ((slot_state[slot] != SLOT_FREE) & (slot_stripe[slot] == req_stripe[port]));
      end
    end
  end

  assign req_live = req_valid & ~req_known;
  assign chosen_valid = |req_live;
  assign chosen_port = (&req_live) ? reloc_first : req_live[1];
  assign chosen_first = req_first[chosen_port];

  always_ff @(posedge clk) begin
    if (rst) begin
      reloc_first <= 1'b0;
    end else if (&req_live) begin
      reloc_first <= ~reloc_first;
    end
  end

  // free slot, or an open slot of the same port to park
  // park an open slot only when none of its beats is queued, because queued
  // beats cannot issue once the slot stops being open
  logic [SLOTS-1:0] slot_free;
  logic [SLOTS-1:0] slot_leaving;
  logic [SLOTS-1:0] drain_ok;
  logic allocate;
  logic allocate_slot;
  logic drain;
  logic drain_slot;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_free[slot] = (slot_state[slot] == SLOT_FREE);
      slot_leaving[slot] = ((slot_state[slot] == SLOT_DRAIN) | (slot_state[slot] == SLOT_SPILL)) & (slot_port[slot] == chosen_port);
      drain_ok[slot] = (slot_state[slot] == SLOT_OPEN) & (slot_port[slot] == chosen_port) & ~queued[chosen_port][slot] & ~landed_count[slot][10];
    end
  end

  assign allocate = chosen_valid & (|slot_free);
  assign allocate_slot = ~slot_free[0];
  assign drain = chosen_valid & ~(|slot_free) & ~(|slot_leaving) & (|drain_ok);
  assign drain_slot = ~drain_ok[0];

  // slot states
  logic [SLOTS-1:0] take;
  logic [SLOTS-1:0] park;
  logic [SLOTS-1:0] started;
  logic [SLOTS-1:0] finished;
  logic [SLOTS-1:0][2:0] state_next;
  logic active_slot;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      take[slot] = allocate & (allocate_slot == slot[0]);
      park[slot] = drain & (drain_slot == slot[0]);
      started[slot] = job_valid & job_ready & (job_slot == slot[0]);
      finished[slot] = job_done & (active_slot == slot[0]);
      state_next[slot] = slot_state[slot];
      case (slot_state[slot])
        SLOT_FREE: begin
          if (take[slot]) begin
            state_next[slot] = chosen_first ? SLOT_OPEN : SLOT_FILL;
          end
        end
        SLOT_OPEN: begin
          if (landed_count[slot][10]) begin
            state_next[slot] = SLOT_COMPLETE;
          end else if (park[slot]) begin
            state_next[slot] = SLOT_DRAIN;
          end
        end
        SLOT_FILL: begin
          if (finished[slot]) begin
            state_next[slot] = SLOT_OPEN;
          end
        end
        SLOT_DRAIN: begin
          if (landed_count[slot][10]) begin
            state_next[slot] = SLOT_COMPLETE;
          end else if (~slot_busy[slot] & (landed[slot] == 4'd0)) begin
            state_next[slot] = SLOT_SPILL;
          end
        end
        SLOT_SPILL: begin
          if (finished[slot]) begin
            state_next[slot] = SLOT_FREE;
          end
        end
        SLOT_COMPLETE: begin
          if (started[slot]) begin
            state_next[slot] = SLOT_EGRESS;
          end
        end
        SLOT_EGRESS: begin
          if (finished[slot]) begin
            state_next[slot] = SLOT_FREE;
          end
        end
        default: begin
          state_next[slot] = SLOT_FREE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_state <= '{default: SLOT_FREE};
      slot_port <= '0;
      landed <= '0;
      landed_count <= '0;
    end else begin
      slot_state <= state_next;
      for (int slot = 0; slot < SLOTS; slot++) begin
        landed[slot] <= landed_sum[slot];
        if (take[slot]) begin
          slot_port[slot] <= chosen_port;
          landed_count[slot] <= '0;
        end else begin
          landed_count[slot] <= landed_count[slot] + 11'(landed[slot]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (take[slot]) begin
        slot_stripe[slot] <= req_stripe[chosen_port];
      end
    end
  end

  // flush jobs, oldest first
  logic [SLOTS-1:0] taken;
  logic [SLOTS-1:0] waiting;
  logic [SLOTS-1:0] waiting_next;
  logic [SLOTS-1:0] arriving;
  logic older;
  logic pick;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      waiting[slot] = (((slot_state[slot] == SLOT_FILL) | (slot_state[slot] == SLOT_SPILL)) & ~taken[slot]) | (slot_state[slot] == SLOT_COMPLETE);
      waiting_next[slot] = (state_next[slot] == SLOT_FILL) | (state_next[slot] == SLOT_SPILL) | (state_next[slot] == SLOT_COMPLETE);
      arriving[slot] = waiting_next[slot] & (state_next[slot] != slot_state[slot]);
    end
  end

  assign pick = (&waiting) ? older : waiting[1];

  always_ff @(posedge clk) begin
    if (rst) begin
      taken <= '0;
      older <= 1'b0;
      job_valid <= 1'b0;
    end else begin
      taken <= (taken | started) & ~finished;
      if (arriving[0] & ~arriving[1]) begin
        older <= waiting[1];
      end else if (arriving[1] & ~arriving[0]) begin
        older <= ~waiting[0];
      end
      if (job_valid) begin
        job_valid <= ~job_ready;
      end else begin
        job_valid <= |waiting;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!job_valid) begin
      job_slot <= pick;
      job_stripe <= slot_stripe[pick];
      case (slot_state[pick])
        SLOT_FILL: job_kind <= JOB_FILL;
        SLOT_SPILL: job_kind <= JOB_SPILL;
        default: job_kind <= JOB_EGRESS;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (job_valid && job_ready) begin
      active_slot <= job_slot;
    end
  end

  // invariants
  always_ff @(posedge clk) begin
    if (!rst) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        assert (landed_count[slot] <= 11'(PAGE_BEATS));
      end
      assert (!job_done || (|taken));
    end
  end

endmodule

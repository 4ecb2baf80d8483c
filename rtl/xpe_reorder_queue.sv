module xpe_reorder_queue
  import xpe_pkg::*;
#(
  parameter bit PORT = 1'b0
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  logic enq_valid,
  input  logic [DATA_BITS-1:0] enq_data,
  input  logic [OFFSET_BITS-1:0] enq_offset,
  input  logic [STRIPE_BITS-1:0] enq_stripe,
  input  logic enq_first,
  input  logic enq_last,
  output logic [3:0] free_count,

  input  logic [SLOTS-1:0][2:0] slot_state,
  input  logic [SLOTS-1:0][STRIPE_BITS-1:0] slot_stripe,
  input  logic [SLOTS-1:0] slot_port,

  input  logic [BANKS-1:0] bank_load,
  input  logic [BANKS-1:0] bank_from_reloc,
  input  logic [1:0][ROW_BITS-1:0] load_row,

  output logic cand_valid,
  output logic [2:0] cand_bank,
  output logic [ROW_BITS-1:0] cand_row,
  output logic cand_slot,
  output logic [DATA_BITS-1:0] cand_data,
  output logic cand_first,
  output logic cand_last,
  input  logic cand_grant,

  output logic slot_req_valid,
  output logic [STRIPE_BITS-1:0] slot_req_stripe,
  output logic slot_req_first,
  output logic [SLOTS-1:0] slot_queued
);

  localparam int DEPTH = QUEUE_DEPTH;
  localparam int PAIRS = DEPTH * (DEPTH - 1) / 2;

  // age bit of the pair (low, high), set when entry low is the older one
  function automatic int pair_index(int low, int high);
    return high * (high - 1) / 2 + low;
  endfunction

  logic [DEPTH-1:0] valid;
  logic [DEPTH-1:0][DATA_BITS-1:0] entry_data;
  logic [DEPTH-1:0][OFFSET_BITS-1:0] entry_offset;
  logic [DEPTH-1:0][STRIPE_BITS-1:0] entry_stripe;
  logic [DEPTH-1:0] entry_first;
  logic [DEPTH-1:0] entry_last;
  logic [DEPTH-1:0][BANKS-1:0] entry_bank;
  logic [PAIRS-1:0] age;

  // free entry for the write
  logic [DEPTH-1:0] free_first;
  logic [DEPTH-1:0] write;

  always_comb begin
    free_first = '0;
    for (int entry = DEPTH - 1; entry >= 0; entry--) begin
      if (!valid[entry]) begin
        free_first = '0;
        free_first[entry] = 1'b1;
      end
    end
  end

  assign write = free_first & {DEPTH{enq_valid}};

  // entry registers
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic gclk;
    logic [DATA_BITS-1:0] data;
    logic [OFFSET_BITS-1:0] offset;
    logic [STRIPE_BITS-1:0] stripe;
    logic first;
    logic last;
    logic [BANKS-1:0] bank;

    xpe_clock_gate u_gate (
      .clk    (clk),
      .enable (write[entry]),
      .scan_en(scan_en),
      .gclk   (gclk)
    );

    always_ff @(posedge gclk) begin
      data <= enq_data;
      offset <= enq_offset;
      stripe <= enq_stripe;
      first <= enq_first;
      last <= enq_last;
      bank <= BANKS'(1) << enq_offset[2:0];
    end

    assign entry_data[entry] = data;
    assign entry_offset[entry] = offset;
    assign entry_stripe[entry] = stripe;
    assign entry_first[entry] = first;
    assign entry_last[entry] = last;
    assign entry_bank[entry] = bank;
  end

  // age order
  // entries stay where they were written and their order is one bit a pair,
  // so a grant only clears a valid flag and moves no data. Bits of a free
  // entry are stale and are masked by its valid flag wherever they are used.
  always_ff @(posedge clk) begin
    for (int high = 1; high < DEPTH; high++) begin
      for (int low = 0; low < high; low++) begin
        if (write[low] | write[high]) begin
          age[pair_index(low, high)] <= write[high];
        end
      end
    end
  end

  logic [DEPTH-1:0][DEPTH-1:0] older;

  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      for (int other = 0; other < DEPTH; other++) begin
        if (other < entry) begin
          older[entry][other] = age[pair_index(other, entry)];
        end else if (other > entry) begin
          older[entry][other] = ~age[pair_index(entry, other)];
        end else begin
          older[entry][other] = 1'b0;
        end
      end
    end
  end

  // slot of each entry
  logic [DEPTH-1:0][SLOTS-1:0] slot_hit;
  logic [DEPTH-1:0][SLOTS-1:0] slot_open;
  logic [DEPTH-1:0] entry_open;
  logic [DEPTH-1:0] entry_slot;
  logic [DEPTH-1:0] unslotted;

  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        slot_hit[entry][slot] = (slot_state[slot] != SLOT_FREE) & (slot_stripe[slot] == entry_stripe[entry]);
        slot_open[entry][slot] = slot_hit[entry][slot] & (slot_state[slot] == SLOT_OPEN) & (slot_port[slot] == PORT);
      end
      entry_open[entry] = |slot_open[entry];
      entry_slot[entry] = slot_open[entry][1];
      unslotted[entry] = valid[entry] & ~|slot_hit[entry];
    end
  end

  // busy bank
  // a bank is busy for a beat of another row in the cycle after its steering
  // register loads. The row compare is made one cycle early, against the rows
  // being loaded, so that only a registered flag sits in the busy-bank loop.
  // An entry that is not open yet has no slot bit to compare and is taken as
  // another row.
  logic [SLOTS-1:0] enq_open;
  logic enq_slot;
  logic [BANKS-1:0] enq_bank;
  logic [DEPTH-1:0] blocked_next;
  logic enq_blocked;
  logic [DEPTH-1:0] bank_blocked;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      enq_open[slot] = (slot_state[slot] == SLOT_OPEN) & (slot_port[slot] == PORT) & (slot_stripe[slot] == enq_stripe);
    end
    enq_slot = enq_open[1];
    enq_bank = BANKS'(1) << enq_offset[2:0];
    enq_blocked = |(enq_bank & bank_load);
    if (|(enq_bank & bank_from_reloc)) begin
      enq_blocked = enq_blocked & ~(|enq_open & (load_row[1] == {enq_slot, enq_offset[9:3]}));
    end else begin
      enq_blocked = enq_blocked & ~(|enq_open & (load_row[0] == {enq_slot, enq_offset[9:3]}));
    end
  end

  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      blocked_next[entry] = |(entry_bank[entry] & bank_load);
      if (|(entry_bank[entry] & bank_from_reloc)) begin
        blocked_next[entry] = blocked_next[entry] & ~(entry_open[entry] & (load_row[1] == {entry_slot[entry], entry_offset[entry][9:3]}));
      end else begin
        blocked_next[entry] = blocked_next[entry] & ~(entry_open[entry] & (load_row[0] == {entry_slot[entry], entry_offset[entry][9:3]}));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      bank_blocked[entry] <= write[entry] ? enq_blocked : blocked_next[entry];
    end
  end

  // oldest eligible entry
  // entries of one stripe and offset share their slot, bank and row, so
  // they are eligible together and the age order alone issues them in the
  // order of arrival. No separate blocking term is kept for them.
  logic [DEPTH-1:0] eligible;
  logic [DEPTH-1:0] pick;

  assign eligible = valid & entry_open & ~bank_blocked;

  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      pick[entry] = eligible[entry] & ~|(eligible & older[entry]);
    end
  end

  // candidate
  always_comb begin
    cand_valid = |eligible;
    cand_bank = '0;
    cand_row = '0;
    cand_slot = 1'b0;
    cand_data = '0;
    cand_first = 1'b0;
    cand_last = 1'b0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      cand_bank = cand_bank | (entry_offset[entry][2:0] & {3{pick[entry]}});
      cand_row = cand_row | ({entry_slot[entry], entry_offset[entry][9:3]} & {ROW_BITS{pick[entry]}});
      cand_slot = cand_slot | (entry_slot[entry] & pick[entry]);
      cand_data = cand_data | (entry_data[entry] & {DATA_BITS{pick[entry]}});
      cand_first = cand_first | (entry_first[entry] & pick[entry]);
      cand_last = cand_last | (entry_last[entry] & pick[entry]);
    end
  end

  // beats of a stripe that the other port won
  // both ports can queue beats of one new stripe before it is bound. The
  // losing port's beats could never issue and would block its queue, so they
  // are dropped one a cycle.
  logic [DEPTH-1:0] foreign;
  logic [DEPTH-1:0] drop;
  logic drop_any;

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      foreign[entry] <= valid[entry] & |(slot_hit[entry] & (slot_port ^ {SLOTS{PORT}}));
    end
  end

  always_comb begin
    drop = '0;
    for (int entry = DEPTH - 1; entry >= 0; entry--) begin
      if (foreign[entry] & valid[entry]) begin
        drop = '0;
        drop[entry] = 1'b1;
      end
    end
  end

  assign drop_any = |drop;

  // valid flags and free count
  logic [DEPTH-1:0] leave;

  assign leave = pick & {DEPTH{cand_grant}};

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= (valid & ~leave & ~drop) | write;
    end
  end

  // the grant arrives last, so it only selects between two sums
  logic [3:0] free_kept;
  logic [3:0] free_returned;

  assign free_kept = free_count - {3'd0, enq_valid} + {3'd0, drop_any};
  assign free_returned = free_kept + 4'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      free_count <= 4'(DEPTH);
    end else begin
      free_count <= cand_grant ? free_returned : free_kept;
    end
  end

  // slot request for the oldest entry without a slot
  logic [DEPTH-1:0] request_pick;
  logic [STRIPE_BITS-1:0] request_stripe;
  logic request_first;

  always_comb begin
    request_stripe = '0;
    request_first = 1'b0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      request_pick[entry] = unslotted[entry] & ~|(unslotted & older[entry]);
      request_stripe = request_stripe | (entry_stripe[entry] & {STRIPE_BITS{request_pick[entry]}});
      request_first = request_first | (entry_first[entry] & request_pick[entry]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_req_valid <= 1'b0;
    end else begin
      slot_req_valid <= |unslotted;
    end
  end

  always_ff @(posedge clk) begin
    slot_req_stripe <= request_stripe;
    slot_req_first <= request_first;
  end

  // queued beats of each slot
  // the flags count the beat being written, so they are never late for it.
  // They fall one cycle after the last beat leaves, while that beat is
  // already in its steering register.
  logic [SLOTS-1:0] queued_next;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      queued_next[slot] = enq_valid & (slot_state[slot] != SLOT_FREE) & (slot_stripe[slot] == enq_stripe);
      for (int entry = 0; entry < DEPTH; entry++) begin
        queued_next[slot] = queued_next[slot] | (valid[entry] & slot_hit[entry][slot]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_queued <= '0;
    end else begin
      slot_queued <= queued_next;
    end
  end

  // invariants
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!enq_valid || !(&valid));
      assert (!cand_grant || cand_valid);
      for (int entry = 0; entry < DEPTH; entry++) begin
        for (int other = 0; other < DEPTH; other++) begin
          assert (!(pick[entry] && valid[other] && older[entry][other] && (entry_stripe[other] == entry_stripe[entry]) && (entry_offset[other] == entry_offset[entry])));
        end
      end
    end
  end

endmodule

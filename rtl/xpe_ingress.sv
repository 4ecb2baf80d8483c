module xpe_ingress
  import xpe_pkg::*;
#(
  parameter bit PORT = 1'b0
) (
  input  logic clk,
  input  logic rst,
  input  logic port_enable,

  input  logic s_tvalid,
  output logic s_tready,
  input  logic [DATA_BITS-1:0] s_tdata,
  input  logic [TAG_BITS-1:0] s_tuser,

  input  logic [SLOTS-1:0][2:0] slot_state,
  input  logic [SLOTS-1:0][STRIPE_BITS-1:0] slot_stripe,
  input  logic [SLOTS-1:0] slot_port,

  input  logic [3:0] queue_free,
  output logic enq_valid,
  output logic [DATA_BITS-1:0] enq_data,
  output logic [OFFSET_BITS-1:0] enq_offset,
  output logic [STRIPE_BITS-1:0] enq_stripe,
  output logic enq_first,
  output logic enq_last,

  output logic err_valid,
  input  logic err_ready,
  output logic [63:0] err_record,
  output logic err_event
);

  // port register
  logic accept;
  logic beat_valid;
  logic [DATA_BITS-1:0] beat_data;
  logic [TAG_BITS-1:0] beat_tag;
  logic [OFFSET_BITS-1:0] beat_offset;
  logic [STRIPE_BITS-1:0] beat_stripe;
  logic beat_last;
  logic beat_first;
  logic hold;

  assign accept = s_tvalid & s_tready;
  assign beat_offset = beat_tag[9:0];
  assign beat_stripe = beat_tag[21:10];
  assign beat_last = beat_tag[22];
  assign beat_first = beat_tag[23];

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= accept | hold;
    end
  end

  // the data load at every edge without an enable. Only a refused beat can
  // wait in the port register, and its data are never used.
  always_ff @(posedge clk) begin
    beat_data <= s_tdata;
  end

  // the tag loads on tready alone to keep the late tvalid off its enables
  always_ff @(posedge clk) begin
    if (s_tready) begin
      beat_tag <= s_tuser;
    end
  end

  // tag check
  logic [SLOTS-1:0] slot_hit;
  logic other_port;
  logic closed;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_hit[slot] = (slot_state[slot] != SLOT_FREE) & (slot_stripe[slot] == beat_stripe);
    end
  end

  always_comb begin
    other_port = 1'b0;
    closed = 1'b0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (slot_hit[slot] & (slot_port[slot] != PORT)) begin
        other_port = 1'b1;
      end
      if (slot_hit[slot] & ((slot_state[slot] == SLOT_COMPLETE) | (slot_state[slot] == SLOT_EGRESS))) begin
        closed = 1'b1;
      end
    end
  end

  // a refused beat that waits for the record register keeps its verdict,
  // because its data are gone and the slot view may change meanwhile
  logic held;
  logic held_other_port;
  logic refuse_other_port;
  logic refuse;

  assign refuse_other_port = held ? held_other_port : other_port;
  assign refuse = beat_valid & (held | other_port | closed);

  // write into the queue
  assign enq_valid = beat_valid & ~held & ~other_port & ~closed;
  assign enq_data = beat_data;
  assign enq_offset = beat_offset;
  assign enq_stripe = beat_stripe;
  assign enq_first = beat_first;
  assign enq_last = beat_last;

  // status record of a refused beat
  logic record_load;
  logic err_valid_next;

  assign record_load = refuse & (~err_valid | err_ready);
  assign hold = refuse & err_valid & ~err_ready;
  assign err_valid_next = record_load | (err_valid & ~err_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      held <= 1'b0;
      err_valid <= 1'b0;
      err_event <= 1'b0;
    end else begin
      held <= hold;
      err_valid <= err_valid_next;
      err_event <= record_load;
    end
  end

  always_ff @(posedge clk) begin
    if (hold) begin
      held_other_port <= refuse_other_port;
    end
  end

  logic record_other_port;
  logic [3:0] record_code;
  logic [STRIPE_BITS-1:0] record_stripe;
  logic [OFFSET_BITS-1:0] record_offset;

  always_ff @(posedge clk) begin
    if (record_load) begin
      record_other_port <= refuse_other_port;
      record_stripe <= beat_stripe;
      record_offset <= beat_offset;
    end
  end

  assign record_code = record_other_port ? CODE_OTHER_PORT : CODE_STRIPE_CLOSED;
  assign err_record = {KIND_STRIPE_ERROR, record_code, 24'd0, record_stripe, PORT, 9'd0, record_offset};

  // ready for the next cycle
  // the queue must hold the beat in the port register, the one accepted at
  // this edge and one more, counting no entry that leaves in the meantime.
  // tvalid only selects between the two results because it arrives late.
  logic room_taken;
  logic room_idle;
  logic room;

  assign room_taken = queue_free > (beat_valid ? 4'd2 : 4'd1);
  assign room_idle = queue_free > (beat_valid ? 4'd1 : 4'd0);
  assign room = accept ? room_taken : room_idle;

  always_ff @(posedge clk) begin
    if (rst) begin
      s_tready <= 1'b0;
    end else begin
      s_tready <= port_enable & room & ~err_valid_next;
    end
  end

endmodule

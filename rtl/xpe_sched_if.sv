module xpe_sched_if
  import xpe_pkg::*;
(
  input  logic clk,
  input  logic rst,

  input  logic sched_cmd_valid,
  output logic sched_cmd_ready,
  input  logic [63:0] sched_cmd_data,
  output logic sched_status_valid,
  input  logic sched_status_ready,
  output logic [63:0] sched_status_data,

  output logic cmd_valid,
  output logic [63:0] cmd_data,
  input  logic release_space_ok,
  input  logic done_valid,
  input  logic [63:0] done_record,

  input  logic [1:0] err_valid,
  output logic [1:0] err_ready,
  input  logic [1:0][63:0] err_record,

  input  logic flush_valid,
  output logic flush_ready,
  input  logic [63:0] flush_record
);

  localparam int DEPTH = 8;

  // Bits 18:10 are unused by every record kind and are not stored.
  localparam int RECORD_BITS = 55;

  function automatic logic [RECORD_BITS-1:0] pack(input logic [63:0] record);
    return {record[63:19], record[9:0]};
  endfunction

  // command register
  logic [63:37] command_fields;

  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_valid <= 1'b0;
    end else begin
      cmd_valid <= sched_cmd_valid & sched_cmd_ready;
    end
  end

  always_ff @(posedge clk) begin
    command_fields <= sched_cmd_data[63:37];
  end

  assign cmd_data = {command_fields, 37'd0};

  // status queue, head in entry 0
  logic [DEPTH-1:0] queue_valid;
  logic [DEPTH-1:0][RECORD_BITS-1:0] queue_record;

  // records still to come from commands already past the ready register
  logic [2:0] committed;

  assign committed = 3'(done_valid) + 3'(cmd_valid) + 3'(sched_cmd_ready);

  // other sources, fixed priority
  logic other_valid;
  logic other_write;
  logic [RECORD_BITS-1:0] other_record;

  assign other_valid = err_valid[0] | err_valid[1] | flush_valid;
  assign other_write = other_valid & ~queue_valid[3'd7 - committed] & ~rst;
  assign err_ready[0] = ~queue_valid[3'd7 - committed] & ~rst;
  assign err_ready[1] = err_ready[0] & ~err_valid[0];
  assign flush_ready = err_ready[1] & ~err_valid[1];

  always_comb begin
    if (err_valid[0]) begin
      other_record = pack(err_record[0]);
    end else if (err_valid[1]) begin
      other_record = pack(err_record[1]);
    end else begin
      other_record = pack(flush_record);
    end
  end

  // done records take the first free place and never wait
  logic write_first;
  logic write_second;
  logic [RECORD_BITS-1:0] first_record;

  assign write_first = done_valid | other_write;
  assign write_second = done_valid & other_write;
  assign first_record = done_valid ? pack(done_record) : other_record;

  logic pop;
  logic [DEPTH-1:0] kept;
  logic [DEPTH-1:0] first_slot;
  logic [DEPTH-1:0] second_slot;
  logic [DEPTH+1:0] kept_below;

  assign pop = queue_valid[0] & sched_status_ready;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      if (i + 1 < DEPTH) begin
        kept[i] = pop ? queue_valid[i + 1] : queue_valid[i];
      end else begin
        kept[i] = ~pop & queue_valid[i];
      end
    end
    kept_below = {kept, 2'b11};
    for (int i = 0; i < DEPTH; i++) begin
      first_slot[i] = ~kept_below[i + 2] & kept_below[i + 1];
      second_slot[i] = ~kept_below[i + 2] & ~kept_below[i + 1] & kept_below[i];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_valid <= '0;
    end else begin
      queue_valid <= kept | (first_slot & {DEPTH{write_first}}) | (second_slot & {DEPTH{write_second}});
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (i + 1 < DEPTH && pop && queue_valid[i + 1]) begin
        queue_record[i] <= queue_record[i + 1];
      end else if (first_slot[i] && write_first) begin
        queue_record[i] <= first_record;
      end else if (second_slot[i] && write_second) begin
        queue_record[i] <= other_record;
      end
    end
  end

  assign sched_status_valid = queue_valid[0];
  assign sched_status_data = {queue_record[0][RECORD_BITS-1:10], 9'd0, queue_record[0][9:0]};

  // A command is taken only if its record and the records of every command
  // ahead of it fit, after any record granted to another source this cycle.
  logic [2:0] claimed;

  assign claimed = committed + 3'(other_write);

  always_ff @(posedge clk) begin
    if (rst) begin
      sched_cmd_ready <= 1'b0;
    end else begin
      sched_cmd_ready <= ~queue_valid[3'd7 - claimed] & release_space_ok;
    end
  end

  // invariants
  assert property (@(posedge clk) disable iff (rst !== 1'b0) write_first |-> ~kept[DEPTH-1]);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) write_second |-> ~kept[DEPTH-2]);

endmodule

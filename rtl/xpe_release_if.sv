module xpe_release_if
  import xpe_pkg::*;
(
  input  logic clk,
  input  logic rst,

  input  logic [1:0] rel_valid,
  input  logic [1:0][DIE_BITS-1:0] rel_die,
  input  logic [1:0][LINE_BITS-1:0] rel_line,
  input  logic [1:0][GROUP_BITS-1:0] rel_group,
  input  logic cmd_taken,
  output logic space_ok,

  output logic release_valid,
  input  logic release_ready,
  output logic [DIE_BITS-1:0] release_die,
  output logic [LINE_BITS-1:0] release_line,
  output logic [GROUP_BITS-1:0] release_group
);

  localparam int DEPTH = 8;
  localparam int NOTICE_BITS = DIE_BITS + LINE_BITS + GROUP_BITS;

  logic [DEPTH-1:0] queue_valid;
  logic [DEPTH-1:0][NOTICE_BITS-1:0] queue_notice;

  // notices offered this cycle
  logic [NOTICE_BITS-1:0] lower_notice;
  logic [NOTICE_BITS-1:0] upper_notice;
  logic [NOTICE_BITS-1:0] first_notice;
  logic write_first;
  logic write_second;

  assign lower_notice = {rel_die[0], rel_line[0], rel_group[0]};
  assign upper_notice = {rel_die[1], rel_line[1], rel_group[1]};
  assign first_notice = rel_valid[0] ? lower_notice : upper_notice;
  assign write_first = |rel_valid;
  assign write_second = &rel_valid;

  // shift queue, head in entry 0
  logic pop;
  logic [DEPTH-1:0] kept;
  logic [DEPTH-1:0] first_slot;
  logic [DEPTH-1:0] second_slot;
  logic [DEPTH+1:0] kept_below;

  assign pop = queue_valid[0] & release_ready;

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
        queue_notice[i] <= queue_notice[i + 1];
      end else if (first_slot[i] && write_first) begin
        queue_notice[i] <= first_notice;
      end else if (second_slot[i] && write_second) begin
        queue_notice[i] <= upper_notice;
      end
    end
  end

  assign release_valid = queue_valid[0];
  assign {release_die, release_line, release_group} = queue_notice[0];

  // Room is kept for the notices on rel_valid, two for the command in the
  // scoreboard, two for the one that may be taken at this edge and two for
  // the one after, whose ready is decided now. Pops are not counted.
  logic [2:0] pending;

  assign pending = 3'(rel_valid[0]) + 3'(rel_valid[1]) + {cmd_taken, 1'b0};
  assign space_ok = ~queue_valid[3'd4 - pending];

  // invariants
  assert property (@(posedge clk) disable iff (rst !== 1'b0) write_first |-> ~kept[DEPTH-1]);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) write_second |-> ~kept[DEPTH-2]);

endmodule

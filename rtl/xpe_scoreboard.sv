module xpe_scoreboard
  import xpe_pkg::*;
#(
  parameter int WORD_LINES = 64
) (
  input  logic clk,
  input  logic rst,

  input  logic cmd_valid,
  input  logic [63:0] cmd_data,

  output logic done_valid,
  output logic [63:0] done_record,

  output logic [1:0] rel_valid,
  output logic [1:0][DIE_BITS-1:0] rel_die,
  output logic [1:0][LINE_BITS-1:0] rel_line,
  output logic [1:0][GROUP_BITS-1:0] rel_group,

  output logic [6:0] free_entries
);

  // Every entry can carry its own line and a pending lower line, all in one
  // group, so the count needs room for twice the depth.
  localparam int COUNT_BITS = $clog2(2 * WORD_LINES + 1);
  localparam int PREFIX_LEVELS = $clog2(WORD_LINES);

  // command fields
  logic [3:0] opcode;
  logic [DIE_BITS-1:0] cmd_die;
  logic [LINE_BITS-1:0] cmd_line;
  logic [LINE_BITS-1:0] upper_line;
  logic [LINE_BITS-1:0] lower_line;
  logic [GROUP_BITS-1:0] cmd_group;
  logic cmd_flag;

  assign opcode = cmd_data[63:60];
  assign cmd_die = cmd_data[59:55];
  assign cmd_line = cmd_data[54:43];
  assign cmd_group = cmd_data[42:38];
  assign cmd_flag = cmd_data[37];
  assign upper_line = cmd_line + LINE_BITS'(1);
  assign lower_line = cmd_line - LINE_BITS'(1);

  logic is_foggy;
  logic is_pass;
  logic is_fail;
  logic is_resolve;
  logic is_close;

  assign is_foggy = cmd_valid & (opcode == OP_FOGGY);
  assign is_pass = cmd_valid & (opcode == OP_FINE_PASS);
  assign is_fail = cmd_valid & (opcode == OP_FINE_FAIL);
  assign is_resolve = cmd_valid & (opcode == OP_RESOLVE);
  assign is_close = cmd_valid & (opcode == OP_GROUP_CLOSE);

  // entries
  logic [WORD_LINES-1:0] entry_valid;
  logic [WORD_LINES-1:0] entry_held;
  logic [WORD_LINES-1:0] entry_last;
  logic [WORD_LINES-1:0] entry_pending;
  logic [WORD_LINES-1:0][DIE_BITS-1:0] entry_die;
  logic [WORD_LINES-1:0][LINE_BITS-1:0] entry_line;
  logic [WORD_LINES-1:0][GROUP_BITS-1:0] entry_group;
  logic [WORD_LINES-1:0][GROUP_BITS-1:0] entry_pending_group;

  // group table
  logic [GROUPS-1:0] group_open;
  logic [GROUPS-1:0] group_closed;
  logic [GROUPS-1:0][COUNT_BITS-1:0] group_count;
  logic [GROUPS-1:0] group_zero;
  logic [GROUPS-1:0] group_one;
  logic [GROUPS-1:0] group_two;

  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      group_zero[group] = group_count[group] == COUNT_BITS'(0);
      group_one[group] = group_count[group] == COUNT_BITS'(1);
      group_two[group] = group_count[group] == COUNT_BITS'(2);
    end
  end

  // match line n and line n+1
  // RESOLVE looks for the held entry of line n, every other command for the
  // ordinary one, so a held entry and a new entry of the same line can live
  // side by side.
  logic [WORD_LINES-1:0] line_hit;
  logic [WORD_LINES-1:0] upper_hit;

  always_comb begin
    for (int i = 0; i < WORD_LINES; i++) begin
      line_hit[i] = entry_valid[i] & (entry_held[i] == is_resolve) & (entry_die[i] == cmd_die) & (entry_line[i] == cmd_line);
      upper_hit[i] = entry_valid[i] & ~entry_held[i] & (entry_die[i] == cmd_die) & (entry_line[i] == upper_line);
    end
  end

  logic match_found;
  logic upper_found;
  logic match_last;
  logic match_pending;
  logic [GROUP_BITS-1:0] match_group;
  logic [GROUP_BITS-1:0] match_pending_group;

  always_comb begin
    match_found = 1'b0;
    upper_found = 1'b0;
    match_last = 1'b0;
    match_pending = 1'b0;
    match_group = '0;
    match_pending_group = '0;
    for (int i = 0; i < WORD_LINES; i++) begin
      match_found = match_found | line_hit[i];
      upper_found = upper_found | upper_hit[i];
      match_last = match_last | (line_hit[i] & entry_last[i]);
      match_pending = match_pending | (line_hit[i] & entry_pending[i]);
      match_group = match_group | ({GROUP_BITS{line_hit[i]}} & entry_group[i]);
      match_pending_group = match_pending_group | ({GROUP_BITS{line_hit[i]}} & entry_pending_group[i]);
    end
  end

  // lowest free entry
  logic [WORD_LINES-1:0] entry_free;
  logic [WORD_LINES-1:0] free_below [PREFIX_LEVELS+1];
  logic [WORD_LINES-1:0] alloc_select;
  logic any_free;

  assign entry_free = ~entry_valid;
  assign any_free = free_entries != 7'd0;

  always_comb begin
    free_below[0] = {entry_free[WORD_LINES-2:0], 1'b0};
    for (int level = 0; level < PREFIX_LEVELS; level++) begin
      for (int i = 0; i < WORD_LINES; i++) begin
        if (i >= (1 << level)) begin
          free_below[level + 1][i] = free_below[level][i] | free_below[level][i - (1 << level)];
        end else begin
          free_below[level + 1][i] = free_below[level][i];
        end
      end
    end
    alloc_select = entry_free & ~free_below[PREFIX_LEVELS];
  end

  // outcome
  logic foggy_ok;
  logic pass_ok;
  logic fail_ok;
  logic resolve_ok;
  logic close_ok;
  logic entry_freed;
  logic entry_kept;
  logic upper_set;
  logic release_lower;
  logic release_own;
  logic count_lower;
  logic count_own;

  assign foggy_ok = is_foggy & ~match_found & ~group_closed[cmd_group] & any_free;
  assign pass_ok = is_pass & match_found & (match_last | upper_found);
  assign fail_ok = is_fail & match_found;
  assign resolve_ok = is_resolve & match_found;
  assign close_ok = is_close & group_open[cmd_group];

  assign entry_freed = pass_ok | (fail_ok & ~match_pending) | resolve_ok;
  assign entry_kept = fail_ok & match_pending;
  assign upper_set = pass_ok & ~match_last;
  assign release_lower = (pass_ok & match_pending) | (resolve_ok & cmd_flag);
  assign release_own = pass_ok & match_last;
  assign count_lower = (pass_ok & match_pending) | resolve_ok;
  assign count_own = release_own | fail_ok;

  // groups that fall to zero
  logic same_group;
  logic lower_freed;
  logic own_freed;
  logic close_freed;

  assign same_group = count_lower & count_own & (match_pending_group == match_group);
  assign lower_freed = count_lower & group_closed[match_pending_group] & (same_group ? group_two[match_pending_group] : group_one[match_pending_group]);
  assign own_freed = count_own & ~same_group & group_closed[match_group] & group_one[match_group];
  assign close_freed = close_ok & group_zero[cmd_group];

  // group table update
  logic [GROUPS-1:0] group_add;
  logic [GROUPS-1:0] lower_take;
  logic [GROUPS-1:0] own_take;
  logic [GROUPS-1:0][COUNT_BITS-1:0] group_delta;

  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      group_add[group] = foggy_ok & (cmd_group == GROUP_BITS'(group));
      lower_take[group] = count_lower & (match_pending_group == GROUP_BITS'(group));
      own_take[group] = count_own & (match_group == GROUP_BITS'(group));
      group_delta[group] = {{(COUNT_BITS-1){lower_take[group] | own_take[group]}}, group_add[group] | (lower_take[group] ^ own_take[group])};
    end
  end

  always_ff @(posedge clk) begin
    for (int group = 0; group < GROUPS; group++) begin
      if (rst) begin
        group_open[group] <= 1'b0;
        group_closed[group] <= 1'b0;
        group_count[group] <= '0;
      end else begin
        group_count[group] <= group_count[group] + group_delta[group];
        if (group_add[group]) begin
          group_open[group] <= 1'b1;
        end
        if (close_ok && cmd_group == GROUP_BITS'(group)) begin
          group_open[group] <= 1'b0;
          group_closed[group] <= ~group_zero[group];
        end
        if ((lower_freed && match_pending_group == GROUP_BITS'(group)) || (own_freed && match_group == GROUP_BITS'(group))) begin
          group_closed[group] <= 1'b0;
        end
      end
    end
  end

  // entry update
  always_ff @(posedge clk) begin
    for (int i = 0; i < WORD_LINES; i++) begin
      if (rst) begin
        entry_valid[i] <= 1'b0;
      end else if (foggy_ok && alloc_select[i]) begin
        entry_valid[i] <= 1'b1;
      end else if (entry_freed && line_hit[i]) begin
        entry_valid[i] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < WORD_LINES; i++) begin
      if (foggy_ok && alloc_select[i]) begin
        entry_held[i] <= 1'b0;
        entry_pending[i] <= 1'b0;
        entry_die[i] <= cmd_die;
        entry_line[i] <= cmd_line;
        entry_group[i] <= cmd_group;
        entry_last[i] <= cmd_flag;
      end
      if (entry_kept && line_hit[i]) begin
        entry_held[i] <= 1'b1;
      end
      if (upper_set && upper_hit[i]) begin
        entry_pending[i] <= 1'b1;
        entry_pending_group[i] <= match_group;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      free_entries <= 7'(WORD_LINES);
    end else begin
      free_entries <= free_entries - 7'(foggy_ok) + 7'(entry_freed);
    end
  end

  // command result
  logic [3:0] result_code;
  logic [GROUP_BITS-1:0] result_group;

  always_comb begin
    result_code = CODE_OK;
    if (is_foggy) begin
      if (match_found) begin
        result_code = CODE_DUPLICATE;
      end else if (group_closed[cmd_group]) begin
        result_code = CODE_BAD_GROUP;
      end else if (!any_free) begin
        result_code = CODE_FULL;
      end
    end else if (is_pass) begin
      if (!match_found) begin
        result_code = CODE_NO_ENTRY;
      end else if (!match_last && !upper_found) begin
        result_code = CODE_NO_UPPER;
      end
    end else if (is_fail) begin
      if (!match_found) begin
        result_code = CODE_NO_ENTRY;
      end else if (match_pending) begin
        result_code = CODE_HELD;
      end
    end else if (is_resolve) begin
      if (!match_found) begin
        result_code = CODE_NO_ENTRY;
      end
    end else if (is_close) begin
      if (!group_open[cmd_group]) begin
        result_code = CODE_BAD_GROUP;
      end
    end else begin
      result_code = CODE_BAD_OPCODE;
    end
  end

  always_comb begin
    if (is_foggy || is_close) begin
      result_group = cmd_group;
    end else if (entry_kept) begin
      result_group = match_pending_group;
    end else begin
      result_group = match_group;
    end
  end

  // registered results
  logic [3:0] done_code;
  logic done_credit;
  logic [DIE_BITS-1:0] done_die;
  logic [LINE_BITS-1:0] done_line;
  logic [GROUP_BITS-1:0] done_group;
  logic first_freed_valid;
  logic [GROUP_BITS-1:0] first_freed;
  logic second_freed_valid;
  logic [GROUP_BITS-1:0] second_freed;
  logic [LINE_BITS-1:0] lower_line_q;
  logic [GROUP_BITS-1:0] lower_group_q;
  logic [GROUP_BITS-1:0] own_group_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      done_valid <= 1'b0;
      rel_valid <= 2'b00;
    end else begin
      done_valid <= cmd_valid;
      rel_valid <= {release_own, release_lower};
    end
  end

  always_ff @(posedge clk) begin
    done_code <= result_code;
    done_credit <= entry_freed;
    done_die <= is_close ? '0 : cmd_die;
    done_line <= is_close ? '0 : cmd_line;
    done_group <= result_group;
    first_freed_valid <= lower_freed | own_freed | close_freed;
    second_freed_valid <= lower_freed & own_freed;
    if (lower_freed) begin
      first_freed <= match_pending_group;
    end else if (own_freed) begin
      first_freed <= match_group;
    end else if (close_freed) begin
      first_freed <= cmd_group;
    end else begin
      first_freed <= '0;
    end
    if (lower_freed && own_freed) begin
      second_freed <= match_group;
    end else begin
      second_freed <= '0;
    end
    lower_line_q <= lower_line;
    lower_group_q <= match_pending_group;
    own_group_q <= match_group;
  end

  assign done_record = {KIND_CMD_DONE, done_code, 1'b0, done_credit, done_die, done_line, done_group, first_freed_valid, first_freed, second_freed_valid, second_freed, 20'd0};

  assign rel_die[0] = done_die;
  assign rel_die[1] = done_die;
  assign rel_line[0] = lower_line_q;
  assign rel_line[1] = done_line;
  assign rel_group[0] = lower_group_q;
  assign rel_group[1] = own_group_q;

  // invariants
  assert property (@(posedge clk) disable iff (rst !== 1'b0) $onehot0(line_hit & ~entry_held));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) $onehot0(upper_hit));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) free_entries == 7'($countones(entry_free)));

endmodule

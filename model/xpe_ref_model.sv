package xpe_ref_model;

  import xpe_pkg::*;

  // tag and record layout
  function automatic bit [23:0] beat_tag(int stripe, int offset, bit first, bit last);
    return {first, last, stripe[11:0], offset[9:0]};
  endfunction

  function automatic int tag_stripe(bit [23:0] tag);
    return int'(tag[21:10]);
  endfunction

  function automatic int tag_offset(bit [23:0] tag);
    return int'(tag[9:0]);
  endfunction

  function automatic bit [63:0] stripe_error_record(int code, int stripe, int port, int offset);
    bit [63:0] record;
    record = '0;
    record[63:60] = KIND_STRIPE_ERROR;
    record[59:56] = code[3:0];
    record[31:20] = stripe[11:0];
    record[19] = port[0];
    record[9:0] = offset[9:0];
    return record;
  endfunction

  function automatic bit [63:0] flush_record(bit [3:0] kind, int stripe);
    bit [63:0] record;
    record = '0;
    record[63:60] = kind;
    record[31:20] = stripe[11:0];
    return record;
  endfunction

  function automatic bit [63:0] command_word(bit [3:0] opcode, int die, int line, int group, bit flag);
    bit [63:0] command;
    command = '0;
    command[63:60] = opcode;
    command[59:55] = die[4:0];
    command[54:43] = line[11:0];
    command[42:38] = group[4:0];
    command[37] = flag;
    return command;
  endfunction

  // deterministic random source, the same in every simulator
  class random_source;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9e37_79b9_7f4a_7c15;
      if (state == 0) state = 64'h1;
    endfunction

    function bit [63:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    function int below(int limit);
      bit [63:0] value;
      value = next();
      return int'(value[31:0] % limit[31:0]);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function bit [127:0] wide();
      bit [127:0] value;
      value[127:64] = next();
      value[63:0] = next();
      return value;
    endfunction
  endclass

  class parity_page;
    bit [127:0] beat [PAGE_BEATS];
  endclass

  // parity of every open stripe
  class parity_model;
    parity_page pages [int];

    function void clear();
      pages.delete();
    endfunction

    function bit known(int stripe);
      return pages.exists(stripe);
    endfunction

    // a first-page beat writes its row, any other beat folds into it
    function void fold(int stripe, int offset, bit [127:0] data, bit first);
      if (!pages.exists(stripe)) pages[stripe] = new();
      if (first) pages[stripe].beat[offset] = data;
      else pages[stripe].beat[offset] = pages[stripe].beat[offset] ^ data;
    endfunction

    function bit [127:0] expected(int stripe, int offset);
      if (!pages.exists(stripe)) return '0;
      return pages[stripe].beat[offset];
    endfunction

    // DRAM that never held the stripe returns arbitrary parity, which joins the beats already folded
    function void merge(int stripe, parity_page page);
      if (!pages.exists(stripe)) pages[stripe] = new();
      foreach (page.beat[offset]) pages[stripe].beat[offset] = pages[stripe].beat[offset] ^ page.beat[offset];
    endfunction

    function void forget(int stripe);
      if (pages.exists(stripe)) pages.delete(stripe);
    endfunction
  endclass

  class line_entry;
    int die;
    int line;
    int group;
    bit last;
    bit lower_pending;
    int lower_group;
  endclass

  class release_notice;
    int die;
    int line;
    int group;
  endclass

  // scoreboard, group table and credits
  class scoreboard_model;
    int word_lines;
    line_entry entries [int];
    int held_group [int];
    int group_state [GROUPS];
    int group_count [GROUPS];

    bit [63:0] record;
    bit [63:0] record_mask;
    release_notice notices [$];
    int freed_groups [$];
    int credits_returned;

    localparam int GROUP_FREE = 0;
    localparam int GROUP_OPEN = 1;
    localparam int GROUP_CLOSED = 2;

    function new(int lines);
      word_lines = lines;
      clear();
    endfunction

    function void clear();
      entries.delete();
      held_group.delete();
      for (int group = 0; group < GROUPS; group++) begin
        group_state[group] = GROUP_FREE;
        group_count[group] = 0;
      end
    endfunction

    function int key(int die, int line);
      return die * 4096 + (line & 12'hfff);
    endfunction

    function int used();
      return entries.num() + held_group.num();
    endfunction

    function int free_entries();
      return word_lines - used();
    endfunction

    function bit has_entry(int die, int line);
      return entries.exists(key(die, line));
    endfunction

    function bit has_held(int die, int line);
      return held_group.exists(key(die, line));
    endfunction

    function bit holds_lower(int die, int line);
      if (!has_entry(die, line)) return 0;
      return entries[key(die, line)].lower_pending;
    endfunction

    function void release_line(int die, int line, int group);
      release_notice notice;
      notice = new();
      notice.die = die;
      notice.line = line & 12'hfff;
      notice.group = group;
      notices.push_back(notice);
    endfunction

    function void clear_line(int group);
      group_count[group]--;
      if (group_count[group] == 0 && group_state[group] == GROUP_CLOSED) begin
        group_state[group] = GROUP_FREE;
        freed_groups.push_back(group);
      end
    endfunction

    // one command, in order, leaving its record, mask and notices
    function void execute(bit [63:0] command);
      int opcode;
      int die;
      int line;
      int group;
      bit flag;
      int code;
      int record_group;
      line_entry entry;

      opcode = int'(command[63:60]);
      die = int'(command[59:55]);
      line = int'(command[54:43]);
      group = int'(command[42:38]);
      flag = command[37];
      notices.delete();
      freed_groups.delete();
      credits_returned = 0;
      code = CODE_OK;
      record_group = 0;
      record_mask = '1;

      case (opcode)
        OP_FOGGY: begin
          record_group = group;
          if (has_entry(die, line)) code = CODE_DUPLICATE;
          else if (used() >= word_lines) code = CODE_FULL;
          else if (group_state[group] == GROUP_CLOSED) code = CODE_BAD_GROUP;
          else begin
            entry = new();
            entry.die = die;
            entry.line = line;
            entry.group = group;
            entry.last = flag;
            entry.lower_pending = 0;
            entry.lower_group = 0;
            entries[key(die, line)] = entry;
            group_state[group] = GROUP_OPEN;
            group_count[group]++;
          end
        end

        OP_FINE_PASS: begin
          if (!has_entry(die, line)) begin
            code = CODE_NO_ENTRY;
            record_mask[36:32] = '0;
          end else begin
            entry = entries[key(die, line)];
            record_group = entry.group;
            if (!entry.last && !has_entry(die, line + 1)) code = CODE_NO_UPPER;
            else begin
              if (entry.lower_pending) begin
                release_line(die, line - 1, entry.lower_group);
                clear_line(entry.lower_group);
              end
              if (entry.last) begin
                release_line(die, line, entry.group);
                clear_line(entry.group);
              end else begin
                entries[key(die, line + 1)].lower_pending = 1;
                entries[key(die, line + 1)].lower_group = entry.group;
              end
              entries.delete(key(die, line));
              credits_returned = 1;
            end
          end
        end

        OP_FINE_FAIL: begin
          if (!has_entry(die, line)) begin
            code = CODE_NO_ENTRY;
            record_mask[36:32] = '0;
          end else begin
            entry = entries[key(die, line)];
            record_group = entry.group;
            clear_line(entry.group);
            entries.delete(key(die, line));
            if (entry.lower_pending) begin
              code = CODE_HELD;
              record_group = entry.lower_group;
              held_group[key(die, line)] = entry.lower_group;
            end else begin
              credits_returned = 1;
            end
          end
        end

        OP_RESOLVE: begin
          // the group field of a RESOLVE record is not fixed by the interface chapter
          record_mask[36:32] = '0;
          if (!has_held(die, line)) code = CODE_NO_ENTRY;
          else begin
            record_group = held_group[key(die, line)];
            if (flag) release_line(die, line - 1, record_group);
            clear_line(record_group);
            held_group.delete(key(die, line));
            credits_returned = 1;
          end
        end

        OP_GROUP_CLOSE: begin
          record_group = group;
          if (group_state[group] != GROUP_OPEN) code = CODE_BAD_GROUP;
          else begin
            group_state[group] = GROUP_CLOSED;
            if (group_count[group] == 0) begin
              group_state[group] = GROUP_FREE;
              freed_groups.push_back(group);
            end
          end
        end

        default: begin
          code = CODE_BAD_OPCODE;
          record_mask[53:32] = '0;
        end
      endcase

      record = '0;
      record[63:60] = KIND_CMD_DONE;
      record[59:56] = code[3:0];
      record[55:54] = credits_returned[1:0];
      record[53:49] = die[4:0];
      record[48:37] = line[11:0];
      record[36:32] = record_group[4:0];
      if (freed_groups.size() > 0) begin
        record[31] = 1'b1;
        record[30:26] = freed_groups[0][4:0];
      end
      if (freed_groups.size() > 1) begin
        record[25] = 1'b1;
        record[24:20] = freed_groups[1][4:0];
      end
    endfunction
  endclass

endpackage

const
  DIES: 2;
  LINES: 4;
  ENTRIES: 4;
  GROUPS: 2;
  DEPTH: 2;
  FAILURES: 2;

type
  die_t: scalarset(DIES);
  line_t: 0..LINES-1;
  group_t: scalarset(GROUPS);
  entry_t: scalarset(ENTRIES);
  step_t: 0..LINES;
  credit_t: 0..ENTRIES;
  count_t: 0..DIES*LINES;
  fill_t: 0..DEPTH;

  opcode_t: enum {FOGGY, FINE_PASS, FINE_FAIL, RESOLVE, GROUP_CLOSE};
  code_t: enum {OK, HELD, NO_ENTRY, FULL, BAD_GROUP, DUPLICATE, NO_UPPER};
  group_state_t: enum {GROUP_FREE, GROUP_OPEN, GROUP_CLOSED};
  result_t: enum {UNVERIFIED, PASSED, FAILED};
  resolve_t: enum {NOT_HELD, HELD_SEEN, RESOLVED_RELEASE, RESOLVED_DROP};

  command_t: record
    op: opcode_t;
    die: die_t;
    line: line_t;
    group: group_t;
    flag: boolean;
  end;

  status_t: record
    op: opcode_t;
    die: die_t;
    line: line_t;
    code: code_t;
    credit: 0..1;
    group: group_t;
    freed: array [group_t] of boolean;
  end;

  notice_t: record
    die: die_t;
    line: line_t;
    group: group_t;
  end;

  entry_record_t: record
    valid: boolean;
    held: boolean;
    die: die_t;
    line: line_t;
    group: group_t;
    last: boolean;
    pending: boolean;
    pending_group: group_t;
  end;

  group_record_t: record
    state: group_state_t;
    count: count_t;
  end;

var
  -- scheduler
  next_foggy: array [die_t] of step_t;
  next_fine: array [die_t] of step_t;
  last_in_block: array [die_t] of array [line_t] of boolean;
  line_group: array [die_t] of array [line_t] of group_t;
  result: array [die_t] of array [line_t] of result_t;
  resolve: array [die_t] of array [line_t] of resolve_t;
  credits: credit_t;
  failures: 0..FAILURES;
  group_view: array [group_t] of group_state_t;

  -- channels
  commands: array [fill_t] of command_t;
  command_count: fill_t;
  records: array [fill_t] of status_t;
  record_count: fill_t;
  notices: array [fill_t] of notice_t;
  notice_count: fill_t;

  -- scoreboard
  entries: array [entry_t] of entry_record_t;
  groups: array [group_t] of group_record_t;

  -- buffer manager
  released: array [die_t] of array [line_t] of boolean;

  -- facts as the scoreboard has taken them
  taken_foggy: array [die_t] of array [line_t] of boolean;
  taken_result: array [die_t] of array [line_t] of result_t;
  taken_resolve: array [die_t] of array [line_t] of resolve_t;
  cleared: array [die_t] of array [line_t] of boolean;

procedure send_command(op: opcode_t; die: die_t; line: line_t; group: group_t; flag: boolean);
begin
  assert command_count < DEPTH "command queue overflow";
  commands[command_count].op := op;
  commands[command_count].die := die;
  commands[command_count].line := line;
  commands[command_count].group := group;
  commands[command_count].flag := flag;
  command_count := command_count + 1;
end;

procedure send_close(group: group_t);
begin
  assert command_count < DEPTH "command queue overflow";
  commands[command_count].op := GROUP_CLOSE;
  commands[command_count].group := group;
  command_count := command_count + 1;
end;

procedure send_line_command(op: opcode_t; die: die_t; line: line_t; flag: boolean);
begin
  assert command_count < DEPTH "command queue overflow";
  commands[command_count].op := op;
  commands[command_count].die := die;
  commands[command_count].line := line;
  commands[command_count].flag := flag;
  command_count := command_count + 1;
end;

procedure pop_command();
begin
  for index: fill_t do
    if index + 1 < command_count then
      commands[index] := commands[index + 1];
    end;
  end;
  command_count := command_count - 1;
  undefine commands[command_count];
end;

procedure pop_record();
begin
  for index: fill_t do
    if index + 1 < record_count then
      records[index] := records[index + 1];
    end;
  end;
  record_count := record_count - 1;
  undefine records[record_count];
end;

procedure pop_notice();
begin
  for index: fill_t do
    if index + 1 < notice_count then
      notices[index] := notices[index + 1];
    end;
  end;
  notice_count := notice_count - 1;
  undefine notices[notice_count];
end;

function releasable(die: die_t; line: line_t): boolean;
begin
  if taken_result[die][line] != PASSED then
    return false;
  end;
  if last_in_block[die][line] then
    return true;
  end;
  return taken_result[die][line + 1] = PASSED
       | taken_resolve[die][line + 1] = RESOLVED_RELEASE;
end;

-- scoreboard actions

procedure notify(die: die_t; line: line_t; group: group_t);
begin
  assert releasable(die, line) "release before both fine verifies";
  assert !cleared[die][line] "line cleared twice";
  assert notice_count < DEPTH "release queue overflow";
  notices[notice_count].die := die;
  notices[notice_count].line := line;
  notices[notice_count].group := group;
  notice_count := notice_count + 1;
  cleared[die][line] := true;
end;

procedure count_down(group: group_t; var status: status_t);
begin
  assert groups[group].count > 0 "group count underflow";
  groups[group].count := groups[group].count - 1;
  if groups[group].count = 0 & groups[group].state = GROUP_CLOSED then
    groups[group].state := GROUP_FREE;
    status.freed[group] := true;
  end;
end;

procedure free_entry(entry: entry_t; var status: status_t);
begin
  undefine entries[entry];
  entries[entry].valid := false;
  status.credit := 1;
end;

procedure take_foggy(command: command_t; var status: status_t);
var
  found: boolean;
begin
  for entry: entry_t do
    if entries[entry].valid & !entries[entry].held
       & entries[entry].die = command.die & entries[entry].line = command.line then
      status.code := DUPLICATE;
      return;
    end;
  end;

  if groups[command.group].state = GROUP_CLOSED then
    status.code := BAD_GROUP;
    return;
  end;

  found := false;
  for entry: entry_t do
    if !found & !entries[entry].valid then
      found := true;
      entries[entry].valid := true;
      entries[entry].held := false;
      entries[entry].die := command.die;
      entries[entry].line := command.line;
      entries[entry].group := command.group;
      entries[entry].last := command.flag;
      entries[entry].pending := false;
    end;
  end;
  if !found then
    status.code := FULL;
    return;
  end;

  groups[command.group].state := GROUP_OPEN;
  groups[command.group].count := groups[command.group].count + 1;
  taken_foggy[command.die][command.line] := true;
end;

procedure take_fine(command: command_t; var status: status_t);
var
  own_found: boolean;
  own: entry_t;
  upper_found: boolean;
  upper: entry_t;
begin
  own_found := false;
  upper_found := false;
  for entry: entry_t do
    if entries[entry].valid & !entries[entry].held & entries[entry].die = command.die then
      if entries[entry].line = command.line then
        own_found := true;
        own := entry;
      elsif command.line + 1 < LINES then
        if entries[entry].line = command.line + 1 then
          upper_found := true;
          upper := entry;
        end;
      end;
    end;
  end;

  if !own_found then
    status.code := NO_ENTRY;
    return;
  end;

  if command.op = FINE_PASS then
    if !entries[own].last & !upper_found then
      status.code := NO_UPPER;
      return;
    end;
    taken_result[command.die][command.line] := PASSED;

    if entries[own].pending then
      notify(command.die, command.line - 1, entries[own].pending_group);
      count_down(entries[own].pending_group, status);
    end;

    if entries[own].last then
      notify(command.die, command.line, entries[own].group);
      count_down(entries[own].group, status);
    else
      entries[upper].pending := true;
      entries[upper].pending_group := entries[own].group;
    end;

    free_entry(own, status);
  else
    taken_result[command.die][command.line] := FAILED;
    cleared[command.die][command.line] := true;
    count_down(entries[own].group, status);

    if entries[own].pending then
      entries[own].held := true;
      undefine entries[own].group;
      undefine entries[own].last;
      status.code := HELD;
      status.group := entries[own].pending_group;
    else
      free_entry(own, status);
    end;
  end;
end;

procedure take_resolve(command: command_t; var status: status_t);
var
  found: boolean;
  held: entry_t;
begin
  found := false;
  for entry: entry_t do
    if entries[entry].valid & entries[entry].held
       & entries[entry].die = command.die & entries[entry].line = command.line then
      found := true;
      held := entry;
    end;
  end;
  if !found then
    status.code := NO_ENTRY;
    return;
  end;

  if command.flag then
    taken_resolve[command.die][command.line] := RESOLVED_RELEASE;
    notify(command.die, command.line - 1, entries[held].pending_group);
  else
    taken_resolve[command.die][command.line] := RESOLVED_DROP;
    cleared[command.die][command.line - 1] := true;
  end;
  count_down(entries[held].pending_group, status);
  free_entry(held, status);
end;

procedure take_close(command: command_t; var status: status_t);
begin
  if groups[command.group].state != GROUP_OPEN then
    status.code := BAD_GROUP;
    return;
  end;
  groups[command.group].state := GROUP_CLOSED;
  if groups[command.group].count = 0 then
    groups[command.group].state := GROUP_FREE;
    status.freed[command.group] := true;
  end;
end;

function quiescent(): boolean;
begin
  if command_count != 0 | record_count != 0 | notice_count != 0 then
    return false;
  end;
  for die: die_t do
    if next_fine[die] != LINES then
      return false;
    end;
    for line: line_t do
      if resolve[die][line] = HELD_SEEN then
        return false;
      end;
    end;
  end;
  return true;
end;

function used_entries(): credit_t;
var
  used: credit_t;
begin
  used := 0;
  for entry: entry_t do
    if entries[entry].valid then
      used := used + 1;
    end;
  end;
  return used;
end;

function credits_in_flight(): credit_t;
var
  total: credit_t;
begin
  total := 0;
  for index: fill_t do
    if index < record_count then
      total := total + records[index].credit;
    end;
    if index < command_count then
      if commands[index].op = FOGGY then
        total := total + 1;
      end;
    end;
  end;
  return total;
end;

function uncleared(group: group_t): count_t;
var
  total: count_t;
begin
  total := 0;
  for die: die_t do
    for line: line_t do
      if taken_foggy[die][line] & !cleared[die][line] then
        if line_group[die][line] = group then
          total := total + 1;
        end;
      end;
    end;
  end;
  return total;
end;

ruleset first_block_ends: boolean do
startstate "reset"
begin
  for die: die_t do
    next_foggy[die] := 0;
    next_fine[die] := 0;
    for line: line_t do
      last_in_block[die][line] := (line = LINES - 1) | (line = 1 & first_block_ends);
      undefine line_group[die][line];
      result[die][line] := UNVERIFIED;
      resolve[die][line] := NOT_HELD;
      released[die][line] := false;
      taken_foggy[die][line] := false;
      taken_result[die][line] := UNVERIFIED;
      taken_resolve[die][line] := NOT_HELD;
      cleared[die][line] := false;
    end;
  end;
  credits := ENTRIES;
  failures := 0;
  for group: group_t do
    group_view[group] := GROUP_FREE;
    groups[group].state := GROUP_FREE;
    groups[group].count := 0;
  end;
  undefine commands;
  command_count := 0;
  undefine records;
  record_count := 0;
  undefine notices;
  notice_count := 0;
  for entry: entry_t do
    undefine entries[entry];
    entries[entry].valid := false;
  end;
end;
end;

-- scheduler

ruleset die: die_t; group: group_t do
  rule "scheduler FOGGY"
    next_foggy[die] < LINES
    & next_foggy[die] < next_fine[die] + 2
    & credits > 0
    & (group_view[group] = GROUP_OPEN
       | (group_view[group] = GROUP_FREE
          & !exists other: group_t do group_view[other] = GROUP_OPEN end))
    & command_count < DEPTH
  ==>
  var
    line: line_t;
  begin
    line := next_foggy[die];
    send_command(FOGGY, die, line, group, last_in_block[die][line]);
    credits := credits - 1;
    group_view[group] := GROUP_OPEN;
    line_group[die][line] := group;
    next_foggy[die] := next_foggy[die] + 1;
  end;
end;

ruleset die: die_t; pass: boolean do
  rule "scheduler fine verify"
    next_fine[die] < next_foggy[die]
    & (next_fine[die] + 1 < next_foggy[die] | last_in_block[die][next_fine[die]])
    & command_count < DEPTH
    & (pass | failures < FAILURES)
  ==>
  var
    line: line_t;
  begin
    line := next_fine[die];
    if pass then
      send_line_command(FINE_PASS, die, line, false);
      result[die][line] := PASSED;
    else
      send_line_command(FINE_FAIL, die, line, false);
      result[die][line] := FAILED;
      failures := failures + 1;
    end;
    next_fine[die] := next_fine[die] + 1;
  end;
end;

ruleset die: die_t; line: line_t; release: boolean do
  rule "scheduler RESOLVE"
    resolve[die][line] = HELD_SEEN & command_count < DEPTH
  ==>
  begin
    send_line_command(RESOLVE, die, line, release);
    resolve[die][line] := release ? RESOLVED_RELEASE : RESOLVED_DROP;
  end;
end;

-- Closing the last group that can take a line deadlocks a die whose next
-- fine verify waits on a FOGGY, so one group is always kept open or free.
ruleset group: group_t do
  rule "scheduler GROUP_CLOSE"
    group_view[group] = GROUP_OPEN
    & command_count < DEPTH
    & (exists other: group_t do group_view[other] = GROUP_FREE end
       | forall die: die_t do next_foggy[die] = LINES end)
  ==>
  begin
    send_close(group);
    group_view[group] := GROUP_CLOSED;
  end;
end;

rule "scheduler takes CMD_DONE"
  record_count > 0
==>
var
  status: status_t;
  expect_held: boolean;
begin
  status := records[0];
  pop_record();

  if status.op = GROUP_CLOSE then
    assert status.code = OK "GROUP_CLOSE refused";
    assert status.credit = 0 "credit from GROUP_CLOSE";
  else
    expect_held := status.op = FINE_FAIL & status.line > 0;
    if expect_held then
      expect_held := !last_in_block[status.die][status.line - 1]
                   & result[status.die][status.line - 1] = PASSED;
    end;

    if expect_held then
      assert status.code = HELD "HELD expected";
      assert status.credit = 0 "credit from a held entry";
      assert status.group = line_group[status.die][status.line - 1] "HELD names the wrong group";
      resolve[status.die][status.line] := HELD_SEEN;
    else
      assert status.code = OK "command refused";
      assert status.credit = (status.op = FOGGY ? 0 : 1) "wrong credit";
    end;
  end;

  credits := credits + status.credit;
  for group: group_t do
    if status.freed[group] then
      assert group_view[group] = GROUP_CLOSED "open group reported freed";
      group_view[group] := GROUP_FREE;
    end;
  end;
end;

-- scoreboard

rule "scoreboard takes command"
  command_count > 0 & record_count < DEPTH & notice_count + 2 <= DEPTH
==>
var
  command: command_t;
  status: status_t;
begin
  command := commands[0];
  pop_command();

  undefine status;
  status.op := command.op;
  if command.op != GROUP_CLOSE then
    status.die := command.die;
    status.line := command.line;
  end;
  status.code := OK;
  status.credit := 0;
  for group: group_t do
    status.freed[group] := false;
  end;

  switch command.op
  case FOGGY:
    take_foggy(command, status);
  case FINE_PASS, FINE_FAIL:
    take_fine(command, status);
  case RESOLVE:
    take_resolve(command, status);
  case GROUP_CLOSE:
    take_close(command, status);
  end;

  records[record_count] := status;
  record_count := record_count + 1;
end;

-- buffer manager

rule "buffer manager takes notice"
  notice_count > 0
==>
var
  notice: notice_t;
begin
  notice := notices[0];
  pop_notice();
  assert !released[notice.die][notice.line] "line released twice";
  assert result[notice.die][notice.line] = PASSED "failed line released";
  assert notice.group = line_group[notice.die][notice.line] "notice names the wrong group";
  released[notice.die][notice.line] := true;
end;

rule "all lines cleared"
  quiescent()
==>
begin
end;

-- invariants

invariant "credits and used entries add up"
  credits + credits_in_flight() + used_entries() = ENTRIES;

invariant "group count is the number of uncleared lines"
  forall group: group_t do
    groups[group].count = uncleared(group)
  end;

invariant "free group has no lines"
  forall group: group_t do
    groups[group].state = GROUP_FREE -> groups[group].count = 0
  end;

invariant "failed line never released"
  forall die: die_t do forall line: line_t do
    released[die][line] -> result[die][line] = PASSED
  end end;

invariant "nothing left when all lines cleared"
  quiescent() ->
  (used_entries() = 0 & credits = ENTRIES
   & forall die: die_t do forall line: line_t do
       released[die][line] = releasable(die, line)
       & cleared[die][line]
     end end
   & forall group: group_t do groups[group].count = 0 end);

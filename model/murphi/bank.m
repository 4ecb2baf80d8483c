const
  BANKS: 2;
  ROWS: 2;
  SLOTS: 2;
  OFFSETS: 4;
  PORTS: 2;
  QUEUE_DEPTH: 2;
  SCRIPT_BEATS: 12;
  BEATS: 20;
  STRIPES: 3;
  SCENARIOS: 2;

  -- Beats of a slot in SLOT_DRAIN may issue. The design keeps this false:
  -- a slot starts to drain only once none of its beats is queued, and beats
  -- that arrive during the drain wait for the refill.
  DRAIN_ISSUES: false;

type
  bank_t: 0..BANKS-1;
  slot_t: 0..SLOTS-1;
  offset_t: 0..OFFSETS-1;
  port_t: 0..PORTS-1;
  row_t: 0..SLOTS*ROWS-1;
  beat_t: 0..BEATS-1;
  stripe_t: 0..STRIPES-1;
  position_t: 0..SCRIPT_BEATS;
  index_t: 0..QUEUE_DEPTH-1;
  depth_t: 0..QUEUE_DEPTH;
  landed_t: 0..OFFSETS;
  step_t: 0..OFFSETS;

  parity_t: array [beat_t] of boolean;

  slot_state_t: enum {SLOT_FREE, SLOT_OPEN, SLOT_FILL, SLOT_DRAIN, SLOT_SPILL,
                      SLOT_COMPLETE, SLOT_EGRESS};
  job_kind_t: enum {JOB_EGRESS, JOB_SPILL, JOB_FILL};

  beat_record_t: record
    stripe: stripe_t;
    offset: offset_t;
    first: boolean;
    last: boolean;
  end;

  entry_t: record
    beat: beat_t;
  end;

  stage_t: record
    valid: boolean;
    beat: beat_t;
    row: row_t;
    slot: slot_t;
    forward: boolean;
  end;

  slot_record_t: record
    state: slot_state_t;
    stripe: stripe_t;
    port: port_t;
    landed: landed_t;
  end;

  flush_record_t: record
    active: boolean;
    kind: job_kind_t;
    slot: slot_t;
    stripe: stripe_t;
    offset: step_t;
    read_valid: boolean;
    read_offset: offset_t;
    draining: boolean;
  end;

var
  -- beat sources
  script: array [port_t] of array [position_t] of beat_t;
  script_length: array [port_t] of position_t;
  sent: array [port_t] of position_t;
  beats: array [beat_t] of beat_record_t;

  -- ingress and reorder queues
  tready: array [port_t] of boolean;
  port_valid: array [port_t] of boolean;
  port_beat: array [port_t] of beat_t;
  queue: array [port_t] of array [index_t] of entry_t;
  queue_count: array [port_t] of depth_t;

  -- arbiter and banks
  favor: port_t;
  steer: array [bank_t] of stage_t;
  stage_r: array [bank_t] of stage_t;
  w_reg: array [bank_t] of parity_t;
  sram: array [bank_t] of array [row_t] of parity_t;
  rd_valid: array [bank_t] of boolean;
  rd_row: array [bank_t] of row_t;
  rd_port: array [bank_t] of boolean;
  rd_out: array [bank_t] of parity_t;

  -- open-stripe table and flush unit
  slots: array [slot_t] of slot_record_t;
  request_turn: port_t;
  jobs: array [slot_t] of slot_t;
  job_count: 0..SLOTS;
  flush: flush_record_t;
  dram: array [stripe_t] of array [offset_t] of parity_t;
  parked: array [stripe_t] of boolean;

  -- landed beats
  landed: array [beat_t] of boolean;

function bank_of(offset: offset_t): bank_t;
begin
  return offset % BANKS;
end;

function row_of(slot: slot_t; offset: offset_t): row_t;
begin
  return slot * ROWS + offset / BANKS;
end;

function same_parity(left: parity_t; right: parity_t): boolean;
begin
  for beat: beat_t do
    if left[beat] != right[beat] then
      return false;
    end;
  end;
  return true;
end;

function landed_parity(stripe: stripe_t; offset: offset_t): parity_t;
var
  parity: parity_t;
begin
  for beat: beat_t do
    parity[beat] := landed[beat] & beats[beat].stripe = stripe & beats[beat].offset = offset;
  end;
  return parity;
end;

function full_parity(stripe: stripe_t; offset: offset_t): parity_t;
var
  parity: parity_t;
begin
  for beat: beat_t do
    parity[beat] := false;
  end;
  for port: port_t do
    for position: position_t do
      if position < script_length[port] then
        if beats[script[port][position]].stripe = stripe
           & beats[script[port][position]].offset = offset then
          parity[script[port][position]] := true;
        end;
      end;
    end;
  end;
  return parity;
end;

function slot_of(stripe: stripe_t; var slot: slot_t): boolean;
begin
  for candidate: slot_t do
    if slots[candidate].state != SLOT_FREE & slots[candidate].stripe = stripe then
      slot := candidate;
      return true;
    end;
  end;
  return false;
end;

function issuing(state: slot_state_t): boolean;
begin
  return state = SLOT_OPEN | (DRAIN_ISSUES & state = SLOT_DRAIN);
end;

function drained(): boolean;
begin
  for port: port_t do
    if sent[port] != script_length[port] | port_valid[port] | queue_count[port] != 0 then
      return false;
    end;
  end;
  for bank: bank_t do
    if steer[bank].valid | stage_r[bank].valid then
      return false;
    end;
  end;
  for slot: slot_t do
    if slots[slot].state != SLOT_FREE & slots[slot].state != SLOT_OPEN then
      return false;
    end;
  end;
  return !flush.active & job_count = 0;
end;

procedure add_beat(port: port_t; var next_beat: beat_t; stripe: stripe_t;
                   offset: offset_t; first: boolean; last: boolean);
begin
  beats[next_beat].stripe := stripe;
  beats[next_beat].offset := offset;
  beats[next_beat].first := first;
  beats[next_beat].last := last;
  script[port][script_length[port]] := next_beat;
  script_length[port] := script_length[port] + 1;
  if next_beat < BEATS - 1 then
    next_beat := next_beat + 1;
  end;
end;

procedure add_job(slot: slot_t);
begin
  jobs[job_count] := slot;
  job_count := job_count + 1;
end;

ruleset scenario: 0..SCENARIOS-1 do
startstate "reset"
var
  next_beat: beat_t;
begin
  undefine script;
  undefine beats;
  next_beat := 0;
  for port: port_t do
    script_length[port] := 0;
    sent[port] := 0;
  end;

  -- fold: the host's middle page follows its first page offset by offset,
  -- and the relocation port's last page runs backwards
  if scenario = 0 then
    for offset: offset_t do
      add_beat(0, next_beat, 0, offset, true, false);
      add_beat(0, next_beat, 0, offset, false, false);
    end;
    for offset: offset_t do
      add_beat(0, next_beat, 0, offset, false, true);
    end;
    for offset: offset_t do
      add_beat(1, next_beat, 1, offset, true, false);
    end;
    for offset: offset_t do
      add_beat(1, next_beat, 1, OFFSETS - 1 - offset, false, true);
    end;
  end;

  -- park: stripe 2 takes the host's slot, then stripe 0 comes back
  if scenario = 1 then
    for offset: offset_t do
      add_beat(0, next_beat, 0, offset, true, false);
    end;
    add_beat(0, next_beat, 2, 0, true, false);
    for offset: offset_t do
      add_beat(0, next_beat, 0, offset, false, true);
    end;
    add_beat(1, next_beat, 1, 1, true, false);
  end;

  for port: port_t do
    tready[port] := true;
    port_valid[port] := false;
    undefine port_beat[port];
    undefine queue[port];
    queue_count[port] := 0;
  end;
  favor := 0;
  for bank: bank_t do
    undefine steer[bank];
    steer[bank].valid := false;
    undefine stage_r[bank];
    stage_r[bank].valid := false;
    undefine w_reg[bank];
    for row: row_t do
      for beat: beat_t do
        sram[bank][row][beat] := false;
      end;
    end;
    rd_valid[bank] := false;
    undefine rd_row[bank];
    rd_port[bank] := false;
    undefine rd_out[bank];
  end;
  for slot: slot_t do
    undefine slots[slot];
    slots[slot].state := SLOT_FREE;
  end;
  request_turn := 0;
  undefine jobs;
  job_count := 0;
  undefine flush;
  flush.active := false;
  undefine dram;
  for stripe: stripe_t do
    parked[stripe] := false;
  end;
  for beat: beat_t do
    landed[beat] := false;
  end;
end;
end;

ruleset host_valid: boolean; reloc_valid: boolean; egress_done: boolean do
rule "core_clk edge"
  true
==>
var
  source_valid: array [port_t] of boolean;
  slot: slot_t;
  found: boolean;
  eligible: boolean;
  candidate_valid: array [port_t] of boolean;
  candidate: array [port_t] of index_t;
  grant: array [port_t] of boolean;
  request_valid: array [port_t] of boolean;
  request_beat: array [port_t] of beat_t;
  queued: array [slot_t] of boolean;
  slot_busy: array [slot_t] of boolean;
  write_needed: boolean;
  read_needed: boolean;
  flush_ack: boolean;
  flush_bank: bank_t;
  flush_row: row_t;
  value: parity_t;
  beat: beat_t;
  bank: bank_t;
  next_steer: array [bank_t] of stage_t;
  next_r: array [bank_t] of stage_t;
  next_rd_valid: array [bank_t] of boolean;
  next_rd_row: array [bank_t] of row_t;
  next_rd_port: array [bank_t] of boolean;
  next_rd_out: array [bank_t] of parity_t;
  lands: array [bank_t] of boolean;
  served: boolean;
  job_done: boolean;
  port_choice: port_t;
  written: boolean;
begin
  source_valid[0] := host_valid;
  source_valid[1] := reloc_valid;

  -- queue picks and slot requests
  for port: port_t do
    candidate_valid[port] := false;
    undefine candidate[port];
    request_valid[port] := false;
    undefine request_beat[port];
    for index: index_t do
      if index < queue_count[port] then
        beat := queue[port][index].beat;
        if slot_of(beats[beat].stripe, slot) then
          eligible := issuing(slots[slot].state) & slots[slot].port = port;
          bank := bank_of(beats[beat].offset);
          if steer[bank].valid & steer[bank].row != row_of(slot, beats[beat].offset) then
            eligible := false;
          end;
          for older: index_t do
            if older < index then
              if beats[queue[port][older].beat].stripe = beats[beat].stripe
                 & beats[queue[port][older].beat].offset = beats[beat].offset then
                eligible := false;
              end;
            end;
          end;
          if eligible & !candidate_valid[port] then
            candidate_valid[port] := true;
            candidate[port] := index;
          end;
        elsif !request_valid[port] then
          request_valid[port] := true;
          request_beat[port] := beat;
        end;
      end;
    end;
  end;

  for slot_index: slot_t do
    queued[slot_index] := false;
    slot_busy[slot_index] := false;
    for port: port_t do
      for index: index_t do
        if index < queue_count[port] & slots[slot_index].state != SLOT_FREE then
          if beats[queue[port][index].beat].stripe = slots[slot_index].stripe then
            queued[slot_index] := true;
          end;
        end;
      end;
    end;
    for bank_index: bank_t do
      if (steer[bank_index].valid & steer[bank_index].slot = slot_index)
         | (stage_r[bank_index].valid & stage_r[bank_index].slot = slot_index) then
        slot_busy[slot_index] := true;
      end;
    end;
  end;

  -- bank arbiter
  grant[0] := candidate_valid[0];
  grant[1] := candidate_valid[1];
  if candidate_valid[0] & candidate_valid[1] then
    if bank_of(beats[queue[0][candidate[0]].beat].offset)
       = bank_of(beats[queue[1][candidate[1]].beat].offset) then
      grant[1 - favor] := false;
      favor := 1 - favor;
    end;
  end;

  for bank_index: bank_t do
    undefine next_steer[bank_index];
    next_steer[bank_index].valid := false;
  end;
  for port: port_t do
    if grant[port] then
      beat := queue[port][candidate[port]].beat;
      found := slot_of(beats[beat].stripe, slot);
      bank := bank_of(beats[beat].offset);
      next_steer[bank].valid := true;
      next_steer[bank].beat := beat;
      next_steer[bank].slot := slot;
      next_steer[bank].row := row_of(slot, beats[beat].offset);
      next_steer[bank].forward := false;
    end;
  end;

  -- flush unit request
  flush_ack := false;
  undefine flush_bank;
  undefine flush_row;
  if flush.active & flush.offset < OFFSETS then
    flush_bank := bank_of(flush.offset);
    flush_row := row_of(flush.slot, flush.offset);
  end;

  -- parity banks
  for bank_index: bank_t do
    lands[bank_index] := false;
    write_needed := stage_r[bank_index].valid;
    read_needed := steer[bank_index].valid & !beats[steer[bank_index].beat].first
                   & !(stage_r[bank_index].valid & steer[bank_index].row = stage_r[bank_index].row);
    assert !(write_needed & read_needed) "two accesses wanted at one edge";

    next_rd_valid[bank_index] := rd_valid[bank_index];
    next_rd_port[bank_index] := false;
    undefine next_rd_row[bank_index];
    undefine next_rd_out[bank_index];
    if rd_valid[bank_index] then
      next_rd_row[bank_index] := rd_row[bank_index];
      next_rd_out[bank_index] := rd_out[bank_index];
    end;

    if write_needed then
      beat := stage_r[bank_index].beat;
      assert slots[stage_r[bank_index].slot].state = SLOT_OPEN
             | slots[stage_r[bank_index].slot].state = SLOT_DRAIN
        "port beat written into a slot that is not open";
      assert slots[stage_r[bank_index].slot].stripe = beats[beat].stripe "beat in a foreign slot";
      assert !landed[beat] "beat folded twice";
      if beats[beat].first then
        for other: beat_t do
          if sram[bank_index][stage_r[bank_index].row][other] & landed[other] then
            assert beats[other].stripe != beats[beat].stripe
              "first-page beat overwrites a beat of its own stripe";
          end;
        end;
        for other: beat_t do
          value[other] := false;
        end;
      elsif stage_r[bank_index].forward then
        value := w_reg[bank_index];
      else
        assert rd_valid[bank_index] & rd_port[bank_index]
               & rd_row[bank_index] = stage_r[bank_index].row "write without its read";
        value := rd_out[bank_index];
      end;
      value[beat] := !value[beat];
      sram[bank_index][stage_r[bank_index].row] := value;
      w_reg[bank_index] := value;
      landed[beat] := true;
      lands[bank_index] := true;
      next_rd_valid[bank_index] := false;
    elsif read_needed then
      next_rd_valid[bank_index] := true;
      next_rd_row[bank_index] := steer[bank_index].row;
      next_rd_port[bank_index] := true;
      next_rd_out[bank_index] := sram[bank_index][steer[bank_index].row];
    elsif flush.active & flush.offset < OFFSETS then
      if flush_bank = bank_index then
        flush_ack := true;
        if flush.kind = JOB_FILL then
          sram[bank_index][flush_row] := dram[flush.stripe][flush.offset];
          next_rd_valid[bank_index] := false;
        else
          next_rd_valid[bank_index] := true;
          next_rd_row[bank_index] := flush_row;
          next_rd_out[bank_index] := sram[bank_index][flush_row];
        end;
      end;
    end;

    if steer[bank_index].valid then
      next_r[bank_index] := steer[bank_index];
      next_r[bank_index].forward := stage_r[bank_index].valid
                                    & stage_r[bank_index].row = steer[bank_index].row;
    else
      undefine next_r[bank_index];
      next_r[bank_index].valid := false;
    end;
  end;

  -- flush unit data
  job_done := false;
  if flush.active then
    if flush.read_valid then
      bank := bank_of(flush.read_offset);
      assert rd_valid[bank] & !rd_port[bank]
             & rd_row[bank] = row_of(flush.slot, flush.read_offset) "flush read lost";
      if flush.kind = JOB_EGRESS then
        assert same_parity(rd_out[bank], full_parity(flush.stripe, flush.read_offset))
          "egress parity differs from the stripe";
      else
        written := false;
        for other: beat_t do
          if landed[other] & beats[other].first & beats[other].stripe = flush.stripe
             & beats[other].offset = flush.read_offset then
            written := true;
          end;
        end;
        if written then
          assert same_parity(rd_out[bank], landed_parity(flush.stripe, flush.read_offset))
            "spilled parity differs from the landed beats";
        end;
        dram[flush.stripe][flush.read_offset] := rd_out[bank];
      end;
      flush.read_valid := false;
      undefine flush.read_offset;
    end;

    if flush_ack then
      if flush.kind != JOB_FILL then
        flush.read_valid := true;
        flush.read_offset := flush.offset;
      end;
      flush.offset := flush.offset + 1;
    end;

    if flush.offset = OFFSETS & !flush.read_valid & !flush_ack then
      if flush.kind = JOB_EGRESS then
        job_done := egress_done;
      else
        job_done := true;
      end;
    end;
  end;

  -- open-stripe table
  for bank_index: bank_t do
    if lands[bank_index] then
      beat := stage_r[bank_index].beat;
      if beats[beat].last then
        slot := stage_r[bank_index].slot;
        slots[slot].landed := slots[slot].landed + 1;
        if slots[slot].landed = OFFSETS then
          slots[slot].state := SLOT_COMPLETE;
          add_job(slot);
        end;
      end;
    end;
  end;

  for slot_index: slot_t do
    if slots[slot_index].state = SLOT_DRAIN & !slot_busy[slot_index] then
      slots[slot_index].state := SLOT_SPILL;
      add_job(slot_index);
    end;
  end;

  if job_done then
    slot := flush.slot;
    switch flush.kind
    case JOB_EGRESS:
      undefine slots[slot];
      slots[slot].state := SLOT_FREE;
    case JOB_SPILL:
      parked[flush.stripe] := true;
      undefine slots[slot];
      slots[slot].state := SLOT_FREE;
    case JOB_FILL:
      parked[flush.stripe] := false;
      slots[slot].state := SLOT_OPEN;
    end;
    undefine flush;
    flush.active := false;
  end;

  if !flush.active & !job_done & job_count > 0 then
    slot := jobs[0];
    flush.active := true;
    flush.slot := slot;
    flush.stripe := slots[slot].stripe;
    flush.offset := 0;
    flush.read_valid := false;
    switch slots[slot].state
    case SLOT_COMPLETE:
      flush.kind := JOB_EGRESS;
      slots[slot].state := SLOT_EGRESS;
    case SLOT_SPILL:
      flush.kind := JOB_SPILL;
    case SLOT_FILL:
      flush.kind := JOB_FILL;
    else
      error "job for a slot without work";
    end;
    job_count := job_count - 1;
    if job_count > 0 then
      jobs[0] := jobs[1];
    end;
    undefine jobs[job_count];
  end;

  -- one request a cycle, host first, then alternating
  served := false;
  for turn: port_t do
    if !served then
      if turn = 0 then
        port_choice := request_turn;
      else
        port_choice := 1 - request_turn;
      end;
      if request_valid[port_choice] then
        beat := request_beat[port_choice];
        found := false;
        for slot_index: slot_t do
          if !found & slots[slot_index].state = SLOT_FREE then
            found := true;
            slot := slot_index;
          end;
        end;
        if found then
          served := true;
          slots[slot].stripe := beats[beat].stripe;
          slots[slot].port := port_choice;
          slots[slot].landed := 0;
          if beats[beat].first then
            assert !parked[beats[beat].stripe] "parked stripe opened without its fill";
            slots[slot].state := SLOT_OPEN;
          else
            assert parked[beats[beat].stripe] "fill of a stripe that was never parked";
            slots[slot].state := SLOT_FILL;
            add_job(slot);
          end;
        else
          for slot_index: slot_t do
            if !found & slots[slot_index].state = SLOT_OPEN
               & slots[slot_index].port = port_choice & !queued[slot_index] then
              found := true;
              served := true;
              slots[slot_index].state := SLOT_DRAIN;
            end;
          end;
        end;
      end;
    end;
  end;
  if served then
    request_turn := 1 - request_turn;
  end;

  -- banks advance
  for bank_index: bank_t do
    steer[bank_index] := next_steer[bank_index];
    stage_r[bank_index] := next_r[bank_index];
    rd_valid[bank_index] := next_rd_valid[bank_index];
    rd_port[bank_index] := next_rd_port[bank_index];
    undefine rd_row[bank_index];
    undefine rd_out[bank_index];
    if rd_valid[bank_index] then
      rd_row[bank_index] := next_rd_row[bank_index];
      rd_out[bank_index] := next_rd_out[bank_index];
    end;
    if !stage_r[bank_index].valid then
      undefine w_reg[bank_index];
    end;
  end;

  -- queues and ingress
  for port: port_t do
    if grant[port] then
      for index: index_t do
        if index >= candidate[port] & index + 1 < queue_count[port] then
          queue[port][index] := queue[port][index + 1];
        end;
      end;
      queue_count[port] := queue_count[port] - 1;
      undefine queue[port][queue_count[port]];
    end;

    if port_valid[port] then
      beat := port_beat[port];
      if slot_of(beats[beat].stripe, slot) then
        assert slots[slot].port = port
               & slots[slot].state != SLOT_COMPLETE & slots[slot].state != SLOT_EGRESS
          "legal beat refused";
      end;
      assert queue_count[port] < QUEUE_DEPTH "reorder queue overflow";
      queue[port][queue_count[port]].beat := beat;
      queue_count[port] := queue_count[port] + 1;
    end;

    port_valid[port] := false;
    undefine port_beat[port];
    if tready[port] & source_valid[port] & sent[port] < script_length[port] then
      port_valid[port] := true;
      port_beat[port] := script[port][sent[port]];
      sent[port] := sent[port] + 1;
    end;

    tready[port] := QUEUE_DEPTH - queue_count[port] >= (port_valid[port] ? 2 : 1);
  end;
end;
end;

invariant "egress slot keeps its stripe"
  forall slot: slot_t do
    slots[slot].state = SLOT_EGRESS -> flush.active & flush.slot = slot
  end;

liveness "queues drain"
  drained();

cover "forwarded write"
  exists bank: bank_t do stage_r[bank].valid & stage_r[bank].forward end;

cover "egress"
  exists slot: slot_t do slots[slot].state = SLOT_EGRESS end;

cover "spill"
  exists slot: slot_t do slots[slot].state = SLOT_SPILL end;

cover "fill"
  exists slot: slot_t do slots[slot].state = SLOT_FILL end;

cover "flush access beside a port beat"
  flush.active & flush.offset < OFFSETS
  & exists bank: bank_t do stage_r[bank].valid | steer[bank].valid end;

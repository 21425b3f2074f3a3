-- SIZES
const
  ROB_ENTRIES: 2;
  CKPT_ENTRIES: 2;
  WRITE_BUFFER_DEPTH: 2;
  HOLD_CYCLES: 8;
  RETIRE_LAUNCHED: 6;            -- one past the latest flush, AGU result + 5 here
  RETIRE_OTHER: 3;               -- last cycle a launch can still appear, plus one

type
  rob_id: 0..3;                  -- index and wrap bit
  ckpt_id: 0..3;                 -- index and wrap bit
  row: 0..1;                     -- ROB id without its wrap bit
  port: 0..1;
  age: 0..RETIRE_LAUNCHED;
  hold_age: 0..HOLD_CYCLES;
  count: 0..3;
  spec_state: enum { EMPTY, TRACKING };

  item: record                   -- a load in RN to PK or a launch register
    valid: boolean;
    rob: rob_id;
    ckpt: ckpt_id;
    gen: boolean;                -- instance of the ROB id, for checking only
  end;

  check: record                  -- a validation in A1 to A3
    valid: boolean;
    rob: rob_id;
    ckpt: ckpt_id;
    gen: boolean;
    match: boolean;              -- real address equals the launched one
    resolved: boolean;           -- compared at A1, no bank read
    full: boolean;               -- found the validation queue full
    data_rob: rob_id;            -- owner of the bank data read
    data_gen: boolean;
  end;

  flush_register: record
    valid: boolean;
    rob: rob_id;
    ckpt: ckpt_id;
    gen: boolean;
    full: boolean;
  end;

  kill_register: record
    valid: boolean;
    all: boolean;
    ckpt: ckpt_id;
  end;

  held_checkpoint: record
    valid: boolean;
    all: boolean;
    ckpt: ckpt_id;
    cycles: hold_age;
  end;

  buffer_entry: record
    valid: boolean;
    row: row;
    rob: rob_id;
    gen: boolean;
  end;

  owner: record
    rob: rob_id;
    gen: boolean;
  end;

  core_load: record
    ckpt: ckpt_id;
    fresh: boolean;              -- renamed this cycle, AGU not yet allowed
    executed: boolean;
    since: age;                  -- cycles since the AGU result
    match: boolean;
    launched: boolean;           -- taken from el_*
    tracked: boolean;            -- tracker entry written
    outcomes: 0..2;              -- releases and flushes raised for it
    counted: boolean;            -- in the speculative in-flight count
  end;

  killed_load: record
    valid: boolean;
    rob: rob_id;
    gen: boolean;
  end;

-- PIPELINE
var
  rename_stage: item;            -- RN
  stride_stage: item;            -- SR
  context_arb_stage: item;       -- CA
  context_read_stage: item;      -- CR
  enqueue_stage: item;           -- EQ
  queue: array [0..1] of item;
  launch: array [port] of item;  -- on el_* this cycle
  ready: array [port] of boolean;

-- TRACKER, ONE BANK
var
  seen: array [row] of boolean;
  tracker_valid: array [row] of boolean;
  tracker_ckpt: array [row] of ckpt_id;
  tracker_owner: array [row] of owner;
  bank: array [row] of owner;
  write_buffer: array [0..1] of buffer_entry;
  buffer_full: boolean;          -- PK mask, registered
  agu_stage: array [row] of check;
  validation_queue: check;
  compare_stage: check;          -- A2
  choose_stage: array [0..1] of check;  -- A3, from A2 and from a full queue
  flush: flush_register;
  kill: kill_register;
  held: held_checkpoint;

-- SPECULATIVE TABLE, ONE PC
var
  spec: spec_state;
  spec_count: count;
  spec_newest: ckpt_id;

-- CORE
var
  rob_head: rob_id;
  rob_tail: rob_id;
  loads: array [row] of core_load;
  generation: array [row] of boolean;
  ckpt_head: ckpt_id;
  ckpt_tail: ckpt_id;
  killed: array [row] of killed_load;   -- squashed in the previous cycle

-- ORDERING
function at_or_younger(id: ckpt_id; reference: ckpt_id): boolean;
begin
  return (id + 4 - reference) % 4 < 2;
end;

function rob_older(a: rob_id; b: rob_id): boolean;
begin
  return (b + 4 - a) % 4 = 1;
end;

function rob_count(): 0..2;
begin
  return (rob_tail + 4 - rob_head) % 4;
end;

function ckpt_count(): 0..2;
begin
  return (ckpt_tail + 4 - ckpt_head) % 4;
end;

function rob_live(id: rob_id): boolean;
begin
  return (id + 4 - rob_head) % 4 < rob_count();
end;

function live(id: rob_id; gen: boolean): boolean;
begin
  return rob_live(id) & generation[id % 2] = gen;
end;

function slot_rob(r: row): rob_id;
begin
  if rob_head % 2 = r then
    return rob_head;
  else
    return (rob_head + 1) % 4;
  end;
end;

function killed_before(id: rob_id; gen: boolean): boolean;
begin
  return killed[id % 2].valid & killed[id % 2].rob = id & killed[id % 2].gen = gen;
end;

function predicted(r: row): boolean;
var
  id: rob_id;
  g: boolean;
begin
  id := slot_rob(r);
  g := generation[r];
  if tracker_valid[r] then
    return true;
  end;
  for p: port do
    if launch[p].valid then
      if launch[p].rob = id & launch[p].gen = g then
        return true;
      end;
    end;
  end;
  for i: 0..1 do
    if queue[i].valid then
      if queue[i].rob = id & queue[i].gen = g then
        return true;
      end;
    end;
  end;
  if enqueue_stage.valid then
    if enqueue_stage.rob = id & enqueue_stage.gen = g then
      return true;
    end;
  end;
  if context_read_stage.valid then
    if context_read_stage.rob = id & context_read_stage.gen = g then
      return true;
    end;
  end;
  return false;
end;

function ckpt_live(id: ckpt_id): boolean;
begin
  return (id + 4 - ckpt_head) % 4 < ckpt_count();
end;

function killed_by(c: ckpt_id): boolean;
begin
  if !kill.valid then
    return false;
  end;
  return kill.all | at_or_younger(c, kill.ckpt);
end;

function held_covers(c: ckpt_id): boolean;
begin
  if !held.valid then
    return false;
  end;
  return held.all | at_or_younger(c, held.ckpt);
end;

-- IDLE FIELDS
procedure clear_item(var x: item);
begin
  undefine x;
  x.valid := false;
end;

procedure clear_check(var x: check);
begin
  undefine x;
  x.valid := false;
end;

procedure clear_kill(var x: kill_register);
begin
  undefine x;
  x.valid := false;
end;

-- CORE KILL
procedure core_kill(all: boolean; c: ckpt_id);
var
  id: rob_id;
  tail: rob_id;
  n: 0..2;
begin
  n := rob_count();
  tail := rob_tail;
  for k: 0..1 do
    if k < n then
      id := (rob_head + k) % 4;
      if all | at_or_younger(loads[id % 2].ckpt, c) then
        killed[id % 2].valid := true;
        killed[id % 2].rob := id;
        killed[id % 2].gen := generation[id % 2];
        undefine loads[id % 2];
        if tail = rob_tail then
          tail := id;
        end;
      end;
    end;
  end;
  rob_tail := tail;
  if all then
    ckpt_tail := ckpt_head;
  elsif ckpt_live(c) then
    ckpt_tail := c;
  end;
end;

-- The generation bit only has to differ while an older instance of the row
-- is still held somewhere, so it is reset otherwise to keep states few.
function referenced(r: row): boolean;
begin
  return (rename_stage.valid & rename_stage.rob % 2 = r)
    | (stride_stage.valid & stride_stage.rob % 2 = r)
    | (context_arb_stage.valid & context_arb_stage.rob % 2 = r)
    | (context_read_stage.valid & context_read_stage.rob % 2 = r)
    | (enqueue_stage.valid & enqueue_stage.rob % 2 = r)
    | (exists i: 0..1 do queue[i].valid & queue[i].rob % 2 = r end)
    | (exists p: port do launch[p].valid & launch[p].rob % 2 = r end)
    | tracker_valid[r]
    | (exists i: 0..1 do write_buffer[i].valid & write_buffer[i].row = r end)
    | (exists a: row do agu_stage[a].valid & agu_stage[a].rob % 2 = r end)
    | (validation_queue.valid & validation_queue.rob % 2 = r)
    | (compare_stage.valid & compare_stage.rob % 2 = r)
    | (exists i: 0..1 do choose_stage[i].valid & choose_stage[i].rob % 2 = r end)
    | (flush.valid & flush.rob % 2 = r)
    | killed[r].valid;
end;

procedure rename_load(opens: boolean; var x: item);
var
  id: rob_id;
begin
  if opens then
    ckpt_tail := (ckpt_tail + 1) % 4;
  end;
  id := rob_tail;
  rob_tail := (rob_tail + 1) % 4;
  if referenced(id % 2) then
    generation[id % 2] := !generation[id % 2];
  else
    generation[id % 2] := false;
  end;
  loads[id % 2].ckpt := (ckpt_tail + 3) % 4;
  loads[id % 2].fresh := true;
  loads[id % 2].executed := false;
  undefine loads[id % 2].since;
  undefine loads[id % 2].match;
  loads[id % 2].launched := false;
  loads[id % 2].tracked := false;
  loads[id % 2].outcomes := 0;
  loads[id % 2].counted := false;
  x.valid := true;
  x.rob := id;
  x.ckpt := loads[id % 2].ckpt;
  x.gen := generation[id % 2];
end;

startstate
begin
  clear_item(rename_stage);
  clear_item(stride_stage);
  clear_item(context_arb_stage);
  clear_item(context_read_stage);
  clear_item(enqueue_stage);
  for i: 0..1 do
    clear_item(queue[i]);
    undefine write_buffer[i];
    write_buffer[i].valid := false;
    clear_check(choose_stage[i]);
  end;
  for p: port do
    clear_item(launch[p]);
    ready[p] := true;
  end;
  for r: row do
    seen[r] := false;
    tracker_valid[r] := false;
    undefine tracker_ckpt[r];
    undefine tracker_owner[r];
    undefine bank[r];
    clear_check(agu_stage[r]);
    undefine loads[r];
    generation[r] := false;
    undefine killed[r];
    killed[r].valid := false;
  end;
  buffer_full := false;
  clear_check(validation_queue);
  clear_check(compare_stage);
  undefine flush;
  flush.valid := false;
  clear_kill(kill);
  undefine held;
  held.valid := false;
  spec := EMPTY;
  undefine spec_count;
  undefine spec_newest;
  rob_head := 0;
  rob_tail := 0;
  ckpt_head := 0;
  ckpt_tail := 0;
end;

-- ONE CLOCK CYCLE
-- The ruleset chooses this cycle's inputs: a renamed load and whether it
-- opens a checkpoint, the AGU result of each ROB row (0 none, 1 right, 2
-- wrong), the recovery (0 none, 1 the oldest live checkpoint, 2 the next, 3
-- all) and el_ready of both ports. el_ready drops only with work in EQ or the
-- queue, and every load in CR is confident. A wrong address is offered only
-- to a load with a prediction past CR, since no other load can launch.
ruleset renamed: 0..1; opens: boolean; agu0: 0..2; agu1: 0..2;
        recover: 0..3; ready_in: boolean do
rule "cycle"
  (renamed = 0 -> !opens)
  & (!ready_in -> queue[0].valid | queue[1].valid | enqueue_stage.valid)
  & (renamed > 0 -> rob_count() + renamed <= ROB_ENTRIES
                    & ((opens & ckpt_count() < CKPT_ENTRIES) | (!opens & ckpt_count() > 0)))
  & (agu0 > 0 -> rob_live(slot_rob(0)) & !loads[0].fresh & !loads[0].executed)
  & (agu1 > 0 -> rob_live(slot_rob(1)) & !loads[1].fresh & !loads[1].executed)
  & (agu0 = 2 -> predicted(0))
  & (agu1 = 2 -> predicted(1))
  & (recover > 0 -> ckpt_count() >= (recover = 2 ? 2 : 1))
==>
var
  agu: array [row] of 0..2;
  recover_ckpt: ckpt_id;
  el: array [port] of item;
  flush_out: flush_register;
  seen_before: array [row] of boolean;
  agu_before: array [row] of boolean;
  valid_before: array [row] of boolean;
  ckpt_before: array [row] of ckpt_id;
  picks: array [port] of item;
  entry: check;
  next_flush: flush_register;
  next_choose: array [0..1] of check;
  survivors: array [0..1] of check;
  chosen: 0..2;
  suppressed: array [0..1] of check;
  data: owner;
  occupancy: 0..4;
  best: 0..2;
  youngest: 0..2;
  decrements: 0..2;
  r: row;
  id: rob_id;
  ready_load: boolean;
  any_load: boolean;
  head: rob_id;
  n: 0..2;
begin
  agu[0] := agu0;
  agu[1] := agu1;
  if recover = 1 | recover = 2 then
    recover_ckpt := (ckpt_head + recover - 1) % 4;
  else
    undefine recover_ckpt;
  end;

  -- OUTPUTS OF THIS CYCLE
  for p: port do
    el[p] := launch[p];
  end;
  flush_out := flush;
  if flush_out.valid then
    -- The registered recovery gates the flush already in its register,
    -- because that flush can be for a load the recovery squashed.
    if killed_by(flush_out.ckpt) then
      undefine flush_out;
      flush_out.valid := false;
    end;
  end;
  for r2: row do
    seen_before[r2] := seen[r2];
    agu_before[r2] := agu_stage[r2].valid;
    valid_before[r2] := tracker_valid[r2];
    if tracker_valid[r2] then
      ckpt_before[r2] := tracker_ckpt[r2];
    else
      undefine ckpt_before[r2];
    end;
  end;

  -- KILL ON THE TRACKER
  for r2: row do
    if tracker_valid[r2] then
      if killed_by(tracker_ckpt[r2]) then
        tracker_valid[r2] := false;
        undefine tracker_ckpt[r2];
        undefine tracker_owner[r2];
        undefine bank[r2];
      end;
    end;
  end;

  -- A3: RELEASE OR FLUSH, OLDEST MISMATCH FIRST
  undefine next_flush;
  next_flush.valid := false;
  chosen := 2;
  for i: 0..1 do
    clear_check(survivors[i]);
    clear_check(suppressed[i]);
    if choose_stage[i].valid then
      if !killed_by(choose_stage[i].ckpt) then
        survivors[i] := choose_stage[i];
      end;
    end;
  end;
  for i: 0..1 do
    if survivors[i].valid then
      entry := survivors[i];
      if live(entry.rob, entry.gen) then
        assert loads[entry.rob % 2].outcomes = 0 "second outcome for one launch";
        loads[entry.rob % 2].outcomes := 1;
      end;
      r := entry.rob % 2;
      if tracker_valid[r] then
        if tracker_owner[r].rob = entry.rob & tracker_owner[r].gen = entry.gen then
          tracker_valid[r] := false;
          undefine tracker_ckpt[r];
          undefine tracker_owner[r];
          undefine bank[r];
        end;
      end;
      if entry.full | !entry.match then
        if held_covers(entry.ckpt) then
          suppressed[i] := entry;
        elsif chosen = 2 then
          chosen := i;
        elsif rob_older(entry.rob, survivors[chosen].rob) then
          suppressed[1 - i] := survivors[chosen];
          chosen := i;
        else
          suppressed[i] := entry;
        end;
      end;
    end;
  end;
  if chosen < 2 then
    next_flush.valid := true;
    next_flush.rob := survivors[chosen].rob;
    next_flush.ckpt := survivors[chosen].ckpt;
    next_flush.gen := survivors[chosen].gen;
    next_flush.full := survivors[chosen].full;
  end;

  -- A2: COMPARE WITH THE STORED ADDRESS
  for i: 0..1 do
    clear_check(next_choose[i]);
  end;
  if compare_stage.valid then
    if !killed_by(compare_stage.ckpt) then
      entry := compare_stage;
      if entry.data_rob != entry.rob | entry.data_gen != entry.gen then
        error "validation compared with another load's address";
      end;
      next_choose[0] := entry;
    end;
  end;

  -- VALIDATION QUEUE: ONE BANK READ, WRITE BUFFER SEARCHED IN THE SAME CYCLE
  if validation_queue.valid then
    if !killed_by(validation_queue.ckpt) then
      entry := validation_queue;
      if !entry.resolved then
        r := entry.rob % 2;
        data := bank[r];
        for i: 0..1 do
          if write_buffer[i].valid then
            if write_buffer[i].row = r then
              data.rob := write_buffer[i].rob;
              data.gen := write_buffer[i].gen;
            end;
          end;
        end;
        if isundefined(data.rob) then
          error "validation read an unwritten row";
        end;
        entry.data_rob := data.rob;
        entry.data_gen := data.gen;
      end;
      compare_stage := entry;
    else
      clear_check(compare_stage);
    end;
  else
    clear_check(compare_stage);
  end;
  clear_check(validation_queue);

  -- WRITE BUFFER DRAIN, ONE WRITE A CYCLE
  -- Bank contents are kept only while the row is owned, to keep states few.
  if write_buffer[0].valid then
    r := write_buffer[0].row;
    bank[r].rob := write_buffer[0].rob;
    bank[r].gen := write_buffer[0].gen;
    if !tracker_valid[r] then
      undefine bank[r];
    elsif tracker_owner[r].rob != bank[r].rob | tracker_owner[r].gen != bank[r].gen then
      undefine bank[r];
    end;
    write_buffer[0] := write_buffer[1];
    undefine write_buffer[1];
    write_buffer[1].valid := false;
  end;

  -- PK: TWO OLDEST ELIGIBLE, OLDEST TO THE LOWEST ALLOWED PORT
  -- An entry whose address-seen bit is set leaves the queue.
  for i: 0..1 do
    if queue[i].valid then
      if killed_by(queue[i].ckpt) | seen_before[queue[i].rob % 2] then
        clear_item(queue[i]);
      end;
    end;
  end;
  for p: port do
    clear_item(picks[p]);
    best := 2;
    if ready[p] & !buffer_full then
      for i: 0..1 do
        if queue[i].valid then
          if best = 2 then
            best := i;
          elsif rob_older(queue[i].rob, queue[best].rob) then
            best := i;
          end;
        end;
      end;
    end;
    if best < 2 then
      picks[p] := queue[best];
      clear_item(queue[best]);
    end;
  end;

  -- A1: FLAGS, ADDRESS-SEEN BIT, COMPARE WITH PK AND THE LAUNCH REGISTERS
  decrements := 0;
  for a: row do
    if agu_stage[a].valid then
      entry := agu_stage[a];
      r := entry.rob % 2;
      seen[r] := true;
      decrements := decrements + 1;
      if live(entry.rob, entry.gen) then
        loads[r].counted := false;
      end;
      entry.valid := false;
      if valid_before[r] then
        entry.valid := true;
        entry.ckpt := ckpt_before[r];
        entry.resolved := false;
      end;
      for p: port do
        if el[p].valid then
          if el[p].rob = entry.rob then
            entry.valid := true;
            entry.ckpt := el[p].ckpt;
            entry.resolved := true;
            entry.data_rob := el[p].rob;
            entry.data_gen := el[p].gen;
          end;
        end;
        if picks[p].valid then
          if picks[p].rob = entry.rob then
            entry.valid := true;
            entry.ckpt := picks[p].ckpt;
            entry.resolved := true;
            entry.data_rob := picks[p].rob;
            entry.data_gen := picks[p].gen;
          end;
        end;
      end;
      if entry.valid then
        if killed_by(entry.ckpt) then
          entry.valid := false;
        end;
      end;
      if entry.valid then
        entry.full := false;
        if !validation_queue.valid then
          if !entry.resolved then
            undefine entry.data_rob;
            undefine entry.data_gen;
          end;
          validation_queue := entry;
        else
          -- A validation that finds its queue full is flushed, never released.
          entry.full := true;
          entry.resolved := true;
          entry.data_rob := entry.rob;
          entry.data_gen := entry.gen;
          next_choose[1] := entry;
        end;
      end;
    end;
  end;

  -- TRACKER WRITE FROM THE LAUNCH REGISTERS
  -- A kill wins over a valid bit set in the same cycle.
  occupancy := 0;
  for i: 0..1 do
    if write_buffer[i].valid then
      occupancy := occupancy + 1;
    end;
  end;
  for p: port do
    if launch[p].valid then
      if !killed_by(launch[p].ckpt) then
        r := launch[p].rob % 2;
        assert !tracker_valid[r] "tracker row written while valid";
        tracker_valid[r] := true;
        tracker_ckpt[r] := launch[p].ckpt;
        tracker_owner[r].rob := launch[p].rob;
        tracker_owner[r].gen := launch[p].gen;
        if live(launch[p].rob, launch[p].gen) then
          loads[r].tracked := true;
        end;
        if occupancy >= WRITE_BUFFER_DEPTH then
          error "write buffer overflow";
        end;
        write_buffer[occupancy].valid := true;
        write_buffer[occupancy].row := r;
        write_buffer[occupancy].rob := launch[p].rob;
        write_buffer[occupancy].gen := launch[p].gen;
        occupancy := occupancy + 1;
      end;
    end;
  end;
  buffer_full := occupancy >= WRITE_BUFFER_DEPTH;
  for p: port do
    launch[p] := picks[p];
  end;

  -- EQ: ENQUEUE, A FULL QUEUE DROPS THE YOUNGEST
  if enqueue_stage.valid then
    if !killed_by(enqueue_stage.ckpt) & !seen_before[enqueue_stage.rob % 2] then
      if !queue[0].valid then
        queue[0] := enqueue_stage;
      elsif !queue[1].valid then
        queue[1] := enqueue_stage;
      else
        if rob_older(queue[1].rob, queue[0].rob) then
          youngest := 0;
        else
          youngest := 1;
        end;
        if rob_older(enqueue_stage.rob, queue[youngest].rob) then
          queue[youngest] := enqueue_stage;
        end;
      end;
    end;
  end;

  -- CR, CA AND SR
  clear_item(enqueue_stage);
  if context_read_stage.valid then
    if !killed_by(context_read_stage.ckpt) then
      enqueue_stage := context_read_stage;
    end;
  end;
  clear_item(context_read_stage);
  if context_arb_stage.valid then
    if !killed_by(context_arb_stage.ckpt) then
      context_read_stage := context_arb_stage;
    end;
  end;
  clear_item(context_arb_stage);

  -- SPECULATIVE TABLE: KILL, THEN ADVANCE, THEN AGU RESULTS
  -- An AGU result one cycle after rename reaches A1 while its own load is in
  -- SR, so the decrement applies to the entry as advanced in that cycle.
  -- A kill frees the entry, because squashed instances never return an AGU
  -- result and their count would never drain.
  if spec != EMPTY then
    if killed_by(spec_newest) then
      spec := EMPTY;
    end;
  end;
  if stride_stage.valid then
    if !killed_by(stride_stage.ckpt) then
      context_arb_stage := stride_stage;
      if spec = EMPTY then
        spec := TRACKING;
        spec_count := 0;
      end;
      spec_count := spec_count + 1;
      spec_newest := stride_stage.ckpt;
      if live(stride_stage.rob, stride_stage.gen) then
        loads[stride_stage.rob % 2].counted := !agu_before[stride_stage.rob % 2];
      end;
    end;
  end;
  if spec != EMPTY then
    if spec_count >= decrements then
      spec_count := spec_count - decrements;
    else
      spec_count := 0;
    end;
  end;
  if spec = EMPTY then
    undefine spec_count;
    undefine spec_newest;
  end;

  -- RN: ADDRESS-SEEN BIT CLEARED
  clear_item(stride_stage);
  if rename_stage.valid then
    assert !agu_stage[rename_stage.rob % 2].valid "address-seen bit set and cleared together";
    seen[rename_stage.rob % 2] := false;
    if !killed_by(rename_stage.ckpt) then
      stride_stage := rename_stage;
    end;
  end;
  clear_item(rename_stage);

  -- CORE: LAUNCHES ON EL_*
  -- A launch in the cycle after a load was squashed is ignored by the core.
  for p: port do
    if el[p].valid then
      r := el[p].rob % 2;
      if live(el[p].rob, el[p].gen) then
        if loads[r].launched then
          error "second launch of one load";
        end;
        if loads[r].executed then
          if loads[r].since > 2 then
            error "launch more than two cycles after the AGU result";
          end;
        end;
        loads[r].launched := true;
      elsif !killed_before(el[p].rob, el[p].gen) then
        error "launch of a load squashed before the previous cycle";
      end;
    end;
  end;
  for r2: row do
    undefine killed[r2];
    killed[r2].valid := false;
  end;

  -- CORE: RENAME, OLD PATH UNTIL THE FLUSH OR RECOVERY TAKES EFFECT
  if renamed > 0 then
    rename_load(opens, rename_stage);
  end;

  -- CORE: AGU RESULTS
  for a: row do
    clear_check(agu_stage[a]);
    if agu[a] > 0 then
      loads[a].executed := true;
      loads[a].since := 0;
      loads[a].match := agu[a] = 1;
      agu_stage[a].valid := true;
      agu_stage[a].rob := slot_rob(a);
      agu_stage[a].gen := generation[a];
      agu_stage[a].match := agu[a] = 1;
    end;
  end;

  -- CORE: FLUSH ON FLUSH_*
  if flush_out.valid then
    r := flush_out.rob % 2;
    if !live(flush_out.rob, flush_out.gen) then
      error "flush for a load that is not in flight";
    end;
    if !loads[r].launched | loads[r].ckpt != flush_out.ckpt then
      error "flush that the load does not expect";
    end;
    if loads[r].match & !flush_out.full then
      error "right prediction flushed";
    end;
    core_kill(false, flush_out.ckpt);
  end;

  -- CORE: RECOVERY
  if recover = 3 then
    core_kill(true, 0);
  elsif recover > 0 then
    core_kill(false, recover_ckpt);
  end;

  -- SUPPRESSED MISMATCHES MUST BELONG TO SQUASHED LOADS
  for i: 0..1 do
    if suppressed[i].valid then
      if live(suppressed[i].rob, suppressed[i].gen) then
        if !next_flush.valid then
          error "mismatch of a live load raised no flush";
        elsif !at_or_younger(suppressed[i].ckpt, next_flush.ckpt) then
          error "mismatch of a live load raised no flush";
        end;
      end;
    end;
  end;

  -- CORE: RETIRE THE OLDEST CHECKPOINT AS A WHOLE
  if ckpt_count() > 0 then
    ready_load := true;
    any_load := false;
    n := rob_count();
    for k: 0..1 do
      if k < n then
        id := (rob_head + k) % 4;
        if loads[id % 2].ckpt = ckpt_head then
          any_load := true;
          if !loads[id % 2].executed then
            ready_load := false;
          elsif loads[id % 2].launched | loads[id % 2].tracked then
            if loads[id % 2].since < RETIRE_LAUNCHED then
              ready_load := false;
            end;
          elsif loads[id % 2].since < RETIRE_OTHER then
            ready_load := false;
          end;
        end;
      end;
    end;
    if ready_load & (any_load | ckpt_count() > 1) then
      head := rob_head;
      for k: 0..1 do
        if k < n then
          id := (head + k) % 4;
          if loads[id % 2].ckpt = ckpt_head then
            if loads[id % 2].launched & !loads[id % 2].match then
              error "load retired with a wrong launched value";
            end;
            if loads[id % 2].launched & !loads[id % 2].tracked then
              error "launch taken by the core without a tracker entry";
            end;
            if loads[id % 2].tracked & loads[id % 2].outcomes != 1 then
              error "launch retired without a release";
            end;
            undefine loads[id % 2];
            rob_head := (id + 1) % 4;
          end;
        end;
      end;
      ckpt_head := (ckpt_head + 1) % 4;
    end;
  end;

  -- CORE: TIME
  for r2: row do
    if rob_live(slot_rob(r2)) then
      loads[r2].fresh := false;
      if loads[r2].executed then
        if loads[r2].since < RETIRE_LAUNCHED then
          loads[r2].since := loads[r2].since + 1;
        end;
      end;
    end;
  end;

  -- REGISTERED RECOVERY, OWN FLUSH AND HELD CHECKPOINT
  if held.valid then
    if held.cycles + 1 >= HOLD_CYCLES then
      undefine held;
      held.valid := false;
    else
      held.cycles := held.cycles + 1;
    end;
  end;
  if next_flush.valid then
    held.valid := true;
    held.all := false;
    held.ckpt := next_flush.ckpt;
    held.cycles := 0;
  end;
  clear_kill(kill);
  if flush_out.valid then
    kill.valid := true;
    kill.all := false;
    kill.ckpt := flush_out.ckpt;
  end;
  if recover > 0 then
    if recover = 3 then
      kill.valid := true;
      kill.all := true;
      undefine kill.ckpt;
    elsif !kill.valid then
      kill.valid := true;
      kill.all := false;
      kill.ckpt := recover_ckpt;
    elsif !at_or_younger(recover_ckpt, kill.ckpt) then
      kill.ckpt := recover_ckpt;
    end;
    -- The newest flush or recovery replaces the held checkpoint. Keeping an
    -- older or an all hold would restart its window over new-path loads, and
    -- so would a flush that this recovery gates off the port.
    held.valid := true;
    held.cycles := 1;
    if recover = 3 then
      held.all := true;
      undefine held.ckpt;
    elsif next_flush.valid & !at_or_younger(next_flush.ckpt, recover_ckpt) then
      held.all := false;
      held.ckpt := next_flush.ckpt;
      held.cycles := 0;
    else
      held.all := false;
      held.ckpt := recover_ckpt;
    end;
  end;

  flush := next_flush;
  for i: 0..1 do
    choose_stage[i] := next_choose[i];
  end;
  ready[0] := ready_in;
  ready[1] := ready_in;
end;
end;

-- OWNERSHIP
invariant "tracker row belongs to a load in flight or squashed last cycle"
  forall r: row do
    tracker_valid[r] ->
      (live(tracker_owner[r].rob, tracker_owner[r].gen)
       | killed_before(tracker_owner[r].rob, tracker_owner[r].gen))
  end;

-- SPECULATIVE TABLE CAN DRAIN
invariant "in-flight count covers only loads that can still return"
  (spec != EMPTY & !kill.valid) ->
    spec_count <= (exists r: row do rob_live(slot_rob(r)) & loads[r].counted end ? 1 : 0)
                + (forall r: row do rob_live(slot_rob(r)) & loads[r].counted end ? 1 : 0);

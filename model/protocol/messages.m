-- SIZES
const
  ROB_ENTRIES: 2;
  CKPT_ENTRIES: 2;

type
  rob_id: 0..3;                  -- index and wrap bit
  ckpt_id: 0..3;                 -- index and wrap bit
  slot: 0..1;
  port: 0..1;
  guess: enum { RIGHT, WRONG };

  core_load: record
    ckpt: ckpt_id;
    executed: boolean;           -- AGU result sent
    launched: boolean;           -- launch taken from el_*
    wrong: boolean;              -- register written from a wrong address
    sent: boolean;               -- launched by the block
  end;

  tracker_entry: record
    valid: boolean;
    rob: rob_id;
    ckpt: ckpt_id;
    value: guess;
    fresh: boolean;              -- renamed after the held checkpoint was set
  end;

  prediction: record
    valid: boolean;
    rob: rob_id;
    ckpt: ckpt_id;
    value: guess;
    fresh: boolean;
  end;

  validation: record
    pending: boolean;
    full: boolean;
  end;

  launch_message: record
    valid: boolean;
    rob: rob_id;
    value: guess;
    stale: boolean;              -- sent before the recovery that killed it
  end;

  flush_message: record
    valid: boolean;
    ckpt: ckpt_id;
    rob: rob_id;
    stale: boolean;
  end;

  held_checkpoint: record
    valid: boolean;
    all: boolean;
    ckpt: ckpt_id;
  end;

-- CORE
var
  rob_head: rob_id;
  rob_tail: rob_id;
  loads: array [slot] of core_load;
  ckpt_head: ckpt_id;
  ckpt_tail: ckpt_id;
  draining: boolean;             -- no new loads and no branch recoveries

-- BLOCK
var
  seen: array [slot] of boolean;
  tracker: array [slot] of tracker_entry;
  queue: array [slot] of prediction;
  checks: array [slot] of validation;
  held: held_checkpoint;

-- WIRES
var
  launches: array [port] of launch_message;
  flush: flush_message;

-- ORDERING
function at_or_younger(id: ckpt_id; reference: ckpt_id): boolean;
begin
  return (id + 4 - reference) % 4 < 2;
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

function slot_id(s: slot): rob_id;
begin
  if rob_head % 2 = s then
    return rob_head;
  else
    return (rob_head + 1) % 4;
  end;
end;

function ckpt_live(id: ckpt_id): boolean;
begin
  return (id + 4 - ckpt_head) % 4 < ckpt_count();
end;

function covered(id: ckpt_id; all: boolean; reference: ckpt_id): boolean;
begin
  return all | at_or_younger(id, reference);
end;

-- IDLE FIELDS
procedure drop_prediction(i: slot);
begin
  undefine queue[i];
  queue[i].valid := false;
end;

procedure drop_tracker(s: slot);
begin
  undefine tracker[s];
  tracker[s].valid := false;
  undefine checks[s];
  checks[s].pending := false;
end;

procedure drop_load(s: slot);
begin
  undefine loads[s];
end;

-- BLOCK KILL
-- A recovery or the block's own flush removes every load at or younger than
-- the checkpoint from the queue, the tracker and the validations.
procedure block_kill(all: boolean; c: ckpt_id);
begin
  for i: slot do
    if queue[i].valid then
      if covered(queue[i].ckpt, all, c) then
        drop_prediction(i);
      end;
    end;
    if tracker[i].valid then
      if covered(tracker[i].ckpt, all, c) then
        drop_tracker(i);
      end;
    end;
  end;
  held.valid := true;
  held.all := all;
  if all then
    undefine held.ckpt;
  else
    held.ckpt := c;
  end;
  for i: slot do
    if queue[i].valid then
      queue[i].fresh := false;
    end;
    if tracker[i].valid then
      tracker[i].fresh := false;
    end;
  end;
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
      if covered(loads[id % 2].ckpt, all, c) then
        drop_load(id % 2);
        if tail = rob_tail then
          tail := id;
        end;
      end;
    end;
  end;
  rob_tail := tail;
  if all then
    ckpt_tail := ckpt_head;
  else
    ckpt_tail := c;
  end;

  for p: port do
    if launches[p].valid then
      if !rob_live(launches[p].rob) then
        launches[p].stale := true;
      end;
    end;
  end;
end;

startstate
begin
  rob_head := 0;
  rob_tail := 0;
  ckpt_head := 0;
  ckpt_tail := 0;
  draining := false;
  for s: slot do
    drop_load(s);
    seen[s] := false;
    drop_tracker(s);
    drop_prediction(s);
  end;
  undefine held;
  held.valid := false;
  for p: port do
    undefine launches[p];
    launches[p].valid := false;
  end;
  undefine flush;
  flush.valid := false;
end;

-- RENAME
-- A new load may open a checkpoint. The core renames nothing while a flush is
-- on the wire, because loads renamed in that cycle are killed by it.
ruleset opens: boolean; predicted: boolean; value: guess do
  rule "rename"
    !draining & rob_count() < ROB_ENTRIES & !flush.valid
    & ((opens & ckpt_count() < CKPT_ENTRIES) | (!opens & ckpt_count() > 0))
    & (predicted | value = RIGHT)
  ==>
  var
    id: rob_id;
    s: slot;
    placed: boolean;
  begin
    if opens then
      ckpt_tail := (ckpt_tail + 1) % 4;
    end;
    id := rob_tail;
    s := id % 2;
    rob_tail := (rob_tail + 1) % 4;
    loads[s].ckpt := (ckpt_tail + 3) % 4;
    loads[s].executed := false;
    loads[s].launched := false;
    loads[s].wrong := false;
    loads[s].sent := false;

    assert !tracker[s].valid "stale tracker valid bit at ROB id reuse";
    seen[s] := false;

    placed := !predicted;
    for i: slot do
      if !queue[i].valid & !placed then
          queue[i].valid := true;
          queue[i].rob := id;
          queue[i].ckpt := loads[s].ckpt;
          queue[i].value := value;
          queue[i].fresh := true;
          placed := true;
      end;
    end;
  end;
end;

-- AGU RESULT
-- A1 sets the address-seen bit and queues a validation for a launched load.
-- The validation queue holds one entry per bank here, so a second pending
-- validation finds it full.
ruleset s: slot; full: boolean do
  rule "agu result"
    rob_live(slot_id(s))
    & !loads[s].executed
    & (full -> tracker[s].valid & checks[1 - s].pending)
  ==>
  begin
    loads[s].executed := true;
    seen[s] := true;
    for i: slot do
      if queue[i].valid then
        if queue[i].rob % 2 = s then
          drop_prediction(i);
        end;
      end;
    end;
    if tracker[s].valid then
      checks[s].pending := true;
      checks[s].full := full;
    end;
  end;
end;

-- LAUNCH
ruleset i: slot; p: port do
  rule "launch"
    queue[i].valid & !seen[queue[i].rob % 2] & !launches[p].valid
  ==>
  var
    s: slot;
  begin
    s := queue[i].rob % 2;
    assert !tracker[s].valid "tracker entry owned by two ROB instances";
    assert rob_live(queue[i].rob) "launch of a load that is not in flight";
    assert !loads[s].sent "second launch of one load";
    loads[s].sent := true;
    tracker[s].valid := true;
    tracker[s].rob := queue[i].rob;
    tracker[s].ckpt := queue[i].ckpt;
    tracker[s].value := queue[i].value;
    tracker[s].fresh := queue[i].fresh;
    launches[p].valid := true;
    launches[p].rob := queue[i].rob;
    launches[p].value := queue[i].value;
    launches[p].stale := false;
    drop_prediction(i);
  end;
end;

-- RELEASE OR FLUSH
-- A held checkpoint is over before any load renamed after it is validated,
-- which the pipeline's latency guarantees, so a fresh entry ignores it.
ruleset s: slot do
  rule "validate"
    checks[s].pending & !flush.valid
  ==>
  var
    suppressed: boolean;
    c: ckpt_id;
    r: rob_id;
  begin
    if tracker[s].value = RIGHT & !checks[s].full then
      drop_tracker(s);
    else
      c := tracker[s].ckpt;
      r := tracker[s].rob;
      suppressed := held.valid & !tracker[s].fresh;
      if suppressed then
        suppressed := held.all | at_or_younger(c, held.ckpt);
      end;
      if suppressed then
        assert !rob_live(r) "mismatch of a live load suppressed by the held checkpoint";
        drop_tracker(s);
      else
        flush.valid := true;
        flush.ckpt := c;
        flush.rob := r;
        flush.stale := false;
        block_kill(false, c);
      end;
    end;
  end;
end;

rule "held checkpoint ends"
  held.valid
==>
begin
  undefine held;
  held.valid := false;
end;

-- CORE TAKES A LAUNCH
-- The core ignores a launch sent before it recovered past that load.
ruleset p: port do
  rule "take launch"
    launches[p].valid
  ==>
  var
    s: slot;
  begin
    s := launches[p].rob % 2;
    if !launches[p].stale then
      if !rob_live(launches[p].rob) then
        error "launch for a load that is not in flight";
      end;
      if loads[s].launched then
        error "second launch for one load";
      end;
      loads[s].launched := true;
      loads[s].wrong := launches[p].value = WRONG;
    end;
    undefine launches[p];
    launches[p].valid := false;
  end;
end;

-- CORE TAKES A FLUSH
rule "take flush"
  flush.valid & !launches[0].valid & !launches[1].valid
==>
var
  s: slot;
begin
  s := flush.rob % 2;
  if !flush.stale then
    if !rob_live(flush.rob) then
      error "flush for a load that is not in flight";
    end;
    if !loads[s].launched | loads[s].ckpt != flush.ckpt | !ckpt_live(flush.ckpt) then
      error "flush that the load does not expect";
    end;
    core_kill(false, flush.ckpt);
  end;
  undefine flush;
  flush.valid := false;
end;

-- CORE RECOVERY
ruleset c: ckpt_id; all: boolean do
  rule "recover"
    !draining & ckpt_live(c) & (all -> c = ckpt_head)
  ==>
  begin
    core_kill(all, c);
    if flush.valid then
      if covered(flush.ckpt, all, c) then
        flush.stale := true;
      end;
    end;
    block_kill(all, c);
  end;
end;

-- RETIRE
-- The oldest checkpoint retires as a whole once every load in it has its
-- AGU result, nothing is left to validate and no launch or flush is on the wire.
rule "retire"
  ckpt_count() > 0
  & !flush.valid & !launches[0].valid & !launches[1].valid
  & forall s: slot do
      rob_live(slot_id(s))
      -> (loads[s].ckpt != ckpt_head | (loads[s].executed & !checks[s].pending))
    end
==>
var
  id: rob_id;
  head: rob_id;
  n: 0..2;
begin
  n := rob_count();
  head := rob_head;
  for k: 0..1 do
    if k < n then
      id := (head + k) % 4;
      if loads[id % 2].ckpt = ckpt_head then
        if loads[id % 2].wrong then
          error "load retired with a wrong launched value";
        end;
        if loads[id % 2].sent & !loads[id % 2].launched then
          error "load retired before its launch arrived";
        end;
        drop_load(id % 2);
        rob_head := (id + 1) % 4;
      end;
    end;
  end;
  ckpt_head := (ckpt_head + 1) % 4;
end;

rule "start draining"
  !draining
==>
begin
  draining := true;
end;

rule "drained"
  draining & rob_count() = 0 & ckpt_count() = 0
  & !flush.valid & !launches[0].valid & !launches[1].valid
==>
begin
  draining := false;
end;

-- OWNERSHIP
invariant "tracker entry belongs to its ROB instance"
  forall s: slot do
    tracker[s].valid ->
      (rob_live(tracker[s].rob) & tracker[s].rob % 2 = s
       & loads[s].ckpt = tracker[s].ckpt & loads[s].sent)
  end;

invariant "eligible prediction belongs to a load in flight"
  forall i: slot do
    (queue[i].valid & !seen[queue[i].rob % 2]) ->
      (rob_live(queue[i].rob) & loads[queue[i].rob % 2].ckpt = queue[i].ckpt
       & !loads[queue[i].rob % 2].sent)
  end;

-- DEADLOCK
liveness "every load retires or is flushed"
  draining & rob_count() = 0;

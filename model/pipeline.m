-- Counter table, ready select, dispatch and re-arm, cycle by cycle

-- Each rule firing is one clk cycle. Counted arrivals enter the arrival
-- register and update the count in the next cycle, at most one per handler.
-- Select stage 1 registers the highest level that will still hold a ready
-- handler in the next cycle. Stage 2 takes the first ready handler of that
-- level after the level's pointer, from the live ready bits, and nominates
-- it if dispatch has room, which clears its ready bit in that cycle. The
-- nominated handler passes the descriptor read, the read data and the
-- capture register, none of which stalls, into the task register and its
-- skid FIFO. Room means a free credit, one per task register and FIFO slot,
-- and no ring access to the descriptors in that cycle. The core takes a task
-- when core_task_ready is 1, chosen freely in every cycle, and re-arms a
-- handler whose task it holds. The re-arm is registered at the port, forms
-- count + fan-in on the shared adder in the next cycle and is judged and
-- applied in the cycle after, each step less an arrival applied with it.
--
-- Sizes are scaled down: fan-in 1 to FAN_MAX (0 disables), and a count that
-- saturates at COUNT_MIN where the block saturates at -128. The ghost truth
-- is fan-in times the rounds armed less the arrivals sent, without
-- saturation, updated when an event enters its register rather than when it
-- is applied.

const
  HANDLERS: 2;
  LEVELS: 2;
  FAN_MAX: 2;
  COUNT_MIN: -3;
  TRUTH_MIN: -5;
  CREDITS: 5;
  STAGES: 3;

  -- FAULT selects a deliberately broken variant (make model-faults)
  --   1 re-arm readies only at exactly zero (DR-2)
  --   2 ready bit cleared one cycle after the nomination (DR-4)
  --   3 task register advances on a registered core_task_ready (DR-1)
  --   4 re-arm ignores a counted arrival in the same cycle
  --   5 credit returned when the task enters the task register
  --   6 round robin without wrap-around
  --   7 zero detect one arrival early
  FAULT: 0;

type
  handler_t: 0..HANDLERS - 1;
  level_t: 0..LEVELS - 1;
  fan_t: 0..FAN_MAX;
  count_t: COUNT_MIN..FAN_MAX;
  truth_t: TRUTH_MIN..FAN_MAX;
  credit_t: 0..CREDITS;
  stage_t: 1..STAGES;
  slot_t: 0..CREDITS - 1;

  task_t: record
    valid: boolean;
    handler: handler_t;
  end;

  entry_t: record
    fan_in: fan_t;
    count: count_t;
    lock: boolean;
    ready: boolean;
    level: level_t;
    truth: truth_t;
    overflowed: boolean;
    at_core: boolean;
  end;

  sum_t: COUNT_MIN - 1..2 * FAN_MAX;

  apply_t: record
    valid: boolean;
    handler: handler_t;
    sum: sum_t;
  end;

var
  table: array [handler_t] of entry_t;
  arrival: array [handler_t] of boolean;
  rearm: task_t;
  apply: apply_t;
  top: 0..LEVELS;
  late: task_t;
  last: array [level_t] of handler_t;
  stage: array [stage_t] of task_t;
  queue: array [slot_t] of task_t;
  held: 0..CREDITS;
  credit: credit_t;
  transfer: boolean;
  ready_last: boolean;

procedure clear_task(var t: task_t);
begin
  t.valid := false;
  undefine t.handler;
end;

function places(h: handler_t): 0..STAGES + CREDITS + 3;
var n: 0..STAGES + CREDITS + 3;
begin
  n := 0;
  for s: stage_t do
    if stage[s].valid & stage[s].handler = h then n := n + 1; endif;
  endfor;
  for q: slot_t do
    if q < held & queue[q].handler = h then n := n + 1; endif;
  endfor;
  if table[h].at_core then n := n + 1; endif;
  if rearm.valid & rearm.handler = h then n := n + 1; endif;
  if apply.valid & apply.handler = h then n := n + 1; endif;
  return n;
end;

function in_flight(): 0..STAGES + CREDITS;
var n: 0..STAGES + CREDITS;
begin
  n := held;
  for s: stage_t do
    if stage[s].valid then n := n + 1; endif;
  endfor;
  return n;
end;

function zero_next(count: count_t): boolean;
begin
  if FAULT = 7 then
    return count = 1 | count = 2;
  endif;
  return count = 1;
end;

ruleset f0: fan_t; f1: fan_t; l0: level_t; l1: level_t do
startstate "handlers armed"
begin
  for h: handler_t do
    table[h].fan_in := (h = 0) ? f0 : f1;
    table[h].level := (h = 0) ? l0 : l1;
    table[h].count := table[h].fan_in;
    table[h].truth := table[h].fan_in;
    table[h].lock := false;
    table[h].ready := false;
    table[h].overflowed := false;
    table[h].at_core := false;
    arrival[h] := false;
  endfor;
  clear_task(rearm);
  apply.valid := false;
  undefine apply.handler;
  undefine apply.sum;
  top := LEVELS;
  clear_task(late);
  for l: level_t do last[l] := HANDLERS - 1; endfor;
  for s: stage_t do clear_task(stage[s]); endfor;
  for q: slot_t do clear_task(queue[q]); endfor;
  held := 0;
  credit := CREDITS;
  transfer := false;
  ready_last := false;
end;
end;

ruleset a0: boolean; a1: boolean; done: 0..HANDLERS; task_ready: boolean;
        access: boolean do
rule "clk cycle"
  -- arrivals only for enabled handlers, and not past the ghost's range
  (a0 -> (table[0].fan_in > 0 & table[0].truth > TRUTH_MIN)) &
  (a1 -> (table[1].fan_in > 0 & table[1].truth > TRUTH_MIN)) &
  -- the core re-arms only a handler whose task it holds
  (done < HANDLERS -> table[done].at_core)
==>
var
  next: array [handler_t] of entry_t;
  applied: array [handler_t] of boolean;
  room: boolean;
  nominate: boolean;
  pick: task_t;
  next_top: 0..LEVELS;
  several: 0..HANDLERS;
  take: boolean;
  pop: boolean;
  head: task_t;
  sum: sum_t;
  h: handler_t;
begin
  next := table;
  for i: handler_t do
    applied[i] := arrival[i] & table[i].fan_in > 0;
  endfor;

  -- counter table: a judged re-arm, or an arrival
  for i: handler_t do
    if apply.valid & apply.handler = i then
      assert table[i].lock & !table[i].ready
        "re-arm of a handler the core holds finds it unlocked or ready";
      sum := apply.sum;
      if applied[i] & FAULT != 4 then
        sum := sum - 1;
      endif;
      assert sum >= COUNT_MIN "re-arm result below the count range";
      next[i].count := sum;
      if (FAULT = 1 & sum = 0) | (FAULT != 1 & sum <= 0) then
        next[i].ready := true;
      else
        next[i].lock := false;
      endif;
    elsif applied[i] then
      if table[i].count = COUNT_MIN then
        next[i].overflowed := true;
      else
        next[i].count := table[i].count - 1;
        if zero_next(table[i].count) & !table[i].lock then
          next[i].ready := true;
          next[i].lock := true;
        endif;
      endif;
    endif;
  endfor;

  -- re-arm first cycle: count + fan-in on the shared adder, less an arrival
  -- applied now unless the count is held at its minimum
  if rearm.valid then
    h := rearm.handler;
    apply.valid := true;
    apply.handler := h;
    apply.sum := table[h].count + table[h].fan_in;
    if applied[h] & table[h].count != COUNT_MIN & FAULT != 4 then
      apply.sum := apply.sum - 1;
    endif;
  else
    apply.valid := false;
    undefine apply.handler;
    undefine apply.sum;
  endif;

  -- select stage 2: first ready handler of the registered level after its
  -- pointer, from the live ready bits
  room := (credit > 0 | transfer) & !access;
  clear_task(pick);
  if top < LEVELS then
    for k: handler_t do
      h := (last[top] + 1 + k) % HANDLERS;
      if !pick.valid & table[h].ready & table[h].level = top &
         (FAULT != 6 | h > last[top]) then
        pick.valid := true;
        pick.handler := h;
      endif;
    endfor;
  endif;
  nominate := room & pick.valid;
  if late.valid then
    next[late.handler].ready := false;
  endif;
  clear_task(late);
  if nominate then
    h := pick.handler;
    assert table[h].truth <= 0 "task nominated for an incomplete round";
    if FAULT = 2 then
      late := pick;
    else
      next[h].ready := false;
    endif;
    last[top] := h;
  endif;

  -- select stage 1: the highest level still holding a ready handler next
  -- cycle, counting out the handler nominated now if it is its level's last
  next_top := LEVELS;
  for l: level_t do
    several := 0;
    for i: handler_t do
      if table[i].ready & table[i].level = l then several := several + 1; endif;
    endfor;
    if several > 0 & !(nominate & top = l & several = 1) then
      next_top := l;
    endif;
  endfor;
  top := next_top;

  -- task register and skid FIFO, with core_task_ready on the load enable
  head := queue[0];
  take := held > 0 & task_ready;
  pop := take;
  if FAULT = 3 then
    pop := held > 0 & ready_last;
  endif;
  if take then
    assert !table[head.handler].at_core "second task of a handler at the core";
    next[head.handler].at_core := true;
  endif;
  if pop then
    for q: slot_t do
      if q < CREDITS - 1 then
        queue[q] := queue[q + 1];
      else
        clear_task(queue[q]);
      endif;
    endfor;
    held := held - 1;
  endif;

  -- credits come back one cycle after the transfer
  if FAULT = 5 then
    if stage[STAGES].valid then credit := credit + 1; endif;
    if transfer then credit := credit - 1; endif;
  endif;
  if transfer then credit := credit + 1; endif;
  if nominate then credit := credit - 1; endif;
  transfer := take;

  -- non-stalling stages into the FIFO
  if stage[STAGES].valid then
    assert held < CREDITS "task register and skid FIFO overrun";
    queue[held] := stage[STAGES];
    held := held + 1;
  endif;
  for k: 1..STAGES - 1 do
    stage[STAGES + 1 - k] := stage[STAGES - k];
  endfor;
  clear_task(stage[1]);
  if nominate then
    stage[1] := pick;
  endif;

  -- core and the environment
  if done < HANDLERS then
    next[done].at_core := false;
    next[done].truth := table[done].truth + table[done].fan_in;
    rearm.valid := true;
    rearm.handler := done;
  else
    clear_task(rearm);
  endif;
  arrival[0] := a0;
  arrival[1] := a1;
  if a0 then next[0].truth := next[0].truth - 1; endif;
  if a1 then next[1].truth := next[1].truth - 1; endif;
  ready_last := task_ready;
  table := next;
end;
end;

invariant "at most one task of a handler outstanding"
  forall h: handler_t do places(h) <= 1 end;

invariant "a ready handler has no task outstanding"
  forall h: handler_t do table[h].ready -> places(h) = 0 end;

invariant "a locked handler is ready or has its task outstanding"
  forall h: handler_t do
    table[h].lock = (table[h].ready | places(h) = 1)
  end;

invariant "an unlocked handler has an incomplete round"
  forall h: handler_t do
    (table[h].fan_in > 0 & !table[h].lock) -> table[h].count > 0
  end;

invariant "count equals fan-in times rounds armed less arrivals"
  forall h: handler_t do
    !table[h].overflowed ->
      table[h].truth = table[h].count - (arrival[h] ? 1 : 0) +
        ((rearm.valid & rearm.handler = h) ? table[h].fan_in : 0) +
        ((apply.valid & apply.handler = h) ? table[h].fan_in : 0)
  end;

invariant "dispatch credits cover every task in flight"
  credit + (transfer ? 1 : 0) + in_flight() = CREDITS;

-- After an overflow the count no longer follows the truth, so the round
-- that must reach the core is the one the count shows.
liveness "a complete round reaches the core"
  forall h: handler_t do
    table[h].fan_in = 0 | places(h) = 1 |
    (table[h].overflowed ? table[h].count > 0 : table[h].truth > 0)
  end;

-- Register ring command crossing from ring_clk into clk, across resets

-- The ring side holds a taken write in an unreset register and raises req.
-- The clk side sees req through a two-flop synchroniser and, when idle,
-- captures the held command. It issues it to the units (cfg_valid) while the
-- fabric is out of reset, and raises ack on cfg_done if it still sees req.
-- ack returns through the ring side's synchroniser, which resets to 1. Each
-- rule firing is one edge of one clock, in any order, except that a ring_clk
-- edge needs at least CLK_PER_RING clk edges since the previous one. A
-- synchroniser's first flop takes either value when its input changed since
-- the previous edge of its clock, so every crossing takes one to three edges.
--
-- The clk side of the crossing is cleared only while both domains are in
-- reset. A command that the units were performing when the fabric reset is
-- issued again after the reset, which is the one repeat allowed.
--
-- Commands get ids 1 to COMMANDS in turn. Id 0 is the content of the held
-- register before any command was taken, and must never be performed. A
-- command that meets a fabric reset before it is performed may be lost,
-- since that reset clears the tables anyway.

const
  COMMANDS: 3;
  CLK_PER_RING: 9;
  -- cfg_done comes 1 to UNIT_CYCLES + 1 clk cycles after cfg_valid
  UNIT_CYCLES: 5;
  UNIT_SLOW: 24;
  RESET_EDGES: 2;
  STALL_EDGES: 8;

  -- FAULT selects a deliberately broken variant (make model-faults)
  --   1 toggle handshake, ring reset clears the toggle and the held
  --     command (DR-6)
  --   2 a command whose units are reset before cfg_done waits for it
  --     for ever
  --   3 clk side's req synchroniser resets to 1
  --   4 clock ratio not assumed (ring edges between any clk edges)
  --   5 units take up to UNIT_SLOW + 1 cycles to answer
  --   6 fabric reset clears the clk side of the crossing (the rule as
  --     first written)
  FAULT: 0;

type
  id_t: 0..COMMANDS;
  run_t: 0..RESET_EDGES;
  clk_count_t: 0..CLK_PER_RING;
  busy_t: 0..UNIT_SLOW;
  phase_t: enum { IDLE, CAPTURED, BUSY, ACK, LOST };

var
  -- ring side
  ring_reset_run: run_t;
  held: id_t;
  req: boolean;
  ack_sync1: boolean;
  ack_sync2: boolean;
  alive_sync1: boolean;
  alive_sync2: boolean;

  -- clk side
  clk_reset_run: run_t;
  clk_up: boolean;
  req_sync1: boolean;
  req_sync2: boolean;
  req_last: boolean;
  phase: phase_t;
  captured: id_t;
  busy_left: busy_t;
  ack: boolean;

  -- crossing and clock ratio
  req_moved: boolean;
  ack_moved: boolean;
  up_moved: boolean;
  clk_edges: clk_count_t;

  -- ghosts
  taken: id_t;
  in_flight: boolean;
  performed: array [id_t] of boolean;
  may_repeat: array [id_t] of boolean;
  wiped: array [id_t] of boolean;
  resets_over: boolean;
  stall: 0..STALL_EDGES;

function toggle(): boolean;
begin
  return FAULT = 1;
end;

function fabric_clears_crossing(): boolean;
begin
  return FAULT = 1 | FAULT = 6;
end;

function ack_reset_value(): boolean;
begin
  return FAULT != 1;
end;

function req_reset_value(): boolean;
begin
  return FAULT = 3;
end;

function ring_gap(): clk_count_t;
begin
  if FAULT = 4 then
    return 0;
  endif;
  return CLK_PER_RING;
end;

function perform_limit(): busy_t;
begin
  if FAULT = 5 then
    return UNIT_SLOW;
  endif;
  return UNIT_CYCLES;
end;

function start_seen(): boolean;
begin
  if toggle() then
    return req_sync2 != req_last;
  endif;
  return req_sync2;
end;

function ring_idle(): boolean;
begin
  if toggle() then
    return ack_sync2 = req;
  endif;
  return !req & !ack_sync2;
end;

function must_stay(run: run_t): boolean;
begin
  return run > 0 & run < RESET_EDGES;
end;

function next_run(in_reset: boolean; run: run_t): run_t;
begin
  if !in_reset then
    return 0;
  endif;
  if run = RESET_EDGES then
    return run;
  endif;
  return run + 1;
end;

function next_id(id: id_t): id_t;
begin
  if id = COMMANDS then
    return 1;
  endif;
  return id + 1;
end;

procedure perform(busy: busy_t);
begin
  assert captured != 0 "command performed that was never taken";
  assert !performed[captured] | may_repeat[captured]
    "command performed twice without a fabric reset";
  performed[captured] := true;
  may_repeat[captured] := false;
  phase := BUSY;
  busy_left := busy;
end;

-- cfg_done: ack only if the request is still seen, else back to idle
procedure finish();
begin
  undefine busy_left;
  if !toggle() & req_sync2 & req then
    assert captured = held "acknowledge raised for an older command";
  endif;
  if toggle() | req_sync2 then
    phase := ACK;
    if !toggle() then
      ack := true;
    endif;
  else
    phase := IDLE;
    undefine captured;
  endif;
end;

procedure clear_crossing();
begin
  req_sync1 := req_reset_value();
  req_sync2 := req_reset_value();
  req_last := req_reset_value();
  phase := IDLE;
  undefine captured;
  undefine busy_left;
  ack := false;
  if in_flight then
    may_repeat[taken] := true;
  endif;
end;

startstate "both domains in reset"
begin
  ring_reset_run := RESET_EDGES;
  held := 0;
  req := false;
  ack_sync1 := ack_reset_value();
  ack_sync2 := ack_reset_value();
  alive_sync1 := false;
  alive_sync2 := false;

  clk_reset_run := RESET_EDGES;
  clk_up := false;
  req_sync1 := req_reset_value();
  req_sync2 := req_reset_value();
  req_last := req_reset_value();
  phase := IDLE;
  undefine captured;
  undefine busy_left;
  ack := false;

  req_moved := false;
  ack_moved := false;
  up_moved := false;
  clk_edges := CLK_PER_RING;

  taken := 0;
  in_flight := false;
  for i: id_t do
    performed[i] := false;
    may_repeat[i] := false;
    wiped[i] := false;
  endfor;
  resets_over := false;
  stall := 0;
end;

ruleset in_reset: boolean; command: boolean; ack_pick: boolean;
        alive_pick: boolean; stop: boolean do
rule "ring_clk edge"
  clk_edges >= ring_gap() &
  (must_stay(ring_reset_run) -> in_reset) &
  (resets_over & in_reset -> must_stay(ring_reset_run)) &
  (stop -> !resets_over) &
  (command -> !in_reset) &
  (ack_pick -> (!in_reset & ack_moved)) &
  (alive_pick -> (!in_reset & up_moved))
==>
var
  ack_before: boolean;
  req_before: boolean;
  progress: boolean;
begin
  progress := false;
  ack_before := ack_sync2;
  req_before := req;
  if in_reset then
    req := false;
    ack_sync1 := ack_reset_value();
    ack_sync2 := ack_reset_value();
    alive_sync1 := false;
    alive_sync2 := false;
    in_flight := false;
    if toggle() then
      held := 0;
    endif;
  else
    -- handshake on this cycle's registered values
    if !toggle() & req & ack_sync2 then
      assert performed[held] "acknowledge for a command that was not performed";
      req := false;
      in_flight := false;
      progress := true;
    elsif command & ring_idle() & alive_sync2 then
      assert taken = 0 | performed[taken] | wiped[taken]
        "a taken command was never performed";
      taken := next_id(taken);
      held := taken;
      performed[taken] := false;
      may_repeat[taken] := false;
      wiped[taken] := false;
      in_flight := true;
      req := toggle() ? !req : true;
      progress := true;
    elsif toggle() & ring_idle() then
      in_flight := false;
    endif;

    -- synchronisers
    ack_sync2 := ack_sync1;
    ack_sync1 := ack_pick ? !ack : ack;
    alive_sync2 := alive_sync1;
    alive_sync1 := alive_pick ? !clk_up : clk_up;
    if !toggle() then
      assert !(ack_sync2 & !ack_before & !req_before) "acknowledge with no request";
    endif;
  endif;

  -- once resets stop, every handshake step follows within STALL_EDGES
  -- ring_clk cycles that each hold a full CLK_PER_RING clk cycles
  if resets_over & !in_reset & clk_edges = CLK_PER_RING then
    if progress | ring_idle() then
      stall := 0;
    else
      assert stall + 1 < STALL_EDGES "crossing makes no progress once resets stop";
      stall := stall + 1;
    endif;
  endif;

  req_moved := req_moved | req != req_before;
  ack_moved := false;
  up_moved := false;
  clk_edges := 0;
  ring_reset_run := next_run(in_reset, ring_reset_run);
  if stop then
    resets_over := true;
  endif;
end;
end;

ruleset in_reset: boolean; req_pick: boolean; busy: busy_t;
        stop: boolean do
rule "clk edge"
  (must_stay(clk_reset_run) -> in_reset) &
  (resets_over & in_reset -> must_stay(clk_reset_run)) &
  (stop -> !resets_over) &
  (req_pick -> req_moved) &
  (busy > 0 -> (!in_reset & phase = CAPTURED & busy <= perform_limit()))
==>
var
  ack_before: boolean;
  up_before: boolean;
  crossing_reset: boolean;
begin
  ack_before := ack;
  up_before := clk_up;
  crossing_reset := in_reset & (fabric_clears_crossing() | ring_reset_run > 0);
  if in_reset & taken != 0 & !performed[taken] then
    wiped[taken] := true;
  endif;

  if crossing_reset then
    clear_crossing();
  else
    switch phase
    case IDLE:
      if start_seen() then
        phase := CAPTURED;
        captured := held;
      endif;
    case CAPTURED:
      -- cfg_valid goes to the units only while the fabric is out of reset
      if !in_reset then
        perform(busy);
      endif;
    case BUSY:
      if in_reset & FAULT = 2 then
        phase := LOST;
        undefine busy_left;
      elsif in_reset then
        -- the units were reset before cfg_done, so the command is issued again
        phase := CAPTURED;
        may_repeat[captured] := true;
        undefine busy_left;
      elsif busy_left = 0 then
        finish();
      else
        busy_left := busy_left - 1;
      endif;
    case ACK:
      if toggle() then
        -- the toggle ack follows the request level it answered
        ack := req_sync2;
        phase := IDLE;
      elsif !req_sync2 then
        ack := false;
        phase := IDLE;
        undefine captured;
      endif;
    case LOST:
    endswitch;

    if toggle() then
      req_last := req_sync2;
    endif;
    req_sync2 := req_sync1;
    req_sync1 := req_pick ? !req : req;
  endif;
  clk_up := !in_reset;

  ack_moved := ack_moved | ack != ack_before;
  up_moved := up_moved | clk_up != up_before;
  req_moved := false;
  if clk_edges < CLK_PER_RING then
    clk_edges := clk_edges + 1;
  endif;
  clk_reset_run := next_run(in_reset, clk_reset_run);
  if stop then
    resets_over := true;
  endif;
end;
end;

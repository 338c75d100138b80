-- Crossbars and barriers of four groups in the 2x2 mesh, one rule per clock edge

const
  QUEUE: 2;              -- expansion queue depth and engine credits (8 in the design)
  SENDERS: 2;            -- groups whose core may send a flit in a step
  DONE_GUARD: true;      -- ignore bar_core_done for two cycles after bar_step; false is the plan as written
  REPEAT_DONE: true;     -- core 0 may pulse core_done again after its first
  BROKEN: 0;             -- 1 leaves the engine outputs out of the credits-home term

type
  group: 0..3;
  flit: 0..3;            -- a flit is named by its source group, one per step
  port: enum { ENGINE, LINK0, LINK1 };
  fate: enum { NONE, HELD, FLY, GOT };
  corestate: enum { WORK, FIN };
  coreaction: enum { QUIET, SPIKE0, SPIKE1, SPIKE2, SPIKE3, DONE };

  fifo: record
    entry: array[0..1] of flit;
    fill: 0..2;
  end;

  node: record
    -- crossbar
    input: array[port] of fifo;
    output: array[port] of flit;       -- output registers, undefined when empty
    credits: array[port] of 0..QUEUE;
    next_engine: port;                 -- round-robin pointer of the engine output
    next_link1: port;                  -- and of the bit-1 link output (ENGINE or LINK0)
    link_credit: array[port] of boolean;   -- credit registers of the link inputs

    -- engine
    pipe: flit;                        -- E0 to E7
    tx: flit;
    queue: array[0..QUEUE-1] of flit;
    queue_fill: 0..QUEUE;
    rx_credit: boolean;
    idle_reg: boolean;
    step_reg: boolean;
    done_reg: boolean;
    done_current: boolean;             -- the done in done_reg is the current step's first (check only)

    -- barrier
    flag: boolean;
    guard: 0..2;
    bar_done: boolean;

    -- core
    core: corestate;
    spiked: boolean;
  end;

var
  nodes: array[group] of node;
  fates: array[flit] of fate;
  dest: array[flit] of group;          -- destination group, undefined while unused

-- Dimension order: bit 0 of the group first, then bit 1
function route(here: group; f: flit): port;
begin
  if dest[f] = here then
    return ENGINE;
  elsif (dest[f] % 2) != (here % 2) then
    return LINK0;
  else
    return LINK1;
  endif;
end;

function neighbour(here: group; p: port): group;
begin
  if p = LINK0 then
    return (here % 2 = 0) ? here + 1 : here - 1;
  else
    return (here < 2) ? here + 2 : here - 2;
  endif;
end;

function full_credits(p: port): 0..QUEUE;
begin
  return (p = ENGINE) ? QUEUE : 2;
end;

function home(n: node; p: port): boolean;
begin
  if p = ENGINE & BROKEN = 1 then
    return true;
  endif;
  return isundefined(n.output[p]) & n.credits[p] = full_credits(p);
end;

function complete(n: node): boolean;
begin
  return n.flag & n.idle_reg &
         forall p: port do n.input[p].fill = 0 & home(n, p) endforall;
end;

function all_done(): boolean;
begin
  return forall g: group do nodes[g].bar_done endforall;
end;

procedure push(var q: fifo; f: flit);
begin
  assert q.fill < 2 "flit arrives at a full input buffer";
  q.entry[q.fill] := f;
  q.fill := q.fill + 1;
end;

procedure pop(var q: fifo);
begin
  if q.fill = 2 then
    q.entry[0] := q.entry[1];
  endif;
  undefine q.entry[q.fill - 1];
  q.fill := q.fill - 1;
end;

function target(a: coreaction): group;
begin
  switch a
  case SPIKE0: return 0;
  case SPIKE1: return 1;
  case SPIKE2: return 2;
  else return 3;
  endswitch;
end;

function after(p: port): port;
begin
  switch p
  case ENGINE: return LINK0;
  case LINK0: return LINK1;
  else return ENGINE;
  endswitch;
end;

-- Round-robin choice among the inputs whose head flit goes to output o
function grant(old: node; here: group; o: port; start: port): port;
var
  p: port;
begin
  p := start;
  for i: 0..2 do
    if old.input[p].fill > 0 then
      if route(here, old.input[p].entry[0]) = o then
        return p;
      endif;
    endif;
    p := after(p);
  endfor;
  return p;   -- not reached while some input requests o
end;

function requested(old: node; here: group; o: port): boolean;
begin
  return exists p: port do
    old.input[p].fill > 0 & route(here, old.input[p].entry[0]) = o
  endexists;
end;

-- One clock edge of group g, from the state of every group before the edge
procedure advance(g: group; old: array[group] of node; action: coreaction; ready: boolean; step: boolean);
var
  s: node;
  n: node;
  winner: port;
  f: flit;
  partner: group;
begin
  s := old[g];
  n := old[g];

  -- engine receive side: events leave the head of the queue
  n.rx_credit := false;
  if ready & s.queue_fill > 0 then
    f := n.queue[0];
    assert fates[f] = FLY "flit delivered twice";
    fates[f] := GOT;
    for i: 0..QUEUE-2 do
      if i + 1 < n.queue_fill then
        n.queue[i] := n.queue[i + 1];
      endif;
    endfor;
    undefine n.queue[n.queue_fill - 1];
    n.queue_fill := n.queue_fill - 1;
    n.rx_credit := true;
  endif;

  -- arbitration, one grant per output, into the output registers
  for p: port do
    undefine n.output[p];
    n.link_credit[p] := false;
  endfor;
  for o: port do
    if requested(s, g, o) & s.credits[o] > 0 then
      if o = ENGINE then
        winner := grant(s, g, o, s.next_engine);
        n.next_engine := after(winner);
      elsif o = LINK1 then
        winner := grant(s, g, o, s.next_link1);
        n.next_link1 := (winner = ENGINE) ? LINK0 : ENGINE;
      else
        winner := grant(s, g, o, ENGINE);
      endif;
      n.output[o] := s.input[winner].entry[0];
      n.credits[o] := n.credits[o] - 1;
      pop(n.input[winner]);
      if winner != ENGINE then
        n.link_credit[winner] := true;
      endif;
    endif;
  endfor;

  -- arrivals: the own engine output into the queue, the partners' link outputs
  if !isundefined(s.output[ENGINE]) then
    f := s.output[ENGINE];
    assert n.queue_fill < QUEUE "flit arrives at a full expansion queue";
    assert dest[f] = g "flit delivered to the wrong group";
    n.queue[n.queue_fill] := f;
    n.queue_fill := n.queue_fill + 1;
  endif;
  for p: port do
    if p != ENGINE then
      partner := neighbour(g, p);
      if !isundefined(old[partner].output[p]) then
        push(n.input[p], old[partner].output[p]);
      endif;
    endif;
  endfor;

  -- credits return
  if s.rx_credit then
    assert n.credits[ENGINE] < QUEUE "engine credit returned to a full count";
    n.credits[ENGINE] := n.credits[ENGINE] + 1;
  endif;
  for p: port do
    if p != ENGINE then
      if old[neighbour(g, p)].link_credit[p] then
        assert n.credits[p] < 2 "link credit returned to a full count";
        n.credits[p] := n.credits[p] + 1;
      endif;
    endif;
  endfor;

  -- engine send side: spike into E0, out of tx into the input buffer when it has room
  if !isundefined(s.tx) & s.input[ENGINE].fill < 2 then
    push(n.input[ENGINE], s.tx);
    undefine n.tx;
  endif;
  if !isundefined(s.pipe) & isundefined(n.tx) then
    n.tx := s.pipe;
    undefine n.pipe;
  endif;
  if action != QUIET & action != DONE then
    assert isundefined(n.pipe) "spike while E0 is busy";
    n.pipe := g;
    n.spiked := true;
    dest[g] := target(action);
    fates[g] := FLY;
  endif;
  n.idle_reg := isundefined(s.pipe) & isundefined(s.tx);

  -- step and done registers of the engine, and the core behind them
  n.step_reg := step;
  n.done_reg := action = DONE;
  n.done_current := action = DONE & s.core = WORK & !s.step_reg;
  if action = DONE then
    n.core := FIN;
  endif;
  if s.step_reg then
    n.core := WORK;
    n.spiked := false;
  endif;

  -- barrier
  assert !(s.done_reg & s.done_current & (step | s.guard > 0)) "done of the current step discarded";
  if step then
    n.flag := false;
    n.bar_done := false;
    n.guard := DONE_GUARD ? 2 : 0;
  else
    n.flag := s.flag | (s.done_reg & s.guard = 0);
    n.bar_done := complete(s);
    if s.guard > 0 then
      n.guard := s.guard - 1;
    endif;
  endif;

  nodes[g] := n;
end;

-- At most one core acts in a cycle, and only core 0 holds its axon events back.
ruleset who: group; action: coreaction; ready: boolean; step: boolean do
  rule "clock"
    (action = QUIET | who < SENDERS | action = DONE) &
    (action = QUIET | action = DONE | nodes[who].core = WORK & !nodes[who].spiked) &
    (action != DONE | nodes[who].core = WORK | REPEAT_DONE & who = 0) &
    (action != QUIET | who = 0) &
    (!step | all_done())
  ==>
  var
    old: array[group] of node;
  begin
    old := nodes;
    if step then
      for f: flit do
        assert fates[f] = NONE | fates[f] = GOT "step issued with a flit in flight";
        fates[f] := NONE;
        undefine dest[f];
      endfor;
    endif;
    for g: group do
      advance(g, old, (g = who) ? action : QUIET, g != 0 | ready, step);
    endfor;
  end;
end;

startstate "all groups idle after a finished step"
begin
  undefine nodes;
  undefine dest;
  for g: group do
    for p: port do
      nodes[g].input[p].fill := 0;
      nodes[g].credits[p] := full_credits(p);
    endfor;
    nodes[g].next_engine := ENGINE;
    nodes[g].next_link1 := ENGINE;
    for p: port do
      nodes[g].link_credit[p] := false;
    endfor;
    nodes[g].queue_fill := 0;
    nodes[g].rx_credit := false;
    nodes[g].idle_reg := true;
    nodes[g].step_reg := false;
    nodes[g].done_reg := false;
    nodes[g].done_current := false;
    nodes[g].flag := true;
    nodes[g].guard := 0;
    nodes[g].bar_done := true;
    nodes[g].core := FIN;
    nodes[g].spiked := true;
  endfor;
  for f: flit do
    fates[f] := NONE;
  endfor;
end;

invariant "bar_done of every group only when the step is delivered"
  all_done() ->
  forall g: group do
    nodes[g].core = FIN & fates[g] != HELD & fates[g] != FLY
  endforall;

-- Flits only move forward on their route, so a move in every state that holds
-- a flit means that every flit is delivered.
function can_move(n: node; here: group): boolean;
begin
  return !isundefined(n.pipe) | n.queue_fill > 0 | n.rx_credit |
         (!isundefined(n.tx) & n.input[ENGINE].fill < 2) |
         exists p: port do
           !isundefined(n.output[p]) | n.link_credit[p] |
           n.input[p].fill > 0 & n.credits[route(here, n.input[p].entry[0])] > 0
         endexists;
end;

invariant "a flit in flight can always move"
  (exists f: flit do fates[f] = FLY endexists) ->
  (exists g: group do can_move(nodes[g], g) endexists);

-- Mesh link between two groups and their barriers, one rule per clock edge

const
  WAIT: 4;               -- cycles a link end spends in DOWN, SYNC and DRAIN (8 in the design)
  QUOTA0: 3;             -- flits group 0 sends to group 1 in one step
  QUOTA1: 1;             -- and group 1 to group 0
  QUOTA: 3;              -- the larger of the two
  FLAGS_AT_RESET: true;  -- core flags after reset; false is the plan as written
  BROKEN: 0;             -- 1 leaves DRAIN without waiting for the input buffer

type
  group: 0..1;
  seqnum: 0..QUOTA-1;
  count: 0..QUOTA;
  linkstate: enum { DOWN, SYNC, UP, DRAIN };
  fate: enum { NONE, HELD, FLY, RISK, GOT, LOST };
  corestate: enum { WORK, FIN };
  coreaction: enum { QUIET, SPIKE, DONE };

  -- one group: its end of the link and its barrier
  side: record
    link: linkstate;
    timer: 0..WAIT;
    enable: boolean;
    partner_seen: boolean;     -- partner's up in the last cycle
    credits: 0..2;
    tx: seqnum;                -- link output register, undefined when empty
    buffer: array[0..1] of seqnum;
    fill: 0..2;
    credit_out: boolean;
    made: count;               -- flits the core has made this step
    waiting: count;            -- made but not yet sent, held in the crossbar
    core: corestate;
    step_reg: boolean;         -- engine register that drives core_step
    done_reg: boolean;         -- engine register that drives bar_core_done
    flag: boolean;
    bar_done: boolean;
  end;

var
  groups: array[group] of side;
  fates: array[group] of array[seqnum] of fate;   -- flits sent by each group

function partner(g: group): group;
begin
  return 1 - g;
end;

function is_up(s: side): boolean;
begin
  return s.link = SYNC | s.link = UP;
end;

function credits_home(s: side): boolean;
begin
  return isundefined(s.tx) & (s.credits = 2 | s.link != UP);
end;

function complete(s: side): boolean;
begin
  return s.flag & s.waiting = 0 & s.fill = 0 & credits_home(s);
end;

procedure mark_risk();
begin
  for g: group do
    for n: seqnum do
      if fates[g][n] = FLY then
        fates[g][n] := RISK;
      endif;
    endfor;
  endfor;
end;

procedure lose(g: group; n: seqnum);
begin
  assert fates[g][n] = HELD | fates[g][n] = FLY | fates[g][n] = RISK "lost flit was not in flight";
  fates[g][n] := LOST;
end;

-- Reset values, with the flits of the group lost
procedure reset_side(g: group);
var
  s: side;
begin
  s := groups[g];
  if !isundefined(s.tx) then
    lose(g, s.tx);
  endif;
  for i: 0..1 do
    if i < s.fill then
      lose(partner(g), s.buffer[i]);
    endif;
  endfor;
  for n: seqnum do
    if n >= s.made - s.waiting & n < s.made then
      lose(g, n);
    endif;
  endfor;

  s.link := DOWN;
  s.timer := 0;
  s.enable := false;
  s.partner_seen := false;
  s.credits := 0;
  undefine s.tx;
  undefine s.buffer;
  s.fill := 0;
  s.credit_out := false;
  s.waiting := 0;
  s.core := FIN;
  s.step_reg := false;
  s.done_reg := false;
  s.flag := FLAGS_AT_RESET;
  s.bar_done := false;
  groups[g] := s;
end;

-- One clock edge of group g, from the state before the edge
procedure advance(g: group; old: array[group] of side; action: coreaction;
                  take: boolean; step: boolean);
var
  s: side;
  p: side;
  partner_up: boolean;
  empty: boolean;
  send: boolean;
  next: linkstate;
  head: seqnum;
begin
  s := old[g];
  p := old[partner(g)];
  partner_up := is_up(p);
  empty := s.fill = 0;

  -- link state
  next := s.link;
  if !s.enable then
    next := DOWN;
  else
    switch s.link
    case DOWN:
      if empty & s.timer = WAIT then next := SYNC; endif;
    case SYNC:
      if !partner_up & s.partner_seen then
        next := DRAIN;
      elsif partner_up & s.timer = WAIT then
        next := UP;
      endif;
    case UP:
      if !partner_up then next := DRAIN; endif;
    case DRAIN:
      if (empty | BROKEN = 1) & s.timer = WAIT then next := SYNC; endif;
    endswitch;
  endif;

  -- sender
  send := s.link = UP & s.credits > 0 & s.waiting > 0;
  if s.link = UP & p.credit_out then
    assert s.credits < 2 | send "credit returned to a full count";
  endif;
  undefine s.tx;
  if send then
    s.tx := s.made - s.waiting;
    fates[g][s.tx] := FLY;
    s.waiting := s.waiting - 1;
  endif;
  if next = UP & s.link != UP then
    s.credits := 2;
  elsif next = UP then
    s.credits := s.credits - (send ? 1 : 0) + (p.credit_out ? 1 : 0);
  else
    s.credits := 0;
  endif;

  -- receiver: delivery from the buffer head, then arrival at its tail
  s.credit_out := false;
  if take & s.fill > 0 then
    head := s.buffer[0];
    assert fates[partner(g)][head] = FLY | fates[partner(g)][head] = RISK "flit delivered twice or after its loss";
    for n: seqnum do
      if n > head then
        assert fates[partner(g)][n] != GOT "flits delivered out of order";
      endif;
    endfor;
    fates[partner(g)][head] := GOT;
    if s.fill = 2 then
      s.buffer[0] := s.buffer[1];
      undefine s.buffer[1];
    else
      undefine s.buffer[0];
    endif;
    s.fill := s.fill - 1;
    s.credit_out := true;
  endif;
  if !isundefined(p.tx) then
    if s.link = DOWN then
      assert fates[partner(g)][p.tx] = RISK "flit dropped with no reset or link change";
      fates[partner(g)][p.tx] := LOST;
    else
      assert s.fill < 2 "flit arrives at a full buffer";
      s.buffer[s.fill] := p.tx;
      s.fill := s.fill + 1;
    endif;
  endif;

  -- timer and last sample mean nothing in UP, so they are left undefined
  if next = UP then
    undefine s.timer;
    undefine s.partner_seen;
  else
    s.partner_seen := partner_up;
    if next != s.link then
      s.timer := 0;
    elsif s.timer < WAIT then
      s.timer := s.timer + 1;
    endif;
  endif;
  s.link := next;

  -- core and engine
  if action = SPIKE then
    fates[g][s.made] := HELD;
    s.made := s.made + 1;
    s.waiting := s.waiting + 1;
  elsif action = DONE then
    s.core := FIN;
  endif;
  if old[g].step_reg then
    s.core := WORK;
  endif;
  s.step_reg := step;
  s.done_reg := action = DONE;

  -- barrier
  if step then
    s.flag := false;
    s.bar_done := false;
  else
    s.flag := s.flag | old[g].done_reg;
    s.bar_done := complete(old[g]);
  endif;

  groups[g] := s;
end;

ruleset a0: coreaction; a1: coreaction; t0: boolean; t1: boolean; step: boolean do
  rule "clock"
    (a0 = QUIET | groups[0].core = WORK) &
    (a1 = QUIET | groups[1].core = WORK) &
    (a0 != SPIKE | groups[0].made < QUOTA0) &
    (a1 != SPIKE | groups[1].made < QUOTA1) &
    (!t0 | groups[0].fill > 0) &
    (!t1 | groups[1].fill > 0) &
    (!step | groups[0].bar_done & groups[1].bar_done)
  ==>
  var
    old: array[group] of side;
    fell: boolean;
  begin
    old := groups;

    -- a new step: the old one must be over, and its ghost record restarts
    if step then
      for g: group do
        for n: seqnum do
          assert fates[g][n] = NONE | fates[g][n] = GOT | fates[g][n] = LOST "step issued with a flit in flight";
          fates[g][n] := NONE;
        endfor;
      endfor;
    endif;

    advance(0, old, a0, t0, step);
    advance(1, old, a1, t1, step);
    if step then
      for g: group do
        groups[g].made := 0;
      endfor;
    endif;

    -- flits in flight when a link goes down may be lost
    fell := false;
    for g: group do
      if is_up(old[g]) & !is_up(groups[g]) then fell := true; endif;
    endfor;
    if fell then
      mark_risk();
    endif;
  end;
end;

-- A reset between two edges stands for one at the edge before, since the
-- partner then sees it one cycle later, as it does in the design.
ruleset g: group do
  rule "reset"
  begin
    mark_risk();
    reset_side(g);
  end;

  rule "link enable cleared"
    groups[g].enable
  ==>
  begin
    groups[g].enable := false;
  end;

  rule "link enable set"
    !groups[g].enable
  ==>
  begin
    groups[g].enable := true;
  end;
end;

-- Both groups idle after a finished step, links not yet enabled
startstate "both groups idle"
begin
  for g: group do
    undefine groups[g];
    groups[g].link := DOWN;
    groups[g].timer := 0;
    groups[g].enable := false;
    groups[g].partner_seen := false;
    groups[g].credits := 0;
    groups[g].fill := 0;
    groups[g].credit_out := false;
    groups[g].made := 0;
    groups[g].waiting := 0;
    groups[g].core := FIN;
    groups[g].step_reg := false;
    groups[g].done_reg := false;
    groups[g].flag := true;
    groups[g].bar_done := false;
    for n: seqnum do
      fates[g][n] := NONE;
    endfor;
  endfor;
end;

invariant "credit count within two"
  forall g: group do groups[g].credits <= 2 endforall;

invariant "bar_done of both groups only when the step is delivered"
  (groups[0].bar_done & groups[1].bar_done) ->
  forall g: group do
    groups[g].core = FIN &
    forall n: seqnum do
      fates[g][n] = NONE | fates[g][n] = GOT | fates[g][n] = LOST
    endforall
  endforall;

liveness "the barrier can always complete"
  groups[0].bar_done & groups[1].bar_done;

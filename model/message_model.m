-- Gaultheria-SRC message model

const
  TRACKERS: 3;
  PEERS: 2;
  LINKS: 2;
  CREDITS: 1;
  VB_DEPTH: 1;
  LINES: 2;
  STALE_LIMIT: 2;

  -- A quarantined entry holds back a peer-mask change like an active, done
  -- or timed-out one, so every entry in flight shares the active mask. With
  -- false a late vote can meet a mask that its request was not taken under.
  MASK_HOLD_BACK: true;

  -- The vote checks and the completeness test use the mask that the request
  -- was taken under, as if its record kept it. This also closes the flaw
  -- without the hold-back, but the design does not take it.
  RECORD_MASK: false;

  -- A core reset frees every entry, so it hides a quarantined entry that
  -- nothing else frees. The liveness check also runs with false.
  CORE_RESET: true;

type
  Tracker: scalarset(TRACKERS);
  Peer: 1..PEERS;
  Link: scalarset(LINKS);
  Slot: 0..CREDITS-1;
  Fill: 0..CREDITS;
  VbIndex: scalarset(VB_DEPTH);
  Line: scalarset(LINES);
  MaskCode: 0..3;

  LineState: enum {I, S, E, M, F};
  OpClass: enum {READ_SHARED, READ_OWN, INVALIDATE, READ_CURRENT};
  EntryState: enum {FREE, ACTIVE, DONE, TIMED_OUT, QUARANTINED};

  -- Peers vote I, or M with dirty and fwd set. That gives conflicts,
  -- owners and every decision, and check_merge covers the other values.
  VoteKind: enum {KIND_I, KIND_M};

  Mask: array [Peer] of boolean;

  VoteValue: record
    state: LineState;
    dirty: boolean;
    fwd: boolean;
  end;

  Vote: record
    id: Tracker;
    socket: Peer;
    value: VoteValue;
    stale: boolean;
  end;

  VoteRecord: record
    received: Mask;
    state: LineState;
    dirty: boolean;
    owner: Peer;
    owner_valid: boolean;
    conflict: boolean;
  end;

  Entry: record
    state: EntryState;
    vote_record: VoteRecord;
    held: VoteRecord;
    line: Line;
    queued: boolean;
  end;

  Completion: record
    valid: boolean;
    id: Tracker;
    vote_record: VoteRecord;
    race: boolean;
    timeout: boolean;
  end;

  LinkFifo: record
    fill: Fill;
    slot: array [Slot] of Vote;
  end;

  VictimEntry: record
    valid: boolean;
    line: Line;
    state_i: boolean;
  end;

var
  entry: array [Tracker] of Entry;
  link: array [Link] of LinkFifo;
  victim: array [VbIndex] of VictimEntry;
  cpl: Completion;
  peer_mask: Mask;
  active_mask: Mask;
  intake_open: boolean;

  -- checker state
  owed: array [Tracker] of Mask;
  stale_owed: array [Tracker] of array [Peer] of 0..STALE_LIMIT;
  votes: array [Tracker] of array [Peer] of VoteValue;
  request_mask: array [Tracker] of Mask;
  taken: array [Tracker] of 0..1;

-- line states and votes

function rank(state: LineState): 0..4;
begin
  switch state
  case I: return 0;
  case S: return 1;
  case F: return 2;
  case E: return 3;
  case M: return 4;
  end;
end;

function claims(value: VoteValue): boolean;
begin
  return value.fwd | value.state = M | value.state = E | value.state = F;
end;

function kind_value(kind: VoteKind): VoteValue;
var
  value: VoteValue;
begin
  switch kind
  case KIND_I:
    value.state := I;
    value.dirty := false;
    value.fwd := false;
  case KIND_M:
    value.state := M;
    value.dirty := true;
    value.fwd := true;
  end;
  return value;
end;

function mask_of(code: MaskCode): Mask;
var
  mask: Mask;
begin
  mask[1] := code % 2 = 1;
  mask[2] := code / 2 = 1;
  return mask;
end;

function mask_empty(mask: Mask): boolean;
begin
  return forall p: Peer do !mask[p] end;
end;

-- records

function empty_record(): VoteRecord;
var
  result: VoteRecord;
begin
  undefine result;
  for p: Peer do
    result.received[p] := false;
  end;
  result.state := I;
  result.dirty := false;
  result.owner_valid := false;
  result.conflict := false;
  return result;
end;

function merge(current: VoteRecord; socket: Peer; value: VoteValue): VoteRecord;
var
  next: VoteRecord;
begin
  next := current;
  next.received[socket] := true;
  if rank(value.state) > rank(current.state) then
    next.state := value.state;
  end;
  next.dirty := current.dirty | value.dirty;
  if claims(value) then
    if current.owner_valid then
      next.conflict := true;
      if socket < current.owner then
        next.owner := socket;
      end;
    else
      next.owner := socket;
      next.owner_valid := true;
    end;
  end;
  return next;
end;

-- the record of the interface, built from the votes as sent
function rule_record(t: Tracker; received: Mask): VoteRecord;
var
  result: VoteRecord;
  claimers: 0..PEERS;
begin
  result := empty_record();
  result.received := received;
  claimers := 0;
  for p: Peer do
    if received[p] then
      if rank(votes[t][p].state) > rank(result.state) then
        result.state := votes[t][p].state;
      end;
      result.dirty := result.dirty | votes[t][p].dirty;
      if claims(votes[t][p]) then
        if claimers = 0 then
          result.owner := p;
          result.owner_valid := true;
        end;
        claimers := claimers + 1;
      end;
    end;
  end;
  result.conflict := claimers > 1;
  return result;
end;

function granted(class: OpClass; tally: VoteRecord): LineState;
begin
  switch class
  case READ_SHARED:
    if tally.state = I then return E; else return F; end;
  case READ_OWN:
    if tally.dirty then return M; else return E; end;
  case INVALIDATE:
    return E;
  case READ_CURRENT:
    return I;
  end;
end;

function same_record(a: VoteRecord; b: VoteRecord): boolean;
begin
  return a.received = b.received & a.state = b.state & a.dirty = b.dirty
    & a.owner_valid = b.owner_valid & a.conflict = b.conflict
    & (a.owner_valid -> a.owner = b.owner);
end;

function vote_mask(t: Tracker): Mask;
begin
  if RECORD_MASK then
    return request_mask[t];
  else
    return active_mask;
  end;
end;

function in_vote_mask(t: Tracker; p: Peer): boolean;
var
  mask: Mask;
begin
  mask := vote_mask(t);
  return mask[p];
end;

function complete(t: Tracker): boolean;
begin
  return entry[t].vote_record.received = vote_mask(t);
end;

-- trackers

function free_count(): 0..TRACKERS;
var
  count: 0..TRACKERS;
begin
  count := 0;
  for t: Tracker do
    if entry[t].state = FREE then
      count := count + 1;
    end;
  end;
  return count;
end;

function mask_pending(): boolean;
begin
  return peer_mask != active_mask;
end;

function holds_mask(): boolean;
begin
  return exists t: Tracker do
    entry[t].state = ACTIVE | entry[t].state = DONE | entry[t].state = TIMED_OUT
    | MASK_HOLD_BACK & entry[t].state = QUARANTINED
  end;
end;

function in_links(t: Tracker): boolean;
begin
  return exists l: Link do exists s: Slot do
    s < link[l].fill & link[l].slot[s].id = t
  end end;
end;

function nothing_owed(t: Tracker): boolean;
begin
  return forall p: Peer do !owed[t][p] & stale_owed[t][p] = 0 end & !in_links(t);
end;

procedure free_entry(t: Tracker);
begin
  assert taken[t] = 1 "entry freed before its completion was taken";
  for p: Peer do
    if owed[t][p] then
      assert stale_owed[t][p] < STALE_LIMIT "model bound on late votes exceeded";
      stale_owed[t][p] := stale_owed[t][p] + 1;
      owed[t][p] := false;
    end;
  end;
  for l: Link do
    for s: Slot do
      if s < link[l].fill & link[l].slot[s].id = t then
        link[l].slot[s].stale := true;
      end;
    end;
  end;
  entry[t].state := FREE;
  undefine entry[t].vote_record;
  undefine entry[t].held;
  undefine entry[t].line;
  entry[t].queued := false;
  undefine votes[t];
  undefine request_mask[t];
  taken[t] := 0;
end;

function race(line: Line): boolean;
begin
  return exists i: VbIndex do
    victim[i].valid & victim[i].line = line & !victim[i].state_i
  end;
end;

-- link FIFOs

procedure push_vote(l: Link; t: Tracker; p: Peer; value: VoteValue; stale: boolean);
begin
  alias tail: link[l].slot[link[l].fill] do
    tail.id := t;
    tail.socket := p;
    tail.value := value;
    tail.stale := stale;
  end;
  link[l].fill := link[l].fill + 1;
end;

procedure pop_vote(l: Link);
begin
  for s: Slot do
    if s + 1 < link[l].fill then
      link[l].slot[s] := link[l].slot[s + 1];
    end;
  end;
  link[l].fill := link[l].fill - 1;
  undefine link[l].slot[link[l].fill];
end;

-- start after a core reset

procedure core_reset();
begin
  for t: Tracker do
    for p: Peer do
      if owed[t][p] then
        assert stale_owed[t][p] < STALE_LIMIT "model bound on late votes exceeded";
        stale_owed[t][p] := stale_owed[t][p] + 1;
        owed[t][p] := false;
      end;
    end;
    entry[t].state := FREE;
    undefine entry[t].vote_record;
    undefine entry[t].held;
    undefine entry[t].line;
    entry[t].queued := false;
    undefine votes[t];
    undefine request_mask[t];
    taken[t] := 0;
  end;
  for l: Link do
    link[l].fill := 0;
    undefine link[l].slot;
  end;
  for i: VbIndex do
    victim[i].valid := false;
    undefine victim[i].line;
    undefine victim[i].state_i;
  end;
  cpl.valid := false;
  undefine cpl.id;
  undefine cpl.vote_record;
  undefine cpl.race;
  undefine cpl.timeout;
  for p: Peer do
    active_mask[p] := false;
  end;
  intake_open := false;
end;

-- check the merge against the rule for every pair of votes, both orders
procedure check_merge();
var
  first: VoteValue;
  second: VoteValue;
  both: Mask;
  forward: VoteRecord;
  backward: VoteRecord;
begin
  for p: Peer do
    both[p] := true;
  end;
  for t: Tracker do
    request_mask[t] := both;
    for first_state: LineState do for first_dirty: boolean do for first_fwd: boolean do
    for second_state: LineState do for second_dirty: boolean do for second_fwd: boolean do
      first.state := first_state;
      first.dirty := first_dirty;
      first.fwd := first_fwd;
      second.state := second_state;
      second.dirty := second_dirty;
      second.fwd := second_fwd;
      votes[t][1] := first;
      votes[t][2] := second;
      forward := merge(merge(empty_record(), 1, first), 2, second);
      backward := merge(merge(empty_record(), 2, second), 1, first);
      assert same_record(forward, backward) "merge depends on the order of the votes";
      assert same_record(forward, rule_record(t, both)) "merge differs from the rule";
      for class: OpClass do
        assert granted(class, forward) = granted(class, rule_record(t, both))
          "granted state differs from the decision rule";
      end;
    end end end end end end;
    undefine votes[t];
    undefine request_mask[t];
  end;
end;

startstate "core reset, PEER_MASK written"
begin
  check_merge();
  for p: Peer do
    peer_mask[p] := true;
    for t: Tracker do
      owed[t][p] := false;
      stale_owed[t][p] := 0;
    end;
  end;
  core_reset();
end;

-- software

-- Software writes START only once no vote of a request from before the
-- core reset can still arrive, because such a vote merges into the new
-- request that takes its ID.
rule "write START"
  !intake_open & forall t: Tracker do nothing_owed(t) end
==>
  intake_open := true;
end;

ruleset code: MaskCode do
  rule "write PEER_MASK"
    peer_mask != mask_of(code)
  ==>
    peer_mask := mask_of(code);
  end;
end;

rule "load active peer mask"
  mask_pending() & !holds_mask()
==>
  active_mask := peer_mask;
end;

-- RELEASE waits for the same condition on the quarantined entries. It is
-- also what lets a held-back mask change through once a quarantined entry's
-- votes are lost.
rule "write RELEASE"
  exists t: Tracker do entry[t].state = QUARANTINED end
  & forall t: Tracker do entry[t].state = QUARANTINED -> nothing_owed(t) end
==>
  for t: Tracker do
    if entry[t].state = QUARANTINED then
      free_entry(t);
    end;
  end;
end;

rule "core reset"
  CORE_RESET
==>
  core_reset();
end;

-- home agent

ruleset t: Tracker; line: Line do
  rule "take request"
    intake_open & !mask_pending() & !mask_empty(active_mask)
    & free_count() >= 2 & entry[t].state = FREE
  ==>
    entry[t].state := ACTIVE;
    entry[t].vote_record := empty_record();
    entry[t].line := line;
    owed[t] := active_mask;
    request_mask[t] := active_mask;
    taken[t] := 0;
  end;
end;

ruleset i: VbIndex; line: Line; state_i: boolean do
  rule "allocate writeback"
    !victim[i].valid
  ==>
    victim[i].valid := true;
    victim[i].line := line;
    victim[i].state_i := state_i;
  end;
end;

ruleset i: VbIndex do
  rule "retire writeback"
    victim[i].valid
  ==>
    victim[i].valid := false;
    undefine victim[i].line;
    undefine victim[i].state_i;
  end;
end;

rule "take completion"
  cpl.valid
==>
  alias t: cpl.id do
    assert taken[t] = 0 "second completion for one request";
    taken[t] := 1;
    switch entry[t].state
    case DONE:
      free_entry(t);
    case TIMED_OUT:
      if complete(t) then
        free_entry(t);
      else
        entry[t].state := QUARANTINED;
        entry[t].queued := false;
        undefine entry[t].held;
      end;
    else
      error "completion taken for an entry that does not wait for one";
    end;
  end;
  cpl.valid := false;
  undefine cpl.id;
  undefine cpl.vote_record;
  undefine cpl.race;
  undefine cpl.timeout;
end;

-- peers

ruleset t: Tracker; p: Peer; l: Link; kind: VoteKind do
  rule "send vote"
    owed[t][p] & link[l].fill < CREDITS
  ==>
    owed[t][p] := false;
    votes[t][p] := kind_value(kind);
    push_vote(l, t, p, kind_value(kind), false);
  end;
end;

-- Late votes of an earlier request carry one value, because any merge of
-- them is already an error.
ruleset t: Tracker; p: Peer; l: Link do
  rule "send late vote of an earlier request"
    stale_owed[t][p] > 0 & link[l].fill < CREDITS
  ==>
    stale_owed[t][p] := stale_owed[t][p] - 1;
    push_vote(l, t, p, kind_value(KIND_M), true);
  end;
end;

-- A vote lost with a link or a peer is what makes a request time out.
ruleset t: Tracker; p: Peer do
  rule "peer drops a snoop"
    owed[t][p] | stale_owed[t][p] > 0
  ==>
    owed[t][p] := false;
    stale_owed[t][p] := 0;
  end;
end;

-- collector

ruleset l: Link do
  rule "vote reaches its bank"
    link[l].fill > 0
  ==>
  var
    vote: Vote;
  begin
    vote := link[l].slot[0];
    pop_vote(l);
    alias e: entry[vote.id] do

      -- check in the interface's order
      if e.state = FREE then
        assert vote.stale "vote of a request in flight dropped as VOTE_FREE";
      elsif !in_vote_mask(vote.id, vote.socket) then
        assert vote.stale "vote of a request in flight dropped as VOTE_MASK";
      elsif e.vote_record.received[vote.socket] then
        assert vote.stale "vote of a request in flight dropped as VOTE_DUP";
      else
        assert !vote.stale "vote of an earlier request merged into a later one";
        assert e.state != DONE "vote merged into a done entry";
        e.vote_record := merge(e.vote_record, vote.socket, vote.value);

        -- act on a complete record
        if complete(vote.id) & e.state = ACTIVE then
          e.state := DONE;
          e.held := e.vote_record;
        elsif complete(vote.id) & e.state = QUARANTINED then
          free_entry(vote.id);
        end;
      end;
    end;
  end;
end;

ruleset t: Tracker do
  rule "timeout"
    entry[t].state = ACTIVE
  ==>
    entry[t].state := TIMED_OUT;
    entry[t].held := entry[t].vote_record;
  end;
end;

ruleset t: Tracker do
  rule "resolve"
    !cpl.valid & (entry[t].state = DONE | entry[t].state = TIMED_OUT) & !entry[t].queued
  ==>
    alias e: entry[t] do

      -- check the decision against the interface's rule
      assert same_record(e.held, rule_record(t, e.held.received))
        "record differs from the rule for its votes";
      for class: OpClass do
        assert granted(class, e.held)
          = granted(class, rule_record(t, e.held.received))
          "granted state differs from the decision rule";
      end;
      assert e.state = DONE -> e.held.received = request_mask[t]
        "completion sent before every peer of its request voted";
      assert forall p: Peer do e.held.received[p] -> request_mask[t][p] end
        "record holds a socket outside its request's mask";

      cpl.valid := true;
      cpl.id := t;
      cpl.vote_record := e.held;
      cpl.race := race(e.line);
      cpl.timeout := e.state = TIMED_OUT;
      e.queued := true;
      undefine e.held;
    end;
  end;
end;

-- properties

invariant "owner is a socket that voted"
  forall t: Tracker do
    entry[t].state != FREE & entry[t].vote_record.owner_valid
      -> entry[t].vote_record.received[entry[t].vote_record.owner]
  end;

invariant "waiting completion matches its entry"
  cpl.valid -> entry[cpl.id].queued;

-- An entry always has a way back to free: a vote that is owed will be
-- merged, a complete record leaves the active and quarantined states, and
-- a quarantined entry that waits for no vote is freed by RELEASE.
invariant "owed votes will be merged"
  forall t: Tracker do forall p: Peer do
    owed[t][p] -> entry[t].state != FREE & entry[t].state != DONE
      & in_vote_mask(t, p) & !entry[t].vote_record.received[p]
  end end;

invariant "votes in flight will be merged"
  forall l: Link do forall s: Slot do
    s < link[l].fill & !link[l].slot[s].stale
      -> entry[link[l].slot[s].id].state != FREE
        & in_vote_mask(link[l].slot[s].id, link[l].slot[s].socket)
        & !entry[link[l].slot[s].id].vote_record.received[link[l].slot[s].socket]
  end end;

invariant "entries in flight share the active mask"
  MASK_HOLD_BACK -> forall t: Tracker do
    entry[t].state != FREE -> request_mask[t] = active_mask
  end;

invariant "complete records leave active and quarantined"
  forall t: Tracker do
    entry[t].state = ACTIVE | entry[t].state = QUARANTINED -> !complete(t)
  end;

-- Quarantined entries hold back a peer-mask change, so every one of them
-- must be freed by a late vote or by RELEASE.
liveness "quarantined entries can be freed"
  forall t: Tracker do entry[t].state != QUARANTINED end;

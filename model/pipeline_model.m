-- Gaultheria-SRC vote pipeline model

const
  ENTRIES: 3;
  PEERS: 2;
  LINKS: 2;
  FIFO_DEPTH: 1;
  DONE_DEPTH: 2;
  VB_DEPTH: 2;

  -- One completion-queue place, so that the completion register and the
  -- queue fill while a third entry waits. The pop rule holds for any depth.
  QUEUE_DEPTH: 1;

  -- One line address, so the race flag depends on the window alone. The
  -- message model covers the address compare.
  LINES: 1;

  -- The compare also applies the operation held in the writeback port
  -- register, because that operation reaches the victim buffer only on the
  -- edge after the compare. With false an allocate accepted four cycles
  -- after the final vote is missed by the completion in cycle 7.
  COMPARE_FORWARD: true;

type
  Entry: 0..ENTRIES-1;
  Bank: 0..1;
  Peer: 1..PEERS;
  Link: 0..LINKS-1;
  FifoSlot: 0..FIFO_DEPTH-1;
  FifoFill: 0..FIFO_DEPTH;
  DoneSlot: 0..DONE_DEPTH-1;
  DoneFill: 0..DONE_DEPTH;
  QueueSlot: 0..QUEUE_DEPTH-1;
  QueueFill: 0..QUEUE_DEPTH;
  EntryCode: 0..ENTRIES;
  Layout: 0..1;
  ServeCode: 0..2;
  VbIndex: scalarset(VB_DEPTH);
  Line: scalarset(LINES);

  Phase: enum {VOTES, EDGE};
  EntryState: enum {FREE, ACTIVE, DONE, TIMED_OUT, QUARANTINED};

  Mask: array [Peer] of boolean;
  Match: array [VbIndex] of boolean;

  Vote: record
    entry: Entry;
    socket: Peer;
  end;

  LinkFifo: record
    fill: FifoFill;
    slot: array [FifoSlot] of Vote;
  end;

  Operation: record
    valid: boolean;
    entry: Entry;
    votes: Mask;
    timeout: boolean;
    take: array [Link] of boolean;
    collided: boolean;
  end;

  WriteInFlight: record
    valid: boolean;
    entry: Entry;
    received: Mask;
  end;

  Resolved: record
    entry: Entry;
    timeout: boolean;
  end;

  DoneQueue: record
    fill: DoneFill;
    slot: array [DoneSlot] of Resolved;
  end;

  Resolution: record
    valid: boolean;
    entry: Entry;
    timeout: boolean;
    line: Line;
    match: Match;
  end;

  CompletionQueue: record
    fill: QueueFill;
    slot: array [QueueSlot] of Resolution;
  end;

  Completion: record
    valid: boolean;
    entry: Entry;
    timeout: boolean;
    race: boolean;
  end;

  Writeback: record
    valid: boolean;
    allocate: boolean;
    index: VbIndex;
    line: Line;
  end;

  VictimEntry: record
    valid: boolean;
    line: Line;
  end;

  Victims: array [VbIndex] of VictimEntry;

  Request: record
    valid: boolean;
    entry: Entry;
    line: Line;
  end;

  Tracker: record
    state: EntryState;
    first: boolean;
    expired: boolean;
    complete: boolean;
    line: Line;
  end;

var
  layout: Layout;
  phase: Phase;
  vote_in: array [Link] of EntryCode;
  serve: ServeCode;

  -- link receivers and banks
  link: array [Link] of LinkFifo;
  merge_stage: array [Bank] of Operation;
  write_in_flight: array [Bank] of WriteInFlight;
  record_ram: array [Entry] of Mask;
  tracker: array [Entry] of Tracker;
  done: array [Bank] of DoneQueue;

  -- resolver
  table_read: Resolution;
  compare: Resolution;
  decide: Resolution;
  queue: CompletionQueue;
  cpl: Completion;

  -- victim buffer
  writeback_reg: Writeback;
  victim: Victims;

  -- checker state
  owed: array [Entry] of Mask;
  merged: array [Entry] of Mask;
  taken: array [Entry] of 0..1;
  port_victim: Victims;

-- entries, votes and masks

-- Layout 0 puts every entry in bank 0, so that the done queue can fill.
-- Layout 1 moves the last entry to bank 1.
function bank_of(e: Entry): Bank;
begin
  if layout = 1 & e = ENTRIES - 1 then return 1; else return 0; end;
end;

-- Socket 1 votes on link 0 and socket 2 on link 1.
function socket_of(l: Link): Peer;
begin
  return l + 1;
end;

function full_mask(mask: Mask): boolean;
begin
  return forall p: Peer do mask[p] end;
end;

function empty_mask(): Mask;
var
  mask: Mask;
begin
  for p: Peer do
    mask[p] := false;
  end;
  return mask;
end;

function free_count(): 0..ENTRIES;
var
  count: 0..ENTRIES;
begin
  count := 0;
  for e: Entry do
    if tracker[e].state = FREE then
      count := count + 1;
    end;
  end;
  return count;
end;

-- victim buffer and race

function victims_after(victims: Victims; op: Writeback): Victims;
var
  next: Victims;
begin
  next := victims;
  if op.valid then
    if op.allocate then
      next[op.index].valid := true;
      next[op.index].line := op.line;
    else
      next[op.index].valid := false;
      undefine next[op.index].line;
    end;
  end;
  return next;
end;

function hits(victim_entry: VictimEntry; line: Line): boolean;
begin
  return victim_entry.valid & victim_entry.line = line;
end;

function applied(resolution: Resolution; op: Writeback): Resolution;
var
  next: Resolution;
begin
  next := resolution;
  if resolution.valid & op.valid then
    next.match[op.index] := op.allocate & op.line = resolution.line;
  end;
  return next;
end;

function race_of(resolution: Resolution): boolean;
begin
  return exists i: VbIndex do resolution.match[i] end;
end;

-- steering

function head_in(l: Link; b: Bank): boolean;
begin
  return link[l].fill > 0 & bank_of(link[l].slot[0].entry) = b;
end;

function expired_entry(b: Bank): EntryCode;
begin
  for e: Entry do
    if bank_of(e) = b & tracker[e].state = ACTIVE & tracker[e].expired then
      return e + 1;
    end;
  end;
  return 0;
end;

-- Votes at both heads for one entry go as one operation. Link 0 wins a
-- conflict between two entries of one bank. Any entry may use any link, so
-- this still covers both orders. A timeout operation takes a cycle in which
-- the bank has no vote.
function steer(b: Bank): Operation;
var
  op: Operation;
  head: Link;
begin
  undefine op;
  op.valid := false;
  if head_in(0, b) | head_in(1, b) then
    if head_in(0, b) then
      head := 0;
    else
      head := 1;
    end;
    op.valid := true;
    op.entry := link[head].slot[0].entry;
    op.timeout := false;
    op.votes := empty_mask();
    for l: Link do
      op.take[l] := head_in(l, b) & link[l].slot[0].entry = op.entry;
      if op.take[l] then
        op.votes[link[l].slot[0].socket] := true;
      end;
    end;
  elsif expired_entry(b) > 0 then
    op.valid := true;
    op.entry := expired_entry(b) - 1;
    op.timeout := true;
    op.votes := empty_mask();
    for l: Link do
      op.take[l] := false;
    end;
  end;
  return op;
end;

-- resolver

function occupancy(): 0..QUEUE_DEPTH + 3;
var
  count: 0..QUEUE_DEPTH + 3;
begin
  count := queue.fill;
  if table_read.valid then count := count + 1; end;
  if compare.valid then count := count + 1; end;
  if decide.valid then count := count + 1; end;
  return count;
end;

-- Pop a done queue only on a credit. The completion register and the queue
-- give the places, and a resolution holds one from its pop until its
-- transfer. The test uses registers alone, so cpl_ready never reaches the
-- done queues.
function pop_allowed(): boolean;
var
  held: 0..QUEUE_DEPTH + 4;
begin
  held := occupancy();
  if cpl.valid then held := held + 1; end;
  return held < QUEUE_DEPTH + 1;
end;

function resolutions(e: Entry): 0..8;
var
  count: 0..8;
begin
  count := 0;
  for b: Bank do
    for s: DoneSlot do
      if s < done[b].fill & done[b].slot[s].entry = e then count := count + 1; end;
    end;
  end;
  if table_read.valid & table_read.entry = e then count := count + 1; end;
  if compare.valid & compare.entry = e then count := count + 1; end;
  if decide.valid & decide.entry = e then count := count + 1; end;
  for s: QueueSlot do
    if s < queue.fill & queue.slot[s].entry = e then count := count + 1; end;
  end;
  if cpl.valid & cpl.entry = e then count := count + 1; end;
  return count;
end;

-- trackers and queues

procedure free_entry(e: Entry);
begin
  assert taken[e] = 1 "entry freed before its completion was taken";
  tracker[e].state := FREE;
  tracker[e].first := false;
  tracker[e].expired := false;
  tracker[e].complete := false;
  undefine tracker[e].line;
  undefine record_ram[e];
  undefine merged[e];
  taken[e] := 0;
end;

procedure load_completion(resolution: Resolution);
begin
  assert race_of(resolution)
    = exists i: VbIndex do hits(port_victim[i], resolution.line) end
    "race flag differs from the victim buffer two cycles before the completion";
  cpl.valid := true;
  cpl.entry := resolution.entry;
  cpl.timeout := resolution.timeout;
  cpl.race := race_of(resolution);
end;

procedure push_done(b: Bank; e: Entry; timeout: boolean);
begin
  assert done[b].fill < DONE_DEPTH "done queue overflow, resolution lost";
  done[b].slot[done[b].fill].entry := e;
  done[b].slot[done[b].fill].timeout := timeout;
  done[b].fill := done[b].fill + 1;
end;

ruleset start_layout: Layout do
startstate "after core reset"
begin
  layout := start_layout;
  phase := VOTES;
  undefine serve;
  for l: Link do
    vote_in[l] := 0;
    link[l].fill := 0;
    undefine link[l].slot;
  end;
  for b: Bank do
    undefine merge_stage[b];
    merge_stage[b].valid := false;
    undefine write_in_flight[b];
    write_in_flight[b].valid := false;
    done[b].fill := 0;
    undefine done[b].slot;
  end;
  for e: Entry do
    tracker[e].state := FREE;
    tracker[e].first := false;
    tracker[e].expired := false;
    tracker[e].complete := false;
    undefine tracker[e].line;
    undefine record_ram[e];
    undefine merged[e];
    owed[e] := empty_mask();
    taken[e] := 0;
  end;
  undefine table_read;
  table_read.valid := false;
  undefine compare;
  compare.valid := false;
  undefine decide;
  decide.valid := false;
  queue.fill := 0;
  undefine queue.slot;
  undefine cpl;
  cpl.valid := false;
  undefine writeback_reg;
  writeback_reg.valid := false;
  for i: VbIndex do
    undefine victim[i];
    victim[i].valid := false;
    undefine port_victim[i];
    port_victim[i].valid := false;
  end;
end;
end;

-- votes at the link ports and the bank that the resolver serves

-- The resolver may pass over a done queue in any cycle, which covers the
-- round-robin order and the slots taken by the six banks left out.
ruleset code0: EntryCode; code1: EntryCode; bank: ServeCode do
  rule "offer votes"
    phase = VOTES
    & (code0 = 0 | owed[code0 - 1][socket_of(0)] & link[0].fill < FIFO_DEPTH)
    & (code1 = 0 | owed[code1 - 1][socket_of(1)] & link[1].fill < FIFO_DEPTH)
    & (bank = 0 | pop_allowed() & done[bank - 1].fill > 0)
  ==>
    serve := bank;
    vote_in[0] := code0;
    vote_in[1] := code1;
    if code0 > 0 then owed[code0 - 1][socket_of(0)] := false; end;
    if code1 > 0 then owed[code1 - 1][socket_of(1)] := false; end;
    phase := EDGE;
  end;
end;

-- one core_clk edge

procedure clock_edge(request: Request; writeback_in: Writeback; ready: boolean; tick: boolean);
var
  transfer: boolean;
  transfer_entry: Entry;
  stalled: boolean;
  refused: boolean;
  admit: array [Bank] of boolean;
  writes: array [Bank] of boolean;
  chosen: array [Bank] of Operation;
  next_merge: array [Bank] of Operation;
  next_write: array [Bank] of WriteInFlight;
  popped: Resolution;
  output: Resolution;
  input: Mask;
  received: Mask;
  e: Entry;
begin
  transfer := cpl.valid & ready;
  stalled := cpl.valid & !ready;

  -- sample steering and bank state of this cycle
  for b: Bank do
    chosen[b] := steer(b);
    admit[b] := done[b].fill + 1 <= DONE_DEPTH;
    if merge_stage[b].valid then
      admit[b] := done[b].fill + 2 <= DONE_DEPTH;
    end;
    writes[b] := merge_stage[b].valid & tracker[merge_stage[b].entry].state != FREE;
  end;

  -- take a completion and load the next one
  if transfer then
    transfer_entry := cpl.entry;
    assert taken[transfer_entry] = 0 "second completion for one request";
    taken[transfer_entry] := 1;
  end;
  -- Every resolution past the compare applies the operation in the
  -- writeback port register until it is loaded into the completion register.
  output := applied(decide, writeback_reg);
  for s: QueueSlot do
    if s < queue.fill then
      queue.slot[s] := applied(queue.slot[s], writeback_reg);
    end;
  end;
  if !cpl.valid | transfer then
    if queue.fill > 0 then
      load_completion(queue.slot[0]);
      for s: QueueSlot do
        if s + 1 < queue.fill then queue.slot[s] := queue.slot[s + 1]; end;
      end;
      queue.fill := queue.fill - 1;
      undefine queue.slot[queue.fill];
      if output.valid then
        queue.slot[queue.fill] := output;
        queue.fill := queue.fill + 1;
      end;
    elsif output.valid then
      load_completion(output);
    else
      undefine cpl;
      cpl.valid := false;
    end;
  elsif output.valid then
    assert queue.fill < QUEUE_DEPTH "completion queue overflow, resolution lost";
    queue.slot[queue.fill] := output;
    queue.fill := queue.fill + 1;
  end;

  -- advance the resolver
  decide := compare;
  if compare.valid then
    for i: VbIndex do
      decide.match[i] := hits(victim[i], compare.line);
    end;
    if COMPARE_FORWARD then
      decide := applied(decide, writeback_reg);
    end;
  end;
  compare := table_read;
  if table_read.valid then
    compare.line := tracker[table_read.entry].line;
  end;
  undefine popped;
  popped.valid := false;
  if serve > 0 then
    alias queue_served: done[serve - 1] do
      popped.valid := true;
      popped.entry := queue_served.slot[0].entry;
      popped.timeout := queue_served.slot[0].timeout;
      for s: DoneSlot do
        if s + 1 < queue_served.fill then queue_served.slot[s] := queue_served.slot[s + 1]; end;
      end;
      queue_served.fill := queue_served.fill - 1;
      undefine queue_served.slot[queue_served.fill];
    end;
  end;
  table_read := popped;

  -- merge stage of each bank
  for b: Bank do
    undefine next_write[b];
    next_write[b].valid := false;
    if merge_stage[b].valid then
      e := merge_stage[b].entry;
      assert tracker[e].state != FREE "operation for a free entry";

      -- select the record: bypass, then first vote, then RAM
      if write_in_flight[b].valid & write_in_flight[b].entry = e then
        input := write_in_flight[b].received;
      elsif tracker[e].first then
        input := empty_mask();
      else
        assert !merge_stage[b].collided "RAM data of a colliding read was merged";
        input := record_ram[e];
      end;
      assert input = merged[e] "merge did not read the latest record";

      -- merge and move the entry on
      -- A timeout operation that arrives after the final vote is dropped.
      received := input;
      if merge_stage[b].timeout then
        if tracker[e].state = ACTIVE then
          tracker[e].state := TIMED_OUT;
          push_done(b, e, true);
        end;
      else
        for p: Peer do
          if merge_stage[b].votes[p] then
            assert !input[p] "vote of the request dropped as VOTE_DUP";
            received[p] := true;
          end;
        end;
        merged[e] := received;
        if full_mask(received) then
          switch tracker[e].state
          case ACTIVE:
            tracker[e].state := DONE;
            push_done(b, e, false);
          case TIMED_OUT:
            tracker[e].complete := true;
          case QUARANTINED:
            free_entry(e);
          else
            error "vote merged into a done entry";
          end;
        end;
      end;
      if tracker[e].state != ACTIVE then
        tracker[e].expired := false;
      end;

      -- write the record back
      if tracker[e].state != FREE then
        record_ram[e] := received;
        tracker[e].first := false;
        next_write[b].valid := true;
        next_write[b].entry := e;
        next_write[b].received := received;
      end;
    end;
  end;

  -- steer one operation into each bank that has room
  for b: Bank do
    undefine next_merge[b];
    next_merge[b].valid := false;
    if chosen[b].valid & admit[b] then
      next_merge[b] := chosen[b];
      next_merge[b].collided := writes[b] & merge_stage[b].entry = chosen[b].entry;
      if chosen[b].timeout then
        tracker[chosen[b].entry].expired := false;
      end;
    end;
  end;
  refused := false;
  for l: Link do
    if link[l].fill > 0 then
      if next_merge[bank_of(link[l].slot[0].entry)].valid
        & next_merge[bank_of(link[l].slot[0].entry)].take[l] then
        for s: FifoSlot do
          if s + 1 < link[l].fill then link[l].slot[s] := link[l].slot[s + 1]; end;
        end;
        link[l].fill := link[l].fill - 1;
        undefine link[l].slot[link[l].fill];
      else
        refused := true;
      end;
    end;
    if vote_in[l] > 0 then
      link[l].slot[link[l].fill].entry := vote_in[l] - 1;
      link[l].slot[link[l].fill].socket := socket_of(l);
      link[l].fill := link[l].fill + 1;
    end;
    vote_in[l] := 0;
  end;
  merge_stage := next_merge;
  write_in_flight := next_write;

  -- This follows the merge stage, so that a late vote that completes the
  -- record on the edge of the transfer frees the entry. Applied apart, the
  -- two updates leave it quarantined with no vote left to free it.
  if transfer then
    e := transfer_entry;
    switch tracker[e].state
    case DONE:
      free_entry(e);
    case TIMED_OUT:
      if tracker[e].complete then
        free_entry(e);
      else
        tracker[e].state := QUARANTINED;
      end;
    else
      error "completion taken for an entry that does not wait for one";
    end;
  end;

  -- age tick, paused by back-pressure
  if tick & !stalled & !refused & tracker[0].state = ACTIVE then
    tracker[0].expired := true;
  end;

  -- allocate the request's entry
  if request.valid then
    e := request.entry;
    tracker[e].state := ACTIVE;
    tracker[e].first := true;
    tracker[e].line := request.line;
    merged[e] := empty_mask();
    for p: Peer do
      owed[e][p] := true;
    end;
  end;

  -- victim buffer one edge behind the port
  victim := victims_after(victim, writeback_reg);
  writeback_reg := writeback_in;
  port_victim := victims_after(port_victim, writeback_in);

  phase := VOTES;
  undefine serve;
end;

-- the other port inputs of the cycle

-- Only entry 0 ages, because timeouts of two entries at once multiply the
-- states and add no case that one timeout lacks.
function edge_ok(ready: boolean; tick: boolean): boolean;
begin
  return phase = EDGE & (ready -> cpl.valid)
    & (tick -> tracker[0].state = ACTIVE & !tracker[0].expired);
end;

-- The intake may hand out the last free ID, so that three requests can be
-- in flight and fill a done queue.
function request_ok(e: Entry): boolean;
begin
  return tracker[e].state = FREE;
end;

function no_request(): Request;
var
  request: Request;
begin
  undefine request;
  request.valid := false;
  return request;
end;

function new_request(e: Entry; line: Line): Request;
var
  request: Request;
begin
  request.valid := true;
  request.entry := e;
  request.line := line;
  return request;
end;

function no_writeback(): Writeback;
var
  op: Writeback;
begin
  undefine op;
  op.valid := false;
  return op;
end;

function allocate(i: VbIndex; line: Line): Writeback;
var
  op: Writeback;
begin
  op.valid := true;
  op.allocate := true;
  op.index := i;
  op.line := line;
  return op;
end;

function retire(i: VbIndex): Writeback;
var
  op: Writeback;
begin
  undefine op;
  op.valid := true;
  op.allocate := false;
  op.index := i;
  return op;
end;

ruleset ready: boolean; tick: boolean do
  rule "edge"
    edge_ok(ready, tick)
  ==>
    clock_edge(no_request(), no_writeback(), ready, tick);
  end;

  ruleset e: Entry; line: Line do
    rule "edge with a request"
      edge_ok(ready, tick) & request_ok(e)
    ==>
      clock_edge(new_request(e, line), no_writeback(), ready, tick);
    end;
  end;

  ruleset i: VbIndex; line: Line do
    rule "edge with an allocate"
      edge_ok(ready, tick) & !port_victim[i].valid
    ==>
      clock_edge(no_request(), allocate(i, line), ready, tick);
    end;
  end;

  ruleset i: VbIndex do
    rule "edge with a retire"
      edge_ok(ready, tick) & port_victim[i].valid
    ==>
      clock_edge(no_request(), retire(i), ready, tick);
    end;
  end;

  ruleset e: Entry; line: Line; i: VbIndex; victim_line: Line do
    rule "edge with a request and an allocate"
      edge_ok(ready, tick) & request_ok(e) & !port_victim[i].valid
    ==>
      clock_edge(new_request(e, line), allocate(i, victim_line), ready, tick);
    end;
  end;

  ruleset e: Entry; line: Line; i: VbIndex do
    rule "edge with a request and a retire"
      edge_ok(ready, tick) & request_ok(e) & port_victim[i].valid
    ==>
      clock_edge(new_request(e, line), retire(i), ready, tick);
    end;
  end;
end;

-- properties

invariant "one resolution per waiting entry"
  forall e: Entry do
    tracker[e].state = DONE | tracker[e].state = TIMED_OUT
      -> resolutions(e) = 1
  end
  & forall e: Entry do
    tracker[e].state = FREE | tracker[e].state = ACTIVE | tracker[e].state = QUARANTINED
      -> resolutions(e) = 0
  end;

invariant "complete records leave active and quarantined"
  forall e: Entry do
    tracker[e].state = ACTIVE | tracker[e].state = QUARANTINED -> !full_mask(merged[e])
  end;

invariant "owed votes belong to a live entry"
  forall e: Entry do
    (exists p: Peer do owed[e][p] end) -> tracker[e].state != FREE & tracker[e].state != DONE
  end;

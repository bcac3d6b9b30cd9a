-- Tracker pipeline, cycle by cycle

const
  ENTRIES: 2;
  QUEUE: 1;
  WRITES: 3;
  SNOOPS: 2;

  -- cycles from a fetch's last data beat at the pins to fetch_done
  FETCH_DONE_DELAY: 5;

  -- cycles a snoop that meets a fetch still in flight is compared again
  SNOOP_RETRIES: 1;

  -- Each switch below is a rule of the design. Set one to false to see the
  -- counterexample that the rule prevents.
  PREVIOUS_CYCLE_COMPARE: true;
  FOLLOW_MOVE: true;
  RELEASE_BYPASS: true;
  MOVE_BYPASS: true;
  SNOOP_SEES_FETCHED_ENTRY: true;
  SNOOP_WAITS_FOR_FETCH: true;
  MARK_MOVING_ENTRY: true;
  LOOKUP_WAITS_FOR_COMMIT: true;
  JOB_KIND_MOVES_WITH_JOB: true;
  GRANT_WAITS_FOR_SNOOP: true;

type
  Entry: 0..ENTRIES-1;
  Slot: 0..QUEUE-1;
  Line: 0..1;
  Seq: 1..WRITES;
  Kind: enum { PARTIAL, FULL };
  Version: 0..7;
  Timer: 0..FETCH_DONE_DELAY;

  EntryState: enum {
    E_FREE, E_WAIT, E_LOOKUP, E_LOOKUP_WAIT, E_FETCH, E_FETCH_WAIT,
    E_MOVE, E_MOVING, E_REQ, E_GRANT_WAIT, E_DATA, E_SENDING
  };
  QueueState: enum {
    Q_FREE, Q_RESERVED, Q_WB_REQ, Q_WB_WAIT, Q_DATA, Q_CANCEL, Q_SENDING,
    Q_REFETCH, Q_REFETCH_WAIT
  };
  Holder: enum { NO_HOLDER, ENTRY_HOLDER, QUEUE_HOLDER };
  Pointer: record
    holder: Holder;
    entry: Entry;
    slot: Slot;
  end;

  Request: enum { NO_REQUEST, READ_UNIQUE, WRITE_BACK_FULL, WRITE_UNIQUE_FULL };
  HomeState: enum { H_IDLE, H_WRITE_WAIT };
  Job: enum { NO_JOB, JOB_WRITE, JOB_MERGE, JOB_CANCEL, JOB_SNOOP };

  TrackerEntry: record
    state: EntryState;
    line: Line;
    seq: Seq;
    kind: Kind;
    tail: boolean;
    has_successor: boolean;
    successor: Entry;
    lost: boolean;
    version: Version;
    timer: Timer;
    move_to: Slot;
  end;

  QueueEntry: record
    state: QueueState;
    line: Line;
    seq: Seq;
    tail: boolean;
    has_successor: boolean;
    successor: Entry;
    lost: boolean;
    version: Version;
    timer: Timer;
    grant_held: boolean;
  end;

  Stage: record
    valid: boolean;
    line: Line;
    seq: Seq;
    kind: Kind;
    hit: Pointer;
    previous_hit: boolean;
  end;

  State: record
    -- allocation pipeline
    first: Stage;
    second: Stage;
    last_entry: Entry;
    moved: boolean;
    moved_from: Entry;
    moved_to: Slot;
    entries: array [Entry] of TrackerEntry;
    queue: array [Slot] of QueueEntry;

    -- queue jobs, granted into held and moved on to ready for the engine
    held: boolean;
    held_slot: Slot;
    held_cancel: boolean;
    ready: boolean;
    ready_slot: Slot;
    ready_cancel: boolean;
    granted_cancel: boolean;

    -- data engine, two beats a job
    job: Job;
    job_beat: 0..1;
    job_pointer: Pointer;
    job_version: Version;
    job_line: Line;

    -- snoop pipeline
    snoop_link: boolean;
    snoop_link_line: Line;
    snoop_first: boolean;
    snoop_second: boolean;
    snoop_line: Line;
    snoop_hit: Pointer;
    snoop_tries: 0..SNOOP_RETRIES;

    -- tag partition with one way and one fill entry
    tag_held: boolean;
    fill_busy: boolean;
    lookup_busy: boolean;
    lookup_entry: Entry;
    commit_pending: array [Line] of 0..WRITES;

    -- home
    home_state: array [Line] of HomeState;
    snooping: array [Line] of boolean;
    owner: array [Line] of boolean;
    version: array [Line] of Version;
    request: array [Line] of Request;
    requester: array [Line] of Pointer;
    snoops_left: 0..SNOOPS;

    -- write log
    issued: 0..WRITES;
    write_line: array [Seq] of Line;
    write_kind: array [Seq] of Kind;
    applied: array [Seq] of boolean;
    committed: array [Seq] of boolean;
  end;

var
  s: State;

---------------------------------------------------------------------------
-- helpers

function FreeEntries(): 0..ENTRIES;
var
  count: 0..ENTRIES;
begin
  count := 0;
  for e: Entry do
    if s.entries[e].state = E_FREE then
      count := count + 1;
    end;
  end;
  return count;
end;

function InFlight(): 0..2;
begin
  return (s.first.valid ? 1 : 0) + (s.second.valid ? 1 : 0);
end;

function WriteReady(): boolean;
begin
  return FreeEntries() > InFlight();
end;

function EarlierWritesApplied(k: Seq): boolean;
begin
  for j: Seq do
    if j < k & s.write_line[j] = s.write_line[k] & !s.applied[j] then
      return false;
    end;
  end;
  return true;
end;

function EarlierTagsCommitted(k: Seq): boolean;
begin
  for j: Seq do
    if j < k & s.write_line[j] = s.write_line[k] & s.write_kind[j] = PARTIAL & !s.committed[j] then
      return false;
    end;
  end;
  return true;
end;

function Quiescent(): boolean;
begin
  for e: Entry do
    if s.entries[e].state != E_FREE then
      return false;
    end;
  end;
  for q: Slot do
    if s.queue[q].state != Q_FREE then
      return false;
    end;
  end;
  for l: Line do
    if s.home_state[l] != H_IDLE | s.snooping[l] | s.commit_pending[l] != 0 then
      return false;
    end;
  end;
  return s.issued = WRITES & s.snoops_left = 0 & !s.first.valid & !s.second.valid
       & !s.held & !s.ready & s.job = NO_JOB & !s.snoop_link & !s.snoop_first & !s.snoop_second;
end;

function AllApplied(): boolean;
begin
  for k: Seq do
    if !s.applied[k] | (s.write_kind[k] = PARTIAL & !s.committed[k]) then
      return false;
    end;
  end;
  return true;
end;

function HomeEventUseful(h: 0..4): boolean;
var
  line: Line;
begin
  if h = 0 then
    return true;
  end;
  line := (h = 1 | h = 3) ? 0 : 1;
  if h <= 2 then
    -- a write-back may be granted while a snoop of its line is on its way
    return s.request[line] != NO_REQUEST & s.home_state[line] = H_IDLE
         & (!s.snooping[line] | s.request[line] = WRITE_BACK_FULL);
  end;
  return s.snoops_left > 0 & s.home_state[line] = H_IDLE & !s.snooping[line] & !s.snoop_link;
end;

function TagEventUseful(t: 0..3): boolean;
begin
  if t = 1 then
    return s.lookup_busy & s.tag_held;
  elsif t = 2 then
    return s.fill_busy;
  elsif t = 3 then
    return s.tag_held;
  end;
  return true;
end;

function FetchServed(h: 0..4): boolean;
begin
  return (h = 1 & s.request[0] = READ_UNIQUE) | (h = 2 & s.request[1] = READ_UNIQUE);
end;

procedure ClearStage(var stage: Stage);
begin
  stage.valid := false;
  undefine stage.line;
  undefine stage.seq;
  undefine stage.kind;
  undefine stage.hit;
  undefine stage.previous_hit;
end;

procedure ClearEntry(var entry: TrackerEntry);
begin
  entry.state := E_FREE;
  undefine entry.line;
  undefine entry.seq;
  undefine entry.kind;
  entry.tail := false;
  entry.has_successor := false;
  undefine entry.successor;
  entry.lost := false;
  undefine entry.version;
  entry.timer := 0;
  undefine entry.move_to;
end;

procedure ClearQueue(var entry: QueueEntry);
begin
  entry.state := Q_FREE;
  undefine entry.line;
  undefine entry.seq;
  entry.tail := false;
  entry.has_successor := false;
  undefine entry.successor;
  entry.lost := false;
  undefine entry.version;
  entry.timer := 0;
  entry.grant_held := false;
end;

procedure NoPointer(var pointer: Pointer);
begin
  pointer.holder := NO_HOLDER;
  undefine pointer.entry;
  undefine pointer.slot;
end;

procedure EntryPointer(var pointer: Pointer; e: Entry);
begin
  pointer.holder := ENTRY_HOLDER;
  pointer.entry := e;
  undefine pointer.slot;
end;

procedure QueuePointer(var pointer: Pointer; q: Slot);
begin
  pointer.holder := QUEUE_HOLDER;
  undefine pointer.entry;
  pointer.slot := q;
end;

function SamePointer(a: Pointer; b: Pointer): boolean;
begin
  if a.holder != b.holder then
    return false;
  end;
  if a.holder = ENTRY_HOLDER then
    return a.entry = b.entry;
  end;
  if a.holder = QUEUE_HOLDER then
    return a.slot = b.slot;
  end;
  return true;
end;

function FirstState(kind: Kind): EntryState;
begin
  return kind = PARTIAL ? E_LOOKUP : E_REQ;
end;

---------------------------------------------------------------------------

startstate
begin
  ClearStage(s.first);
  ClearStage(s.second);
  undefine s.last_entry;
  s.moved := false;
  undefine s.moved_from;
  undefine s.moved_to;
  for e: Entry do
    ClearEntry(s.entries[e]);
  end;
  for q: Slot do
    ClearQueue(s.queue[q]);
  end;
  s.held := false;
  undefine s.held_slot;
  undefine s.held_cancel;
  s.ready := false;
  undefine s.ready_slot;
  undefine s.ready_cancel;
  s.granted_cancel := false;
  s.job := NO_JOB;
  s.job_beat := 0;
  NoPointer(s.job_pointer);
  undefine s.job_version;
  undefine s.job_line;
  s.snoop_link := false;
  undefine s.snoop_link_line;
  s.snoop_first := false;
  s.snoop_second := false;
  undefine s.snoop_line;
  NoPointer(s.snoop_hit);
  s.snoop_tries := 0;
  s.tag_held := false;
  s.fill_busy := false;
  s.lookup_busy := false;
  undefine s.lookup_entry;
  for l: Line do
    s.commit_pending[l] := 0;
    s.home_state[l] := H_IDLE;
    s.snooping[l] := false;
    s.owner[l] := false;
    s.version[l] := 0;
    s.request[l] := NO_REQUEST;
    NoPointer(s.requester[l]);
  end;
  s.snoops_left := SNOOPS;
  s.issued := 0;
  for k: Seq do
    undefine s.write_line[k];
    undefine s.write_kind[k];
    s.applied[k] := false;
    s.committed[k] := false;
  end;
end;

---------------------------------------------------------------------------
-- One clock cycle. The inputs of the cycle are the rule's parameters:
-- w a new write line (0 none, 1 to 4 line and kind), h a home event
-- (0 none, 1 and 2 serve line 0 or 1, 3 and 4 snoop line 0 or 1),
-- t a tag-partition event (0 none, 1 lookup result, 2 fill done,
-- 3 tag line snooped away), d the fetch_done delay of a fetch served now.

ruleset w: 0..4; h: 0..4; t: 0..3; d: 1..FETCH_DONE_DELAY do
rule "cycle"
  (w = 0 | (s.issued < WRITES & WriteReady()))
  & HomeEventUseful(h) & TagEventUseful(t)
  & (d = 1 | FetchServed(h))
==>
var
  n: State;
  line: Line;
  k: Seq;
  e: Entry;
  q: Slot;
  free_entry: Entry;
  found: boolean;
  predecessor: Pointer;
  done: Pointer;
  move_now: boolean;
  move_entry: Entry;
  move_slot: Slot;
  lookup_sent: boolean;
  start_job: Job;
  job_pointer: Pointer;
  job_version: Version;
  version: Version;
  ready_taken: boolean;
  held_moves: boolean;
  granted: boolean;
begin
  n := s;
  NoPointer(done);

  -- complete the job in its second beat
  if s.job != NO_JOB & s.job_beat = 1 then
    n.job := NO_JOB;
    n.job_beat := 0;
    NoPointer(n.job_pointer);
    undefine n.job_version;
    switch s.job
    case JOB_WRITE:
      e := s.job_pointer.entry;
      k := s.entries[e].seq;
      line := s.entries[e].line;
      assert s.home_state[line] = H_WRITE_WAIT "write data without a grant";
      assert EarlierWritesApplied(k) "writes to one line applied out of AW order";
      n.applied[k] := true;
      n.version[line] := s.version[line] + 1;
      n.home_state[line] := H_IDLE;
      done := s.job_pointer;
    case JOB_MERGE:
      q := s.job_pointer.slot;
      k := s.queue[q].seq;
      line := s.queue[q].line;
      assert s.home_state[line] = H_WRITE_WAIT "write-back data without a grant";
      assert s.owner[line] "write-back from a bridge that lost the line";
      assert s.queue[q].version = s.version[line] "write-back of a stale line loses a write";
      assert EarlierWritesApplied(k) "writes to one line applied out of AW order";
      n.applied[k] := true;
      n.version[line] := s.version[line] + 1;
      n.owner[line] := false;
      n.home_state[line] := H_IDLE;
      -- the tag partition commits with beat 1
      assert s.commit_pending[line] = 0 "two commits pending on one line";
      n.commit_pending[line] := k;
      done := s.job_pointer;
    case JOB_CANCEL:
      q := s.job_pointer.slot;
      line := s.queue[q].line;
      assert s.home_state[line] = H_WRITE_WAIT "cancel without a grant";
      assert !s.owner[line] "cancel from the owner";
      n.home_state[line] := H_IDLE;
      n.queue[q].state := Q_REFETCH;
      undefine n.queue[q].version;
    case JOB_SNOOP:
      line := s.job_line;
      assert s.snooping[line] "snoop data without a snoop";
      assert s.job_version = s.version[line] "snoop data of a stale line";
      n.owner[line] := false;
      n.version[line] := s.version[line] + 1;
      n.snooping[line] := false;
      undefine n.job_line;
    end;
  elsif s.job != NO_JOB then
    n.job_beat := 1;
  end;

  -- retire the finished entry and release its successor
  if done.holder = ENTRY_HOLDER then
    e := done.entry;
    if s.entries[e].has_successor then
      assert s.entries[s.entries[e].successor].state = E_WAIT "released entry not waiting";
      n.entries[s.entries[e].successor].state := FirstState(s.entries[s.entries[e].successor].kind);
    end;
    ClearEntry(n.entries[e]);
  elsif done.holder = QUEUE_HOLDER then
    q := done.slot;
    if s.queue[q].has_successor then
      assert s.entries[s.queue[q].successor].state = E_WAIT "released entry not waiting";
      n.entries[s.queue[q].successor].state := FirstState(s.entries[s.queue[q].successor].kind);
    end;
    ClearQueue(n.queue[q]);
  end;

  -- finish last cycle's move into the write-back queue
  n.moved := false;
  undefine n.moved_from;
  undefine n.moved_to;
  for i: Entry do
    if s.entries[i].state = E_MOVING then
      q := s.entries[i].move_to;
      n.queue[q].state := s.entries[i].lost ? Q_REFETCH : Q_WB_REQ;
      n.queue[q].line := s.entries[i].line;
      n.queue[q].seq := s.entries[i].seq;
      n.queue[q].tail := s.entries[i].tail;
      n.queue[q].has_successor := s.entries[i].has_successor;
      if s.entries[i].has_successor then
        n.queue[q].successor := s.entries[i].successor;
      end;
      n.queue[q].lost := false;
      if !s.entries[i].lost then
        n.queue[q].version := s.entries[i].version;
      end;
      n.queue[q].timer := 0;
      ClearEntry(n.entries[i]);
      n.moved := true;
      n.moved_from := i;
      n.moved_to := q;
    end;
  end;

  -- start a move: one payload read a cycle, one free queue entry
  move_now := false;
  for i: Entry do
    if !move_now & s.entries[i].state = E_MOVE then
      for j: Slot do
        if !move_now & s.queue[j].state = Q_FREE then
          move_now := true;
          n.entries[i].state := E_MOVING;
          n.entries[i].move_to := j;
          n.queue[j].state := Q_RESERVED;
        end;
      end;
    end;
  end;

  -- count fetches down to fetch_done
  for i: Entry do
    if s.entries[i].timer = 1 then
      assert s.entries[i].state = E_FETCH_WAIT "fetch_done in an unexpected state";
      n.entries[i].state := E_MOVE;
    end;
    if s.entries[i].timer > 0 then
      n.entries[i].timer := s.entries[i].timer - 1;
    end;
  end;
  for j: Slot do
    if s.queue[j].timer = 1 then
      assert s.queue[j].state = Q_REFETCH_WAIT "fetch_done in an unexpected state";
      n.queue[j].state := Q_WB_REQ;
    end;
    if s.queue[j].timer > 0 then
      n.queue[j].timer := s.queue[j].timer - 1;
    end;
  end;

  -- send lookups, fetches and write requests
  lookup_sent := false;
  for i: Entry do
    switch s.entries[i].state
    case E_LOOKUP:
      if !s.lookup_busy & !lookup_sent then
        lookup_sent := true;
        n.lookup_busy := true;
        n.lookup_entry := i;
        n.entries[i].state := E_LOOKUP_WAIT;
      end;
    case E_FETCH:
      line := s.entries[i].line;
      assert s.request[line] = NO_REQUEST "two requests on one line";
      n.request[line] := READ_UNIQUE;
      EntryPointer(n.requester[line], i);
      n.entries[i].state := E_FETCH_WAIT;
    case E_REQ:
      line := s.entries[i].line;
      assert s.request[line] = NO_REQUEST "two requests on one line";
      n.request[line] := WRITE_UNIQUE_FULL;
      EntryPointer(n.requester[line], i);
      n.entries[i].state := E_GRANT_WAIT;
    else
    end;
  end;
  for j: Slot do
    switch s.queue[j].state
    case Q_WB_REQ:
      if s.queue[j].lost then
        -- lost before the write-back left: fetch again at once
        n.queue[j].state := Q_REFETCH;
        n.queue[j].lost := false;
        undefine n.queue[j].version;
      else
        line := s.queue[j].line;
        assert s.request[line] = NO_REQUEST "two requests on one line";
        n.request[line] := WRITE_BACK_FULL;
        QueuePointer(n.requester[line], j);
        n.queue[j].state := Q_WB_WAIT;
      end;
    case Q_REFETCH:
      line := s.queue[j].line;
      assert s.request[line] = NO_REQUEST "two requests on one line";
      n.request[line] := READ_UNIQUE;
      QueuePointer(n.requester[line], j);
      n.queue[j].state := Q_REFETCH_WAIT;
    else
    end;
  end;

  -- start a data job, snoops first, then the queue job in the ready stage.
  -- Without JOB_KIND_MOVES_WITH_JOB the engine takes the kind of the last
  -- grant, which may belong to the job in the held stage.
  start_job := NO_JOB;
  NoPointer(job_pointer);
  undefine job_version;
  ready_taken := false;
  if s.job = NO_JOB | s.job_beat = 1 then
    if s.ready then
      ready_taken := true;
      if JOB_KIND_MOVES_WITH_JOB ? s.ready_cancel : s.granted_cancel then
        start_job := JOB_CANCEL;
      else
        start_job := JOB_MERGE;
      end;
      QueuePointer(job_pointer, s.ready_slot);
    end;
    for i: Entry do
      if start_job = NO_JOB & s.entries[i].state = E_DATA then
        start_job := JOB_WRITE;
        EntryPointer(job_pointer, i);
        n.entries[i].state := E_SENDING;
      end;
    end;
  end;

  -- decide the snoop in the second stage
  if s.snoop_second & (s.job = NO_JOB | s.job_beat = 1) then
    found := false;
    line := s.snoop_line;
    if s.snoop_hit.holder = QUEUE_HOLDER then
      q := s.snoop_hit.slot;
      if (s.queue[q].state = Q_WB_REQ | s.queue[q].state = Q_WB_WAIT) & !s.queue[q].lost then
        found := true;
        n.queue[q].lost := true;
        version := s.queue[q].version;
      elsif s.queue[q].state = Q_REFETCH_WAIT & SNOOP_WAITS_FOR_FETCH & s.snoop_tries < SNOOP_RETRIES then
        n.snoop_second := false;
        n.snoop_first := true;
        n.snoop_tries := s.snoop_tries + 1;
      end;
    elsif s.snoop_hit.holder = ENTRY_HOLDER then
      e := s.snoop_hit.entry;
      if (s.entries[e].state = E_MOVE | s.entries[e].state = E_MOVING) & !s.entries[e].lost & SNOOP_SEES_FETCHED_ENTRY then
        found := true;
        n.entries[e].lost := true;
        if s.entries[e].state = E_MOVING & MARK_MOVING_ENTRY then
          -- the entry becomes a queue entry in this cycle: mark that one
          n.queue[s.entries[e].move_to].lost := true;
        end;
        version := s.entries[e].version;
      elsif (s.entries[e].state = E_FETCH_WAIT & SNOOP_WAITS_FOR_FETCH & s.snoop_tries < SNOOP_RETRIES)
          | s.entries[e].state = E_FREE then
        -- compare again: the fetch may be on its way in, or the entry moved
        n.snoop_second := false;
        n.snoop_first := true;
        if s.snoop_tries < SNOOP_RETRIES then
          n.snoop_tries := s.snoop_tries + 1;
        end;
      end;
    end;
    if found then
      -- the data job takes the engine ahead of any other job
      if start_job = JOB_CANCEL | start_job = JOB_MERGE then
        ready_taken := false;
      elsif start_job = JOB_WRITE then
        n.entries[job_pointer.entry].state := E_DATA;
      end;
      start_job := JOB_SNOOP;
      NoPointer(job_pointer);
      job_version := version;
      n.job_line := line;
      n.snoop_second := false;
      undefine n.snoop_line;
      NoPointer(n.snoop_hit);
      n.snoop_tries := 0;
    elsif !n.snoop_first then
      -- SnpResp at once
      assert s.snooping[line] "snoop response without a snoop";
      assert !s.owner[line] "SnpResp from a bridge that holds the line";
      n.version[line] := s.version[line] + 1;
      n.snooping[line] := false;
      n.snoop_second := false;
      undefine n.snoop_line;
      NoPointer(n.snoop_hit);
      n.snoop_tries := 0;
    end;
  end;
  -- move the held job on to ready, and grant one queue job into held
  if ready_taken then
    n.ready := false;
    undefine n.ready_slot;
    undefine n.ready_cancel;
  end;
  held_moves := s.held & (!s.ready | ready_taken);
  if held_moves then
    n.ready := true;
    n.ready_slot := s.held_slot;
    n.ready_cancel := s.held_cancel;
    n.held := false;
    undefine n.held_slot;
    undefine n.held_cancel;
  end;
  granted := false;
  if !s.held | held_moves then
    for j: Slot do
      if !granted & (s.queue[j].state = Q_CANCEL | s.queue[j].state = Q_DATA) then
        granted := true;
        n.held := true;
        n.held_slot := j;
        n.held_cancel := s.queue[j].state = Q_CANCEL;
        if !JOB_KIND_MOVES_WITH_JOB then
          n.granted_cancel := s.queue[j].state = Q_CANCEL;
        end;
        n.queue[j].state := Q_SENDING;
      end;
    end;
  end;

  if start_job != NO_JOB then
    n.job := start_job;
    n.job_beat := 0;
    n.job_pointer := job_pointer;
    if start_job = JOB_SNOOP then
      n.job_version := job_version;
    else
      undefine n.job_version;
    end;
  end;

  -- compare the snoop with every entry in the first stage
  if s.snoop_first then
    NoPointer(n.snoop_hit);
    for j: Slot do
      if s.queue[j].state != Q_FREE & s.queue[j].state != Q_RESERVED & s.queue[j].line = s.snoop_line then
        QueuePointer(n.snoop_hit, j);
      end;
    end;
    for i: Entry do
      if (s.entries[i].state = E_FETCH_WAIT | s.entries[i].state = E_MOVE | s.entries[i].state = E_MOVING)
         & s.entries[i].line = s.snoop_line then
        assert n.snoop_hit.holder = NO_HOLDER "snoop hits two entries";
        EntryPointer(n.snoop_hit, i);
      end;
    end;
    n.snoop_first := false;
    n.snoop_second := true;
  end;

  -- take a snoop from the link
  if s.snoop_link & !s.snoop_first & !s.snoop_second then
    n.snoop_link := false;
    undefine n.snoop_link_line;
    n.snoop_first := true;
    n.snoop_line := s.snoop_link_line;
    n.snoop_tries := 0;
  end;

  -- tag partition: lookup results, fills, snoops and commits
  if t = 1 then
    e := s.lookup_entry;
    if !LOOKUP_WAITS_FOR_COMMIT | s.commit_pending[s.entries[e].line] = 0 then
      assert EarlierTagsCommitted(s.entries[e].seq) "lookup ahead of an earlier commit to its line";
      n.lookup_busy := false;
      undefine n.lookup_entry;
      n.entries[e].state := E_FETCH;
    end;
  elsif t = 2 then
    n.fill_busy := false;
    n.tag_held := true;
  elsif t = 3 then
    n.tag_held := false;
  end;
  if !s.tag_held & !s.fill_busy & (s.lookup_busy | s.commit_pending[0] != 0 | s.commit_pending[1] != 0) then
    n.fill_busy := true;
  end;
  for l: Line do
    if s.tag_held & s.commit_pending[l] != 0 & t != 3 then
      n.committed[s.commit_pending[l]] := true;
      n.commit_pending[l] := 0;
    end;
  end;

  -- pass a held write-back grant on once no snoop is on its way
  for j: Slot do
    if s.queue[j].grant_held & !s.snoop_link & !s.snoop_first & !s.snoop_second then
      n.queue[j].grant_held := false;
      n.queue[j].state := s.queue[j].lost ? Q_CANCEL : Q_DATA;
      n.queue[j].lost := false;
    end;
  end;

  -- home: serve a request or send a snoop
  if h = 1 | h = 2 then
    line := h - 1;
    n.request[line] := NO_REQUEST;
    NoPointer(n.requester[line]);
    switch s.request[line]
    case READ_UNIQUE:
      -- both data beats reach the pins in this cycle
      n.owner[line] := true;
      if s.requester[line].holder = ENTRY_HOLDER then
        e := s.requester[line].entry;
        n.entries[e].version := s.version[line];
        n.entries[e].timer := d;
      else
        q := s.requester[line].slot;
        n.queue[q].version := s.version[line];
        n.queue[q].timer := d;
      end;
    case WRITE_UNIQUE_FULL:
      e := s.requester[line].entry;
      assert s.entries[e].state = E_GRANT_WAIT "CompDBIDResp in an unexpected state";
      n.entries[e].state := E_DATA;
      n.home_state[line] := H_WRITE_WAIT;
    case WRITE_BACK_FULL:
      q := s.requester[line].slot;
      assert s.queue[q].state = Q_WB_WAIT "CompDBIDResp in an unexpected state";
      n.home_state[line] := H_WRITE_WAIT;
      if GRANT_WAITS_FOR_SNOOP & (s.snoop_link | s.snoop_first | s.snoop_second) then
        n.queue[q].grant_held := true;
      else
        n.queue[q].state := s.queue[q].lost ? Q_CANCEL : Q_DATA;
        n.queue[q].lost := false;
      end;
    end;
  elsif h = 3 | h = 4 then
    line := h - 3;
    n.snoops_left := s.snoops_left - 1;
    n.snooping[line] := true;
    n.snoop_link := true;
    n.snoop_link_line := line;
  end;

  -- allocate the line in the second stage
  if s.second.valid then
    found := false;
    for i: Entry do
      if !found & s.entries[i].state = E_FREE then
        found := true;
        free_entry := i;
      end;
    end;
    assert found "no free entry for an accepted line";
    NoPointer(predecessor);
    if s.second.previous_hit & PREVIOUS_CYCLE_COMPARE then
      EntryPointer(predecessor, s.last_entry);
    elsif s.second.hit.holder = ENTRY_HOLDER then
      e := s.second.hit.entry;
      if FOLLOW_MOVE & s.moved & s.moved_from = e then
        QueuePointer(predecessor, s.moved_to);
      elsif s.entries[e].state != E_FREE then
        EntryPointer(predecessor, e);
      end;
    elsif s.second.hit.holder = QUEUE_HOLDER then
      if s.queue[s.second.hit.slot].state != Q_FREE then
        predecessor := s.second.hit;
      end;
    end;

    -- follow a predecessor that moves or retires in this cycle
    if predecessor.holder = ENTRY_HOLDER & MOVE_BYPASS then
      if s.entries[predecessor.entry].state = E_MOVING then
        QueuePointer(predecessor, s.entries[predecessor.entry].move_to);
      end;
    end;
    if RELEASE_BYPASS & predecessor.holder != NO_HOLDER & SamePointer(predecessor, done) then
      NoPointer(predecessor);
    end;

    n.entries[free_entry].line := s.second.line;
    n.entries[free_entry].seq := s.second.seq;
    n.entries[free_entry].kind := s.second.kind;
    n.entries[free_entry].tail := true;
    n.entries[free_entry].has_successor := false;
    n.entries[free_entry].lost := false;
    n.entries[free_entry].timer := 0;
    if predecessor.holder = ENTRY_HOLDER then
      n.entries[free_entry].state := E_WAIT;
      n.entries[predecessor.entry].tail := false;
      n.entries[predecessor.entry].has_successor := true;
      n.entries[predecessor.entry].successor := free_entry;
    elsif predecessor.holder = QUEUE_HOLDER then
      n.entries[free_entry].state := E_WAIT;
      n.queue[predecessor.slot].tail := false;
      n.queue[predecessor.slot].has_successor := true;
      n.queue[predecessor.slot].successor := free_entry;
    else
      n.entries[free_entry].state := FirstState(s.second.kind);
    end;
    n.last_entry := free_entry;
  else
    undefine n.last_entry;
  end;

  -- compare the new line with every entry and with the line allocated now
  if s.first.valid then
    n.second.valid := true;
    n.second.line := s.first.line;
    n.second.seq := s.first.seq;
    n.second.kind := s.first.kind;
    NoPointer(n.second.hit);
    for i: Entry do
      if s.entries[i].state != E_FREE & s.entries[i].tail & s.entries[i].line = s.first.line then
        assert n.second.hit.holder = NO_HOLDER "two tails on one line";
        EntryPointer(n.second.hit, i);
      end;
    end;
    for j: Slot do
      if s.queue[j].state != Q_FREE & s.queue[j].state != Q_RESERVED
         & s.queue[j].tail & s.queue[j].line = s.first.line then
        assert n.second.hit.holder = NO_HOLDER "two tails on one line";
        QueuePointer(n.second.hit, j);
      end;
    end;
    n.second.previous_hit := s.second.valid & s.second.line = s.first.line;
  else
    ClearStage(n.second);
  end;

  -- accept a new line
  if w != 0 then
    k := s.issued + 1;
    n.issued := k;
    n.first.valid := true;
    n.first.line := (w = 1 | w = 3) ? 0 : 1;
    n.first.kind := (w <= 2) ? PARTIAL : FULL;
    n.first.seq := k;
    undefine n.first.hit;
    undefine n.first.previous_hit;
    n.write_line[k] := n.first.line;
    n.write_kind[k] := n.first.kind;
  else
    ClearStage(n.first);
  end;

  s := n;
end;
end;

---------------------------------------------------------------------------
-- Properties

invariant "the bridge holds a line only with the home's grant"
  forall q: Slot do
    ((s.queue[q].state = Q_WB_REQ | s.queue[q].state = Q_WB_WAIT) & !s.queue[q].lost)
    -> s.owner[s.queue[q].line]
  end;

invariant "every write survives in AW order"
  !Quiescent() | AllApplied();

liveness "every write completes"
  Quiescent();

-- Downstream messages of the bridge, the home and one CPU

const
  CPU_DATA_WRITES: 2;
  CPU_TAG_WRITES: 1;

  -- Each switch below is a rule of the design. Set one to false to see the
  -- counterexample that the rule prevents.
  FILL_WAITS_FOR_WRITE_BACK: true;
  CANCEL_LOST_TAG_WRITE_BACK: true;
  CANCEL_LOST_WRITE_BACK: true;
  COMMIT_REFETCHES_TAG_LINE: true;
  READ_USES_CACHED_TAGS: true;
  READ_HITS_WRITE_BACK: true;
  HOME_ORDERS_TAG_FIELD: true;
  LOST_ENTRY_GIVES_NO_DATA: true;
  LOOKUP_AT_ARRIVAL: true;
  READ_KEEPS_LEAVING_WORD: true;
  WRITE_WAITS_FOR_READ_LOOKUP: true;
  HOME_ORDERS_LINE_REQUESTS: true;

  -- A read's data and tags are checked together when this is true.
  JOINT_READ_CHECK: true;

type
  Address: enum { LINE0, LINE1, TAG_LINE };
  HomeState: enum { H_IDLE, H_DATA_OUT, H_WRITE_WAIT, H_SNOOP_WAIT };
  Owner: enum { NOBODY, BRIDGE };
  TagOwner: enum { TAG_NONE, TAG_SHARED, TAG_UNIQUE };
  TagState: enum { TAG_I, TAG_S, TAG_U, TAG_D };

  -- line 0 carries the bridge's partial write and a count of the CPU's writes
  LineData: record
    bridge: boolean;
    cpu: 0..CPU_DATA_WRITES;
  end;

  -- tag of line 0 (bridge update) and of line 1 (CPU update)
  TagWord: record
    line0: boolean;
    line1: boolean;
  end;

  DataKind: enum { NO_DATA, COPY_BACK, CANCEL };
  SnoopReply: enum { NO_REPLY, SNP_RESP, SNP_RESP_DATA };

  PartialState: enum {
    P_IDLE, P_LOOKUP, P_FETCH, P_FETCH_WAIT, P_WB_REQ, P_WB_WAIT,
    P_REFETCH, P_COMMIT_WAIT, P_DONE, P_FAILED
  };
  FullState: enum { F_IDLE, F_LOOKUP, F_REQ, F_WAIT, F_DONE, F_FAILED };
  ReadState: enum { R_IDLE, R_SENT, R_DONE };
  FillKind: enum { FILL_NONE, FILL_SHARED, FILL_UNIQUE };
  TagWriteBack: enum { WBT_NONE, WBT_REQ, WBT_GRANT };

var
  -- home
  home_state: array [Address] of HomeState;
  memory0: LineData;
  memory1: boolean;
  tag_memory: TagWord;
  owner0: Owner;
  tag_owner: TagOwner;
  cpu_data_writes: 0..CPU_DATA_WRITES;
  cpu_tag_writes: 0..CPU_TAG_WRITES;
  cpu_line1_snooped: boolean;

  -- bridge tag cache, one way and one fill entry
  tag_state: TagState;
  tag_word: TagWord;
  tag_pinned: boolean;
  fill_busy: boolean;
  fill_request: FillKind;
  fill_data: boolean;
  fill_unique: boolean;
  fill_word: TagWord;
  write_back_tag: TagWriteBack;
  write_back_word: TagWord;
  write_back_lost: boolean;
  tag_data: DataKind;
  tag_data_word: TagWord;

  -- tagged partial write to line 0 with check and update
  partial: PartialState;
  partial_lost: boolean;
  partial_line: LineData;
  partial_fetch_request: boolean;
  partial_write_back_request: boolean;
  partial_fetch_data: boolean;
  partial_fetch_word: LineData;
  partial_grant: boolean;
  partial_data: DataKind;
  partial_data_line: LineData;

  -- full-line write with check, or untagged WriteUniquePtl, to line 1
  full: FullState;
  full_request: boolean;
  full_grant: boolean;
  full_data: boolean;

  -- tagged read of line 0
  read: ReadState;
  read_request: boolean;
  read_data: boolean;
  read_data_value: boolean;
  read_data_tag: boolean;
  read_hit: boolean;
  read_cached_tag: boolean;
  read_kept: boolean;
  read_kept_tag: boolean;
  read_behind_write: boolean;
  read_seen: array [0..3] of boolean;

  -- snoops and their replies
  snoop0: boolean;
  snoop1: boolean;
  snoop_tag: boolean;
  reply0: SnoopReply;
  reply0_line: LineData;
  reply1: SnoopReply;
  reply_tag: SnoopReply;
  reply_tag_word: TagWord;

-- current value of the tags and data of line 0

function TagTruth(): TagWord;
begin
  if tag_state = TAG_U | tag_state = TAG_D then
    return tag_word;
  end;
  if reply_tag = SNP_RESP_DATA then
    return reply_tag_word;
  end;
  if write_back_tag != WBT_NONE & !write_back_lost then
    return write_back_word;
  end;
  if tag_data = COPY_BACK then
    return tag_data_word;
  end;
  return tag_memory;
end;

function FinalTagsRight(): boolean;
var
  truth: TagWord;
begin
  truth := TagTruth();
  return truth.line1 & truth.line0 = (partial = P_DONE);
end;

function DataTruth(): boolean;
begin
  if partial_data = COPY_BACK then
    return partial_data_line.bridge;
  end;
  if reply0 = SNP_RESP_DATA then
    return reply0_line.bridge;
  end;
  return memory0.bridge;
end;

function JointIndex(data: boolean; tag: boolean): 0..3;
begin
  return (data ? 2 : 0) + (tag ? 1 : 0);
end;

procedure Observe();
var
  truth: TagWord;
begin
  truth := TagTruth();
  if read = R_SENT then
    read_seen[JointIndex(DataTruth(), truth.line0)] := true;
  end;
end;

function BridgeHoldsLine0(): boolean;
begin
  return (partial = P_WB_REQ | partial = P_WB_WAIT) & !partial_lost;
end;

function TagLineFree(): boolean;
begin
  return !fill_busy & (!FILL_WAITS_FOR_WRITE_BACK | write_back_tag = WBT_NONE);
end;

function Quiescent(): boolean;
begin
  return (partial = P_DONE | partial = P_FAILED)
       & (full = F_DONE | full = F_FAILED)
       & read = R_DONE
       & cpu_data_writes = 0 & cpu_tag_writes = 0 & cpu_line1_snooped
       & !fill_busy & write_back_tag = WBT_NONE & tag_data = NO_DATA
       & partial_data = NO_DATA & !full_data
       & home_state[LINE0] = H_IDLE & home_state[LINE1] = H_IDLE
       & home_state[TAG_LINE] = H_IDLE;
end;

startstate
begin
  for a: Address do
    home_state[a] := H_IDLE;
  end;
  memory0.bridge := false;
  memory0.cpu := 0;
  memory1 := false;
  tag_memory.line0 := false;
  tag_memory.line1 := false;
  owner0 := NOBODY;
  tag_owner := TAG_NONE;
  cpu_data_writes := CPU_DATA_WRITES;
  cpu_tag_writes := CPU_TAG_WRITES;
  cpu_line1_snooped := false;

  tag_state := TAG_I;
  undefine tag_word;
  tag_pinned := false;
  fill_busy := false;
  fill_request := FILL_NONE;
  fill_data := false;
  undefine fill_unique;
  undefine fill_word;
  write_back_tag := WBT_NONE;
  undefine write_back_word;
  write_back_lost := false;
  tag_data := NO_DATA;
  undefine tag_data_word;

  partial := P_IDLE;
  partial_lost := false;
  undefine partial_line;
  partial_fetch_request := false;
  partial_write_back_request := false;
  partial_fetch_data := false;
  undefine partial_fetch_word;
  partial_grant := false;
  partial_data := NO_DATA;
  undefine partial_data_line;

  full := F_IDLE;
  full_request := false;
  full_grant := false;
  full_data := false;

  read := R_IDLE;
  read_request := false;
  read_data := false;
  undefine read_data_value;
  undefine read_data_tag;
  undefine read_hit;
  undefine read_cached_tag;
  read_kept := false;
  undefine read_kept_tag;
  read_behind_write := false;
  for i: 0..3 do
    read_seen[i] := false;
  end;

  snoop0 := false;
  snoop1 := false;
  snoop_tag := false;
  reply0 := NO_REPLY;
  undefine reply0_line;
  reply1 := NO_REPLY;
  reply_tag := NO_REPLY;
  undefine reply_tag_word;
end;

---------------------------------------------------------------------------
-- Bridge: tag cache

rule "evict the tag line"
  tag_state != TAG_I & !tag_pinned & !fill_busy & write_back_tag = WBT_NONE
==>
begin
  if tag_state = TAG_D then
    write_back_tag := WBT_REQ;
    write_back_word := tag_word;
    write_back_lost := false;
  end;
  tag_state := TAG_I;
  undefine tag_word;
  Observe();
end;

rule "deliver tag CompData"
  fill_data
==>
begin
  if fill_unique then
    tag_state := TAG_U;
  else
    tag_state := TAG_S;
  end;
  tag_word := fill_word;
  fill_data := false;
  fill_busy := false;
  undefine fill_unique;
  undefine fill_word;
  home_state[TAG_LINE] := H_IDLE;
  Observe();
end;

rule "deliver WriteBackTag CompDBIDResp"
  write_back_tag = WBT_GRANT
==>
begin
  if write_back_lost then
    tag_data := CANCEL;
  else
    tag_data := COPY_BACK;
    tag_data_word := write_back_word;
    -- a read still waiting for its lookup keeps the word that leaves
    if read = R_SENT & LOOKUP_AT_ARRIVAL & READ_KEEPS_LEAVING_WORD then
      read_kept := true;
      read_kept_tag := write_back_word.line0;
    end;
  end;
  write_back_tag := WBT_NONE;
  write_back_lost := false;
  undefine write_back_word;
  Observe();
end;

rule "deliver SnpTagUnique"
  snoop_tag
==>
begin
  assert !fill_data "SnpTagUnique while a tag fill waits for its data";
  if tag_state = TAG_D then
    reply_tag := SNP_RESP_DATA;
    reply_tag_word := tag_word;
  elsif write_back_tag = WBT_REQ & !write_back_lost & CANCEL_LOST_TAG_WRITE_BACK then
    reply_tag := SNP_RESP_DATA;
    reply_tag_word := write_back_word;
    write_back_lost := true;
  else
    reply_tag := SNP_RESP;
  end;
  -- a read still waiting for its lookup keeps the snooped word
  if reply_tag = SNP_RESP_DATA & read = R_SENT & LOOKUP_AT_ARRIVAL & READ_KEEPS_LEAVING_WORD then
    read_kept := true;
    read_kept_tag := reply_tag_word.line0;
  end;
  -- a pinned way stays reserved for its commit, with its old word
  tag_state := TAG_I;
  if !tag_pinned then
    undefine tag_word;
  end;
  snoop_tag := false;
  Observe();
end;

---------------------------------------------------------------------------
-- Bridge: tagged partial write to line 0

rule "partial write starts"
  partial = P_IDLE
==>
begin
  partial := P_LOOKUP;
  Observe();
end;

ruleset pass: boolean do
  rule "partial write checks its tags"
    partial = P_LOOKUP & (tag_state = TAG_U | tag_state = TAG_D)
  ==>
  begin
    if pass then
      tag_pinned := true;
      partial := P_FETCH;
    else
      partial := P_FAILED;
    end;
    Observe();
  end;
end;

rule "partial write misses and fills unique"
  (partial = P_LOOKUP | (partial = P_COMMIT_WAIT & COMMIT_REFETCHES_TAG_LINE))
  & tag_state != TAG_U & tag_state != TAG_D & TagLineFree()
==>
begin
  fill_busy := true;
  fill_request := FILL_UNIQUE;
  Observe();
end;

rule "partial write sends ReadUnique"
  partial = P_FETCH | partial = P_REFETCH
==>
begin
  partial_fetch_request := true;
  partial := P_FETCH_WAIT;
  Observe();
end;

rule "deliver line CompData"
  partial_fetch_data
==>
begin
  assert partial = P_FETCH_WAIT "line data in an unexpected state";
  partial_line := partial_fetch_word;
  partial_fetch_data := false;
  undefine partial_fetch_word;
  home_state[LINE0] := H_IDLE;
  partial := P_WB_REQ;
  Observe();
end;

rule "partial write sends WriteBackFull"
  partial = P_WB_REQ
  & !(LOOKUP_AT_ARRIVAL & WRITE_WAITS_FOR_READ_LOOKUP & read = R_SENT)
==>
begin
  if partial_lost then
    -- lost before the write-back left: fetch again at once
    partial_lost := false;
    undefine partial_line;
    partial := P_REFETCH;
  else
    partial_write_back_request := true;
    partial := P_WB_WAIT;
  end;
  Observe();
end;

rule "deliver WriteBackFull CompDBIDResp"
  partial_grant
==>
begin
  assert partial = P_WB_WAIT "CompDBIDResp in an unexpected state";
  partial_grant := false;
  if partial_lost & CANCEL_LOST_WRITE_BACK then
    partial_data := CANCEL;
    partial_lost := false;
    undefine partial_line;
    partial := P_REFETCH;
  else
    -- merge the bridge's bytes and commit the tags with beat 1
    partial_data := COPY_BACK;
    partial_data_line := partial_line;
    partial_data_line.bridge := true;
    undefine partial_line;
    partial_lost := false;
    if tag_state = TAG_U | tag_state = TAG_D | !COMMIT_REFETCHES_TAG_LINE then
      tag_word.line0 := true;
      tag_state := TAG_D;
      tag_pinned := false;
      partial := P_DONE;
    else
      partial := P_COMMIT_WAIT;
    end;
  end;
  Observe();
end;

rule "partial write commits after the refetch"
  partial = P_COMMIT_WAIT & (tag_state = TAG_U | tag_state = TAG_D)
==>
begin
  tag_word.line0 := true;
  tag_state := TAG_D;
  tag_pinned := false;
  partial := P_DONE;
  Observe();
end;

rule "deliver SnpUnique for line 0"
  snoop0
==>
begin
  assert !partial_fetch_data "SnpUnique while ReadUnique waits for its data";
  if BridgeHoldsLine0() | (!LOST_ENTRY_GIVES_NO_DATA & partial = P_WB_WAIT) then
    reply0 := SNP_RESP_DATA;
    reply0_line := partial_line;
    partial_lost := true;
  else
    reply0 := SNP_RESP;
  end;
  snoop0 := false;
  Observe();
end;

---------------------------------------------------------------------------
-- Bridge: write to line 1

ruleset untagged_partial: boolean do
  rule "line 1 write starts"
    full = F_IDLE
  ==>
  begin
    if untagged_partial then
      full := F_REQ;
    else
      full := F_LOOKUP;
    end;
    Observe();
  end;
end;

ruleset pass: boolean do
  rule "line 1 write checks its tags"
    full = F_LOOKUP & tag_state != TAG_I
  ==>
  begin
    if pass then
      full := F_REQ;
    else
      full := F_FAILED;
    end;
    Observe();
  end;
end;

rule "line 1 write misses and fills shared"
  full = F_LOOKUP & tag_state = TAG_I & TagLineFree()
==>
begin
  fill_busy := true;
  fill_request := FILL_SHARED;
  Observe();
end;

rule "line 1 write sends WriteUnique"
  full = F_REQ
==>
begin
  full_request := true;
  full := F_WAIT;
  Observe();
end;

rule "deliver WriteUnique CompDBIDResp"
  full_grant
==>
begin
  assert full = F_WAIT "CompDBIDResp in an unexpected state";
  full_grant := false;
  full_data := true;
  full := F_DONE;
  Observe();
end;

rule "deliver SnpUnique for line 1"
  snoop1
==>
begin
  reply1 := SNP_RESP;
  snoop1 := false;
  Observe();
end;

---------------------------------------------------------------------------
-- Bridge: tagged read of line 0

procedure ReadLookup();
begin
  if tag_state != TAG_I then
    read_hit := true;
    read_cached_tag := tag_word.line0;
  elsif READ_HITS_WRITE_BACK & write_back_tag != WBT_NONE & !write_back_lost then
    read_hit := true;
    read_cached_tag := write_back_word.line0;
  elsif read_kept then
    read_hit := true;
    read_cached_tag := read_kept_tag;
  else
    read_hit := false;
  end;
end;

rule "read sends ReadOnce"
  read = R_IDLE
==>
begin
  if !LOOKUP_AT_ARRIVAL then
    ReadLookup();
  end;
  read_behind_write := partial_write_back_request;
  read_request := true;
  read := R_SENT;
  Observe();
end;

rule "deliver read CompData"
  read_data
==>
var
  tag: boolean;
  truth: TagWord;
begin
  -- the lookup goes once the data is in
  if LOOKUP_AT_ARRIVAL then
    ReadLookup();
  end;
  if read_hit & READ_USES_CACHED_TAGS then
    tag := read_cached_tag;
  else
    tag := read_data_tag;
  end;
  if JOINT_READ_CHECK then
    assert read_seen[JointIndex(read_data_value, tag)] "read returned a line that never existed";
  else
    assert read_seen[JointIndex(read_data_value, false)] | read_seen[JointIndex(read_data_value, true)]
      "read returned data that never existed";
    assert read_seen[JointIndex(false, tag)] | read_seen[JointIndex(true, tag)]
      "read returned tags that never existed";
  end;
  read_data := false;
  undefine read_data_value;
  undefine read_data_tag;
  undefine read_hit;
  undefine read_cached_tag;
  read_kept := false;
  undefine read_kept_tag;
  for i: 0..3 do
    read_seen[i] := false;
  end;
  read := R_DONE;
end;

---------------------------------------------------------------------------
-- Home

rule "home serves the tag fill"
  fill_request != FILL_NONE & home_state[TAG_LINE] = H_IDLE
==>
begin
  fill_unique := fill_request = FILL_UNIQUE;
  fill_word := tag_memory;
  if fill_request = FILL_UNIQUE then
    tag_owner := TAG_UNIQUE;
  elsif tag_owner = TAG_NONE then
    tag_owner := TAG_SHARED;
  end;
  fill_request := FILL_NONE;
  fill_data := true;
  home_state[TAG_LINE] := H_DATA_OUT;
  Observe();
end;

rule "home serves WriteBackTag"
  write_back_tag = WBT_REQ & home_state[TAG_LINE] = H_IDLE
==>
begin
  write_back_tag := WBT_GRANT;
  home_state[TAG_LINE] := H_WRITE_WAIT;
  Observe();
end;

rule "home takes tag write-back data"
  tag_data != NO_DATA
==>
begin
  assert home_state[TAG_LINE] = H_WRITE_WAIT "tag data without a write-back";
  if tag_data = COPY_BACK then
    assert tag_owner = TAG_UNIQUE "tag write-back from a bridge that lost the line";
    tag_memory := tag_data_word;
    tag_owner := TAG_NONE;
  end;
  tag_data := NO_DATA;
  undefine tag_data_word;
  home_state[TAG_LINE] := H_IDLE;
  Observe();
end;

rule "home serves ReadUnique"
  partial_fetch_request & home_state[LINE0] = H_IDLE
==>
begin
  partial_fetch_request := false;
  partial_fetch_data := true;
  partial_fetch_word := memory0;
  owner0 := BRIDGE;
  home_state[LINE0] := H_DATA_OUT;
  Observe();
end;

rule "home serves WriteBackFull"
  partial_write_back_request & home_state[LINE0] = H_IDLE
==>
begin
  partial_write_back_request := false;
  read_behind_write := false;
  partial_grant := true;
  home_state[LINE0] := H_WRITE_WAIT;
  Observe();
end;

rule "home takes WriteBackFull data"
  partial_data != NO_DATA
==>
begin
  assert home_state[LINE0] = H_WRITE_WAIT "line data without a write-back";
  if partial_data = COPY_BACK then
    assert owner0 = BRIDGE "line write-back from a bridge that lost the line";
    memory0 := partial_data_line;
  end;
  owner0 := NOBODY;
  partial_data := NO_DATA;
  undefine partial_data_line;
  home_state[LINE0] := H_IDLE;
  Observe();
end;

rule "home serves WriteUnique"
  full_request & home_state[LINE1] = H_IDLE
==>
begin
  full_request := false;
  full_grant := true;
  home_state[LINE1] := H_WRITE_WAIT;
  Observe();
end;

rule "home takes WriteUnique data"
  full_data
==>
begin
  assert home_state[LINE1] = H_WRITE_WAIT "line data without a write";
  memory1 := true;
  full_data := false;
  home_state[LINE1] := H_IDLE;
  Observe();
end;

-- The home fills the tag field only from a tag line at rest, and serves the
-- requests of a line in the order they arrive.
rule "home serves ReadOnce"
  read_request & home_state[LINE0] = H_IDLE
  & !(read_behind_write & HOME_ORDERS_LINE_REQUESTS)
  & (home_state[TAG_LINE] = H_IDLE | home_state[TAG_LINE] = H_DATA_OUT | !HOME_ORDERS_TAG_FIELD)
==>
begin
  read_request := false;
  read_data := true;
  read_data_value := memory0.bridge;
  read_data_tag := tag_memory.line0;
  Observe();
end;

---------------------------------------------------------------------------
-- CPU requests, served at the home one at a time per address

ruleset snoop: boolean do
  rule "CPU writes line 0"
    cpu_data_writes > 0 & home_state[LINE0] = H_IDLE
    & (snoop | owner0 = NOBODY)
  ==>
  begin
    if snoop then
      snoop0 := true;
      home_state[LINE0] := H_SNOOP_WAIT;
    else
      memory0.cpu := memory0.cpu + 1;
      cpu_data_writes := cpu_data_writes - 1;
    end;
    Observe();
  end;

  rule "CPU writes the tag of line 1"
    cpu_tag_writes > 0 & home_state[TAG_LINE] = H_IDLE
    & (snoop | tag_owner = TAG_NONE)
  ==>
  begin
    if snoop then
      snoop_tag := true;
      home_state[TAG_LINE] := H_SNOOP_WAIT;
    else
      tag_memory.line1 := true;
      cpu_tag_writes := cpu_tag_writes - 1;
    end;
    Observe();
  end;
end;

rule "CPU takes line 1"
  !cpu_line1_snooped & home_state[LINE1] = H_IDLE
==>
begin
  snoop1 := true;
  home_state[LINE1] := H_SNOOP_WAIT;
  Observe();
end;

rule "home takes the line 0 snoop reply"
  reply0 != NO_REPLY
==>
begin
  if reply0 = SNP_RESP_DATA then
    memory0 := reply0_line;
  end;
  owner0 := NOBODY;
  memory0.cpu := memory0.cpu + 1;
  cpu_data_writes := cpu_data_writes - 1;
  reply0 := NO_REPLY;
  undefine reply0_line;
  home_state[LINE0] := H_IDLE;
  Observe();
end;

rule "home takes the line 1 snoop reply"
  reply1 != NO_REPLY
==>
begin
  cpu_line1_snooped := true;
  reply1 := NO_REPLY;
  home_state[LINE1] := H_IDLE;
  Observe();
end;

rule "home takes the tag snoop reply"
  reply_tag != NO_REPLY
==>
begin
  if reply_tag = SNP_RESP_DATA then
    tag_memory := reply_tag_word;
  end;
  tag_owner := TAG_NONE;
  tag_memory.line1 := true;
  cpu_tag_writes := cpu_tag_writes - 1;
  reply_tag := NO_REPLY;
  undefine reply_tag_word;
  home_state[TAG_LINE] := H_IDLE;
  Observe();
end;

---------------------------------------------------------------------------
-- Properties

invariant "the bridge owns line 0 only with the home's grant"
  BridgeHoldsLine0() -> owner0 = BRIDGE;

invariant "a unique tag line is unique at the home"
  (tag_state = TAG_U | tag_state = TAG_D) -> tag_owner = TAG_UNIQUE;

invariant "a shared tag line is known to the home"
  tag_state = TAG_S -> tag_owner != TAG_NONE;

invariant "a clean tag line equals the home's"
  (tag_state = TAG_S | tag_state = TAG_U) -> tag_word = tag_memory;

invariant "both writes to line 0 survive"
  Quiescent() -> (memory0.cpu = CPU_DATA_WRITES & memory0.bridge = (partial = P_DONE));

invariant "the line 1 write survives"
  Quiescent() -> memory1 = (full = F_DONE);

invariant "both tag updates survive"
  Quiescent() -> FinalTagsRight();

liveness "every request completes"
  Quiescent();

-- Line store partition cycle by cycle: write queue, pending bits, forwarding and read pipeline

const
  QUEUE_DEPTH: 2;
  BUFFER_DEPTH: 2;
  RESPONSE_DEPTH: 4;
  AGE_LIMIT: 8;
  MAX_LAG: 5;
  PRED_OTHERS: 0;
  FILTER_OTHERS: 3;

  -- 0 runs the rules as specified. 1 forwards the oldest visible write of a
  -- group instead of the youngest, 2 lets a write stop waiting while the
  -- filter's bit is still set, 3 sets the pending bits when a write retires
  -- instead of when it stops waiting, 4 lets an edge fetch land before a
  -- visible write of its group has reached the macros.
  BAD_RULE: 0;

  -- A tag names a write by its age, the number of writes to the same group
  -- accepted after it. NEXT is the write that has not come yet and FETCHED
  -- the record that an edge fetch brought.
  MAX_AGE: QUEUE_DEPTH + 2;
  NEXT: -1;
  FETCHED: MAX_AGE + 1;

  IDLE_INPUT: 0;
  STEP: 1;
  OTHER_INPUT: 2;

type
  -- above-row groups 0 and 1, then group 0 of the left column in halves 0 and 1
  Slot: 0..3;
  Tag: NEXT..FETCHED;
  QueueIndex: 0..QUEUE_DEPTH-1;
  QueueCount: 0..QUEUE_DEPTH;
  BufferIndex: 0..BUFFER_DEPTH-1;
  BufferCount: 0..BUFFER_DEPTH;
  ResponseCount: 0..RESPONSE_DEPTH;
  Wait: 0..AGE_LIMIT;
  Position: 0..1;
  Lag: 0..MAX_LAG;

  -- what a port is given in a cycle: nothing, the next request of its
  -- program, or a read of another group on the macros of slot 0, 1 or 2
  Input: IDLE_INPUT..OTHER_INPUT + 2;

  -- above-row banks of each parity, and the left column
  Region: 0..2;
  Banks: 0..15;
  Taken: array [Region] of Banks;

  Request: record
    valid: boolean;
    other: boolean;
    read: boolean;
    write: boolean;
    release: boolean;
    fetch: boolean;
    slot: Slot;
    write_slot: Slot;
  end;

  QueueEntry: record
    slot: Slot;
    visible: boolean;
    fresh: boolean;
    tag: Tag;
  end;

  BufferEntry: record
    slot: Slot;
    tag: Tag;
  end;

  ReadPipe: record
    access: boolean;
    align: boolean;
    held: ResponseCount;
  end;

  FetchPhase: enum { IDLE, DRAIN, ASKED, LANDED };

  Fetch: record
    phase: FetchPhase;
    slot: Slot;
    cycles: 0..2;
  end;

  Agent: record
    position: Position;
    step: 0..4;
  end;

  Grant: record
    landed: boolean;
    retire: QueueCount;
    retired: boolean;
    buffer_retired: boolean;
    pred_go: boolean;
    pred_read: boolean;
    filter_go: boolean;
    filter_read: boolean;
  end;

var
  -- store
  pred_pending: array [Slot] of boolean;
  filter_pending: array [Slot] of boolean;
  busy: array [Slot] of boolean;
  queue: array [QueueIndex] of QueueEntry;
  queued: QueueCount;
  buffer: array [BufferIndex] of BufferEntry;
  buffered: BufferCount;
  recon_macro: array [Slot] of Tag;
  filter_macro: array [Slot] of Tag;
  pred_head: Request;
  filter_head: Request;
  filter_pipe: ReadPipe;
  retire_wait: Wait;
  buffer_wait: Wait;
  fetch: Fetch;
  grant: Grant;

  -- pipe and filter of a tile two CTUs wide
  reader: Agent;
  writer: Agent;
  filter: Agent;
  reader_lead: 0..2;
  filter_lag: Lag;
  edge_row: boolean;
  row_written: boolean;
  row_filtered: boolean;

  -- reference: the write each reader is owed, from the port traffic alone
  pred_owed: array [Slot] of Tag;
  filter_owed: array [Slot] of Tag;
  pred_after_fetch: array [Slot] of boolean;
  filter_after_fetch: array [Slot] of boolean;
  sao_after_fetch: array [Slot] of boolean;


-- Groups and macros

function IsLeft(s: Slot): boolean;
begin
  return s >= 2;
end;

function RegionOf(s: Slot): Region;
begin
  if IsLeft(s) then
    return 2;
  end;
  return s;
end;

-- Banks of a region as bits: 1 luma rows 0 to 2 (above row only), 2 the
-- rest of pend (with meta[15:0] in the left column), 4 meta, 8 the filter
-- fields.
function PredReadBanks(s: Slot): Banks;
begin
  return 6;
end;

function FilterReadBanks(s: Slot): Banks;
begin
  return IsLeft(s) ? 14 : 15;
end;

function ReconWriteBanks(s: Slot): Banks;
begin
  return IsLeft(s) ? 6 : 7;
end;

function FilterWriteBanks(s: Slot): Banks;
begin
  return 8;
end;

-- The checker takes & and | between two plain names as logical operators,
-- so the operands are written as sums.
function Free(taken: Taken; s: Slot; banks: Banks): boolean;
begin
  return ((taken[RegionOf(s)] + 0) & (banks + 0)) = 0;
end;

procedure Take(var taken: Taken; s: Slot; banks: Banks);
begin
  taken[RegionOf(s)] := (taken[RegionOf(s)] + 0) | (banks + 0);
end;


-- Ages

function Older(t: Tag): Tag;
begin
  if t = FETCHED then
    return t;
  end;
  assert t < MAX_AGE "a write outlived the age range";
  return t + 1;
end;

function Younger(t: Tag): Tag;
begin
  assert t >= 0 "a reader released a write that has not come";
  return t - 1;
end;

-- A reconstruction write of s is accepted: every tag of s gets one older.
procedure AgeRecon(s: Slot);
begin
  for i: QueueIndex do
    if i < queued & queue[i].slot = s then
      queue[i].tag := Older(queue[i].tag);
    end;
  end;
  recon_macro[s] := Older(recon_macro[s]);
  pred_owed[s] := Older(pred_owed[s]);
  filter_owed[s] := Older(filter_owed[s]);
end;

procedure AgeFilter(s: Slot);
begin
  for i: BufferIndex do
    if i < buffered & buffer[i].slot = s then
      buffer[i].tag := Older(buffer[i].tag);
    end;
  end;
  filter_macro[s] := Older(filter_macro[s]);
end;


-- Queue and buffer lookups

-- The youngest visible write of s, or the macro
function ReconData(s: Slot): Tag;
var found: Tag;
    seen: boolean;
begin
  found := recon_macro[s];
  seen := false;
  for i: QueueIndex do
    if i < queued & queue[i].slot = s & queue[i].visible then
      if !seen | BAD_RULE != 1 then
        found := queue[i].tag;
      end;
      seen := true;
    end;
  end;
  return found;
end;

function FilterData(s: Slot): Tag;
var found: Tag;
begin
  found := filter_macro[s];
  for i: BufferIndex do
    if i < buffered & buffer[i].slot = s then
      found := buffer[i].tag;
    end;
  end;
  return found;
end;

-- The oldest visible entry retires first. Without one, a write that was
-- pushed onto clear bits may retire in the cycle it stops waiting.
function RetireIndex(): QueueCount;
begin
  for i: QueueIndex do
    if i < queued & queue[i].visible then
      return i;
    end;
  end;
  for i: QueueIndex do
    if i < queued & queue[i].fresh then
      return i;
    end;
  end;
  return queued;
end;

function WaitsOnBits(s: Slot): boolean;
begin
  if BAD_RULE = 2 then
    return pred_pending[s];
  end;
  return pred_pending[s] | filter_pending[s];
end;

-- A write pushed onto clear bits, or else the oldest waiting entry whose
-- bits are clear and which no older waiting write of its group holds back
function StopIndex(): QueueCount;
var blocked: array [Slot] of boolean;
begin
  for i: QueueIndex do
    if i < queued & queue[i].fresh then
      return i;
    end;
  end;
  for s: Slot do
    blocked[s] := false;
  end;
  for i: QueueIndex do
    if i < queued & !queue[i].visible then
      if !blocked[queue[i].slot] & !WaitsOnBits(queue[i].slot) then
        return i;
      end;
      blocked[queue[i].slot] := true;
    end;
  end;
  return queued;
end;

-- Every earlier write of s has reached the macros.
function Settled(s: Slot): boolean;
begin
  if BAD_RULE != 4 then
    for i: QueueIndex do
      if i < queued & queue[i].slot = s & queue[i].visible then
        return false;
      end;
    end;
  end;
  for i: BufferIndex do
    if i < buffered & buffer[i].slot = s then
      return false;
    end;
  end;
  return true;
end;

function Space(): boolean;
begin
  return (filter_pipe.access ? 1 : 0) + (filter_pipe.align ? 1 : 0) + filter_pipe.held < RESPONSE_DEPTH;
end;


-- Retirement

procedure RetireWrite(i: QueueIndex);
var s: Slot;
begin
  s := queue[i].slot;
  recon_macro[s] := queue[i].tag;
  if BAD_RULE = 3 then
    pred_pending[s] := true;
    filter_pending[s] := true;
  end;
  for k: QueueIndex do
    if k >= i & k + 1 < queued then
      queue[k] := queue[k + 1];
    end;
  end;
  queued := queued - 1;
  undefine queue[queued];
end;

procedure RetireBuffer();
begin
  filter_macro[buffer[0].slot] := buffer[0].tag;
  if buffered = 2 then
    buffer[0] := buffer[1];
  end;
  buffered := buffered - 1;
  undefine buffer[buffered];
end;


-- Reads check their data against the reference when they issue, because
-- nothing they return can change in the two cycles that follow.
procedure CheckPred(s: Slot);
begin
  if !pred_after_fetch[s] then
    assert ReconData(s) = pred_owed[s] "prediction read returned the wrong write";
  end;
end;

procedure CheckFilter(s: Slot);
begin
  if filter_after_fetch[s] then
    assert ReconData(s) = FETCHED "filter read missed the edge fetch";
  else
    assert ReconData(s) = filter_owed[s] "filter read returned the wrong reconstruction write";
  end;
  if sao_after_fetch[s] then
    assert FilterData(s) = FETCHED "filter read missed the filter fields of the edge fetch";
  else
    assert FilterData(s) = 0 "filter read returned the wrong filter write";
  end;
end;


-- Macro arbitration of one cycle. A landed edge fetch writes first, then a
-- write that has waited its limit, then the prediction read, the filter read
-- and the remaining writes. The outcome depends on no input of the cycle, so
-- it is worked out at the end of the cycle before.
function Arbitrate(): Grant;
var g: Grant;
    taken: Taken;
    q: Request;
begin
  for r: Region do
    taken[r] := 0;
  end;
  g.landed := fetch.phase = LANDED;
  g.retire := RetireIndex();
  g.retired := false;
  g.buffer_retired := false;
  g.pred_go := false;
  g.pred_read := false;
  g.filter_go := false;
  g.filter_read := false;

  if g.landed then
    Take(taken, 2, 14);
  end;

  -- writes that have waited their limit
  if g.retire < queued & retire_wait = AGE_LIMIT
   & Free(taken, queue[g.retire].slot, ReconWriteBanks(queue[g.retire].slot)) then
    Take(taken, queue[g.retire].slot, ReconWriteBanks(queue[g.retire].slot));
    g.retired := true;
  end;
  if buffered > 0 & buffer_wait = AGE_LIMIT
   & Free(taken, buffer[0].slot, FilterWriteBanks(buffer[0].slot)) then
    Take(taken, buffer[0].slot, FilterWriteBanks(buffer[0].slot));
    g.buffer_retired := true;
  end;

  -- prediction request
  q := pred_head;
  if q.valid & (q.other | pred_pending[q.slot]) then
    if !q.read then
      g.pred_go := true;
    elsif Free(taken, q.slot, PredReadBanks(q.slot)) then
      Take(taken, q.slot, PredReadBanks(q.slot));
      g.pred_go := true;
      g.pred_read := true;
    end;
  end;

  -- filter request, which goes as a whole
  q := filter_head;
  if q.valid then
    g.filter_go := true;
    if (q.read | q.release | q.fetch) & !q.other & (!filter_pending[q.slot] | busy[q.slot]) then
      g.filter_go := false;
    end;
    if q.write & (buffered = BUFFER_DEPTH | busy[q.write_slot]) then
      g.filter_go := false;
    end;
    if q.fetch & fetch.phase != IDLE then
      g.filter_go := false;
    end;
    if g.filter_go & q.read then
      if Space() & Free(taken, q.slot, FilterReadBanks(q.slot)) then
        Take(taken, q.slot, FilterReadBanks(q.slot));
        g.filter_read := true;
      else
        g.filter_go := false;
      end;
    end;
  end;

  -- remaining writes in the cycles that reads leave free
  if !g.retired & g.retire < queued
   & Free(taken, queue[g.retire].slot, ReconWriteBanks(queue[g.retire].slot)) then
    g.retired := true;
  end;
  if !g.buffer_retired & buffered > 0 & Free(taken, buffer[0].slot, FilterWriteBanks(buffer[0].slot)) then
    g.buffer_retired := true;
  end;
  return g;
end;


-- Requests of a tile two CTUs wide. The CTU at position 0 starts a row and
-- writes left half 0, the one at position 1 writes half 1, so each reads the
-- other half. In a row with a tile edge on its west the filter fetches the
-- left column of position 0 from the edge store.

function NoRequest(): Request;
var q: Request;
begin
  undefine q;
  q.valid := false;
  return q;
end;

function Blank(s: Slot): Request;
var q: Request;
begin
  undefine q;
  q.valid := true;
  q.other := false;
  q.read := false;
  q.write := false;
  q.release := false;
  q.fetch := false;
  q.slot := s;
  return q;
end;

-- The pipe reads the above group of its CTU and the one to the right, and
-- keeps both for the CTU at position 1, which reads them again as its
-- above-left and above groups and then releases them.
-- A read of a group outside the model, on the macros of slot s. It waits on
-- no bit, and its data is not checked.
function Other(s: Slot): Request;
var q: Request;
begin
  q := Blank(s);
  q.other := true;
  q.read := true;
  return q;
end;

function PredStep(a: Agent): Request;
var q: Request;
begin
  if a.step = 0 then
    q := Blank(3 - a.position);
    q.read := a.position = 1;
    q.release := true;
  else
    q := Blank(a.step - 1);
    q.read := true;
    q.release := a.position = 1;
  end;
  return q;
end;

function WriteStep(a: Agent): Slot;
begin
  if a.step = 0 then
    return a.position;
  end;
  return 2 + a.position;
end;

-- The filter at position 1 reads half 0 and writes half 1 in one request.
-- At position 0 it releases half 1, or fetches it and then reads it, and it
-- writes half 0 last, so that the next CTU's read can meet that write in
-- the buffer.
function FilterSteps(position: Position; edge: boolean): 0..5;
begin
  if position = 1 then
    return 3;
  elsif edge then
    return 5;
  end;
  return 4;
end;

function FilterStep(a: Agent; edge: boolean): Request;
var q: Request;
    step: 0..4;
begin
  step := a.step;
  if a.position = 0 & edge then
    if step = 0 then
      q := Blank(3);
      q.fetch := true;
      return q;
    end;
    step := step - 1;
  end;
  switch step
  case 0:
    q := Blank(3 - a.position);
    q.read := a.position = 1 | edge;
    q.release := true;
    q.write := a.position = 1;
    q.write_slot := 3;
  case 1:
    q := Blank(a.position);
    q.read := true;
    q.release := true;
  case 2:
    q := Blank(a.position);
    q.write := true;
    q.write_slot := a.position;
  else
    q := Blank(2);
    q.write := true;
    q.write_slot := 2;
  end;
  return q;
end;

procedure Advance(var a: Agent; steps: 0..5);
begin
  if a.step + 1 = steps then
    a.step := 0;
    a.position := 1 - a.position;
  else
    a.step := a.step + 1;
  end;
end;


startstate "reset"
begin
  undefine queue;
  undefine buffer;
  queued := 0;
  buffered := 0;
  for s: Slot do
    pred_pending[s] := s != 2;
    filter_pending[s] := s != 2;
    busy[s] := false;
    recon_macro[s] := 0;
    filter_macro[s] := 0;
    if s = 2 then
      pred_owed[s] := NEXT;
      filter_owed[s] := NEXT;
    else
      pred_owed[s] := 0;
      filter_owed[s] := 0;
    end;
    pred_after_fetch[s] := false;
    filter_after_fetch[s] := false;
    sao_after_fetch[s] := false;
  end;
  pred_head := NoRequest();
  filter_head := NoRequest();
  filter_pipe.access := false;
  filter_pipe.align := false;
  filter_pipe.held := 0;
  retire_wait := 0;
  buffer_wait := 0;
  undefine fetch;
  fetch.phase := IDLE;
  reader.position := 0;
  reader.step := 0;
  writer.position := 0;
  writer.step := 0;
  filter.position := 0;
  filter.step := 0;
  reader_lead := 0;
  filter_lag := 0;
  undefine edge_row;
  row_written := false;
  row_filtered := false;
  grant := Arbitrate();
end;


-- One rule is one clock cycle. Its parameters are the inputs of the cycle:
-- what the prediction and filter ports are given, whether the pipe presents
-- its next write, the filter response ready, the edge store's answer to a
-- fetch, and whether a row that the filter starts has a tile edge on its
-- west. The
-- prediction response ready is high throughout. The pipe writes a CTU once
-- its reads are accepted and reads at most one CTU ahead of its writes, and
-- the filter starts a CTU once the pipe has written it.
ruleset pred_input: Input;
        recon_present: boolean;
        filter_input: Input;
        filter_ready: boolean;
        edge_answer: boolean;
        edge: boolean do
rule "cycle"
  (pred_input < OTHER_INPUT + PRED_OTHERS & filter_input < OTHER_INPUT + FILTER_OTHERS)
  & (pred_input = IDLE_INPUT | !pred_head.valid | grant.pred_go)
  & (pred_input != STEP | reader_lead < 2)
  & (!recon_present | (queued < QUEUE_DEPTH & reader_lead > 0 & filter_lag < MAX_LAG))
  & (filter_input = IDLE_INPUT | !filter_head.valid | grant.filter_go)
  & (filter_input != STEP | filter_lag > 0)
  & (filter_ready | filter_pipe.held > 0)
  & (edge_answer -> fetch.phase = ASKED & fetch.cycles = 2)
  & (edge -> filter_input = STEP & filter.position = 0 & filter.step = 0)
==>
var g: Grant;
    pred_bits: array [Slot] of boolean;
    filter_bits: array [Slot] of boolean;
    stop: QueueCount;
    queue_before: array [QueueIndex] of QueueEntry;
    queued_before: QueueCount;
    fresh: boolean;
    s: Slot;
    q: Request;
begin
  g := grant;
  queue_before := queue;
  queued_before := queued;
  pred_bits := pred_pending;
  filter_bits := filter_pending;
  stop := StopIndex();
  row_written := false;
  row_filtered := false;

  -- edge fetch lands
  if g.landed then
    s := fetch.slot;
    recon_macro[s] := FETCHED;
    filter_macro[s] := FETCHED;
    busy[s] := false;
    undefine fetch;
    fetch.phase := IDLE;
  end;

  -- prediction request
  q := pred_head;
  if g.pred_go then
    if g.pred_read & !q.other then
      CheckPred(q.slot);
    end;
    if q.release then
      pred_pending[q.slot] := false;
      pred_owed[q.slot] := Younger(pred_owed[q.slot]);
      pred_after_fetch[q.slot] := false;
    end;
    pred_head := NoRequest();
  end;

  -- filter request: read first, then write
  q := filter_head;
  if g.filter_go then
    if g.filter_read & !q.other then
      CheckFilter(q.slot);
    end;
    if q.write then
      AgeFilter(q.write_slot);
      buffer[buffered].slot := q.write_slot;
      buffer[buffered].tag := 0;
      buffered := buffered + 1;
      sao_after_fetch[q.write_slot] := false;
    end;
    if q.release then
      filter_pending[q.slot] := false;
      filter_owed[q.slot] := Younger(filter_owed[q.slot]);
      filter_after_fetch[q.slot] := false;
    end;
    if q.fetch then
      busy[q.slot] := true;
      fetch.phase := DRAIN;
      fetch.slot := q.slot;
      fetch.cycles := 0;
      pred_after_fetch[q.slot] := true;
      filter_after_fetch[q.slot] := true;
      sao_after_fetch[q.slot] := true;
    end;
    filter_head := NoRequest();
  end;

  -- wait counts; an urgent write gives way only to a landing fetch
  if g.retire < queued & !g.retired then
    assert retire_wait < AGE_LIMIT | g.landed "urgent write refused";
    if retire_wait < AGE_LIMIT then
      retire_wait := retire_wait + 1;
    end;
  else
    retire_wait := 0;
  end;
  if buffered > 0 & !g.buffer_retired then
    assert buffer_wait < AGE_LIMIT | g.landed "urgent filter write refused";
    if buffer_wait < AGE_LIMIT then
      buffer_wait := buffer_wait + 1;
    end;
  else
    buffer_wait := 0;
  end;

  -- a write stops waiting on the bits seen at the start of the cycle
  if stop < queued then
    s := queue[stop].slot;
    queue[stop].visible := true;
    queue[stop].fresh := false;
    if BAD_RULE != 3 then
      assert (!pred_bits[s] & !filter_bits[s]) | BAD_RULE = 2 "pending bit set twice";
      pred_pending[s] := true;
      filter_pending[s] := true;
    end;
  end;
  if g.retired then
    RetireWrite(g.retire);
  end;
  if g.buffer_retired then
    RetireBuffer();
  end;

  -- read pipeline of the filter port
  if filter_pipe.held > 0 & filter_ready then
    filter_pipe.held := filter_pipe.held - 1;
  end;
  filter_pipe.held := filter_pipe.held + (filter_pipe.align ? 1 : 0);
  filter_pipe.align := filter_pipe.access;
  filter_pipe.access := g.filter_read;

  -- edge fetch: earlier writes first, then the edge store answers
  switch fetch.phase
  case DRAIN:
    if Settled(fetch.slot) then
      fetch.phase := ASKED;
      fetch.cycles := 0;
    end;
  case ASKED:
    if edge_answer then
      fetch.phase := LANDED;
      fetch.cycles := 0;
    elsif fetch.cycles < 2 then
      fetch.cycles := fetch.cycles + 1;
    end;
  end;

  -- ports take new requests
  if pred_input >= OTHER_INPUT then
    pred_head := Other(pred_input - OTHER_INPUT);
  elsif pred_input = STEP then
    pred_head := PredStep(reader);
    Advance(reader, 3);
    if reader.step = 0 then
      reader_lead := reader_lead + 1;
    end;
  end;
  if filter_input >= OTHER_INPUT then
    filter_head := Other(filter_input - OTHER_INPUT);
  elsif filter_input = STEP then
    if filter.position = 0 & filter.step = 0 then
      edge_row := edge;
    end;
    filter_head := FilterStep(filter, filter.position = 0 ? edge_row : false);
    Advance(filter, FilterSteps(filter.position, filter.position = 0 ? edge_row : false));
    if filter.step = 0 then
      filter_lag := filter_lag - 1;
      row_filtered := filter.position = 0;
      if filter.position = 1 then
        undefine edge_row;
      end;
    end;
  end;
  if recon_present then
    s := WriteStep(writer);
    fresh := !pred_bits[s] & !filter_bits[s];
    for i: QueueIndex do
      if i < queued_before & queue_before[i].slot = s then
        fresh := false;
      end;
    end;
    AgeRecon(s);
    queue[queued].slot := s;
    queue[queued].visible := false;
    queue[queued].fresh := fresh;
    queue[queued].tag := 0;
    queued := queued + 1;
    Advance(writer, 2);
    if writer.step = 0 then
      reader_lead := reader_lead - 1;
      filter_lag := filter_lag + 1;
      row_written := writer.position = 0;
    end;
  end;

  grant := Arbitrate();
end;
end;


-- Token rule: a reader's bit is set exactly when the write it is owed has
-- stopped waiting.
function OwedVisible(s: Slot; owed: Tag): boolean;
begin
  if owed = NEXT then
    return false;
  end;
  for i: QueueIndex do
    if i < queued & queue[i].slot = s & queue[i].tag = owed then
      return queue[i].visible;
    end;
  end;
  return true;
end;

invariant "prediction bit follows its token"
  BAD_RULE != 0
  | forall s: Slot do pred_pending[s] = OwedVisible(s, pred_owed[s]) end;

invariant "filter bit follows its token"
  BAD_RULE != 0
  | forall s: Slot do filter_pending[s] = OwedVisible(s, filter_owed[s]) end;

invariant "an owed write is never overwritten"
  BAD_RULE != 0
  | forall s: Slot do
      recon_macro[s] = FETCHED
      | ((pred_after_fetch[s] | pred_owed[s] <= recon_macro[s])
         & (filter_after_fetch[s] | filter_owed[s] <= recon_macro[s]))
    end;

invariant "responses fit the buffer"
  (filter_pipe.access ? 1 : 0) + (filter_pipe.align ? 1 : 0) + filter_pipe.held <= RESPONSE_DEPTH;

invariant "the lag bound never holds the pipe back"
  filter_lag < MAX_LAG;

liveness "the pipe keeps writing rows"
  row_written;

liveness "the filter keeps finishing rows"
  row_filtered;


-- Cases that must be reached

cover "read forwarded from a visible write"
  pred_head.valid & pred_head.read & grant.pred_go
  & exists i: QueueIndex do
      i < queued & queue[i].visible & queue[i].slot = pred_head.slot
    end;

cover "younger write of another group goes first"
  exists i: QueueIndex do
    exists k: QueueIndex do
      i < k & k < queued & !queue[i].visible & queue[k].visible
    end
  end;

cover "queue full"
  queued = QUEUE_DEPTH;

cover "read waits on a queued write"
  filter_head.valid & filter_head.read & !filter_pending[filter_head.slot]
  & exists i: QueueIndex do
      i < queued & !queue[i].visible & queue[i].slot = filter_head.slot
    end;

cover "filter read forwarded from its write buffer"
  filter_head.valid & filter_head.read & grant.filter_go
  & exists i: BufferIndex do
      i < buffered & buffer[i].slot = filter_head.slot
    end;

cover "both readers ask for one group"
  pred_head.valid & filter_head.valid & pred_head.read & filter_head.read
  & pred_head.slot = filter_head.slot
  & pred_pending[pred_head.slot] & filter_pending[filter_head.slot];

cover "write waited its limit"
  retire_wait = AGE_LIMIT & RetireIndex() < queued;

cover "filter write waited its limit"
  buffer_wait = AGE_LIMIT & buffered > 0;

cover "filter responses back up"
  filter_pipe.held = RESPONSE_DEPTH;

cover "filter two CTUs behind the pipe"
  filter_lag >= 2;

cover "filter read after a fetch"
  filter_head.valid & filter_head.read & filter_after_fetch[filter_head.slot]
  & grant.filter_go;

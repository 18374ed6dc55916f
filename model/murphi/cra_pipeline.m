-- Mebsuta-CRA core control cycle by cycle: command table, slot manager, reorder tracker, packer

const
  TAGS: 2;
  SLOTS: 3;
  WINDOW: 2;
  MAX_CHUNKS: 3;
  COMMANDS: 3;
  -- packer entries, the one being sent included
  PACKER_ENTRIES: 2;
  HOST_DEPTH: 2;
  -- cycles from a beat's issue to the push of its host line
  LINE_STAGES: 6;
  COMPLETION_DEPTH: 1;
  END_DEPTH: 3;
  END_SPARE: 2;
  -- payload modes the source uses: 512-byte aligned, 512 unaligned, 256 aligned, 256 unaligned
  MODES: 4;
  -- progress timeouts, each able to end a waiting command in any cycle
  TIMEOUTS: 0;
  -- a faulty pool that repeats one chunk of a closing tag
  LATE_REPEATS: 0;
  -- every state can still reach the end with all commands complete
  REACH_END: false;
  -- the host and completion ports may hold their ready low
  HOST_STALLS: false;
  COMPLETION_STALLS: false;

  -- Design choices as built. Each other value shows why the design needs it.
  ADVANCE_EXCLUDES: true;
  DONE_MERGES: true;
  ORPHAN_AT_EXPIRE: true;
  HOLD_AT_EXPIRE: true;
  DIRECT_CREDITS: 2;

  -- The interface rule that a completion is offered only after the command's
  -- host lines are accepted.
  CHECK_LINES_BEFORE_COMPLETION: true;
  -- The scanner counts a command busy while its lines are between the
  -- packer's issue and the host queue. Without it the rule above fails.
  SCAN_SEES_LINES: true;

type
  TagId: 0..TAGS-1;
  -- every free slot is alike, so the lowest free one stands for any
  SlotId: scalarset(SLOTS);
  Index: 0..MAX_CHUNKS-1;
  Count: 0..MAX_CHUNKS;
  Base: 0..MAX_CHUNKS+WINDOW;
  Position: 0..WINDOW-1;
  Ahead: 0..WINDOW;
  Credits: 0..SLOTS;
  Serial: 1..COMMANDS;
  Issued: 0..COMMANDS;
  Ordinal: 0..2*MAX_CHUNKS+1;
  Beat: 0..1;
  QueueCount: 0..PACKER_ENTRIES-1;
  QueueSlot: 0..PACKER_ENTRIES-2;
  HostCount: 0..HOST_DEPTH;
  HostSlot: 0..HOST_DEPTH-1;
  Stage: 0..LINE_STAGES-1;
  CompletionCount: 0..COMPLETION_DEPTH;
  CompletionSlot: 0..COMPLETION_DEPTH-1;
  EndFree: 0..END_DEPTH;
  EndCount: 0..TAGS;
  EndSlot: 0..TAGS-1;
  TagCount: 0..TAGS;
  HeaderChoice: 0..TAGS*MAX_CHUNKS;
  CommandChoice: 0..MODES*MAX_CHUNKS;

  Kind: enum { KindFirst, KindLow, KindHigh, KindSpan };
  Operation: enum { OpPayload, OpAdmit, OpExpire, OpComplete };
  PoolState: enum { PoolIdle, PoolChecking, PoolWriting, PoolDelivered };

  CommandFlops: record
    open: boolean;
    dead: boolean;
    last: Index;
  end;

  WindowFlops: record
    sent_base: Base;
    received: array [Position] of boolean;
    closing: boolean;
  end;

  TrackerFlops: record
    chunk: Count;
    kind: Kind;
    size: boolean;
    aligned: boolean;
    ahead: Ahead;
    at_last: boolean;
    ended: boolean;
    complete: array [Position] of boolean;
  end;

  -- serial, index and writing are the model's own record of the chunk
  SlotFlops: record
    busy: boolean;
    complete: boolean;
    orphan: boolean;
    tag: TagId;
    position: Position;
    serial: Serial;
    index: Index;
    writing: boolean;
  end;

  Word: record
    tag: TagId;
    last: Index;
    size: boolean;
    aligned: boolean;
    serial: Serial;
  end;

  OperationStage: record
    valid: boolean;
    kind: Operation;
    tag: TagId;
    timeout: boolean;
  end;

  Check: record
    valid: boolean;
    tag: TagId;
    index: Index;
    repeat: boolean;
  end;

  Assign: record
    valid: boolean;
    slot: SlotId;
    tag: TagId;
    position: Position;
    serial: Serial;
    index: Index;
  end;

  ExpireApply: record
    valid: boolean;
    tag: TagId;
    returns: Credits;
    base: Base;
    seen: array [Position] of boolean;
    closing: boolean;
  end;

  PayloadRecord: record
    valid: boolean;
    tag: TagId;
    slot0: SlotId;
    slot1: SlotId;
    chunk: Index;
    kind: Kind;
    size: boolean;
    aligned: boolean;
    last: boolean;
    returns: boolean;
    serial: Serial;
    ordinal: Ordinal;
  end;

  Entry: record
    tag: TagId;
    slot0: SlotId;
    slot1: SlotId;
    last_beat: Beat;
    frees: boolean;
    returns: boolean;
    position: Position;
    command_last: boolean;
    serial: Serial;
    chunk: Index;
    ordinal: Ordinal;
  end;

  Sent: record
    valid: boolean;
    tag: TagId;
    slot: SlotId;
    position: Position;
    returns: boolean;
  end;

  Line: record
    valid: boolean;
    tag: TagId;
    payload_last: boolean;
    command_last: boolean;
    serial: Serial;
    ordinal: Ordinal;
  end;

  -- an ended command waiting for the host to take the lines pushed before it
  Ended: record
    tag: TagId;
    timeout: boolean;
    released: boolean;
    lines: 0..HOST_DEPTH+1;
  end;

  Completion: record
    valid: boolean;
    tag: TagId;
    timeout: boolean;
    chunks: Count;
    serial: Serial;
  end;

  Pulse: record
    valid: boolean;
    tag: TagId;
  end;

  OrphanDone: record
    valid: boolean;
    slot: SlotId;
  end;

  -- what the source, the pool and the host know of the last command on a tag
  Ghost: record
    admitted: boolean;
    serial: Serial;
    timed_out: boolean;
    offered: boolean;
    pool: array [Index] of PoolState;
    scheduled: Ordinal;
    host: Ordinal;
    freed: Count;
  end;

var
  -- command table
  commands: array [TagId] of CommandFlops;
  sampled: boolean;
  ready: boolean;
  word: Word;
  operation: OperationStage;
  build: Completion;
  completion_push: Completion;
  completion_credits: CompletionCount;
  timeouts_left: 0..TIMEOUTS;
  repeats_left: 0..LATE_REPEATS;

  -- slot manager
  windows: array [TagId] of WindowFlops;
  check: Check;
  assign: Assign;
  free_vector: array [SlotId] of boolean;
  free_credits: Credits;
  expire_apply: ExpireApply;
  tag_clear: Pulse;

  -- reorder tracker
  trackers: array [TagId] of TrackerFlops;
  slots: array [SlotId] of SlotFlops;
  select_valid: boolean;
  select_operation: Operation;
  select_grant: TagId;
  select_timeout: boolean;
  priority_mask: array [TagId] of boolean;
  payload: PayloadRecord;
  end_free: EndFree;
  orphan_done: OrphanDone;

  -- context macro, holding the serial of the command whose geometry it was given
  context: array [TagId] of Serial;
  context_read: Serial;

  -- packer
  queue: array [QueueSlot] of Entry;
  queue_count: QueueCount;
  current: Entry;
  current_valid: boolean;
  beat: Beat;
  direct_fired: boolean;
  host_credits: HostCount;
  sent: Sent;
  lines: array [Stage] of Line;
  ended: array [EndSlot] of Ended;
  ended_count: EndCount;

  -- output queues
  host_queue: array [HostSlot] of Line;
  host_count: HostCount;
  host_credit: boolean;
  completion_queue: array [CompletionSlot] of Completion;
  completion_count: CompletionCount;
  completion_credit: boolean;

  -- command source, decoder pool and host
  issued: Issued;
  offer_valid: boolean;
  offer: Word;
  ghost: array [TagId] of Ghost;
  end_order: array [EndSlot] of TagId;
  end_count: EndCount;
  completed: Issued;

-- Helpers

function position_of(i: Base): Position;
begin
  return i % WINDOW;
end;

function window_of(remaining: Base): Credits;
begin
  if remaining > WINDOW then return WINDOW; else return remaining; endif;
end;

function tag_of(serial: Serial): TagId;
begin
  return (serial - 1) % TAGS;
end;

function payloads_of(last: Index; size: boolean; aligned: boolean): Ordinal;
var n: Ordinal;
begin
  n := last + 1;
  if !size then n := 2 * n; endif;
  if !aligned then n := n + 1; endif;
  return n;
end;

-- The k-th payload of a command, worked out from the host offset and the
-- payload size alone, against which the tracker's chain of kinds is checked.
function payload_chunk(k: Ordinal; size: boolean; aligned: boolean): Count;
begin
  if size then
    if aligned | k = 0 then return k; else return k - 1; endif;
  else
    if aligned then return k / 2; endif;
    if k = 0 then return 0; else return (k - 1) / 2; endif;
  endif;
end;

function payload_kind(k: Ordinal; size: boolean; aligned: boolean): Kind;
begin
  if size & aligned then return KindLow; endif;
  if !aligned & k = 0 then return KindFirst; endif;
  if size then return KindSpan; endif;
  if aligned then
    if k % 2 = 0 then return KindLow; else return KindHigh; endif;
  endif;
  if (k - 1) % 2 = 0 then return KindLow; else return KindSpan; endif;
end;

function live(t: TagId): boolean;
begin
  return commands[t].open & !commands[t].dead;
end;

function spans(t: TagId): boolean;
begin
  return trackers[t].kind = KindSpan & !trackers[t].at_last;
end;

function finishing(t: TagId): boolean;
begin
  return trackers[t].at_last
         & (trackers[t].kind = KindHigh | trackers[t].kind = KindSpan
            | (trackers[t].size & trackers[t].aligned));
end;

function end_room(): boolean;
begin
  return end_free > END_SPARE;
end;

function command_ready(t: TagId): boolean;
var window_ok: boolean;
begin
  if !live(t) then return false; endif;
  if trackers[t].ended then return false; endif;
  if spans(t) then
    window_ok := trackers[t].ahead <= WINDOW - 2;
  else
    window_ok := trackers[t].ahead <= WINDOW - 1;
  endif;
  return trackers[t].complete[position_of(trackers[t].chunk)]
         & (!spans(t) | trackers[t].complete[position_of(trackers[t].chunk + 1)])
         & window_ok
         & (!finishing(t) | end_room());
end;

function packer_holds(t: TagId): boolean;
begin
  if current_valid & current.tag = t then return true; endif;
  for q: QueueSlot do
    if q < queue_count & queue[q].tag = t then return true; endif;
  endfor;
  return false;
end;

function lines_of(t: TagId): boolean;
begin
  for k: Stage do
    if lines[k].valid & lines[k].tag = t then return true; endif;
  endfor;
  return false;
end;

function scan_busy(t: TagId): boolean;
begin
  return (select_valid & select_grant = t) | (payload.valid & payload.tag = t) | packer_holds(t)
         | (SCAN_SEES_LINES & lines_of(t));
end;

function waiting(t: TagId): boolean;
begin
  return live(t) & !trackers[t].ended & !command_ready(t) & !scan_busy(t);
end;

function admitting(): boolean;
begin
  return (operation.valid & operation.kind = OpAdmit) | (select_valid & select_operation = OpAdmit);
end;

function admit_request(): boolean;
begin
  return offer_valid & ready
         & !commands[offer.tag].open & !windows[offer.tag].closing;
end;

function end_valid(): boolean;
begin
  return ended_count > 0 & ended[0].released;
end;

function complete_request(): boolean;
begin
  return end_valid() & completion_credits != 0;
end;

function expire_allowed(t: TagId): boolean;
begin
  return timeouts_left > 0 & waiting(t) & end_room()
         & !(assign.valid & assign.tag = t)
         & !admit_request() & !complete_request();
end;

-- lines of a command between the packer's issue and the host
function lines_out(serial: Serial): 0..LINE_STAGES+HOST_DEPTH;
var n: 0..LINE_STAGES+HOST_DEPTH;
begin
  n := 0;
  for k: Stage do
    if lines[k].valid & lines[k].serial = serial then n := n + 1; endif;
  endfor;
  for k: HostSlot do
    if k < host_count & host_queue[k].serial = serial then n := n + 1; endif;
  endfor;
  return n;
end;

function lines_in_flight(): 0..LINE_STAGES;
var n: 0..LINE_STAGES;
begin
  n := 0;
  for k: Stage do
    if lines[k].valid then n := n + 1; endif;
  endfor;
  return n;
end;

function orphan_slots(): Credits;
var n: Credits;
begin
  n := 0;
  for s: SlotId do
    if slots[s].busy & slots[s].orphan then n := n + 1; endif;
  endfor;
  return n;
end;

function pool_settled(t: TagId): boolean;
begin
  for i: Index do
    if ghost[t].pool[i] != PoolDelivered then return false; endif;
  endfor;
  return true;
end;

-- The source sends a command once the last completion of its tag has been
-- offered and the pool has delivered or discarded every chunk of the last
-- command on the tag.
function source_may_send(t: TagId): boolean;
begin
  if ghost[t].admitted then
    if !ghost[t].offered then return false; endif;
    if !CHECK_LINES_BEFORE_COMPLETION & !isundefined(ghost[t].serial) then
      if lines_out(ghost[t].serial) != 0 then return false; endif;
    endif;
  endif;
  return pool_settled(t);
end;

-- The pool starts chunk i once every chunk up to i - WINDOW has a slot,
-- which is weaker than the interface rule, because this model has no port
-- queue for a held chunk to block.
function header_allowed(header: HeaderChoice): boolean;
var t: TagId; i: Index;
begin
  if header = 0 then return true; endif;
  t := (header - 1) / MAX_CHUNKS;
  i := (header - 1) % MAX_CHUNKS;
  if !ghost[t].admitted then return false; endif;
  if ghost[t].pool[i] = PoolDelivered then
    return repeats_left > 0 & windows[t].closing & !(check.valid & check.tag = t);
  endif;
  if ghost[t].pool[i] != PoolIdle then return false; endif;
  for j: Index do
    if j + WINDOW <= i & (ghost[t].pool[j] = PoolIdle | ghost[t].pool[j] = PoolChecking) then
      return false;
    endif;
  endfor;
  return true;
end;


function command_allowed(choice: CommandChoice): boolean;
begin
  if choice = 0 then return true; endif;
  return !offer_valid & issued < COMMANDS & source_may_send(tag_of(issued + 1));
end;

-- The ring clears a closing tag once the pool has discarded its owed chunks.
function clear_allowed(choice: TagCount): boolean;
var t: TagId;
begin
  if choice = 0 then return true; endif;
  t := choice - 1;
  if !ghost[t].admitted | tag_clear.valid | pool_settled(t) then return false; endif;
  if !ghost[t].timed_out then return false; endif;
  for i: Index do
    if ghost[t].pool[i] = PoolIdle then return true; endif;
  endfor;
  return false;
end;

function expire_choice_allowed(choice: TagCount): boolean;
begin
  if choice = 0 then return true; endif;
  return expire_allowed(choice - 1);
end;

-- One core cycle
-- Every decision reads the flops as they are at the start of the cycle, and
-- every update takes effect at the clock edge that ends it.

procedure clock(header: HeaderChoice; done: boolean; done_choice: SlotId; host_ready: boolean;
                cpl_ready: boolean; expire_choice: TagCount; command_choice: CommandChoice;
                clear_choice: TagCount);
var
  done_slot: SlotId;
  done_tag: TagId;
  done_position: Position;
  done_orphan: boolean;
  done_serial: Serial;
  done_index: Index;

  admit_valid: boolean;
  acceptable: boolean;
  settles: boolean;
  operation_expire: boolean;
  transfer: boolean;
  ready_before: boolean;
  admitting_before: boolean;
  offer_valid_before: boolean;
  admit_now: boolean;
  complete_now: boolean;
  end_take: boolean;
  expire_issue: boolean;
  expire_tag: TagId;

  held_by_expire: boolean;
  late: boolean;
  accept: boolean;
  check_held: boolean;
  taken_slot: SlotId;
  found: boolean;
  late_base: Base;
  late_seen: array [Position] of boolean;
  late_count: 0..WINDOW;
  stop: boolean;

  select_payload: boolean;
  expire_valid: boolean;
  st: TagId;
  eligible: array [TagId] of boolean;
  any_eligible: boolean;
  any_upper: boolean;
  grant: TagId;
  entries: 0..PACKER_ENTRIES+2;
  select_now: boolean;
  next_kind: Kind;
  next_step: boolean;
  next_at_last: boolean;
  select_last: boolean;
  matches0: Credits;
  matches1: Credits;
  slot0: SlotId;
  slot1: SlotId;
  owned: array [SlotId] of boolean;
  release: array [SlotId] of boolean;

  expire_window: Credits;
  expire_writing: Credits;
  expire_base: Base;
  expire_seen: array [Position] of boolean;
  expire_count: 0..WINDOW;

  record_valid: boolean;
  fire: boolean;
  is_last: boolean;
  take_next: boolean;
  from_queue: boolean;
  queue_push: boolean;
  incoming: Entry;
  issuing: Entry;
  issue_beat: Beat;
  new_line: Line;
  push: Line;
  outstanding: 0..HOST_DEPTH+1;
  pushed: 0..HOST_DEPTH+2;
  credit: boolean;

  next_commands: array [TagId] of CommandFlops;
  next_windows: array [TagId] of WindowFlops;
  next_trackers: array [TagId] of TrackerFlops;
  next_slots: array [SlotId] of SlotFlops;
  next_build: Completion;
  next_orphan: OrphanDone;
  next_sent: Sent;
  complete_next: array [Position] of boolean;
  t: TagId;
  choice: 0..MODES*MAX_CHUNKS-1;
  mode: 0..MODES-1;
begin
  if done then
    done_slot := done_choice;
    done_tag := slots[done_slot].tag;
    done_position := slots[done_slot].position;
    done_orphan := slots[done_slot].orphan;
    done_serial := slots[done_slot].serial;
    done_index := slots[done_slot].index;
    assert slots[done_slot].busy & !slots[done_slot].complete "chunk_done for a slot that is not being written";
  else
    done_orphan := false;
  endif;

  -- Command table: command port and the choice of the next operation

  admit_valid := select_valid & select_operation = OpAdmit;
  acceptable := sampled & !admitting() & free_credits >= window_of(offer.last + 1);
  operation_expire := operation.valid & operation.kind = OpExpire;
  transfer := offer_valid & ready;
  ready_before := ready;
  admitting_before := admitting();
  offer_valid_before := offer_valid;
  admit_now := admit_request();
  assert !transfer | admit_now "command for a free tag dropped as busy";
  complete_now := complete_request();
  end_take := complete_now & !admit_now;
  expire_issue := expire_choice != 0;
  if expire_issue then expire_tag := expire_choice - 1; endif;

  -- Slot manager: header check

  held_by_expire := HOLD_AT_EXPIRE & (operation_expire | (select_valid & select_operation = OpExpire) | expire_apply.valid);
  late := false;
  accept := false;
  check_held := false;
  if check.valid then
    t := check.tag;
    if held_by_expire then
      check_held := true;
    elsif windows[t].closing | (commands[t].open & commands[t].dead) then
      late := true;
    elsif !commands[t].open then
      assert check.repeat "header of the open command's chunk finds its tag not open";
    elsif check.index > commands[t].last then
      error "header beyond the chunk count";
    elsif check.index < windows[t].sent_base then
      assert check.repeat "header of a chunk already sent";
    elsif check.index - windows[t].sent_base > WINDOW - 1 then
      check_held := true;
    elsif windows[t].received[position_of(check.index)] then
      assert check.repeat "header of a chunk already received";
    else
      assert !check.repeat "repeated chunk accepted";
      accept := true;
    endif;
  endif;

  if accept then
    found := false;
    for s: SlotId do
      if !found & free_vector[s] then
        found := true;
        taken_slot := s;
      endif;
    endfor;
    assert found "window chunk finds no free slot";
  endif;

  -- a late chunk fills the window of the chunks its closing tag is owed
  if check.valid & late & windows[check.tag].closing then
    t := check.tag;
    late_seen := windows[t].received;
    if check.index >= windows[t].sent_base & check.index - windows[t].sent_base <= WINDOW - 1
       & check.index <= commands[t].last then
      late_seen[position_of(check.index)] := true;
    endif;
    late_count := 0;
    stop := false;
    for k := 0 to WINDOW - 1 do
      if !stop & late_seen[position_of(windows[t].sent_base + k)] then
        late_count := late_count + 1;
      else
        stop := true;
      endif;
    endfor;
    for k := 0 to WINDOW - 1 do
      if k < late_count then late_seen[position_of(windows[t].sent_base + k)] := false; endif;
    endfor;
    late_base := windows[t].sent_base + late_count;
  endif;
  settles := check.valid & late & windows[check.tag].closing & late_base > commands[check.tag].last;

  -- Tracker: selection, from flops

  select_payload := select_valid & select_operation = OpPayload;
  expire_valid := select_valid & select_operation = OpExpire;
  any_eligible := false;
  any_upper := false;
  for c: TagId do
    eligible[c] := command_ready(c) & !(ADVANCE_EXCLUDES & select_valid & select_grant = c);
    if eligible[c] then
      any_eligible := true;
      if priority_mask[c] then any_upper := true; endif;
    endif;
  endfor;
  found := false;
  for c: TagId do
    if !found & eligible[c] & (priority_mask[c] | !any_upper) then
      found := true;
      grant := c;
    endif;
  endfor;
  entries := queue_count + (current_valid ? 1 : 0) + (select_payload ? 1 : 0) + (payload.valid ? 1 : 0);
  select_now := any_eligible & entries < PACKER_ENTRIES;

  -- Tracker: the operation on the command in the select register

  if select_valid then st := select_grant; endif;
  for s: SlotId do
    owned[s] := select_valid & slots[s].busy & !slots[s].orphan & slots[s].tag = st;
  endfor;

  if select_payload then
    assert ghost[st].admitted & trackers[st].chunk = payload_chunk(ghost[st].scheduled, trackers[st].size, trackers[st].aligned)
           & trackers[st].kind = payload_kind(ghost[st].scheduled, trackers[st].size, trackers[st].aligned)
           "payload scheduled out of order";
    matches0 := 0;
    matches1 := 0;
    for s: SlotId do
      if owned[s] then
        if slots[s].position = position_of(trackers[st].chunk) then
          matches0 := matches0 + 1;
          slot0 := s;
        endif;
        if slots[s].position = position_of(trackers[st].chunk + 1) then
          matches1 := matches1 + 1;
          slot1 := s;
        endif;
      endif;
    endfor;
    assert matches0 = 1 "payload without exactly one slot for its chunk";
    assert slots[slot0].complete & slots[slot0].serial = ghost[st].serial
           & slots[slot0].index = trackers[st].chunk "slot match finds another chunk";
    if spans(st) then
      assert matches1 = 1 "spanning payload without exactly one slot for its second chunk";
      assert slots[slot1].complete & slots[slot1].serial = ghost[st].serial
             & slots[slot1].index = trackers[st].chunk + 1 "slot match finds another second chunk";
    endif;

    switch trackers[st].kind
    case KindFirst:
      next_kind := trackers[st].size ? KindSpan : KindLow;
      next_step := false;
    case KindLow:
      if trackers[st].size then
        next_kind := KindLow;
        next_step := true;
      else
        next_kind := trackers[st].aligned ? KindHigh : KindSpan;
        next_step := false;
      endif;
    case KindHigh:
      next_kind := KindLow;
      next_step := true;
    case KindSpan:
      next_kind := trackers[st].size ? KindSpan : KindLow;
      next_step := true;
    endswitch;
    if next_step then
      next_at_last := trackers[st].chunk + 1 = commands[st].last;
    else
      next_at_last := trackers[st].at_last;
    endif;
    select_last := finishing(st);
    assert select_last = (ghost[st].scheduled + 1
                          = payloads_of(commands[st].last, trackers[st].size, trackers[st].aligned))
           "last payload flag wrong";
  endif;

  -- the credits and owed chunks of an expired command
  if expire_valid then
    expire_window := window_of(commands[st].last + 1 - windows[st].sent_base);
    expire_writing := 0;
    for p: Position do
      if windows[st].received[p] & !trackers[st].complete[p] then
        expire_writing := expire_writing + 1;
      endif;
    endfor;
    expire_seen := windows[st].received;
    expire_count := 0;
    stop := false;
    for k := 0 to WINDOW - 1 do
      if !stop & expire_seen[position_of(windows[st].sent_base + k)] then
        expire_count := expire_count + 1;
      else
        stop := true;
      endif;
    endfor;
    for k := 0 to WINDOW - 1 do
      if k < expire_count then expire_seen[position_of(windows[st].sent_base + k)] := false; endif;
    endfor;
    expire_base := windows[st].sent_base + expire_count;
  endif;

  -- Packer: beat issue

  record_valid := payload.valid;

  if payload.valid then
    assert context_read = payload.serial "payload geometry read from another command's context";
    incoming.tag := payload.tag;
    incoming.slot0 := payload.slot0;
    if payload.kind = KindSpan & !payload.last then
      incoming.slot1 := payload.slot1;
      incoming.last_beat := 1;
    else
      undefine incoming.slot1;
      incoming.last_beat := 0;
    endif;
    incoming.frees := payload.kind = KindHigh | payload.kind = KindSpan | (payload.kind = KindLow & payload.size);
    incoming.returns := payload.returns;
    incoming.position := position_of(payload.chunk);
    incoming.command_last := payload.last;
    incoming.serial := payload.serial;
    incoming.chunk := payload.chunk;
    incoming.ordinal := payload.ordinal;
  else
    undefine incoming;
  endif;

  -- Every beat of the model completes one host line. A first beat issued
  -- straight from the geometry stage has its line taken from the credits a
  -- cycle late, so it waits until the credits cover the next beat as well.
  fire := false;
  is_last := false;
  if current_valid then
    is_last := beat = current.last_beat;
    fire := host_credits >= 1;
    issuing := current;
    issue_beat := beat;
  elsif payload.valid then
    is_last := incoming.last_beat = 0;
    fire := !direct_fired & host_credits >= DIRECT_CREDITS;
    issuing := incoming;
    issue_beat := 0;
  endif;

  if fire then
    if issue_beat = 0 then
      assert slots[issuing.slot0].busy & slots[issuing.slot0].complete & !slots[issuing.slot0].orphan
             & slots[issuing.slot0].serial = issuing.serial & slots[issuing.slot0].index = issuing.chunk
             "packer reads a slot that does not hold its chunk";
    else
      assert slots[issuing.slot1].busy & slots[issuing.slot1].complete & !slots[issuing.slot1].orphan
             & slots[issuing.slot1].serial = issuing.serial & slots[issuing.slot1].index = issuing.chunk + 1
             "packer reads a second slot that does not hold its chunk";
    endif;
  endif;

  if sent.valid then
    assert slots[sent.slot].busy & slots[sent.slot].complete & !slots[sent.slot].orphan
           & slots[sent.slot].tag = sent.tag & slots[sent.slot].serial = ghost[sent.tag].serial
           "packer frees a slot that does not hold its chunk";
    assert slots[sent.slot].index = ghost[sent.tag].freed "chunks freed out of order";
  endif;

  -- Tracker: per command

  next_trackers := trackers;
  for c: TagId do
    if select_valid & select_operation = OpAdmit & st = c then
      next_trackers[c].chunk := 0;
      next_trackers[c].kind := word.aligned ? KindLow : KindFirst;
      next_trackers[c].size := word.size;
      next_trackers[c].aligned := word.aligned;
      next_trackers[c].ahead := 0;
      next_trackers[c].at_last := word.last = 0;
      next_trackers[c].ended := false;
      for p: Position do next_trackers[c].complete[p] := false; endfor;
    elsif !isundefined(trackers[c].chunk) then
      complete_next := trackers[c].complete;
      if DONE_MERGES then
        if sent.valid & sent.tag = c then complete_next[sent.position] := false; endif;
        if done & !done_orphan & done_tag = c then complete_next[done_position] := true; endif;
      else
        if sent.valid & sent.tag = c then
          complete_next[sent.position] := false;
        elsif done & !done_orphan & done_tag = c then
          complete_next[done_position] := true;
        endif;
      endif;
      if expire_valid & st = c then
        for p: Position do complete_next[p] := false; endfor;
      endif;
      if select_payload & st = c then
        next_trackers[c].kind := next_kind;
        next_trackers[c].chunk := trackers[c].chunk + (next_step ? 1 : 0);
        next_trackers[c].at_last := next_at_last;
        next_trackers[c].ended := select_last;
      endif;
      next_trackers[c].ahead := trackers[c].ahead
                                + ((select_payload & st = c & next_step) ? 1 : 0)
                                - ((sent.valid & sent.tag = c) ? 1 : 0);
      next_trackers[c].complete := complete_next;
    endif;
  endfor;

  -- Tracker: per slot
  -- A chunk_done in the cycle its command is ended makes an orphan too,
  -- released with its credit in the next cycle.

  next_orphan.valid := done & (done_orphan | (ORPHAN_AT_EXPIRE & expire_valid & owned[done_slot]));
  if next_orphan.valid then next_orphan.slot := done_slot; else undefine next_orphan.slot; endif;

  next_slots := slots;
  for s: SlotId do
    release[s] := (orphan_done.valid & orphan_done.slot = s)
                  | (sent.valid & sent.slot = s)
                  | (expire_valid & owned[s] & slots[s].complete);
    if assign.valid & assign.slot = s then
      next_slots[s].busy := true;
      next_slots[s].complete := false;
      next_slots[s].orphan := false;
      next_slots[s].tag := assign.tag;
      next_slots[s].position := assign.position;
      next_slots[s].serial := assign.serial;
      next_slots[s].index := assign.index;
      next_slots[s].writing := true;
    else
      if (orphan_done.valid & orphan_done.slot = s) | (sent.valid & sent.slot = s) then
        next_slots[s].busy := false;
      elsif expire_valid & owned[s] & !(done & done_slot = s) then
        next_slots[s].busy := !slots[s].complete;
      endif;
      if expire_valid & owned[s] then
        next_slots[s].complete := false;
        next_slots[s].orphan := !slots[s].complete;
      elsif done & done_slot = s then
        next_slots[s].complete := !slots[s].orphan;
      elsif sent.valid & sent.slot = s then
        next_slots[s].complete := false;
      endif;
      if done & done_slot = s then next_slots[s].writing := false; endif;
    endif;
    if !next_slots[s].busy then
      undefine next_slots[s];
      next_slots[s].busy := false;
      next_slots[s].complete := false;
      next_slots[s].orphan := false;
    endif;
  endfor;

  -- Slot manager: free slots and credits

  for s: SlotId do
    free_vector[s] := (free_vector[s] & !(accept & taken_slot = s)) | release[s];
  endfor;
  free_credits := free_credits
                  - (admit_valid ? window_of(word.last + 1) : 0)
                  + ((sent.valid & sent.returns) ? 1 : 0)
                  + (orphan_done.valid ? 1 : 0)
                  + (expire_apply.valid ? expire_apply.returns : 0);

  -- Slot manager: window state, per command

  next_windows := windows;
  for c: TagId do
    if admit_valid & st = c then
      next_windows[c].sent_base := 0;
      for p: Position do next_windows[c].received[p] := false; endfor;
    elsif expire_apply.valid & expire_apply.tag = c then
      next_windows[c].sent_base := expire_apply.base;
      next_windows[c].received := expire_apply.seen;
    elsif check.valid & check.tag = c & late & windows[c].closing then
      next_windows[c].sent_base := late_base;
      next_windows[c].received := late_seen;
    else
      if accept & check.tag = c then
        next_windows[c].received[position_of(check.index)] := true;
      endif;
      if sent.valid & sent.tag = c then
        next_windows[c].received[sent.position] := false;
        next_windows[c].sent_base := windows[c].sent_base + 1;
      endif;
    endif;
    if expire_apply.valid & expire_apply.tag = c then
      next_windows[c].closing := expire_apply.closing;
    elsif (settles & check.tag = c) | (tag_clear.valid & tag_clear.tag = c) then
      next_windows[c].closing := false;
    endif;
  endfor;

  -- Command table: per command flops

  next_commands := commands;
  for c: TagId do
    if admit_valid & st = c then
      next_commands[c].open := true;
      next_commands[c].dead := false;
      next_commands[c].last := word.last;
    else
      if completion_push.valid & completion_push.tag = c then
        next_commands[c].open := false;
        next_commands[c].dead := false;
      endif;
      if expire_valid & st = c then
        next_commands[c].dead := true;
      endif;
    endif;
  endfor;

  -- Completion build, from the tracker flops and the macro read of the cycle before

  if build.valid then
    assert context_read = build.serial "completion built from another command's context";
    assert end_count > 0 & end_order[0] = build.tag "completions out of end order";
    for k: EndSlot do
      if k + 1 < end_count then end_order[k] := end_order[k + 1]; endif;
    endfor;
    end_count := end_count - 1;
    undefine end_order[end_count];
    if build.timeout then
      assert build.chunks = ghost[build.tag].freed "completion counts chunks not sent in full";
    else
      assert ghost[build.tag].host
             = payloads_of(commands[build.tag].last, trackers[build.tag].size, trackers[build.tag].aligned)
             "completion before every payload reached the host";
    endif;
  endif;

  next_build.valid := select_valid & select_operation = OpComplete;
  if next_build.valid then
    next_build.tag := st;
    next_build.timeout := select_timeout;
    next_build.serial := ghost[st].serial;
    if select_timeout then
      next_build.chunks := trackers[st].chunk;
    else
      next_build.chunks := commands[st].last + 1;
    endif;
  else
    undefine next_build;
    next_build.valid := false;
  endif;

  -- Completion queue and port

  credit := false;
  if cpl_ready & completion_count > 0 then
    credit := true;
    completed := completed + 1;
    for k: CompletionSlot do
      if k + 1 < completion_count then completion_queue[k] := completion_queue[k + 1]; endif;
    endfor;
    completion_count := completion_count - 1;
    undefine completion_queue[completion_count];
  endif;
  if completion_push.valid then
    assert completion_count < COMPLETION_DEPTH "completion queue overflow";
    completion_queue[completion_count] := completion_push;
    completion_count := completion_count + 1;
  endif;
  completion_credits := completion_credits - (end_take ? 1 : 0) + (completion_credit ? 1 : 0);
  completion_credit := credit;
  completion_push := build;
  build := next_build;
  if completion_count > 0 then
    ghost[completion_queue[0].tag].offered := true;
  endif;

  -- Context macro, one port

  if select_valid & select_operation = OpAdmit then
    context[st] := word.serial;
    undefine context_read;
  elsif select_valid & select_operation != OpExpire then
    context_read := context[st];
  else
    undefine context_read;
  endif;

  -- Tracker: ended-command entries reserved, payload record, select register

  end_free := end_free - (((select_payload & select_last) | expire_valid) ? 1 : 0) + (end_take ? 1 : 0);

  if select_payload then
    for k: TagId do priority_mask[k] := k > st; endfor;
    payload.valid := true;
    payload.tag := st;
    payload.slot0 := slot0;
    if spans(st) then payload.slot1 := slot1; else undefine payload.slot1; endif;
    payload.chunk := trackers[st].chunk;
    payload.kind := trackers[st].kind;
    payload.size := trackers[st].size;
    payload.aligned := trackers[st].aligned;
    payload.last := select_last;
    payload.returns := commands[st].last - trackers[st].chunk < WINDOW;
    payload.serial := ghost[st].serial;
    payload.ordinal := ghost[st].scheduled;
    ghost[st].scheduled := ghost[st].scheduled + 1;
  else
    undefine payload;
    payload.valid := false;
  endif;

  if expire_valid then
    ghost[st].timed_out := true;
  endif;

  if operation.valid then
    select_valid := true;
    select_operation := operation.kind;
    select_grant := operation.tag;
    if operation.kind = OpComplete then
      select_timeout := operation.timeout;
    else
      undefine select_timeout;
    endif;
  elsif select_now then
    select_valid := true;
    select_operation := OpPayload;
    select_grant := grant;
    undefine select_timeout;
  else
    select_valid := false;
    undefine select_operation;
    undefine select_grant;
    undefine select_timeout;
  endif;

  -- Command table: operation issue

  if admit_now then
    operation.valid := true;
    operation.kind := OpAdmit;
    operation.tag := offer.tag;
    undefine operation.timeout;
  elsif end_take then
    operation.valid := true;
    operation.kind := OpComplete;
    operation.tag := ended[0].tag;
    operation.timeout := ended[0].timeout;
  elsif expire_issue then
    operation.valid := true;
    operation.kind := OpExpire;
    operation.tag := expire_tag;
    undefine operation.timeout;
    timeouts_left := timeouts_left - 1;
  else
    undefine operation;
    operation.valid := false;
  endif;

  -- Slot manager: expire apply, assignment

  if expire_valid then
    expire_apply.valid := true;
    expire_apply.tag := st;
    expire_apply.returns := expire_window - expire_writing;
    expire_apply.base := expire_base;
    expire_apply.seen := expire_seen;
    expire_apply.closing := expire_base <= commands[st].last;
  else
    undefine expire_apply;
    expire_apply.valid := false;
  endif;

  if accept then
    assign.valid := true;
    assign.slot := taken_slot;
    assign.tag := check.tag;
    assign.position := position_of(check.index);
    assign.serial := ghost[check.tag].serial;
    assign.index := check.index;
  else
    undefine assign;
    assign.valid := false;
  endif;

  -- Packer: chunk freed, host lines, ended commands

  next_sent.valid := fire & issuing.frees & issue_beat = 0;
  if next_sent.valid then
    next_sent.tag := issuing.tag;
    next_sent.slot := issuing.slot0;
    next_sent.position := issuing.position;
    next_sent.returns := issuing.returns;
  else
    undefine next_sent;
    next_sent.valid := false;
  endif;

  new_line.valid := fire;
  if fire then
    new_line.tag := issuing.tag;
    new_line.payload_last := is_last;
    new_line.command_last := is_last & issuing.command_last;
    new_line.serial := issuing.serial;
    new_line.ordinal := issuing.ordinal;
  else
    undefine new_line;
    new_line.valid := false;
  endif;

  -- The ended-command queue counts the lines pushed and not yet credited
  -- ahead of each entry, which is what its line numbers compare.
  push := lines[LINE_STAGES - 1];
  outstanding := host_count + (host_credit ? 1 : 0);
  pushed := outstanding + (push.valid ? 1 : 0);
  for k: EndSlot do
    if k < ended_count & !ended[k].released then
      if ended[k].lines = 0 then
        ended[k].released := true;
        undefine ended[k].lines;
      else
        ended[k].lines := ended[k].lines - (host_credit ? 1 : 0);
      endif;
    endif;
  endfor;
  if end_take then
    for k: EndSlot do
      if k + 1 < ended_count then ended[k] := ended[k + 1]; endif;
    endfor;
    ended_count := ended_count - 1;
    undefine ended[ended_count];
  endif;
  if push.valid & push.command_last then
    assert ended_count < TAGS "ended-command queue overflow";
    ended[ended_count].tag := push.tag;
    ended[ended_count].timeout := false;
    ended[ended_count].released := false;
    ended[ended_count].lines := pushed - (host_credit ? 1 : 0);
    ended_count := ended_count + 1;
    assert end_count < TAGS "end order overflow";
    end_order[end_count] := push.tag;
    end_count := end_count + 1;
  endif;
  if expire_valid then
    assert ended_count < TAGS "ended-command queue overflow";
    ended[ended_count].tag := st;
    ended[ended_count].timeout := true;
    if pushed = 0 then
      ended[ended_count].released := true;
    else
      ended[ended_count].released := false;
      ended[ended_count].lines := pushed - (host_credit ? 1 : 0);
    endif;
    ended_count := ended_count + 1;
    assert end_count < TAGS "end order overflow";
    end_order[end_count] := st;
    end_count := end_count + 1;
  endif;

  -- host port
  credit := false;
  if host_ready & host_count > 0 then
    credit := true;
    t := host_queue[0].tag;
    assert host_queue[0].serial = ghost[t].serial & host_queue[0].ordinal = ghost[t].host
           "host receives a payload out of order";
    if host_queue[0].payload_last then ghost[t].host := ghost[t].host + 1; endif;
    for k: HostSlot do
      if k + 1 < host_count then host_queue[k] := host_queue[k + 1]; endif;
    endfor;
    host_count := host_count - 1;
    undefine host_queue[host_count];
  endif;
  if push.valid then
    assert host_count < HOST_DEPTH "host queue overflow";
    host_queue[host_count] := push;
    host_count := host_count + 1;
  endif;
  assert host_credits + (host_credit ? 1 : 0) >= ((fire & current_valid) ? 1 : 0) + (direct_fired ? 1 : 0)
         "packer issues beyond its host credits";
  host_credits := host_credits - ((fire & current_valid) ? 1 : 0) - (direct_fired ? 1 : 0)
                  + (host_credit ? 1 : 0);
  host_credit := credit;

  for k := LINE_STAGES - 1 to 1 by -1 do
    lines[k] := lines[k - 1];
  endfor;
  lines[0] := new_line;

  -- Packer: payload entries

  take_next := !current_valid | (fire & is_last);
  from_queue := queue_count != 0;
  queue_push := record_valid & current_valid & !(fire & is_last & !from_queue);
  direct_fired := fire & !current_valid;
  if current_valid then
    if fire & is_last then
      if from_queue then
        current := queue[0];
        for q: QueueSlot do
          if q + 1 < queue_count then queue[q] := queue[q + 1]; endif;
        endfor;
        queue_count := queue_count - 1;
        undefine queue[queue_count];
        beat := 0;
      elsif record_valid then
        current := incoming;
        beat := 0;
      else
        current_valid := false;
        undefine current;
        undefine beat;
      endif;
    elsif fire then
      beat := beat + 1;
    endif;
    if queue_push then
      assert queue_count < PACKER_ENTRIES - 1 "packer entry overflow";
      queue[queue_count] := incoming;
      queue_count := queue_count + 1;
    endif;
  elsif record_valid then
    if fire & is_last then
      undefine current;
      undefine beat;
    else
      current_valid := true;
      current := incoming;
      beat := fire ? 1 : 0;
    endif;
  endif;

  -- The model's view of admissions

  if admit_valid then
    t := st;
    ghost[t].admitted := true;
    ghost[t].serial := word.serial;
    ghost[t].timed_out := false;
    ghost[t].offered := false;
    for i: Index do
      ghost[t].pool[i] := (i <= word.last) ? PoolIdle : PoolDelivered;
    endfor;
    ghost[t].scheduled := 0;
    ghost[t].host := 0;
    ghost[t].freed := 0;
  endif;
  if sent.valid then
    ghost[sent.tag].freed := ghost[sent.tag].freed + 1;
  endif;

  -- Assignments at the edge

  commands := next_commands;
  windows := next_windows;
  trackers := next_trackers;
  slots := next_slots;
  sent := next_sent;
  orphan_done := next_orphan;

  -- Command port
  -- The word is sampled while no admission is on its way, cmd_ready rises a
  -- cycle later once the credits cover the window, and the transfer admits.

  if transfer then
    word := offer;
    offer_valid := false;
    undefine offer;
  elsif !(select_valid & select_operation = OpAdmit) & !admit_now & !(operation.valid & operation.kind = OpAdmit) then
    undefine word;
  endif;
  if transfer then
    ready := false;
  elsif !ready then
    ready := acceptable;
  endif;
  if transfer then
    sampled := false;
  elsif !ready_before & !admitting_before then
    sampled := offer_valid_before;
  endif;
  if command_choice != 0 then
    choice := command_choice - 1;
    mode := choice / MAX_CHUNKS;
    issued := issued + 1;
    offer_valid := true;
    offer.tag := tag_of(issued);
    offer.serial := issued;
    offer.last := choice % MAX_CHUNKS;
    offer.size := mode < 2;
    offer.aligned := mode % 2 = 0;
  endif;

  -- The pool and the header register

  if settles then
    for i: Index do
      assert i = check.index | ghost[check.tag].pool[i] != PoolIdle
             "closing ends before every owed chunk has arrived";
    endfor;
  endif;
  if check.valid & !check.repeat then
    if accept then
      ghost[check.tag].pool[check.index] := PoolWriting;
    elsif check_held then
      ghost[check.tag].pool[check.index] := PoolIdle;
    else
      ghost[check.tag].pool[check.index] := PoolDelivered;
    endif;
  endif;
  if done then
    if done_serial = ghost[done_tag].serial then
      ghost[done_tag].pool[done_index] := PoolDelivered;
    endif;
  endif;
  if header != 0 then
    check.valid := true;
    check.tag := (header - 1) / MAX_CHUNKS;
    check.index := (header - 1) % MAX_CHUNKS;
    check.repeat := ghost[check.tag].pool[check.index] = PoolDelivered;
    if check.repeat then
      repeats_left := repeats_left - 1;
    else
      ghost[check.tag].pool[check.index] := PoolChecking;
    endif;
  else
    undefine check;
    check.valid := false;
  endif;

  if clear_choice != 0 then
    t := clear_choice - 1;
    for i: Index do
      if ghost[t].pool[i] = PoolIdle then ghost[t].pool[i] := PoolDelivered; endif;
    endfor;
    tag_clear.valid := true;
    tag_clear.tag := t;
  else
    undefine tag_clear;
    tag_clear.valid := false;
  endif;

  -- Flops of a free tag hold nothing the design reads, and a finished
  -- command leaves only what the source still looks at.

  for c: TagId do
    if !commands[c].open then
      commands[c].dead := false;
      undefine trackers[c];
      undefine context[c];
      if !windows[c].closing then
        undefine commands[c].last;
        undefine windows[c];
        windows[c].closing := false;
      endif;
      if ghost[c].admitted & ghost[c].offered & pool_settled(c) & !isundefined(ghost[c].serial) then
        if lines_out(ghost[c].serial) = 0 then
          undefine ghost[c].serial;
          undefine ghost[c].timed_out;
          undefine ghost[c].scheduled;
          undefine ghost[c].host;
          undefine ghost[c].freed;
        endif;
      endif;
    endif;
  endfor;
end;

startstate "reset"
  undefine commands;
  undefine word;
  undefine operation;
  undefine build;
  undefine completion_push;
  undefine windows;
  undefine check;
  undefine assign;
  undefine expire_apply;
  undefine tag_clear;
  undefine trackers;
  undefine slots;
  undefine select_operation;
  undefine select_grant;
  undefine select_timeout;
  undefine payload;
  undefine orphan_done;
  undefine context;
  undefine context_read;
  undefine queue;
  undefine current;
  undefine beat;
  undefine sent;
  undefine lines;
  undefine ended;
  undefine host_queue;
  undefine completion_queue;
  undefine offer;
  undefine ghost;
  undefine end_order;

  for t: TagId do
    commands[t].open := false;
    commands[t].dead := false;
    windows[t].closing := false;
    priority_mask[t] := false;
    ghost[t].admitted := false;
    ghost[t].offered := false;
    for i: Index do ghost[t].pool[i] := PoolDelivered; endfor;
  endfor;
  for s: SlotId do
    slots[s].busy := false;
    slots[s].complete := false;
    slots[s].orphan := false;
    free_vector[s] := true;
  endfor;
  for k: Stage do lines[k].valid := false; endfor;
  sampled := false;
  ready := false;
  operation.valid := false;
  build.valid := false;
  completion_push.valid := false;
  completion_credits := COMPLETION_DEPTH;
  timeouts_left := TIMEOUTS;
  repeats_left := LATE_REPEATS;
  check.valid := false;
  assign.valid := false;
  expire_apply.valid := false;
  free_credits := SLOTS;
  tag_clear.valid := false;
  select_valid := false;
  payload.valid := false;
  end_free := END_DEPTH;
  orphan_done.valid := false;
  queue_count := 0;
  current_valid := false;
  direct_fired := false;
  host_credits := HOST_DEPTH;
  sent.valid := false;
  ended_count := 0;
  host_count := 0;
  host_credit := false;
  completion_count := 0;
  completion_credit := false;
  issued := 0;
  offer_valid := false;
  end_count := 0;
  completed := 0;
endstartstate;

-- Inputs of one cycle
-- A header reaching the check, a chunk_done, the host and completion port
-- handshakes and a timeout can all fall in one cycle. A command word or a
-- tag_clear comes in a cycle without a header or chunk_done, which loses no
-- collision because both act only cycles later.

ruleset header: HeaderChoice; host_ready: boolean; cpl_ready: boolean; expire: TagCount do
  rule "cycle"
    host_ready = (host_count > 0 & (!HOST_STALLS | host_ready))
    & cpl_ready = (completion_count > 0 & (!COMPLETION_STALLS | cpl_ready))
    & header_allowed(header) & expire_choice_allowed(expire)
  ==>
  var none: SlotId;
  begin
    undefine none;
    clock(header, false, none, host_ready, cpl_ready, expire, 0, 0);
  endrule;

  ruleset s: SlotId do
    rule "cycle with chunk_done"
      host_ready = (host_count > 0 & (!HOST_STALLS | host_ready))
      & cpl_ready = (completion_count > 0 & (!COMPLETION_STALLS | cpl_ready))
      & slots[s].busy & slots[s].writing
      & header_allowed(header) & expire_choice_allowed(expire)
    ==>
    begin
      clock(header, true, s, host_ready, cpl_ready, expire, 0, 0);
    endrule;
  endruleset;
endruleset;

ruleset command_choice: 1..MODES*MAX_CHUNKS; host_ready: boolean; cpl_ready: boolean do
  rule "cycle with a command word"
    host_ready = (host_count > 0 & (!HOST_STALLS | host_ready))
    & cpl_ready = (completion_count > 0 & (!COMPLETION_STALLS | cpl_ready))
    & command_allowed(command_choice)
  ==>
  var none: SlotId;
  begin
    undefine none;
    clock(0, false, none, host_ready, cpl_ready, 0, command_choice, 0);
  endrule;
endruleset;

ruleset clear_choice: 1..TAGS; host_ready: boolean; cpl_ready: boolean do
  rule "cycle with a tag_clear after the pool discards"
    host_ready = (host_count > 0 & (!HOST_STALLS | host_ready))
    & cpl_ready = (completion_count > 0 & (!COMPLETION_STALLS | cpl_ready))
    & clear_allowed(clear_choice)
  ==>
  var none: SlotId;
  begin
    undefine none;
    clock(0, false, none, host_ready, cpl_ready, 0, 0, clear_choice);
  endrule;
endruleset;

-- Properties

invariant "free vector matches the slot flops"
  forall s: SlotId do free_vector[s] = (!slots[s].busy & !(assign.valid & assign.slot = s)) endforall;

invariant "credit conservation"
  free_credits
  + ((commands[0].open & !commands[0].dead) ? window_of(commands[0].last + 1 - windows[0].sent_base) : 0)
  + ((commands[1].open & !commands[1].dead) ? window_of(commands[1].last + 1 - windows[1].sent_base) : 0)
  + (expire_apply.valid ? expire_apply.returns : 0)
  + orphan_slots()
  = SLOTS;

invariant "slot held by its open command"
  forall s: SlotId do
    (slots[s].busy & !slots[s].orphan)
    -> (live(slots[s].tag) & slots[s].serial = ghost[slots[s].tag].serial
        & slots[s].index >= windows[slots[s].tag].sent_base
        & slots[s].index < windows[slots[s].tag].sent_base + WINDOW)
  endforall;

invariant "orphan slot has its chunk in flight"
  forall s: SlotId do
    (slots[s].busy & slots[s].orphan) -> (slots[s].writing | (orphan_done.valid & orphan_done.slot = s))
  endforall;

invariant "one slot per window position"
  forall s: SlotId do forall r: SlotId do
    (s != r & slots[s].busy & !slots[s].orphan & slots[r].busy & !slots[r].orphan & slots[s].tag = slots[r].tag)
    -> slots[s].position != slots[r].position
  endforall endforall;

invariant "window masks match the slot flops"
  forall t: TagId do forall p: Position do
    live(t) ->
      (windows[t].received[p] = ((assign.valid & assign.tag = t & assign.position = p)
         | exists s: SlotId do slots[s].busy & !slots[s].orphan & slots[s].tag = t & slots[s].position = p endexists))
      & (trackers[t].complete[p] = exists s: SlotId do
         slots[s].busy & !slots[s].orphan & slots[s].tag = t & slots[s].position = p & slots[s].complete endexists)
  endforall endforall;

invariant "tracker position runs ahead of the window base"
  forall t: TagId do
    live(t) -> (trackers[t].chunk = windows[t].sent_base + trackers[t].ahead
                & windows[t].sent_base = ghost[t].freed)
  endforall;

invariant "host credit conservation"
  host_credits + lines_in_flight() + host_count + (host_credit ? 1 : 0) - (direct_fired ? 1 : 0)
  = HOST_DEPTH;

invariant "completion credit conservation"
  completion_credits
  + ((operation.valid & operation.kind = OpComplete) ? 1 : 0)
  + ((select_valid & select_operation = OpComplete) ? 1 : 0)
  + (build.valid ? 1 : 0) + (completion_push.valid ? 1 : 0)
  + completion_count + (completion_credit ? 1 : 0)
  = COMPLETION_DEPTH;

invariant "completion offered after the command's host lines are accepted"
  CHECK_LINES_BEFORE_COMPLETION ->
    (completion_count > 0 -> lines_out(completion_queue[0].serial) = 0);

invariant "ended-command entries within the reserve"
  ended_count <= END_DEPTH - end_free;

liveness "every command completes and the core drains"
  !REACH_END | completed = COMMANDS & free_credits = SLOTS
  & forall s: SlotId do !slots[s].busy endforall
  & forall t: TagId do !windows[t].closing endforall;

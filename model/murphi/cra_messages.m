-- Mebsuta-CRA admission and release, message level

const
  -- Reserved pair and acceptance span, 2 and 8 chunks at full size.
  PAIR: 2;
  SPAN: 3;
  -- Admission leaves this many credits in the pool, 8 at full size. One
  -- credit covers the span past a command's pair here, as 8 covers the six
  -- of a full-size command.
  ADMIT_RESERVE: 1;
  -- The pool starts each command's chunks in index order. Set false to let
  -- it start them in any order.
  IN_ORDER: true;
  -- The closing state counts the owed indices beyond its mask. Set false to
  -- keep the mask alone.
  CLOSING_COUNTS: true;
  SLOTS: 3;
  PORTS: 2;
  TAGS: 2;
  COMMANDS: 3;
  MAX_CHUNKS: 4;
  PORT_DEPTH: 2;
  -- The source reuses a timed-out tag only after the pool has delivered or
  -- discarded the old command's chunks, and after tag_clear if it discarded
  -- any. Set false to let it reuse a tag as soon as the completion is seen.
  SOURCE_WAITS: true;
  -- After a datapath reset the source reuses a tag that was open only once
  -- the pool has delivered or discarded the old command's chunks. Set false
  -- to let it reuse the tag at once.
  RESET_WAITS: true;
  -- faults: chunks the pool loses, progress timeouts, datapath resets
  LOSSES: 0;
  TIMEOUTS: false;
  RESETS: 0;
  -- every state can still reach the idle state
  REACH_IDLE: true;

type
  SlotId: scalarset(SLOTS);
  PortId: scalarset(PORTS);
  TagId: scalarset(TAGS);
  CommandId: 0..COMMANDS-1;
  CommandCount: 0..COMMANDS;
  Index: 0..MAX_CHUNKS-1;
  ChunkCount: 1..MAX_CHUNKS;
  Position: 0..MAX_CHUNKS+1;
  CreditCount: 0..SLOTS;
  FifoCount: 0..PORT_DEPTH;
  FifoIndex: 0..PORT_DEPTH-1;
  PairCount: 0..PAIR;
  MaskIndex: 0..SPAN-1;

  SlotState: enum { SlotFree, SlotWriting, SlotDropOnDone, SlotStored };
  TagState: enum { TagFree, TagOpen, TagClosing };
  PoolState: enum { InPool, OnPort, Delivered, Lost };
  SourceState: enum { Unissued, AtPort, Admitted, Rejected, Completed, Dropped, Retired };

  Slot: record
    state: SlotState;
    tag: TagId;
    index: Index;
    owner: CommandId;
  end;

  TagEntry: record
    state: TagState;
    owner: CommandId;
    chunks: ChunkCount;
    aligned: boolean;
    base: Position;
    payload: Position;
    reserved: PairCount;
    received: array [Index] of boolean;
    -- closing state, fixed at the timeout
    closing_base: Position;
    mask: array [MaskIndex] of boolean;
    count: 0..MAX_CHUNKS;
  end;

  Chunk: record
    command: CommandId;
    index: Index;
  end;

  Port: record
    count: FifoCount;
    fifo: array [FifoIndex] of Chunk;
    writing: boolean;
    slot: SlotId;
  end;

  Command: record
    state: SourceState;
    tag: TagId;
    chunks: ChunkCount;
    aligned: boolean;
    pool: array [Index] of PoolState;
    timed_out: boolean;
    cleared: boolean;
    host_next: Position;
  end;

var
  lost_chunks: 0..LOSSES;
  resets: 0..RESETS;
  slots: array [SlotId] of Slot;
  tags: array [TagId] of TagEntry;
  ports: array [PortId] of Port;
  free_credits: CreditCount;
  command_port: CommandCount;
  issued: CommandCount;
  packer_busy: boolean;
  packer_tag: TagId;
  commands: array [CommandId] of Command;

-- Payload geometry
-- An aligned command sends one payload per chunk. An unaligned one sends
-- chunks+1 payloads, payload k made of the tail of chunk k-1 and the head of
-- chunk k, so chunk k-1 is sent in full only when payload k has left.

function payload_count(n: ChunkCount; aligned: boolean): Position;
begin
  if aligned then return n; else return n + 1; endif;
end;

function payload_low(k: Position; aligned: boolean): Index;
begin
  if aligned | k = 0 then return k; else return k - 1; endif;
end;

function payload_high(k: Position; n: ChunkCount; aligned: boolean): Index;
begin
  if k < n then return k; else return n - 1; endif;
end;

function base_after(k: Position; aligned: boolean): Position;
begin
  if aligned then return k + 1; else return k; endif;
end;

function admission_credits(n: ChunkCount): PairCount;
begin
  if n < PAIR then return n; else return PAIR; endif;
end;

-- chunks of the reserved pair that have not arrived
function pair_owed(t: TagId): PairCount;
var n: PairCount;
begin
  n := 0;
  for i: Index do
    if i >= tags[t].base & i < tags[t].base + PAIR & i < tags[t].chunks
       & !tags[t].received[i] then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function stored(t: TagId; i: Index): boolean;
begin
  for s: SlotId do
    if slots[s].state = SlotStored & slots[s].tag = t & slots[s].index = i then
      return true;
    endif;
  endfor;
  return false;
end;

function payload_ready(t: TagId): boolean;
var k: Position;
begin
  k := tags[t].payload;
  if k >= payload_count(tags[t].chunks, tags[t].aligned) then return false; endif;
  for i := payload_low(k, tags[t].aligned) to payload_high(k, tags[t].chunks, tags[t].aligned) do
    if !stored(t, i) then return false; endif;
  endfor;
  return true;
end;

function owed(t: TagId): boolean;
begin
  for i: Index do
    if i < tags[t].chunks & !tags[t].received[i] then return true; endif;
  endfor;
  return false;
end;

function in_pool(c: CommandId): boolean;
begin
  for i: Index do
    if i < commands[c].chunks & (commands[c].pool[i] = InPool | commands[c].pool[i] = OnPort) then
      return true;
    endif;
  endfor;
  return false;
end;

function any_lost(c: CommandId): boolean;
begin
  for i: Index do
    if i < commands[c].chunks & commands[c].pool[i] = Lost then return true; endif;
  endfor;
  return false;
end;

function tag_reusable(t: TagId): boolean;
begin
  for c: CommandId do
    if c < issued & commands[c].state != Retired & commands[c].tag = t then
      if commands[c].state = AtPort | commands[c].state = Admitted then return false; endif;
      if commands[c].state = Dropped then
        if RESET_WAITS & in_pool(c) then return false; endif;
      elsif SOURCE_WAITS & (in_pool(c) | (any_lost(c) & !commands[c].cleared)) then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

function head_tag(p: PortId): TagId;
begin
  return commands[ports[p].fifo[0].command].tag;
end;

function head_new(p: PortId): boolean;
var t: TagId; i: Index;
begin
  if ports[p].count = 0 | ports[p].writing then return false; endif;
  t := head_tag(p);
  i := ports[p].fifo[0].index;
  return tags[t].state = TagOpen & i < tags[t].chunks & !tags[t].received[i];
end;

function head_in_pair(p: PortId): boolean;
begin
  return head_new(p) & ports[p].fifo[0].index < tags[head_tag(p)].base + PAIR;
end;

function head_in_span(p: PortId): boolean;
var i: Index; base: Position;
begin
  if !head_new(p) then return false; endif;
  i := ports[p].fifo[0].index;
  base := tags[head_tag(p)].base;
  return i >= base + PAIR & i < base + SPAN;
end;

function head_takes_slot(p: PortId): boolean;
begin
  return head_in_pair(p) | (head_in_span(p) & free_credits > 0);
end;

function head_dropped(p: PortId): boolean;
var t: TagId; i: Index;
begin
  if ports[p].count = 0 | ports[p].writing then return false; endif;
  t := head_tag(p);
  i := ports[p].fifo[0].index;
  if tags[t].state != TagOpen then return true; endif;
  return i >= tags[t].chunks | tags[t].received[i];
end;

function free_slots(): CreditCount;
var n: CreditCount;
begin
  n := 0;
  for s: SlotId do
    if slots[s].state = SlotFree then n := n + 1; endif;
  endfor;
  return n;
end;

function unused_reservations(): 0..PAIR*TAGS;
var n: 0..PAIR*TAGS;
begin
  n := 0;
  for t: TagId do
    if tags[t].state = TagOpen then n := n + tags[t].reserved; endif;
  endfor;
  return n;
end;

-- pool credits, span chunks in slots and slots to be freed at chunk_done
function reserve_held(): 0..SLOTS;
var n: 0..SLOTS;
begin
  n := free_credits;
  for s: SlotId do
    if slots[s].state = SlotDropOnDone then
      n := n + 1;
    elsif slots[s].state != SlotFree & tags[slots[s].tag].state = TagOpen then
      if slots[s].index >= tags[slots[s].tag].base + PAIR then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

function mask_clear(t: TagId): boolean;
begin
  for m: MaskIndex do
    if tags[t].mask[m] then return false; endif;
  endfor;
  return true;
end;

function quiescent(): boolean;
begin
  if issued < COMMANDS | command_port < COMMANDS | packer_busy then return false; endif;
  for c: CommandId do
    if commands[c].state != Retired then return false; endif;
  endfor;
  for t: TagId do
    if tags[t].state != TagFree then return false; endif;
  endfor;
  return free_credits = SLOTS;
end;

-- Tag and slot release
-- A command whose completion is seen and whose chunks have all drained is
-- reduced to Retired, so finished commands do not multiply the states.

procedure retire(c: CommandId);
begin
  if (commands[c].state = Completed & commands[c].cleared
      | commands[c].state = Rejected | commands[c].state = Dropped)
     & !in_pool(c) then
    undefine commands[c];
    commands[c].state := Retired;
  endif;
end;

procedure free_tag(t: TagId);
begin
  undefine tags[t];
  tags[t].state := TagFree;
end;

procedure free_slot(s: SlotId);
begin
  undefine slots[s];
  slots[s].state := SlotFree;
end;

procedure pop_port(p: PortId);
begin
  for j := 0 to PORT_DEPTH - 2 do
    ports[p].fifo[j] := ports[p].fifo[j + 1];
  endfor;
  undefine ports[p].fifo[PORT_DEPTH - 1];
  ports[p].count := ports[p].count - 1;
  ports[p].writing := false;
  undefine ports[p].slot;
end;

procedure deliver(p: PortId);
var head: Chunk;
begin
  head := ports[p].fifo[0];
  assert commands[head.command].pool[head.index] = OnPort "delivered chunk not on a port";
  commands[head.command].pool[head.index] := Delivered;
  pop_port(p);
  retire(head.command);
end;

-- Start state

startstate "reset"
  undefine slots;
  undefine tags;
  undefine ports;
  undefine commands;
  undefine packer_tag;
  for s: SlotId do slots[s].state := SlotFree; endfor;
  for t: TagId do tags[t].state := TagFree; endfor;
  for p: PortId do
    ports[p].count := 0;
    ports[p].writing := false;
  endfor;
  for c: CommandId do commands[c].state := Unissued; endfor;
  lost_chunks := 0;
  resets := 0;
  free_credits := SLOTS;
  command_port := 0;
  issued := 0;
  packer_busy := false;
  endstartstate;

-- Command source

ruleset t: TagId; n: ChunkCount; aligned: boolean do
  rule "source issues a command word"
    issued < COMMANDS & command_port = issued & tag_reusable(t)
  ==>
  begin
    commands[issued].state := AtPort;
    commands[issued].tag := t;
    commands[issued].chunks := n;
    commands[issued].aligned := aligned;
    commands[issued].timed_out := false;
    commands[issued].cleared := false;
    commands[issued].host_next := 0;
    for i: Index do
      if i < n then commands[issued].pool[i] := InPool; endif;
    endfor;
    issued := issued + 1;
  endrule;
endruleset;

-- Command port and admission
-- Commands are admitted in order, so a command short of credits holds the port.

function admission_waits(): boolean;
var n: ChunkCount;
begin
  if command_port >= issued then return false; endif;
  if tags[commands[command_port].tag].state != TagFree then return false; endif;
  n := commands[command_port].chunks;
  return free_credits < admission_credits(n) + ADMIT_RESERVE;
end;

rule "command port drops a command for a busy tag"
  command_port < issued & tags[commands[command_port].tag].state != TagFree
==>
begin
  commands[command_port].state := Rejected;
  retire(command_port);
  command_port := command_port + 1;
endrule;

rule "command port admits a command"
  command_port < issued
  & tags[commands[command_port].tag].state = TagFree
  & !admission_waits()
==>
var t: TagId; c: CommandId;
begin
  c := command_port;
  t := commands[c].tag;
  tags[t].state := TagOpen;
  tags[t].owner := c;
  tags[t].chunks := commands[c].chunks;
  tags[t].aligned := commands[c].aligned;
  tags[t].base := 0;
  tags[t].payload := 0;
  tags[t].reserved := admission_credits(commands[c].chunks);
  for i: Index do tags[t].received[i] := false; endfor;
  free_credits := free_credits - tags[t].reserved;
  commands[c].state := Admitted;
  command_port := command_port + 1;
endrule;

-- Decoder pool
-- The pool sends only chunks of commands whose word the block has taken,
-- each command's in index order, onto any port with room. A lost chunk
-- counts as started, so the pool goes on with the chunks after it.

ruleset c: CommandId; i: Index; p: PortId do
  rule "pool starts a chunk"
    c < command_port & commands[c].state != Retired
    & i < commands[c].chunks & commands[c].pool[i] = InPool
    & ports[p].count < PORT_DEPTH
    & (IN_ORDER -> forall j: Index do
                      j < i -> commands[c].pool[j] != InPool
                    endforall)
  ==>
  begin
    ports[p].fifo[ports[p].count].command := c;
    ports[p].fifo[ports[p].count].index := i;
    ports[p].count := ports[p].count + 1;
    commands[c].pool[i] := OnPort;
  endrule;
endruleset;

ruleset c: CommandId; i: Index do
  rule "pool loses a chunk"
    lost_chunks < LOSSES
    & c < command_port & commands[c].state != Retired
    & i < commands[c].chunks & commands[c].pool[i] = InPool
  ==>
  begin
    commands[c].pool[i] := Lost;
    lost_chunks := lost_chunks + 1;
    retire(c);
  endrule;

  -- The pool gives up the rest of a command that has ended without it.
  rule "pool discards a chunk"
    (commands[c].state = Completed & commands[c].timed_out
     | commands[c].state = Rejected | commands[c].state = Dropped)
    & i < commands[c].chunks & commands[c].pool[i] = InPool
  ==>
  begin
    commands[c].pool[i] := Lost;
    retire(c);
  endrule;
endruleset;

-- Datapath reset
-- Every command and chunk in the block is dropped. A chunk on a port
-- loses its remaining words to the framing check, and the pool goes on
-- with the chunks it still holds, whose tags are now free.

rule "datapath reset"
  resets < RESETS & issued > 0
==>
begin
  resets := resets + 1;
  for c: CommandId do
    if commands[c].state = Admitted then
      commands[c].state := Dropped;
    elsif commands[c].state = Completed then
      commands[c].cleared := true;
    endif;
  endfor;
  for s: SlotId do free_slot(s); endfor;
  for t: TagId do free_tag(t); endfor;
  free_credits := SLOTS;
  packer_busy := false;
  undefine packer_tag;
  for p: PortId do
    if ports[p].count > 0 then deliver(p); endif;
  endfor;
  for c: CommandId do
    if commands[c].state != Unissued then retire(c); endif;
  endfor;
endrule;

-- Decoder port header

ruleset p: PortId do
  rule "port header dropped"
    head_dropped(p)
  ==>
  var t: TagId; i: Index; owner: CommandId; ended: boolean;
  begin
    t := commands[ports[p].fifo[0].command].tag;
    i := ports[p].fifo[0].index;
    ended := false;

    -- late chunk of a closing tag
    if tags[t].state = TagClosing & i < tags[t].chunks then
      if i >= tags[t].closing_base + SPAN then
        if tags[t].count > 0 then tags[t].count := tags[t].count - 1; endif;
      elsif i >= tags[t].closing_base then
        tags[t].mask[i % SPAN] := false;
      endif;
      tags[t].received[i] := true;
      assert (mask_clear(t) & tags[t].count = 0) = !owed(t)
        "closing state ends when every owed chunk has arrived";
      if mask_clear(t) & tags[t].count = 0 then
        owner := tags[t].owner;
        ended := true;
        commands[owner].cleared := true;
        free_tag(t);
      endif;
    endif;

    deliver(p);
    if ended then retire(owner); endif;
  endrule;
endruleset;

ruleset p: PortId; s: SlotId do
  rule "port header takes a slot"
    head_takes_slot(p) & slots[s].state = SlotFree
  ==>
  var t: TagId; head: Chunk;
  begin
    head := ports[p].fifo[0];
    t := commands[head.command].tag;
    assert tags[t].owner = head.command "old command's chunk accepted for a new command";
    if head.index < tags[t].base + PAIR then
      assert tags[t].reserved > 0 "pair chunk without a reservation";
      tags[t].reserved := tags[t].reserved - 1;
    else
      free_credits := free_credits - 1;
    endif;
    slots[s].state := SlotWriting;
    slots[s].tag := t;
    slots[s].index := head.index;
    slots[s].owner := head.command;
    tags[t].received[head.index] := true;
    ports[p].writing := true;
    ports[p].slot := s;
  endrule;

  -- chunk_done
  rule "port completes a chunk"
    ports[p].count > 0 & ports[p].writing & ports[p].slot = s
  ==>
  begin
    switch slots[s].state
    case SlotWriting:
      slots[s].state := SlotStored;
    case SlotDropOnDone:
      free_slot(s);
      free_credits := free_credits + 1;
    else
      error "chunk_done for a slot that is not being written";
    endswitch;
    deliver(p);
  endrule;
endruleset;

-- A chunk that may be accepted always finds a slot, since a pair chunk has
-- its reservation and a span chunk its pool credit.
invariant "accepted chunk finds a free slot"
  forall p: PortId do
    head_takes_slot(p) -> exists s: SlotId do slots[s].state = SlotFree endexists
  endforall;

-- Packer
-- The packer takes a command whose whole next payload is stored, sends it,
-- and frees every chunk that payload finishes.

ruleset t: TagId do
  rule "packer takes a ready command"
    !packer_busy & tags[t].state = TagOpen & payload_ready(t)
  ==>
  begin
    packer_busy := true;
    packer_tag := t;
  endrule;
endruleset;

rule "host accepts the payload"
  packer_busy
==>
var t: TagId; c: CommandId; k: Position; found: 0..SLOTS; new_base: Position; entering: 0..MAX_CHUNKS+PAIR;
begin
  t := packer_tag;
  assert tags[t].state = TagOpen "packer holds a command that is not open";
  c := tags[t].owner;
  k := tags[t].payload;

  -- data check at the host
  assert commands[c].host_next = k "payload out of order";
  for i := payload_low(k, tags[t].aligned) to payload_high(k, tags[t].chunks, tags[t].aligned) do
    found := 0;
    for s: SlotId do
      if (slots[s].state = SlotStored | slots[s].state = SlotWriting)
         & slots[s].tag = t & slots[s].index = i then
        assert slots[s].state = SlotStored "packer reads a slot still being written";
        assert slots[s].owner = c "host receives another command's data";
        found := found + 1;
      endif;
    endfor;
    assert found = 1 "payload chunk not held in exactly one slot";
  endfor;
  commands[c].host_next := k + 1;

  -- release
  -- The freed slot's credit becomes the reservation of the chunk entering
  -- the pair, if that chunk is still to come, and goes to the pool otherwise.
  new_base := base_after(k, tags[t].aligned);
  for s: SlotId do
    if slots[s].state = SlotStored & slots[s].tag = t & slots[s].index < new_base then
      entering := slots[s].index + PAIR;
      if entering < tags[t].chunks & !tags[t].received[entering] then
        tags[t].reserved := tags[t].reserved + 1;
      else
        free_credits := free_credits + 1;
      endif;
      free_slot(s);
    endif;
  endfor;
  tags[t].base := new_base;
  tags[t].payload := k + 1;
  packer_busy := false;
  undefine packer_tag;

  -- completion after the last payload
  if k + 1 = payload_count(tags[t].chunks, tags[t].aligned) then
    assert commands[c].state = Admitted "second completion for a command";
    assert tags[t].reserved = 0 "completed command keeps a reservation";
    commands[c].state := Completed;
    commands[c].cleared := true;
    free_tag(t);
    retire(c);
  endif;
endrule;

-- Progress timeout
-- Only a command waiting for a missing chunk ages. Runs without timeouts
-- show that the admission rule alone completes every command.

ruleset t: TagId do
  rule "progress timeout ends a command"
    TIMEOUTS & tags[t].state = TagOpen & !(packer_busy & packer_tag = t) & !payload_ready(t)
  ==>
  var c: CommandId; stored_chunks: CreditCount;
  begin
    c := tags[t].owner;
    stored_chunks := 0;
    for s: SlotId do
      if slots[s].state = SlotStored & slots[s].tag = t then
        free_slot(s);
        stored_chunks := stored_chunks + 1;
      elsif slots[s].state = SlotWriting & slots[s].tag = t then
        slots[s].state := SlotDropOnDone;
      endif;
    endfor;
    free_credits := free_credits + tags[t].reserved + stored_chunks;
    tags[t].reserved := 0;

    -- owed indices, a mask over the span and a count beyond it
    tags[t].closing_base := tags[t].base;
    tags[t].count := 0;
    for m: MaskIndex do tags[t].mask[m] := false; endfor;
    for i: Index do
      if i >= tags[t].base & !tags[t].received[i] & i < tags[t].chunks then
        if i < tags[t].base + SPAN then
          tags[t].mask[i % SPAN] := true;
        elsif CLOSING_COUNTS then
          tags[t].count := tags[t].count + 1;
        endif;
      endif;
      assert (tags[t].received[i] & i < tags[t].chunks) -> i < tags[t].base + SPAN
        "chunk beyond the span arrived before the timeout";
    endfor;
    commands[c].state := Completed;
    commands[c].timed_out := true;
    tags[t].state := TagClosing;
    assert (mask_clear(t) & tags[t].count = 0) = !owed(t)
      "closing state ends when every owed chunk has arrived";
    if !owed(t) then
      commands[c].cleared := true;
      free_tag(t);
    endif;
    retire(c);
  endrule;

  -- The ring clears a closing tag only once the pool holds none of its chunks.
  rule "ring writes tag_clear"
    TIMEOUTS & tags[t].state = TagClosing & !in_pool(tags[t].owner)
  ==>
  var c: CommandId;
  begin
    c := tags[t].owner;
    commands[c].cleared := true;
    free_tag(t);
    retire(c);
  endrule;
endruleset;

-- Cases the run must reach
-- rumur counts a cover that is never hit as an error, so each cover is
-- taken as hit in a run whose sizes or faults rule its case out.

-- With one tag the source waits for the old command's chunks, so every
-- admission finds the whole pool.
cover "command waits for the admission reserve"
  ADMIT_RESERVE = 0 | (TAGS = 1 & SOURCE_WAITS)
  | (admission_waits()
     & free_credits >= admission_credits(commands[command_port].chunks));

-- After the last admission the pool and the span chunks in slots together
-- hold at least ADMIT_RESERVE credits. If that covers a command's span past
-- its pair, the pool runs empty under a waiting span chunk only when two
-- commands with whole pairs are open, which takes 2 * PAIR + ADMIT_RESERVE
-- slots.
cover "span chunk held for an empty pool"
  MAX_CHUNKS <= PAIR
  | (SPAN - PAIR <= ADMIT_RESERVE & (TAGS = 1 | SLOTS < 2 * PAIR + ADMIT_RESERVE))
  | exists p: PortId do head_in_span(p) & free_credits = 0 endexists;

cover "chunk held beyond the span"
  MAX_CHUNKS <= SPAN
  | exists p: PortId do
    head_new(p) & ports[p].fifo[0].index >= tags[head_tag(p)].base + SPAN
  endexists;

-- Commands of at most PAIR chunks take pool credits only at admission, so
-- with a reserve they never fill the last ADMIT_RESERVE slots.
cover "every slot holds a chunk"
  (MAX_CHUNKS <= PAIR & ADMIT_RESERVE > 0)
  | free_slots() = 0;

cover "every slot outside the reserve holds a chunk"
  free_slots() <= ADMIT_RESERVE;

cover "closing tag owed chunks beyond its mask"
  !TIMEOUTS | MAX_CHUNKS <= SPAN
  | exists t: TagId do tags[t].state = TagClosing & tags[t].count > 0 endexists;

rule "idle after the last command"
  quiescent()
==>
begin
endrule;

-- Slot ownership

invariant "slot holds one chunk of an open or closing tag"
  forall s: SlotId do
    slots[s].state != SlotFree ->
      (tags[slots[s].tag].state != TagFree | slots[s].state = SlotDropOnDone)
  endforall;

invariant "no two live slots hold one chunk"
  forall s: SlotId do forall r: SlotId do
    (s != r & slots[s].state != SlotFree & slots[r].state != SlotFree
     & slots[s].state != SlotDropOnDone & slots[r].state != SlotDropOnDone)
    -> !(slots[s].tag = slots[r].tag & slots[s].index = slots[r].index)
  endforall endforall;

invariant "closing tag keeps no stored chunk"
  forall s: SlotId do
    (slots[s].state = SlotStored | slots[s].state = SlotWriting)
    -> tags[slots[s].tag].state = TagOpen
  endforall;

invariant "stored chunk lies in its span"
  forall s: SlotId do
    (slots[s].state = SlotStored | slots[s].state = SlotWriting)
    -> (slots[s].index >= tags[slots[s].tag].base
        & slots[s].index < tags[slots[s].tag].base + SPAN
        & slots[s].owner = tags[slots[s].tag].owner)
  endforall;

-- Credits

invariant "credit conservation"
  free_slots() = free_credits + unused_reservations();

-- Only a span chunk takes the pool below the reserve, and its slot returns
-- the credit to the pool when it enters the pair or is dropped.
invariant "pool and span chunks hold the admission reserve"
  reserve_held() >= ADMIT_RESERVE;

invariant "open command reserves its pair"
  forall t: TagId do
    tags[t].state = TagOpen -> tags[t].reserved = pair_owed(t)
  endforall;

-- Completion

invariant "completed command received every payload"
  forall c: CommandId do
    (commands[c].state = Completed & !commands[c].timed_out)
    -> commands[c].host_next = payload_count(commands[c].chunks, commands[c].aligned)
  endforall;

-- Every admitted command completes or times out, and every chunk drains.
liveness "all commands finish"
  !REACH_IDLE | quiescent();

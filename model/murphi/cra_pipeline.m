-- Mebsuta-CRA reorder tracker and packer, cycle by cycle

const
  SLOTS: 3;
  TAGS: 2;
  COMMANDS: 3;
  MAX_CHUNKS: 3;
  WINDOW: 2;
  BEATS: 2;
  -- A chunk_done for the chunk that the advance makes next sets ready.
  DONE_BYPASS: true;
  -- A command in the advance stage cannot be selected in the same cycle.
  ADVANCE_EXCLUDES: true;

type
  SlotId: 0..SLOTS-1;
  TagId: 0..TAGS-1;
  CommandCount: 0..COMMANDS;
  Index: 0..MAX_CHUNKS-1;
  ChunkCount: 1..MAX_CHUNKS;
  Position: 0..MAX_CHUNKS;
  CreditCount: 0..SLOTS;
  BeatCount: 1..BEATS;

  SlotState: enum { SlotFree, SlotWriting, SlotStored };
  PackerState: enum { PackerIdle, PackerRestore, PackerBusy, PackerSave };
  EventKind: enum { NoEvent, ChunkDone, ChunkHeader, CommandWord };

  Slot: record
    state: SlotState;
    tag: TagId;
    index: Index;
  end;

  CommandFlops: record
    open: boolean;
    chunks: ChunkCount;
    next: Position;
    base: Position;
    credits: CreditCount;
    ready: boolean;
    started: array [Index] of boolean;
    done: array [Index] of boolean;
  end;

  Stage: record
    valid: boolean;
    tag: TagId;
    slot: SlotId;
  end;

var
  slots: array [SlotId] of Slot;
  commands: array [TagId] of CommandFlops;
  free_credits: CreditCount;
  round_robin: TagId;

  -- match and select register, and the handoff to the packer
  select_stage: Stage;
  handoff: Stage;

  -- packer and context macro
  packer: PackerState;
  packer_tag: TagId;
  packer_slot: SlotId;
  packer_position: Position;
  packer_beats: BeatCount;
  context: array [TagId] of Position;
  read_data: Position;

  -- command source
  issued: CommandCount;
  word_valid: boolean;
  word_chunks: ChunkCount;
  completed: CommandCount;

  -- host view
  host_next: array [TagId] of Position;

function tag_of(k: CommandCount): TagId;
begin
  return k % TAGS;
end;

function window_credits(n: ChunkCount; base: Position): CreditCount;
begin
  if n - base < WINDOW then return n - base; else return WINDOW; endif;
end;

function stored(t: TagId; i: Position): boolean;
begin
  for s: SlotId do
    if slots[s].state = SlotStored & slots[s].tag = t & slots[s].index = i then return true; endif;
  endfor;
  return false;
end;

function free_slot_count(): CreditCount;
var n: CreditCount;
begin
  n := 0;
  for s: SlotId do
    if slots[s].state = SlotFree then n := n + 1; endif;
  endfor;
  return n;
end;

function header_allowed(t: TagId; i: Index): boolean;
begin
  return commands[t].open & i < commands[t].chunks & !commands[t].started[i]
         & i < commands[t].base + WINDOW
         & (i = 0 | commands[t].done[i - 1]);
end;

procedure free_tag(t: TagId);
begin
  undefine commands[t];
  commands[t].open := false;
  undefine context[t];
  undefine host_next[t];
end;

-- One core cycle
-- Every decision below reads the flops as they were at the start of the
-- cycle, and the updates take effect together at the clock edge.

procedure clock(kind: EventKind; slot: SlotId; tag: TagId; index: Index; chunks: ChunkCount; host_ready: boolean);
var
  port_busy: boolean;
  handoff_taken: boolean;
  select_moves: boolean;
  advanced: boolean;
  advanced_tag: TagId;
  advanced_next: Position;
  chosen: boolean;
  chosen_tag: TagId;
  chosen_slot: SlotId;
  matches: 0..SLOTS;
  s: SlotId;
  t: TagId;
  new_base: Position;
  credits: CreditCount;
  finished: boolean;
  finished_tag: TagId;
begin
  port_busy := false;
  handoff_taken := false;
  finished := false;

  -- packer
  switch packer
  case PackerBusy:
    if host_ready then
      if packer_beats > 1 then
        packer_beats := packer_beats - 1;
      else
        t := packer_tag;
        s := packer_slot;
        assert slots[s].state = SlotStored & slots[s].tag = t "packer reads a slot it does not own";
        assert slots[s].index = packer_position "packer position disagrees with the slot";
        assert host_next[t] = slots[s].index "host receives a chunk out of order";
        host_next[t] := host_next[t] + 1;
        undefine slots[s];
        slots[s].state := SlotFree;
        packer_position := packer_position + 1;
        new_base := packer_position;
        commands[t].base := new_base;
        credits := window_credits(commands[t].chunks, new_base);
        free_credits := free_credits + commands[t].credits - credits;
        commands[t].credits := credits;

        if packer_position = commands[t].chunks then
          finished := true;
          finished_tag := t;
          packer := PackerIdle;
          undefine packer_tag;
          undefine packer_slot;
          undefine packer_position;
          undefine packer_beats;
        elsif handoff.valid & handoff.tag = t then
          -- the tracker picked the command we are on, so no save or restore
          handoff_taken := true;
          packer_slot := handoff.slot;
          packer_beats := BEATS;
        else
          packer := PackerSave;
          undefine packer_slot;
          undefine packer_beats;
        endif;
      endif;
    endif;

  case PackerSave:
    port_busy := true;
    context[packer_tag] := packer_position;
    packer := PackerIdle;
    undefine packer_tag;
    undefine packer_position;

  case PackerIdle:
    if handoff.valid then
      port_busy := true;
      handoff_taken := true;
      read_data := context[handoff.tag];
      packer := PackerRestore;
      packer_tag := handoff.tag;
      packer_slot := handoff.slot;
    endif;

  case PackerRestore:
    assert read_data = host_next[packer_tag] "restore returns a stale position";
    packer_position := read_data;
    undefine read_data;
    packer := PackerBusy;
    packer_beats := BEATS;
  endswitch;

  -- advance stage
  select_moves := select_stage.valid & (!handoff.valid | handoff_taken);
  advanced := false;
  if select_moves then
    advanced := true;
    advanced_tag := select_stage.tag;
    advanced_next := commands[advanced_tag].next + 1;
    handoff := select_stage;
  elsif handoff_taken then
    undefine handoff;
    handoff.valid := false;
  endif;

  -- match and select stage
  chosen := false;
  if !select_stage.valid | select_moves then
    for step := 0 to TAGS - 1 do
      t := (round_robin + step) % TAGS;
      if !chosen & commands[t].open & commands[t].ready
         & !(ADVANCE_EXCLUDES & advanced & advanced_tag = t) then
        chosen := true;
        chosen_tag := t;
      endif;
    endfor;
    if chosen then
      matches := 0;
      for r: SlotId do
        if slots[r].state = SlotStored & slots[r].tag = chosen_tag
           & slots[r].index = commands[chosen_tag].next then
          matches := matches + 1;
          chosen_slot := r;
        endif;
      endfor;
      assert matches = 1 "ready command without exactly one matching slot";
      select_stage.valid := true;
      select_stage.tag := chosen_tag;
      select_stage.slot := chosen_slot;
      round_robin := (chosen_tag + 1) % TAGS;
    elsif select_moves then
      undefine select_stage;
      select_stage.valid := false;
    endif;
  endif;

  -- slot and ready flops
  if advanced then
    commands[advanced_tag].next := advanced_next;
    commands[advanced_tag].ready := advanced_next < commands[advanced_tag].chunks
                                    & stored(advanced_tag, advanced_next);
  endif;

  switch kind
  case ChunkDone:
    assert slots[slot].state = SlotWriting "chunk_done for a slot that is not being written";
    slots[slot].state := SlotStored;
    t := slots[slot].tag;
    commands[t].done[slots[slot].index] := true;
    if slots[slot].index = commands[t].next & !(advanced & advanced_tag = t) then
      commands[t].ready := true;
    endif;
    if DONE_BYPASS & advanced & advanced_tag = t & slots[slot].index = advanced_next then
      commands[t].ready := true;
    endif;

  case ChunkHeader:
    assert free_slot_count() > 0 "window chunk finds no free slot";
    chosen := false;
    for r: SlotId do
      if !chosen & slots[r].state = SlotFree then
        chosen := true;
        slots[r].state := SlotWriting;
        slots[r].tag := tag;
        slots[r].index := index;
      endif;
    endfor;
    commands[tag].started[index] := true;

  case CommandWord:
    word_valid := true;
    word_chunks := chunks;
    issued := issued + 1;
  else
  endswitch;

  -- completion, then admission of the waiting command word
  -- The load writes the context macro, so a word waits while the packer
  -- saves or restores in the same cycle. The tag opens together with its load.
  if finished then
    assert commands[finished_tag].credits = 0 "finished command keeps credits";
    free_tag(finished_tag);
    completed := completed + 1;
  endif;

  if word_valid & kind != CommandWord then
    t := tag_of(issued - 1);
    if !commands[t].open & !(finished & finished_tag = t) & !port_busy
       & free_credits >= window_credits(word_chunks, 0) then
      commands[t].open := true;
      commands[t].chunks := word_chunks;
      commands[t].next := 0;
      commands[t].base := 0;
      commands[t].credits := window_credits(word_chunks, 0);
      commands[t].ready := false;
      for i: Index do
        commands[t].started[i] := false;
        commands[t].done[i] := false;
      endfor;
      free_credits := free_credits - commands[t].credits;
      context[t] := 0;
      host_next[t] := 0;
      word_valid := false;
      undefine word_chunks;
    endif;
  endif;
end;

-- Start state

startstate "reset"
  undefine slots;
  undefine commands;
  undefine select_stage;
  undefine handoff;
  undefine packer_tag;
  undefine packer_slot;
  undefine packer_position;
  undefine packer_beats;
  undefine context;
  undefine read_data;
  undefine word_chunks;
  undefine host_next;
  for s: SlotId do slots[s].state := SlotFree; endfor;
  for t: TagId do commands[t].open := false; endfor;
  free_credits := SLOTS;
  round_robin := 0;
  select_stage.valid := false;
  handoff.valid := false;
  packer := PackerIdle;
  issued := 0;
  word_valid := false;
  completed := 0;
endstartstate;

-- Inputs of one cycle
-- At most one port event a cycle, so headers and chunk_done are served one
-- a cycle; the host handshake is free every cycle.

ruleset host_ready: boolean do
  rule "cycle"
    true
  ==>
  begin
    clock(NoEvent, 0, 0, 0, 1, host_ready);
  endrule;

  ruleset s: SlotId do
    rule "cycle with chunk_done"
      slots[s].state = SlotWriting
    ==>
    begin
      clock(ChunkDone, s, 0, 0, 1, host_ready);
    endrule;
  endruleset;

  ruleset t: TagId; i: Index do
    rule "cycle with a chunk header"
      header_allowed(t, i)
    ==>
    begin
      clock(ChunkHeader, 0, t, i, 1, host_ready);
    endrule;
  endruleset;

  ruleset n: ChunkCount do
    rule "cycle with a command word"
      !word_valid & issued < COMMANDS
    ==>
    begin
      clock(CommandWord, 0, 0, 0, n, host_ready);
    endrule;
  endruleset;
endruleset;

-- Properties

invariant "ready flop matches the slot flops"
  forall t: TagId do
    commands[t].open
    -> (commands[t].ready
        = (commands[t].next < commands[t].chunks & stored(t, commands[t].next)))
  endforall;

invariant "credit conservation"
  free_credits
  + (commands[0].open ? commands[0].credits : 0)
  + (commands[1].open ? commands[1].credits : 0)
  = SLOTS;

invariant "slots within credits"
  SLOTS - free_slot_count()
  <= (commands[0].open ? commands[0].credits : 0) + (commands[1].open ? commands[1].credits : 0);

invariant "slot belongs to an open command"
  forall s: SlotId do
    slots[s].state != SlotFree -> commands[slots[s].tag].open
  endforall;

liveness "every command completes"
  completed = COMMANDS;

Mebsuta-CRA protocol model
==========================

The admission and release rules are checked with two Murphi models, run by
rumur, at the smallest size where requests collide. The message model
(``model/murphi/cra_messages.m``) treats every header, ``chunk_done``,
payload, completion and ring write as one atomic step, and follows the
admission of the interface: a reserved pair of two chunks, an acceptance span
of eight, the admission reserve and the chunk-order rule. The pipeline model
(``model/murphi/cra_pipeline.m``) follows the core control as built, one rule
per core cycle. It still follows the earlier admission, a window of four
credits with the i-3 pool rule, and has not been re-run against the new
rule. It will need the same change once the core implements the span.
``make model-messages`` runs the message model, and ``make model`` runs both,
outside CI.

Message model
-------------

The message model has three slots and two tags, a reserved pair of two
chunks and a span of three chunks instead of eight, and commands of one to
four chunks. A command is admitted once the pool holds min(2, chunk count)
credits plus a reserve of one, and admission takes min(2, chunk count). The
reserve of one stands for the eight at full size. One credit covers the span
past a command's pair here, as eight cover the six of a full-size command,
and one is the smallest reserve that makes a command wait. A command of two
or more chunks therefore leaves only the reserve in the pool, and the next
command waits until credits come back. The pair is the full-size pair, since
it follows from the payload length. A four-chunk command has one chunk beyond
its span, which stands for the chunks of a command longer than 4 KB. The
closing mask covers the three chunks of the span, indexed by the chunk index
modulo 3, as the full-size mask is indexed by the index's low three bits.

A command source issues three command words with any tag, either alignment
and one to four chunks. The decoder pool starts each admitted command's chunks
in index order onto two ports, which are FIFOs two chunks deep. A chunk that
the pool loses counts as started, so the pool goes on with the chunks after
it. The model holds the slot table, the per-tag state (base, next payload,
unused reservations, received mask, and the closing mask and count), the
credit pool, and a packer that takes a command whose whole next payload is
stored. An unaligned command of n chunks sends n+1 payloads, payload k made
of the tail of chunk k-1 and the head of chunk k, so chunk k-1 is sent in
full only when payload k has left.

A header at the head of a port is stored with its reservation if it lies in
the pair, stored with a pool credit if it lies in the span and the pool has
one, held if it lies in the span and the pool is empty or lies beyond the
span, and dropped otherwise. Faults are set per run: ``LOSSES`` (chunks the
pool loses), ``TIMEOUTS`` (the timeout may end any open command that waits
for a chunk and is not on the packer, and the ring may write ``tag_clear``
once the pool holds none of the tag's chunks) and ``RESETS`` (datapath resets
that drop everything in the block). Runs without faults show that the rule
alone brings every command to its completion. A command that has finished
and whose chunks have drained is reduced to a single retired state.

It checks these properties:

- slot ownership: a slot holds one chunk of an open tag, or one being written
  for an ended command, a stored chunk lies in its command's span, and an
  accepted chunk belongs to the command open on its tag;
- credits: the free slots equal the pool plus the unused reservations, every
  open command reserves exactly the chunks of its pair that have not arrived,
  a chunk that may be accepted always finds a free slot, and the pool, the
  span chunks in slots and the slots to be freed at ``chunk_done`` together
  hold at least the reserve;
- payloads: the host receives each command's payloads in order, each from
  exactly one slot of its own command;
- closing: a closing tag keeps no stored chunk, no chunk beyond the span has
  arrived at the timeout, and the closing state ends exactly when every owed
  index has arrived;
- deadlock, and, with ``REACH_IDLE``, that every state can reach the idle
  state with all commands finished and every credit back.

Each run must also reach these cases, or rumur reports the cover as an
error: a command held by the reserve alone, a span chunk held while the pool
is empty, a chunk held beyond the span, every slot holding a chunk, every
slot outside the reserve holding a chunk, and a closing tag owed chunks
beyond its mask. A cover whose case the run's sizes or faults rule out
counts as hit.

The reserve rules out three cases at some sizes, and the model states each
exclusion in its cover with the reason:

- At three slots and a span of three, the pool never runs empty under a
  waiting span chunk. After the last admission the pool and the span chunks
  in slots hold at least the reserve, which covers a command's whole span
  past its pair, and two commands with whole pairs would need five slots.
  The ``reserve_span`` runs widen the span to four and reach the case with
  the reserve on, and ``no_reserve`` reaches it at the default size. With
  this exclusion taken out, the default run reports the cover as not hit.
- Commands of one or two chunks take pool credits only at admission, so
  single-chunk commands never fill the reserve's slot. The singles run
  reaches every slot outside the reserve holding a chunk instead, which is
  56 single-chunk commands at full size.
- With one tag the source waits for the old command's chunks, so every
  admission finds the whole pool and no command waits for the reserve.
  ``reset_live`` explores the same 42,245 states as without the reserve.

The reserve check was seen to fail on a copy of the model whose admission
ignores the reserve (after 93 states).

Left out: 256-byte payloads and byte detail (a payload is one chunk or the
halves of two), the port handshakes and word timing, the timeout's age count
(any waiting command may time out at any step), commands with reserved bits,
a pool that repeats a chunk, the counters, and more than one lost chunk or
one reset per run. The liveness runs with faults are smaller than the safety
runs (see the table).

Pipeline model
--------------

The pipeline model holds the command table (command port, operation issue,
completion build and credits), the slot manager (header check, slot
assignment, credit pool, the owed-chunk window of a closing tag), the
tracker (per-command position, kind and complete mask, slot flops, select
register, payload record and orphan release), the context macro with its
one-cycle read, and the packer with its entry queue, the direct first beat,
its host queue credits, its sent pulse, a line pipeline of six stages from
issue to push and the ended-command queue. Behind them are the host and
completion queues. The source issues three commands (the third reuses tag 0)
in any of four modes: 512 or 256-byte payloads, aligned or not. Payload kinds
follow the tracker, a payload that spans two chunks has two beats and any
other one beat, and every beat is one host line.

The pipeline model's scaling is a window of W = 2 chunks instead of 4, with
three slots and two tags, and chunk i may start once every chunk up to i-W
has a slot. In one cycle there can be a header reaching the check, a
``chunk_done``, ``host_ready``, ``cpl_ready`` and a timeout, or else a command
word or a ``tag_clear``. Constants select the part of the inputs a run covers:
``MODES``, ``TIMEOUTS`` (timeouts that may end any waiting command in any
cycle), ``LATE_REPEATS`` (a faulty pool repeating a chunk of a closing tag),
``HOST_STALLS`` and ``COMPLETION_STALLS`` (ready held low), ``COMMANDS``, and
``REACH_END`` for the liveness check.

Left out: byte lanes and the carry (no beat completes two lines), chunk
buffer bank conflicts, the port handshakes, commands for a busy tag or with
reserved bits, the timeout's age count, the datapath reset and the event
counters.

Besides the assertions at each step (a header or ``chunk_done`` the state
does not expect, a slot matched to another chunk, a payload out of order, a
read of another command's context, a queue overflow, a closing state that
ends before every owed chunk has arrived), it checks these invariants:

- the free vector, the window masks and the tracker positions match the slot
  flops;
- a slot that is not an orphan belongs to a live command and lies in its
  window, one per window position, and an orphan has its chunk still in
  flight;
- the credits of the pool, the host queue and the completion queue are
  conserved;
- ended-command entries stay within the tracker's reserve;
- a completion is offered only after the command's host lines are accepted
  (``CHECK_LINES_BEFORE_COMPLETION``);
- with ``REACH_END``, every command completes and the core drains.

Findings and variants
---------------------

Each design choice below is a model constant. Its variant run turns the
choice off, must report the error named, and so shows that the check can
fail. The first six rows are message model variants under the new
admission, and the others are pipeline model variants of the core as built.
The testbench cases in ``tests/cases`` turn the counterexamples into directed
runs at full size.

.. list-table::
   :header-rows: 1

   * - rule
     - variant and error
     - case
   * - The pool starts each command's chunks in index order.
     - ``IN_ORDER`` false: an unaligned four-chunk command deadlocks with
       chunk 3 held beyond the span at the head of a port and chunk 0 queued
       behind it. Chunk 2 has taken the last pool credit, and the next
       command waits for the reserve.
     - ``murphi_any_order``
   * - The reserved pair is two chunks, the most a payload touches.
     - ``PAIR`` = 1: an unaligned command whose chunk 2 took the last pool
       credit holds chunk 1 for a credit, its next payload needs chunks 0
       and 1, and the port stays stalled (deadlock).
     - ``murphi_pair_one``
   * - A command fits beside the reserve in an empty block: min(2, chunk
       count) + ``ADMIT_RESERVE`` is at most the slot count (10 of 64).
     - ``ADMIT_RESERVE`` = 2: a command of two or more chunks is never
       admitted and holds the command port (deadlock).
     - none, the bound holds for the package constants
   * - A closing tag counts its owed indices beyond the mask.
     - ``CLOSING_COUNTS`` false: after a timeout while chunk 1 is written,
       late chunks 0 and 2 clear the mask and the tag leaves the closing
       state while chunk 3 is still owed.
     - ``murphi_closing_count``
   * - After a timeout, the source reuses a tag only once the pool has
       delivered or discarded every chunk of the old command, and after
       ``tag_clear`` if it discarded any.
     - ``SOURCE_WAITS`` false: a chunk dropped for the closing tag ends the
       closing, and the old command's chunk is stored for the new command.
     - ``murphi_early_reuse``
   * - After a datapath reset, the same holds for every tag that was open.
     - ``RESET_WAITS`` false: the old command's chunk is stored for the new
       one.
     - ``murphi_reset_reuse``
   * - A command in the operate stage is not eligible for select.
     - ``ADVANCE_EXCLUDES`` false: the command is picked twice, and the
       second payload finds no slot.
     - ``murphi_advance_exclusion``
   * - The packer's sent pulse and a ``chunk_done`` both update the complete
       mask in one cycle.
     - ``DONE_MERGES`` false: the window masks no longer match the slot flops,
       and the command is never ready again.
     - ``murphi_done_bypass``
   * - A first beat issued from the geometry stage has its lines taken from
       the credits a cycle late, so the credits must cover the beat after it
       as well.
     - ``DIRECT_CREDITS`` = 1: the packer issues beyond its host credits.
     - ``murphi_direct_credits``
   * - A ``chunk_done`` in the cycle of the timeout operation makes an orphan,
       freed one cycle later.
     - ``ORPHAN_AT_EXPIRE`` false: the slot is marked complete, cleared by the
       timeout and never freed.
     - ``murphi_timeout_done``
   * - The header check holds its header while a timeout is carried out.
     - ``HOLD_AT_EXPIRE`` false: a chunk accepted in between is neither freed
       nor an orphan, and credit conservation fails.
     - ``murphi_timeout_hold``
   * - The scanner counts a command busy while its lines are between the
       packer's issue and the host queue.
     - ``SCAN_SEES_LINES`` false, as the RTL first had it: a timeout right
       after a payload's last beat counts none of its lines, and the
       completion is offered before they are accepted.
     - ``murphi_timeout_lines``

Two more findings changed the interface description rather than the design.
A chunk that is being written when its command times out counts as arrived,
so a tag that is owed nothing else leaves the closing state, or never enters
it, while that chunk is still being written, and the orphan is freed at its
``chunk_done``. A command for an open or closing tag waits for credits before
it is dropped, because ``cmd_ready`` needs credits and the reserve unless
reserved bits are set. The message model drops such a command at any time, which includes the
later drop of the RTL.

Runs
----

``make model`` builds each run with ``rumur --threads 4 --deadlock-detection
stuck``, compiles the C with ``cc -O2 -mcx16`` and runs it under a 300 s
limit. The variants run on one thread, so that the breadth-first search
reports the shortest trace, and the passing runs on four. Seconds are wall
time, on a machine shared with other jobs.

The message model runs below come from ``make model-messages`` at commit
27158d9 (the model of 72c6d21), which took 12 min 39 s. The settings are
those that differ from the model's defaults (no faults, three commands, a
reserve of one, liveness on). "faults" means ``TIMEOUTS``, one lost chunk and one
datapath reset. With the reserve the default run explores 14,360 states
against 109,246 without it (``no_reserve``), because a command of two or
more chunks is now open beside single-chunk commands only.

.. list-table::
   :header-rows: 1

   * - run
     - settings
     - result
     - states
     - seconds
   * - ``cra_messages``
     -
     - no error
     - 14,360
     - 1
   * - ``cra_messages_no_reserve``
     - ``ADMIT_RESERVE`` = 0
     - no error
     - 109,246
     - 6
   * - ``cra_messages_reserve_span``
     - span of four, commands of up to five chunks
     - no error
     - 38,290
     - 2
   * - ``cra_messages_reserve_span_timeout``
     - span of four, ``TIMEOUTS``, no liveness
     - no error
     - 4,784,271
     - 82
   * - ``cra_messages_reserve_span_timeout_live``
     - span of four, ``TIMEOUTS``, two commands
     - no error
     - 1,598,578
     - 103
   * - ``cra_messages_singles``
     - faults, single-chunk commands, three tags, four commands
     - no error
     - 233,437
     - 13
   * - ``cra_messages_faults_live``
     - faults, two commands of up to three chunks
     - no error
     - 1,112,613
     - 58
   * - ``cra_messages_timeout``
     - ``TIMEOUTS``, no liveness
     - no error
     - 4,689,530
     - 84
   * - ``cra_messages_loss``
     - ``TIMEOUTS``, one lost chunk, two commands, no liveness
     - no error
     - 3,523,435
     - 62
   * - ``cra_messages_reset``
     - ``TIMEOUTS``, one reset, two commands, no liveness
     - no error
     - 7,010,697
     - 116
   * - ``cra_messages_reset_live``
     - faults, one tag, four commands
     - no error
     - 42,245
     - 1
   * - ``cra_messages_any_order_live``
     - ``IN_ORDER`` false, ``TIMEOUTS``, two commands of up to three chunks
     - no error: the timeout ends every stall
     - 307,415
     - 16
   * - ``cra_messages_any_order``
     - ``IN_ORDER`` false
     - deadlock
     - 11,422
     - 0
   * - ``cra_messages_pair_one``
     - ``PAIR`` = 1
     - deadlock
     - 93,374
     - 6
   * - ``cra_messages_reserve_large``
     - ``ADMIT_RESERVE`` = 2
     - deadlock
     - 11
     - 0
   * - ``cra_messages_no_count``
     - ``CLOSING_COUNTS`` false, ``TIMEOUTS``
     - closing state ends with an index still owed
     - 24,802
     - 1
   * - ``cra_messages_early_reuse``
     - ``SOURCE_WAITS`` false, ``TIMEOUTS``, one lost chunk
     - old chunk accepted for a new command
     - 2,584,394
     - 113
   * - ``cra_messages_reset_reuse``
     - ``RESET_WAITS`` false, faults
     - old chunk accepted for a new command
     - 13,485
     - 1

At a span of four, a liveness run with ``TIMEOUTS``, two commands and
commands of up to five chunks did not finish within the limit. The runs with
timeouts there have commands of up to four chunks, so the closing count
beyond the mask is reached only at a span of three. Lost chunks and resets
are not run at a span of four.

The pipeline model runs below are those of the core as built, from before
the admission change. The pipeline model has not changed since, and they
were not re-run here. Every pipeline run has the lines check on with the
scanner as built. The whole pipeline part took about 14 minutes, and its
longest run, ``cra_pipeline_timeout_live``, about half the limit.

.. list-table::
   :header-rows: 1

   * - run
     - settings
     - result
     - states
     - seconds
   * - ``cra_pipeline``
     - ``MODES`` = 4
     - no error
     - 1,808,886
     - 56
   * - ``cra_pipeline_stalls``
     - 2 modes, host and completion stalls
     - no error
     - 1,715,363
     - 74
   * - ``cra_pipeline_timeout``
     - 2 modes, one timeout, one late repeat
     - no error
     - 3,069,181
     - 109
   * - ``cra_pipeline_timeout_stalls``
     - 1 mode, one timeout, one late repeat, host stalls
     - no error
     - 2,213,711
     - 91
   * - ``cra_pipeline_live``
     - 2 modes, liveness
     - no error
     - 382,716
     - 122
   * - ``cra_pipeline_timeout_live``
     - 1 mode, one timeout, two commands, liveness
     - no error
     - 273,565
     - 156
   * - ``cra_pipeline_no_exclusion``
     - ``ADVANCE_EXCLUDES`` false
     - payload without exactly one slot
     - 13,505
     - 1
   * - ``cra_pipeline_no_merge``
     - ``DONE_MERGES`` false
     - window masks differ from the slot flops
     - 18,616
     - 2
   * - ``cra_pipeline_direct_credits``
     - ``DIRECT_CREDITS`` = 1
     - packer issues beyond its host credits
     - 39,766
     - 4
   * - ``cra_pipeline_no_orphan``
     - ``ORPHAN_AT_EXPIRE`` false, one timeout
     - orphan slot without its chunk in flight
     - 6,904
     - 1
   * - ``cra_pipeline_no_hold``
     - ``HOLD_AT_EXPIRE`` false, one timeout
     - credit conservation
     - 4,098
     - 0
   * - ``cra_pipeline_timeout_lines``
     - ``SCAN_SEES_LINES`` false, otherwise as ``timeout_stalls``
     - completion offered before the command's lines are accepted
     - 117,972
     - 14

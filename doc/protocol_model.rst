Mebsuta-CRA protocol model
==========================

The admission and release rules are checked with two Murphi models, run by
rumur, at the smallest size where requests collide. The message model
(``model/murphi/cra_messages.m``) treats every header, ``chunk_done``,
payload, completion and ring write as one atomic step. The pipeline model
(``model/murphi/cra_pipeline.m``) follows the core control as built, one rule
per core cycle. ``make model`` runs both, outside CI.

Scaling
-------

Both models use three slots, two tags and a window of W = 2 chunks instead
of 4, and commands of one to three chunks. Admission takes min(W, chunk
count) credits, so a second command of two or more chunks waits for credits
while the first holds its window, which is the collision we want. The pool
rule scales with the window: at full size chunk i may start once every chunk
up to i-3 = i-(W-1) is delivered, so in the message model chunk i may start
once chunk i-1 is delivered.

Message model
-------------

A command source issues three command words with any tag, either alignment
and one to three chunks. The decoder pool starts chunks in any order the
window rule allows onto two ports, which are FIFOs two chunks deep. The model
holds the slot table, the per-tag state with its credits and received mask,
the credit pool, and a packer that takes a command whose whole next payload
is stored. An unaligned command of n chunks sends n+1 payloads, payload k
made of the tail of chunk k-1 and the head of chunk k, so chunk k-1 is sent
in full only when payload k has left.

The start state chooses whether faults are on. With faults on, the pool may
lose one chunk, the timeout may end any open command that waits for a chunk
and is not on the packer, the ring may write ``tag_clear`` once the pool
holds none of the tag's chunks, and one datapath reset may drop everything in
the block. With faults off, none of this happens, so those runs show that the
window rule alone brings every command to its completion. A command that has
finished and whose chunks have drained is reduced to a single retired state.

It checks slot ownership (a slot holds one chunk of an open tag, or one being
written for an ended command, and a window chunk always finds a free slot),
credit conservation, the owner and order of every payload at the host, that a
closing tag keeps no stored chunk, that an accepted chunk belongs to the
command open on its tag, deadlock, and the liveness property that every
state can reach the idle state with all credits back.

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

In one cycle there can be a header reaching the check, a ``chunk_done``,
``host_ready``, ``cpl_ready`` and a timeout, or else a command word or a
``tag_clear``. The pool starts chunk i once every chunk up to i-W has a slot,
which is weaker than the interface rule because the model has no port queue.
Constants select the part of the inputs a run covers: ``MODES``, ``TIMEOUTS``
(timeouts that may end any waiting command in any cycle), ``LATE_REPEATS``
(a faulty pool repeating a chunk of a closing tag), ``HOST_STALLS`` and
``COMPLETION_STALLS`` (ready held low), ``COMMANDS``, and ``REACH_END`` for
the liveness check.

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
fail. The testbench cases in ``tests/cases`` turn the counterexamples into
directed runs.

.. list-table::
   :header-rows: 1

   * - rule
     - variant and error
     - case
   * - The pool starts chunk i only after every chunk up to i-3 is delivered.
     - ``LAG`` = 2 (i-4): an unaligned command deadlocks with chunk 2 held
       beyond the window at the head of a port and chunk 1 queued behind it.
     - ``murphi_window_lag``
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
it is dropped, because ``cmd_ready`` needs credits unless reserved bits are
set. The message model drops such a command at any time, which includes the
later drop of the RTL.

Runs
----

``make model`` builds each run with ``rumur --threads 4 --deadlock-detection
stuck``, compiles the C with ``cc -O2 -mcx16`` and runs it under a 300 s
limit. Every pipeline run has the lines check on with the scanner as built.
The variants run on one thread, so that the breadth-first search reports the
shortest trace, and the passing runs on four. Seconds are wall time.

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
     - 1,000,003
     - 47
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
   * - ``cra_messages_window_lag``
     - ``LAG`` = 2
     - deadlock
     - 223,458
     - 9
   * - ``cra_messages_early_reuse``
     - ``SOURCE_WAITS`` false, no reset
     - old chunk accepted for a new command
     - 465,588
     - 15
   * - ``cra_messages_reset_reuse``
     - ``RESET_WAITS`` false
     - old chunk accepted for a new command
     - 7,688
     - 0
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

The whole target takes 15 minutes. The longest run, ``cra_pipeline_timeout_live``,
stays at about half the limit.

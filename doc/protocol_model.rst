Mebsuta-CRA protocol model
==========================

The admission and release rules are checked with two small Murphi models,
run by rumur, at the smallest size where requests collide. The message model
(``model/murphi/cra_messages.m``) treats every header, ``chunk_done``,
payload, completion and ring write as one atomic message. The pipeline model
(``model/murphi/cra_pipeline.m``) follows the reorder tracker and the packer
cycle by cycle around the slot flops, the per-command flops and the context
macro. A message that a state does not expect is an error in both.

Scaling
-------

Both models use three slots, two tags and a window of W = 2 chunks instead
of 4. The pool rule scales with the window: at full size chunk i may start
once every chunk up to i-3 = i-(W-1) is delivered, so in the models chunk i
may start once chunk i-1 is delivered. The plan's first rule, i-4 = i-W,
becomes i-2. Admission takes min(W, chunk count) credits, so a second
command of two or more chunks waits for credits while the first holds its
window, which is the collision we want.

A host offset that is not a multiple of the payload size is modelled as one
payload per chunk boundary: an unaligned command of n chunks sends n+1
payloads, payload k made of the tail of chunk k-1 and the head of chunk k.
Chunk k-1 is then sent in full only when payload k has left, which is the
case that makes the window rule i-3.

Message model
-------------

The model holds a command source that issues three command words with any
tag, one to three chunks and either alignment. It also holds a decoder pool
that starts chunks in any order the window rule allows, two decoder ports
that are FIFOs two chunks deep, the slot table, the per-tag state with
credits and a received mask, the credit pool, and a packer that takes a
command whose whole next payload is stored. The start state chooses whether
faults are on. With faults on, the pool may lose one chunk, the progress
timeout may end any open command that waits for a missing chunk and is not
on the packer, and the ring may write ``tag_clear``. With faults off,
neither happens, so those runs show that the window rule alone brings every
command to its completion.

Left out: cycle timing, 256-byte payloads as a separate case, data below
chunk level, headers from a faulty pool (bad index, repeats, two ports with
one chunk), datapath reset, counter values, and more than one lost chunk.

Checks:

.. list-table::
   :header-rows: 1

   * - property
     - how
   * - slot ownership
     - a slot holds one chunk of an open tag (or one being written for an
       ended command), no two live slots hold one chunk, a window chunk always
       finds a free slot, ``chunk_done`` arrives only for a slot being written,
       and the packer reads only stored slots
   * - credit conservation
     - free credits + credits of open commands + slots being written for
       ended commands = slots, and an open command holds
       min(W, chunks not yet sent in full)
   * - chunk data and order
     - every slot carries the command that sent the chunk, the host checks
       each payload's index and owner, and a normal completion follows
       exactly all payloads
   * - closing state
     - a closing tag keeps no stored chunk, and an accepted chunk belongs to
       the command that is open on its tag
   * - deadlock
     - deadlock detection (no rule enabled outside the idle state after the
       last command) and the liveness property that every state can reach the
       idle state, with all commands complete and all credits back

Pipeline model
--------------

The pipeline model has two tags, three slots, three commands (the third
reuses tag 0), one to three chunks each, one payload per chunk and two host
beats per payload. One rule is one core cycle. Its inputs are at most one
port event (a header that takes a slot, a ``chunk_done``, or a command word)
and ``host_ready``. It holds:

- the slot flops (state, tag, index);
- the per-command flops (open, chunk count, next index, base, window credits,
  ready, and the started and done masks of the pool);
- the select register and the handoff register to the packer, so that match
  and select in one cycle and advance in the next overlap with the next pick;
- the packer with its position register, its save state and its restore
  state;
- the single-port context macro, with read data one cycle after the read.

Left out: the progress timeout, closing and ``tag_clear`` (the message model
has them), unaligned payloads, the chunk buffer's read latency and bank
conflicts, host queue credits, the completion queue, and two port events in
one cycle.

It checks that the ready flop always equals "the slot of the next chunk is
stored", credit conservation and slots within credits, that a slot belongs
to an open command, that the packer reads a slot it owns at the position the
host expects, that a restore returns exactly the saved position (no stale
context read, and no read of an entry that was never loaded), and the
liveness property that every command completes.

Findings and decisions
----------------------

Each of these is a rule for the specification. The counterexamples are kept
as model constants, and the testbench cases named here turn them into
directed runs.

.. list-table::
   :header-rows: 1

   * - rule
     - why
     - case
   * - The pool starts chunk i only after every chunk up to i-3 is delivered.
     - With i-4 (``LAG`` = 2 in the model) an unaligned command deadlocks:
       chunk 0 is stored, chunk 2 is held beyond the window at the head of a
       port, and chunk 1, queued behind it on the same port, is the one that
       would let chunk 0 be sent in full.
     - ``murphi_window_lag``
   * - After a timeout completion the command source reuses the tag only once
       the pool has delivered or discarded every chunk of the old command, and
       after ``tag_clear`` if it discarded any. The ring writes ``tag_clear``
       only for chunks that the pool has discarded. Chunks of a command
       dropped as ``tag_busy_commands`` must be discarded before the tag is
       used again.
     - The closing state counts arrivals by tag and index. With
       ``SOURCE_WAITS`` false, a command dropped for the closing tag has its
       chunk 0 queued, the old command's late chunk 0 ends the closing, a new
       command takes the tag, and the dropped command's chunk 0 is stored as
       the new command's data.
     - ``murphi_early_reuse``
   * - The pool starts a command's chunks only after the block has taken its
       command word.
     - A chunk that comes first is dropped as ``unknown_tag_chunks``.
     -
   * - A command is ready only when every chunk of its next payload is stored.
     - Ready on the first chunk alone lets the packer start a payload whose
       second chunk is missing (the model reports it at once).
     -
   * - At a timeout, the command's stored slots are freed, slots still being
       written are marked to be freed at their ``chunk_done``, and the
       credits return except one for each marked slot, which returns at its
       ``chunk_done``.
     - Freeing a slot still being written gives a ``chunk_done`` for a free
       slot, and returning all credits at once breaks credit conservation.
     -
   * - A command whose chunk is selected is not eligible for select in the
       cycle that advances it.
     - Without it (``ADVANCE_EXCLUDES`` false) the select reads the next
       index before the advance and picks the same slot twice. The second
       pick reaches the packer after the command has completed and restores
       a context that no longer exists.
     - ``murphi_advance_exclusion``
   * - A ``chunk_done`` in the cycle that advances its command sets the ready
       flop when its index is the advanced next index.
     - Without the bypass (``DONE_BYPASS`` false) the advance looks up the new
       next chunk while it is still being written, the ``chunk_done`` compares
       with the old next index, and the command is never ready again.
     - ``murphi_done_bypass``
   * - At a payload end the packer goes on without save or restore when the
       handoff register holds the same command, and otherwise saves. A
       restore issued after a save of the same command reads the saved
       position.
     - A save that is skipped makes the next restore of that command stale
       (seen with the save removed).
     -
   * - The command load writes the context macro and waits while the packer
       saves or restores in that cycle. The tag's open flop is set in the
       cycle of the load write.
     - A tag that opens before its load lets the tracker pick it and the
       packer restore an entry that was never written.
     -

Where the packer position is kept in the tracker's flops instead of being
saved at each turn, the save and restore rules above fall away, while the
select exclusion and the ``chunk_done`` bypass still apply to whatever holds
readiness.

Each check was seen to fail on a bad model: the four counterexamples above
run on every ``make model``, and removing the save, the drop-on-done marking,
the credit return or the whole-payload readiness gave the errors named in
the table.

Run figures
-----------

``make model`` builds each model with ``rumur --threads 4
--deadlock-detection stuck``, compiles the C with ``cc -O2 -mcx16``, and
runs it under a 300 s limit. The four counterexample variants run on one
thread, so that the breadth-first search reports the shortest trace, and
must report the error they were kept for.

.. list-table::
   :header-rows: 1

   * - run
     - result
     - states
     - rules fired
     - seconds
   * - ``cra_messages``
     - no error
     - 233,047
     - 773,355
     - 15
   * - ``cra_pipeline``
     - no error
     - 48,746
     - 228,730
     - 3
   * - ``cra_messages``, ``LAG`` = 2
     - deadlock
     - 48,031
     - 157,354
     - 3
   * - ``cra_messages``, ``SOURCE_WAITS`` false
     - old chunk accepted for a new command
     - 232,022
     - 678,931
     - 11
   * - ``cra_pipeline``, ``DONE_BYPASS`` false
     - ready flop wrong
     - 170
     - 531
     - 0
   * - ``cra_pipeline``, ``ADVANCE_EXCLUDES`` false
     - read of an unloaded context entry
     - 3,247
     - 11,784
     - 0

The whole target takes about 90 s on four threads. Before finished commands
were reduced to a single retired state, the message model reached 5.7
million states in 232 s, so that reduction is what keeps it well inside the
limit.

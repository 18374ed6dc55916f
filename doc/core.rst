Core control
============

The core control is the clk_core block ``cra_core`` that decides what happens
to every chunk and every command. It holds four units. The command table
(``u_commands``) takes commands, keeps the command state and the context
macro, runs the progress timeout and sends completion entries. The slot
manager (``u_slots``) checks the decoder ports' headers, assigns slots and
keeps the credit pool. The reorder tracker (``u_tracker``) keeps the slot
flops, knows which command has a whole payload in the buffer, picks one and
finds its slots. The packer (``u_packer``) reads the payload's beats, rotates
them to the host alignment, builds host lines and frees the chunks it has
sent.

A chunk passes through them in this order. Its header is accepted and given a
slot by the slot manager, the tracker marks the slot complete at
``chunk_done``, the command becomes ready once the payload it needs next is
complete, the tracker schedules that payload, and the packer sends it and
frees the chunk when its last byte has been read.

Command state
-------------

A command is known by its tag, so every per-command register is an array of
64 entries indexed by tag. Everything that is looked at in every cycle is in
flops:

.. list-table::
   :header-rows: 1

   * - unit
     - per command
     - meaning
   * - command table
     - ``command_open``, ``command_dead``, ``last_index[5:0]``, ``age[7:0]``
     - admitted and not yet released, ended by the timeout, chunk count less
       one, progress age
   * - slot manager
     - ``sent_base[5:0]``, ``received[7:0]``, ``owed_beyond[5:0]``,
       ``command_closing``
     - the base (oldest chunk not yet sent in full), chunks of the span that
       have arrived, owed chunks past the span while closing, tag closing
       after a timeout
   * - tracker
     - ``chunk[5:0]``, ``kind[1:0]``, ``size``, ``aligned``, ``at_last``,
       ``ended``, ``complete[7:0]``
     - the next payload to schedule, whether its chunk is the last, all
       payloads scheduled, chunks complete in the span

The span of a command is the eight chunks from its base, and only chunks of
the span are ever in the buffer. ``received`` and ``complete`` are indexed by
the chunk index modulo 8. The eight chunks of a span differ in those three
bits, so the masks never shift when the base moves, and a sent chunk clears
its own bit, which then stands for the chunk that enters the span at its top.
While a tag is closing, ``received`` holds the owed chunks of the span as it
was at the timeout instead.

The context macro (``u_commands/u_context/u_macro``, a 64x28 single-port
macro) holds each command's payload geometry, written once at admission:

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - value
   * - 5:0
     - ``rotation``
     - host offset modulo 64, the byte lane of command byte 0
   * - 14:6
     - ``cut``
     - offset in a chunk of a payload cut, (-host_offset) modulo the payload
       size
   * - 23:15
     - ``cut_last``
     - ``cut`` less one, modulo 512
   * - 27:24
     -
     - zero

The packer position is kept in the tracker's flops rather than in the macro,
because readiness depends on it in every cycle. Nothing then has to be saved
when the packer turns to another command, and the macro sees one read for
each scheduled payload, so a payload can be scheduled in every cycle.

Payload kinds
~~~~~~~~~~~~~

The tracker describes a command's next payload by its chunk ``chunk`` and a
``kind``. With the mode (payload size, and whether the host offset is a
multiple of the payload size) this fixes the payload's bytes:

.. list-table::
   :header-rows: 1

   * - kind
     - starts at
     - ends before
     - next
   * - ``FIRST``
     - command byte 0
     - ``cut`` in chunk 0
     - ``SPAN`` (512-byte payloads) or ``LOW`` (256), same chunk
   * - ``LOW``
     - 0, or ``cut`` when unaligned
     - 256 or 512 bytes past its start
     - ``HIGH`` or ``SPAN`` in the same chunk, or ``LOW`` of the next chunk
       for aligned 512-byte payloads
   * - ``HIGH``
     - byte 256 (aligned 256-byte payloads)
     - the end of the chunk
     - ``LOW`` of the next chunk
   * - ``SPAN``
     - ``cut``, or ``cut`` + 256 for 256-byte payloads
     - ``cut`` in the next chunk, or the chunk end in the last chunk
     - ``SPAN`` or ``LOW`` of the next chunk

Unaligned commands start with ``FIRST`` and aligned ones with ``LOW``. A
``SPAN`` payload that is not in the last chunk needs two chunks. A command is
ready when the chunks of its next payload are complete. No check against the
base is needed: the packer holds at most four payloads, each at most one
chunk past the one before, so a payload's chunks lie at most five chunks past
the base and their mask bits cannot stand for another chunk. The payload is
the command's last when its chunk is the last and its kind is ``SPAN``,
``HIGH``, or ``LOW`` of an aligned 512-byte command. After its last payload
``chunk`` holds the chunk count modulo 64.

Header check
------------

The slot manager registers the eight ports' header signals, picks one
requesting port a cycle, round robin, and checks its header in the next cycle
against the tag's state. The outcome is decided in this order:

#. closing, or ended by the timeout: late;
#. not open: unknown tag;
#. index beyond the chunk count: index range;
#. index below the base, or every payload of the command already scheduled:
   repeat;
#. index eight or more past the base: held;
#. already received: repeat;
#. index two to seven past the base while the pool has no spare credit:
   held;
#. else accepted.

A held chunk gets no acknowledge, and its port is checked again when its turn
comes round. An accepted chunk takes the lowest free slot, which leaves the
free vector at the next edge, and the tracker writes the slot's tag, index
bits, bank flip and state one edge later. ``hdr_ack``, ``hdr_accept`` and
``hdr_slot`` are set with the free vector and held until the port's request
falls.

The repeat on a command whose payloads are all scheduled covers a 64-chunk
command, whose 6-bit base wraps to 0 when its last chunk is sent. Without it
a repeated chunk that arrives before the tag is released would be accepted
into a slot that nothing frees.

Credits
~~~~~~~

The credit pool starts at 64 and is what ``status`` reports as free credits.
Every open command reserves the chunks of its pair, the base and the chunk
after it, for as long as they have not arrived. An admission takes
min(2, chunk count) credits for the pair, and the command table admits a
command only while the pool holds those credits and eight more
(``ADMIT_RESERVE``). A chunk of the pair is accepted without touching the
pool, and a chunk two to seven past the base takes one credit from it. When
the packer reports a chunk as sent, the base moves on by one and the chunk
two past the old base enters the pair. If that chunk lies within the command
and has not arrived, the sent chunk's credit stays as its reservation,
otherwise it returns to the pool. The slot manager looks this up in
``received`` when the send is reported, and the tracker only passes along,
through the packer, whether the entering chunk lies within the command. A
chunk accepted in the very cycle of the send is the entering one if its index
bits match, and it has then taken a pool credit, so the sent chunk's credit
goes back.

The number of free slots is therefore always the pool plus the reserved pair
chunks that have not arrived, which the unit testbench checks in every cycle,
so an accepted chunk always finds a slot.

The reserve keeps credits in the pool for span chunks. Without it, a busy
command port goes on admitting until the pairs of about 32 open commands
hold every credit, and a chunk two past its base that starts early then
finds the pool empty and holds its port until some command drains. In the
top-level testbench's sixteen-channel workload this cost 3 to 6 permille of
sustained throughput on seeds 1 to 6, and with the reserve the same runs
gave 998 to 1000 (the trial of commit 67db4bc). Span chunks can still take
the pool down to zero. The reserve only delays admissions, so every open
command progresses as before, and at most 56 one-chunk commands can be open
at once.

For example, with 9 credits in the pool a command of two or more chunks
waits at the command port, and it is admitted a few cycles after a sent
chunk returns the tenth credit, which leaves 8. A one-chunk command behind
it then waits for 9.

Admission and the header check share the pool. Once the command table has
decided to admit a command (``cmd_ready`` set), its credits are promised, and
``admit_pending`` keeps the check from taking them until the admission has
been applied: a chunk needs more than the promised credits in the pool. The
promise covers the command's own one or two credits and not the reserve, so
chunks may take the pool into the reserve before the admission is applied. In
the decision cycle itself a chunk may still take a credit (``pool_take``),
and the command table then decides again in the next cycle.

Operations
----------

The tracker's two-cycle pipeline is the only path to the context macro, and
every change of a command's state that needs the macro or a look at its slots
goes through it.

#. Select. The tracker forms every command's readiness from flops, masks out
   the command in the next stage, and picks one with a round-robin arbiter
   over 64 requests. An operation of the command table takes the cycle
   instead: an admission, a timeout or a completion. The one-hot grant and
   the operation are registered.
#. Operate. The grant is encoded and muxes out the command's state. For a
   payload, every slot's tag and index bits are compared with the payload's
   one or two chunks, the matches are encoded into ``slot0`` and ``slot1``
   and pick the two slots' bank flips, the command's next payload is
   written back, and the macro is read. An admission writes the macro and
   sets up the state in all four units. A timeout frees the command's
   complete slots. A completion reads the macro. The record is registered.

The packer turns a payload record and the macro word into a payload entry in
the next cycle (the geometry stage) and holds up to four entries: the one
being sent and three behind it. The tracker selects a payload only while
entries and payload records in flight number fewer than four.

The command table issues at most one operation a cycle. An admission comes
from the command port and has priority. A completion comes from the packer's
queue of ended commands and goes next. A timeout comes from the scanner,
which stays at the tag of one that loses its cycle (section Progress
timeout).

Packer
------

Each cycle the packer issues one beat of its current payload as a read
request to the chunk buffer. It knows for every beat how many host lines
that beat completes (0, 1 or 2) from flags precomputed per payload, and it
issues only while it holds that many host queue credits. When the packer is
idle, the first beat of a new payload is issued straight from the geometry
stage, which saves a cycle of release latency. So that only the read request
and its token depend on the context word, such a beat waits for two
credits, the most lines one beat can complete, no second direct beat follows
it, and its lines are taken from the credit count one cycle later, from its
token. The beat issued in the cycle after it therefore checks the credits
less the direct beat's lines. At line rate about seven of the eight credits
are away, so a direct beat that waited for four would lose a read at each
restart of an idle packer. The read data returns four
cycles later, and a token pipeline of the same length brings the beat's
lanes and flags along with it.

A beat's 32 bytes go to host lanes ``(rotation + 32 * (beat mod 2) + i)
modulo 64``. The beat is rotated by ``rotation`` modulo 32 and doubled to 64
lanes, and masks made from the first and last valid lane pick the lanes that
belong to the open line and those that spill into the next one. The line
register is the host queue's input. When a beat completes it, the line is
pushed in the next cycle and the spilled part waits in a 32-lane carry
register. Only the last beat of a command whose host offset modulo 64 lies
between 1 and 31 completes two lines, and the packer then leaves the next
issue cycle empty, which it sees from that beat's token, so that the carry
line has its own push.

A payload that starts or ends inside a beat reads that beat again for the
next payload, which costs a cycle only when the host offset is not a
multiple of 32. When the packer issues beat 15 of a chunk in the payload that
holds the chunk's last byte, it reports the chunk as sent, and the slot is
freed at the next edge.

Completion order
~~~~~~~~~~~~~~~~

The packer numbers the lines it pushes and keeps a queue of ended commands,
eight entries in the order the commands ended. A command enters it with the
push of its last line, and a timed-out command when the tracker ends it. Each
entry records the number of lines pushed so far and is released once
``host_credit`` has returned for all of them. Because the host queue returns a
credit when the host accepts a line, a completion is never offered before the
command's last line has left, and a timeout's entry also waits for every line
of other commands pushed before it. When the head entry is released and a
completion credit is free, the command table takes it and issues a
completion operation, and the entry is built from the tracker's record and the
macro word and pushed two cycles after the operate stage. A completion for a
timeout reports the chunks sent in full and the byte offset of the next
payload as the bytes sent. The tag is released, and the open count of
``status`` falls, when the entry is pushed into the completion queue, which is
no later than the cycle it is offered.

The tracker reserves an entry of the ended-command queue when it schedules a
command's last payload or ends a command by the timeout, and keeps two entries
spare for decisions on their way. While the completion port is stalled, the
four completion credits run out, then the ended-command queue fills up to its
spare entries, and from then on no last payload is scheduled and no command
times out until an entry is accepted.

Progress timeout
----------------

The scanner visits one tag a cycle. A command waits when it is open, not
ended, not ready, and nothing of it is left in the tracker or the packer.
Ages count units of ``64 * 2^s`` core cycles, where ``s`` is the position of
the limit's highest set bit less 12 (0 for limits below 8192), so an 8-bit
age covers any 32-bit limit. A waiting command's age grows by one at its
visit in every ``2^s``-th round, and an admission or an accepted chunk sets it
to 0. The first step can come in the very next cycle, so an age of ``n`` only
tells that the command has waited more than ``n - 1`` units. The scanner
therefore ends a command once its age has passed
``ceil(limit / (64 * 2^s))``, not where it reaches it. It ends it at the visit
whose step takes the age past that threshold, because the step itself counts
a unit, or at any later visit where the age is past it. A command that waits
without a break is ended after between ``limit + 1`` and
``limit + 2 * 64 * 2^s - 1`` cycles, which is at most 3.1% past a limit of
8192 cycles or more, and 127 cycles past any limit below.

A timeout that loses its cycle to an admission or a completion keeps the
scanner at the tag, and the scanner decides again in each following cycle
until the timeout goes or the command no longer qualifies. Completions wait
while the scanner stays, and admissions never come in consecutive cycles.
The visit's step or conversion and the round count take effect in its first
cycle only. Every
later visit moves by the cycles the scanner stayed, so a command that waits
meanwhile ends up to that much later. Such a stay lasts two cycles at most
and happens only at a timeout, so admissions and completions in step with the
scanner never put a timeout off from one visit to the next.

The limit, ``s`` and the threshold are taken at the start of a scanner round,
so that all ages are read in one unit, and in every cycle of a datapath reset,
so that the first round after it never runs on a limit from before the reset
or from power-up. In the first round with a new ``s``, each visit converts the
tag's age instead of stepping it: one old unit is dropped and the rest is
shifted to the new unit, rounded down, and the round ends no command. A
converted age never counts more than the command has waited, so no command
ends early, but a command can lose up to two of the larger units of its wait,
one for the dropped unit and one for the rounding or for the part of an old
unit that its age could not show. For example, when the limit drops from
262,144 cycles to 5,000, a command that has waited 100,000 cycles has an age
of 24 or 25 units of 4,096. Converted, that is at least ``23 * 64`` units of
64 cycles, so its age saturates at 255 and the command ends at its visit in
the next round.

The tracker reports the visited tag when it is in its select register or its
payload record. The packer reports it when it is the tag of its current
entry, of one of the three entries behind it, of a beat in the read pipeline,
or of the line register while that line is pushed. The beats and the line
matter because a timeout's ended-command entry waits only for the lines
pushed before it, so a command ended while its last beats are still on their
way would have its completion offered before those lines reach the host.
Each term is a 6-bit compare of flops against ``scan_tag`` (ten in the
packer), which keeps the query a small OR in front of the scanner's decision.
The carry line needs no term of its own, because it is pushed in the cycle
after the line register's, with ``host_push`` still set.

The timeout operation is carried out in the tracker's operate stage. It frees
the command's complete slots, marks the slots still being written as orphans
and makes the completion pending with status 1. An orphan's ``chunk_done``
frees its slot and returns its credit in the next cycle, and a chunk that
completes in the very cycle of the timeout is treated the same way. In that
cycle the slot manager's header check stands aside and lends its tag lookups
to work out the credits to return (the unused reservations of the pair and
those of the freed slots) and the chunks still owed, and it applies them one
cycle later: the credits go back to the pool and the tag becomes closing. The
check stage holds whatever header it has from the cycle before the operation
until the cycle after it, so that no chunk of the command is accepted or
counted late while its state changes.

At the timeout every chunk that has arrived lies in the span, and the tag is
owed every index from the base to the last chunk that has not arrived. The
owed indices of the span go into ``received`` as a mask, and those from
base + 8 on into ``owed_beyond`` as a count, while ``sent_base`` keeps the
base. A late chunk whose index is owed in the mask clears its bit, and a late
chunk from base + 8 up to the last chunk takes one from the count. The tag
leaves the closing state when both are zero, or on a ring write to
``tag_clear``. For example, a 21-chunk command that times out at base 0 with
chunks 1, 2, 3 and 5 in has the mask of chunks 0, 4, 6 and 7 and a count of
13. The count does not know which indices it stands for, so a repeated late
chunk from base + 8 on settles one index early, which only a pool that
breaks its obligations can cause.

Timing
------

Every unit is built for one cycle at 1.0 GHz with about 20 levels of logic at
most between flops. The deepest cycles are the selection (readiness,
masking, two 64-bit prefix OR trees and the grant), the operate stage
(encode, 64 tag compares, two 64-to-6 encoders, next position), the header
check (tag lookups, subtract, outcome and the first free slot, with the
pool's next value chosen by the outcome after the sums are formed), the
scanner's decision, the packer's issue loop, and its merge (a 5-level
rotator and a lane mask into the line register). The geometry stage starts
from the macro's read data and is kept to multiplexers and one 5-bit add.

Uncontended, the chain from a chunk's last write to its first host line is:

.. list-table::
   :header-rows: 1

   * - cycle
     - step
   * - 0
     - ``chunk_done``, slot and span mask marked complete
   * - 1
     - command ready and selected
   * - 2
     - slots matched, position advanced, macro read
   * - 3
     - payload geometry, first beat issued from it
   * - 4
     - second beat issued (``read_valid`` in cycles 4 and 5)
   * - 8, 9
     - read data merged into the line register
   * - 10
     - ``host_push`` of the first line

The host queue writes the line at the next edge and offers it at the
following ``clk_div2`` edge, so the release latency is 12 or 13 cycles
against the limit of 14.

At one line every two cycles a credit is away for about 13 cycles, from the
issue of the beat that completes a line until ``host_credit`` returns after
the host has accepted it, so about seven of the eight credits are in use.

The inputs are taken as flop outputs of the neighbouring units. The core
uses ``chunk_done``, ``chunk_done_slot`` and ``read_data`` for up to 0.7 ns
of the cycle, and the header signals and ``cmd_data`` go straight into
flops. Every output except ``cmd_ready`` (a flop gated by ``block_core``) is
a flop.

A trial synthesis (``tests/unit/core/synth.sh``: the flow's ABC speed script
on ASAP7 LVT cells at the slow corner, ideal clock, no wires, 5% late derate
and 10% on the macro) gives these figures, which are estimates until the
block is placed. The first column is the core with a window of four credits
per command (commit 6f16810), the second the reserved pair and span of eight
(commit 9d5de23):

.. list-table::
   :header-rows: 1

   * - figure
     - window of four
     - pair and span
   * - cells, with buffers
     - 41,506
     - 46,956
   * - flops
     - 5,974
     - 6,748
   * - cell area
     - 5,443 um2
     - 6,189 um2
   * - worst register-to-register slack
     - 0.03 ns
     - 0.12 ns (the tracker's complete masks, the command ages)
   * - worst slack from ``chunk_done_slot`` at 0.3 ns
     - 0.12 ns
     - 0.12 ns

The 774 added flops are the wider ``received`` and ``complete`` masks, the
closing count and the third index bit of every slot, less the ``ahead``
counts. ABC's result moves by about 0.1 ns on paths that no change touched:
at commit 7aaf2f8 the first free slot's encode into ``hdr_slot`` came out at
-0.10 ns.

Unit testbench
--------------

The unit testbench (``tests/unit/core``) drives ``cra_core`` with models of
the eight ports' header handshake, the chunk buffer with its four-cycle
read, the host queue with its clk_div2 port register and credit on
acceptance, and the completion queue. It checks every host line against the
command's bytes, keeps, cuts, ``host_addr``, ``sop`` and ``eop``, every
completion entry, the order of completions after the last accepted line, and
the event counters. Every completion, done or timed out, must find all of its
command's host lines accepted. Its pool model starts each command's chunks in
index order, and a port carries one chunk at a time, holding it until the
slot manager answers. In every cycle the testbench also checks that the free
slots equal the pool plus the reserved pair chunks of the open commands that
have not arrived, that every scheduled payload starts at most four chunks
past its command's base, and that every admission was decided on a pool
that held the command's credits and eight more. Each run prints how often a
send met the entering chunk's acceptance in the same cycle, how often an
admission decision was taken back for a chunk, how many checks held a chunk
for want of a pool credit, and the smallest margin above the reserve at an
admission.

The results below are those of ``tests/unit/core/run.sh`` with seeds 1 and 2
at commit 6a95d97, where every run passes.

.. list-table::
   :header-rows: 1

   * - run
     - what it does
     - result
   * - ``errors``
     - unknown tag, index range, repeat, tag busy, reserved bits, a command
       blocked by ``block_core``, timeouts with a missing chunk 0, with a
       chunk still being written, after part of a command and with a chunk
       completing in the cycle of the timeout, late chunks, a tag clear and
       tag reuse, a repeated chunk after a 64-chunk command has sent its last
       chunk
     - counters and free slots and credits as expected
   * - ``span``
     - admission credits of a one-chunk command, a 16-chunk command held at
       the port with 9 credits in the pool and a one-chunk command with 8,
       each until a sent chunk returns one credit, the pool emptied by span
       chunks, pairs accepted with the pool empty, a chunk two past the base
       held until the pair moves onto it, another until a command drains, a
       chunk eight past the base held until the base moves
     - each command admitted 6 cycles after its credit returns, each chunk
       held or accepted as the rule says, pool and free slots as expected at
       each step
   * - ``closing``
     - a 21-chunk command timed out at base 0 with a chunk still being
       written, late chunks into the mask, a copy of a chunk that had arrived,
       thirteen late chunks past the span, tag reuse, and a repeated late
       chunk past the span
     - the tag stays closing while anything is owed, counters as expected,
       the repeat settles one index early
   * - ``timeouts``
     - 200 commands with a limit of 700 cycles, some chunks withheld for a
       while or for good, late chunks of ended commands, tag clears
     - every completion consistent with the bytes sent, all slots and
       credits back
   * - ``timeout_gap``
     - a two-chunk command whose chunk 1 never comes, chunk 0 written one
       cycle earlier in each of 63 rounds before the scanner visit that ends
       the command, at offsets 0 and 16 and with 256-byte payloads, the host
       taking one line every 32 cycles
     - five rounds in each mode have the visit between the last beat and the
       last line, and no completion is offered before the payload's lines
       are accepted
   * - ``reset``
     - three datapath resets in mid-traffic, a command waiting when
       ``block_core`` falls
     - nothing offered in reset, core empty after it, the command taken in
       the first cycle
   * - ``drain``
     - one 4 KB command at host offsets 0 and 192, all eight chunks started
       at once with chunk 0 first and written last
     - 128 cycles, eight credits held
   * - ``latency``
     - one chunk at a time, offsets 0, 64 to 256 and both payload sizes
     - 13 cycles at most
   * - ``stream``
     - 4 KB commands, 64-byte-aligned offsets, both payload sizes, sixteen
       and more at once, host always ready, 16,384-cycle window
     - 1000 permille, no idle host cycle
   * - ``random``
     - 400 commands of 1 to 64 chunks at any offset, chunks started in index
       order and written after 2 to 200 cycles, host and completion
       backpressure with long stalls
     - all lines and completions correct

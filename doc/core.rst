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
them to the host alignment, builds host lines and frees the slots it has sent.

A chunk passes through them in this order. Its header is accepted and given a
slot by the slot manager, the tracker marks the slot complete at
``chunk_done``, the command becomes ready once the payload it needs next is
complete, the tracker schedules that payload, and the packer sends it and
frees the chunk when its last byte has been read.

Command state
-------------

A command is known by its tag, so every per-command register is an array of
64 entries indexed by tag. What is looked at every cycle is in flops:

.. list-table::
   :header-rows: 1

   * - unit
     - per command
     - meaning
   * - command table
     - ``open``, ``dead``, ``last_index[5:0]``, ``age[7:0]``, completion
       pending and its status
     - admitted and not yet released, ended by the timeout, chunk count less
       one, progress age
   * - slot manager
     - ``sent_base[5:0]``, ``received[3:0]``, ``closing``, ``owed[5:0]``
     - oldest chunk not yet sent in full, chunks received in the window, tag
       closing after a timeout and its owed chunks less one
   * - tracker
     - ``chunk[5:0]``, ``kind[1:0]``, ``size``, ``aligned``, ``ahead[2:0]``,
       ``at_last``, ``ended``, ``complete[3:0]``
     - the next payload to schedule, how far it runs ahead of
       ``sent_base``, whether the scheduled chunk is the last, all payloads
       scheduled, chunks complete in the window

The window masks ``received`` and ``complete`` are indexed by the chunk index
modulo 4. The four chunks of a window differ in those two bits, so the masks
never need shifting when the window moves, and a freed chunk clears its own
bit.

The context macro (``u_commands/u_context/u_macro``, a 64x28 single-port
macro) holds the payload geometry of each command, written once at
admission:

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
     - offset in a chunk of the first payload cut, (-host_offset) modulo
       the payload size
   * - 23:15
     - ``cut_last``
     - ``cut`` less one, modulo 512
   * - 27:24
     -
     - zero

The macro is read when the tracker schedules a payload (its packer
restore), and when a completion entry is built. The packer position itself
is kept in the tracker's flops, because readiness depends on it in every
cycle. With the position in flops nothing has to be saved at a turn, so the
macro sees one read for each scheduled payload and can serve a payload every
cycle.

Payload kinds
~~~~~~~~~~~~~

The tracker describes the next payload of a command by its chunk ``chunk``
and a ``kind``. Together with the mode (payload size, and whether the host
offset is a multiple of the payload size) this fixes the payload's bytes:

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
     - 256 or 512 past its start
     - ``HIGH`` or ``SPAN``, same chunk; ``LOW`` of the next chunk for
       aligned 512-byte payloads
   * - ``HIGH``
     - byte 256 (aligned 256-byte payloads)
     - the end of the chunk
     - ``LOW`` of the next chunk
   * - ``SPAN``
     - ``cut``, or ``cut`` + 256 for 256-byte payloads
     - ``cut`` in the next chunk, or the chunk end for the last chunk
     - ``SPAN`` or ``LOW`` of the next chunk

A ``SPAN`` payload that is not in the last chunk needs two chunks. A command
is ready when the chunks of its next payload are complete and both lie in
its window. Unaligned commands start with ``FIRST``, aligned ones with
``LOW``. The payload is the command's last when its chunk is the last and
its kind is ``SPAN``, ``HIGH``, or ``LOW`` of an aligned 512-byte command.

Header check
------------

The slot manager registers the eight ports' header signals, then picks one
requesting port a cycle, round robin, and checks it in the next cycle
against the tag's state. The outcome is decided in this order: closing or
ended by the timeout (late), not open (unknown tag), index beyond the chunk
count (index range), index below ``sent_base`` or already received (repeat),
more than three chunks past ``sent_base`` (held, no acknowledge), else
accepted. An accepted chunk takes the lowest free slot, and the slot's tag,
index bits and state are written in the tracker at the same edge as the free
vector. ``hdr_ack``, ``hdr_accept`` and ``hdr_slot`` are set at the next edge
and held until the port's request falls. A held port is checked again when
its turn comes round.

The credit pool starts at 64. Admission takes min(4, chunk count). When the
packer frees a chunk, its credit returns to the pool unless the command has
chunks beyond the window, in which case it stays for the chunk that enters
the window. The number of free slots is then always the pool plus the unused
credits of every window, so an accepted chunk always finds a slot.

Scheduling
----------

The tracker's selection runs in two cycles.

#. Select. Every command's readiness is formed from flops, the command that
   the next stage is advancing and the command being ended by the timeout
   are masked out, and a round-robin arbiter over 64 requests picks one. The
   one-hot grant is registered.
#. Match and advance. The grant is encoded, every slot's tag and index bits
   are compared with the payload's one or two chunks, and the matches are
   encoded into ``slot0`` and ``slot1``. The command's next payload is
   computed and written back, and the context macro is addressed with the
   tag. The payload record is registered.

The packer turns the record and the macro word into a payload entry in the
following cycle (the geometry stage) and holds up to four entries: the one
being sent and three behind it. The tracker selects only while the entries
and the records in flight number fewer than four, and not in a cycle before
the command table uses the macro.

Packer
------

Each cycle the packer issues one beat of its current payload as a read
request to the chunk buffer. It knows for every beat how many host lines
that beat completes (0, 1 or 2), and it issues only when it holds that many
host queue credits. The read data returns four cycles later, and a token
pipeline of the same length brings the beat's lanes and flags along with it.

A beat's 32 bytes go to the host lanes ``(rotation + 32 * (beat mod 2) + i)
modulo 64``. The beat is rotated by ``rotation`` modulo 32 and doubled to 64
lanes, and masks made from the first and last valid lane pick the lanes that
belong to the open line and those that spill into the next one. The line
register is the host queue's input. When a beat completes it, the line is
pushed in the next cycle and the spilled part waits in a 32-lane carry
register. Only the last beat of a command whose host offset modulo 64 lies
between 1 and 31 completes two lines, and the packer then leaves one issue
cycle empty so that the carry line has its own push.

A payload that starts or ends inside a beat reads that beat again for the
next payload, which costs a cycle only when the host offset is not a
multiple of 32. When the packer issues beat 15 of a chunk in the payload
that holds the chunk's last byte, it reports the chunk as sent, and the slot
is freed at the next edge.

Completion order
~~~~~~~~~~~~~~~~

The packer numbers the lines it pushes. The last line of a command records
its number in a small queue, and when ``host_credit`` has returned for that
line the packer hands the tag to the command table. The command table sets
the command's completion pending, picks pending commands round robin while
it holds a completion credit, reads the macro, builds the entry and pushes
it. A completion sent for a timeout reports ``sent_base`` as the chunks sent
and the byte offset of the next payload as the bytes sent. The tag stays open
until ``completion_credit`` returns for its entry.

Progress timeout
----------------

A scanner visits one tag a cycle. A command waits when it is open, not
ended, not ready, and none of its payloads is in the tracker or packer
pipeline. Ages count units of ``64 * 2^s`` core cycles, where ``s`` is the
position of the limit's highest set bit less 12 (0 for limits below 8192),
so an 8-bit age covers any 32-bit limit. A waiting command's age grows by
one at its visit in every ``2^s``-th round, and it is ended at a visit where
its age has reached ``ceil(limit / (64 * 2^s))``. A command that waits
without a break is therefore ended after between ``limit`` and
``limit + 2 * 64 * 2^s`` cycles, which is within 3.2% of the limit above
8192 cycles and within 128 cycles below. An accepted chunk sets the age to 0.

The scanner registers its decision, and the command is ended in the next
cycle unless a chunk of the command completes in that cycle, in which case
it waits for its next visit. In that cycle the slot manager holds a header of
the tag. Ending frees the command's complete slots and returns their
credits with the window's unused ones, marks the slots still being written
as orphans, whose ``chunk_done`` frees them and returns their credit, sets
the tag closing with the chunks it was still owed, and makes the completion
pending with status 1.

Timing
------

Every unit is built for one cycle at 1.0 GHz with at most about 20 levels of
logic between flops. The deepest cycles are the selection (readiness,
masking, two 64-bit prefix OR trees and the grant), the match (encode, 64
tag compares, two 64-to-6 encoders), the header check (tag lookups,
subtract, outcome and the first free slot), and the packer's merge (a 5-level
rotator and a lane mask into the line register). The issue loop, which
updates the beat counter and the credits, has its lane flags precomputed per
payload, so that a beat's line count is a few gates deep.

Uncontended, the chain from a chunk's last write to its first host line is:

.. list-table::
   :header-rows: 1

   * - cycle
     - step
   * - 0
     - ``chunk_done``, slot and window mask marked complete
   * - 1
     - command ready, selected
   * - 2
     - slots matched, position advanced, macro read
   * - 3
     - payload entry built into the packer
   * - 4, 5
     - first two beats issued (``read_valid`` in cycles 5 and 6)
   * - 9, 10
     - read data merged into the line register
   * - 11
     - ``host_push`` of the first line

The host queue offers the line at the first ``clk_div2`` edge after the
push, so the release latency is 12 or 13 cycles against the limit of 14.

At 1 line every 2 cycles, a credit is away for about 12 cycles from the issue
of the beat that completes a line until ``host_credit`` returns, which keeps
six of the eight credits in use.

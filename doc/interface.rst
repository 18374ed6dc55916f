Mebsuta-CRA interface
=====================

Mebsuta-CRA takes corrected 512-byte chunks from eight decoder ports, keeps them
in a 32 KB chunk buffer, and sends each command's data to the host in chunk
order as aligned payloads, followed by one completion entry. This page gives
what a neighbour sees at every port and register, in enough detail to verify
the block from outside. Clocks and timing budgets are in the specification.

Conventions
-----------

Every port is synchronous to one clock, and every transfer on a valid/ready
port happens at a rising edge of that clock where both valid and ready are 1.
A valid, once asserted, is held with its data until the transfer. A ready may
rise and fall freely. Bit 0 of a data bus is byte 0, bits 7 to 0, and multi-bit
fields are little-endian.

A *tag* is a 6-bit command identifier (0 to 63). A chunk's *index* is its
position in its command, 0 for the first 512 bytes.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk_core``
     - in
     - 1
     -
     - 1.0 GHz core clock, and the scan clock in shift mode
   * - ``clk_ring``
     - in
     - 1
     -
     - 100 MHz ring clock, asynchronous to ``clk_core``
   * - ``rst_n``
     - in
     - 1
     - async
     - datapath reset, active low
   * - ``rst_ring_n``
     - in
     - 1
     - async
     - ring reset, active low
   * - ``dec_valid[p]``, ``dec_ready[p]``
     - in, out
     - 8, 8
     - clk_div4
     - decoder port p handshake
   * - ``dec_first[p]``
     - in
     - 8
     - clk_div4
     - word is the first of a chunk
   * - ``dec_data[128p+127:128p]``
     - in
     - 1024
     - clk_div4
     - 16 bytes of chunk data
   * - ``dec_tag[6p+5:6p]``, ``dec_index[6p+5:6p]``
     - in
     - 48, 48
     - clk_div4
     - chunk header, read with ``dec_first``
   * - ``cmd_valid``, ``cmd_ready``, ``cmd_data``
     - in, out, in
     - 1, 1, 64
     - clk_core
     - command port
   * - ``div_sync``
     - in
     - 1
     - clk_core
     - divider restart pulse
   * - ``div_phase``
     - out
     - 2
     - clk_core
     - divider phase
   * - ``host_valid``, ``host_ready``
     - out, in
     - 1, 1
     - clk_div2
     - host data handshake
   * - ``host_data``, ``host_keep``
     - out
     - 512, 64
     - clk_div2
     - one aligned 64-byte host line and its byte enables
   * - ``host_tag``, ``host_addr``, ``host_sop``, ``host_eop``
     - out
     - 6, 15, 1, 1
     - clk_div2
     - payload sideband
   * - ``cpl_valid``, ``cpl_ready``, ``cpl_data``
     - out, in, out
     - 1, 1, 128
     - clk_div2
     - completion port
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 1
     - clk_ring
     - register ring input
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 1
     - clk_ring
     - register ring output
   * - ``ring_node_id``
     - in
     - 4
     - static
     - this node's ring address, tied at the top level
   * - ``scan_mode``, ``scan_en``
     - in
     - 1, 1
     - static, clk_scan
     - test mode and shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 24, 24
     - clk_scan
     - scan chains

``clk_div2`` and ``clk_div4`` are made inside the block from ``clk_core``. A
neighbour finds their edges from ``div_phase`` or from its own divider, which
is restarted by the same ``div_sync``.

Divider
-------

``div_phase`` counts core cycles modulo 4. In the core cycle where
``div_phase`` is 0, both divided clocks have just risen. ``clk_div2`` is high
while ``div_phase`` is 0 or 2, and ``clk_div4`` while it is 0 or 1.

A ``div_sync`` pulse sampled high at core edge k makes ``div_phase`` 0 in the
cycle that starts at edge k+1, and from that cycle on both divided clocks follow
the aligned waveform. When the pulse arrives in phase nothing changes. Out of
phase, a divided clock that is high at edge k+1 stays high, which stretches its
cycle, and the one short cycle that can occur is a ``clk_div4`` period of 3 ns
with a 1 ns low phase.

``rst_n`` does not touch the divider. Only ``div_sync`` sets its phase, so a
datapath reset alone leaves both divided clocks in phase with the neighbours.
Until the first ``div_sync`` the phase is unknown, so the chip must send one
pulse while ``rst_n`` is asserted at power-up. A restart is meant for start-up
with the ports idle, because a neighbour whose old phase differed from ours
sees different edges for that one cycle.

Decoder ports
-------------

Each decoder port carries one chunk as 32 words of 16 bytes, word w holding
chunk bytes 16w to 16w+15. ``dec_first`` marks word 0, and ``dec_tag`` and
``dec_index`` are read only with it. Words of one chunk may have gaps between
them, and chunks may follow each other back to back. Chunks of different
commands, and of one command, may arrive on any port, within the chunk-order
rule below.

The port checks each header while it takes the chunk's first words:

.. list-table::
   :header-rows: 1

   * - header
     - outcome
   * - tag open, index below the chunk count, not received before, in the
       reserved pair
     - stored in a slot, later sent to the host
   * - as above, in the acceptance span beyond the pair, free credits above 0
     - stored, and one credit is taken from the free credits
   * - as above, free credits 0
     - held until a credit is free or the reserved pair moves onto the chunk
   * - tag open, index at or beyond the end of the acceptance span
     - held until the span reaches the chunk
   * - tag not open
     - all 32 words taken and dropped, ``unknown_tag_chunks`` counts one
   * - index at or beyond the command's chunk count
     - taken and dropped, ``index_range_chunks`` counts one
   * - chunk already received for this command
     - taken and dropped, ``repeat_chunks`` counts one
   * - tag closing after a timeout
     - taken and dropped, ``late_chunks`` counts one

A held chunk keeps its port waiting. The port takes at most
``2 * STAGE_DEPTH + 2`` of its words, and ``dec_ready`` stays low from the
last of them until the chunk is taken. Before that, ``dec_ready`` can fall
and rise again where the decoder leaves gaps, because the port counts on a
word at every edge where ``dec_ready`` is high.

A word 0 without ``dec_first``, which can only follow a reset or a framing
error of the pool, is dropped with every word after it until the next
``dec_first``, and ``framing_words`` counts each dropped word. A ``dec_first``
on words 1 to 31 of a chunk is taken as data and counted in ``framing_words``.

Chunk order and acceptance span
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A command's *base* b is its oldest chunk that has not yet been sent in full.
Its next payload always lies in chunks b and b+1, because a payload is at most
512 bytes and starts in chunk b. These two chunks are the command's *reserved
pair*. The block keeps a credit for every chunk of the pair that has not
arrived, so such a chunk always finds a slot. Chunks b+2 to b+7 form the rest
of the *acceptance span*. Each of them is accepted if a free credit is left
and takes that credit. When chunk b is sent in full, its slot is freed and b
moves on by one. The freed credit stays with the command for the chunk that
enters the pair, if that chunk is in range and has not arrived, and goes back
to the free credits otherwise. The free slots are therefore always the free
credits plus the reservations not yet used.

A chunk counts as sent once the packer has issued the read of its last beat
from the chunk buffer. Its host lines may still be in the packer and in the
eight-line host queue.

The span of eight chunks holds a whole 4 KB command, so a command can have
every chunk in the buffer when slots are free. A command longer than eight
chunks has its later chunks held until the span reaches them.

The decoder pool must obey this obligation:

    The pool starts each command's chunks in index order: chunk i's first
    word is offered on a port no earlier than chunk i-1's first word. A port
    carries its chunks one after another, so it delivers them in the order
    they started on it.

Under this rule no port stalls for good. Take the chunk that started
earliest among those started and not yet delivered in full (the lowest
index on a tie). It is at the head of its port, and every chunk of its
command below it is in the buffer or sent. If it is in the reserved pair it
finds a slot. Otherwise chunks b and b+1 are both in the buffer, so the
command's next payload is complete and will be sent, which frees chunk b and
moves the pair, until the pair reaches the held chunk.

Payloads that span two chunks are the case the order protects. With host
offset 64 and 512-byte payloads, chunk 0's slot is freed only once the payload
that also needs 448 bytes of chunk 1 has left. A pool that starts chunk 8
after chunk 0 alone and queues chunk 1 behind it on the same port stalls that
port, because chunk 8 is held until chunk 0 is freed, which needs chunk 1. A
pool that breaks the rule can stall a port like this, and the progress timeout
then ends the stalled command.

Command port
------------

A command is one 64-bit word:

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 5:0
     - ``tag``
     - command tag, 0 to 63
   * - 11:6
     - ``last_index``
     - chunk count less one, 1 to 64 chunks
   * - 20:12
     - ``host_offset``
     - byte offset of the host buffer's start modulo 512
   * - 21
     - ``payload_size``
     - 0 for 256-byte payloads, 1 for 512-byte payloads
   * - 63:22
     - reserved
     - must be zero

``cmd_ready`` is low in reset and while the command at the port cannot be
admitted yet. A valid command is admitted when the free credits cover its
reserved pair, min(2, chunk count), plus a reserve of eight credits.
Admission takes only the pair's credits, and the reserve stays in the pool
for span chunks, which may still take the free credits down to zero. A 4 KB
command therefore needs 10 free credits and a single-chunk command 9, so an
empty block admits 28 commands of 4 KB, or 56 single-chunk commands, before
the next one waits. Commands are admitted in order, so a command waiting for
credits holds the port.

A command whose reserved bits are not zero is taken without waiting for free
credits (the cycles until ``cmd_ready`` rises are free), and dropped. It
counts in ``reserved_commands`` only, whatever its tag. A command whose tag is
open or closing is held like any other until the free credits cover its
reserved pair and the reserve, because the tag is looked at only in the cycle
the command is taken. It is then dropped, takes no credits and counts in
``tag_busy_commands``, or it is admitted if the tag has become free while it
waited. A dropped command gets no completion.

A chunk whose word 0 is taken at the first ``clk_div4`` edge after its
command's transfer, or later, finds the tag open. One taken earlier may be
dropped as ``unknown_tag_chunks``.

The block knows a chunk only by its tag and index, so the command source must
keep a tag's chunks apart in time:

- It sends no command whose tag is open or closing. Such a command is dropped,
  but chunks that the pool decodes for it would be taken as chunks of the
  open or closing command with the same tag.
- After a timeout, it reuses the tag only once the decoder pool has delivered
  or discarded every chunk of the old command, and, if any were discarded,
  after the ring has written the tag to ``tag_clear``.
- After a datapath reset, the tags that were open or closing are free again,
  and the block no longer knows which chunks they were still owed. It reuses
  such a tag only once the pool has delivered or discarded every chunk of the
  old command. Late chunks of an old command whose tag has not been reused are
  dropped as ``unknown_tag_chunks``.

Host port
---------

Each beat is one host line: 64 bytes whose host addresses agree above bit 5.
Byte lane b (``host_data[8b+7:8b]``) holds the byte whose host address modulo
64 is b, and ``host_keep[b]`` says whether it is part of the payload.

A command's data byte j goes to host address ``host_offset + j``, counted from
a host buffer whose start is 512-byte aligned. Payloads are cut where that
address is a multiple of the payload size, so only a command's first and last
payload can be short. A payload leaves as consecutive beats of one command,
the first with ``host_sop`` and the last with ``host_eop``, and ``host_tag``
names the command on every beat. ``host_addr`` is j of the payload's first
byte and is meaningful with ``host_sop``. The beats of one payload may have
gaps between them.

Each command's payloads leave in data order. Payloads of different commands
interleave at payload ends, and the order between commands is free.

A command of 4 KB whose host offset is a multiple of 64 sends 64 beats, which
at line rate take 128 core cycles. At any other offset it takes one beat more,
because its first and last beats are partial.

Completion port
---------------

One entry is offered for each admitted command, once the command has ended,
either by sending its last payload or by the progress timeout, and every host
beat that the command had sent before has been accepted at the host port. A
timed-out command's entry also waits until the host has accepted every host
line that the block queued before the timeout, of any command. Completions
leave in the order in which their commands ended.

``cpl_ready`` must not wait for host beats. Once the completion queue (four
entries) and the block's queue of ended commands are full, the block sends no
command's last payload until an entry is accepted.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 5:0
     - ``tag``
     - command tag
   * - 7:6
     - ``status``
     - 0 done, 1 timed out
   * - 14:8
     - ``chunks``
     - chunks sent to the host in full, 0 to 64
   * - 31:16
     - ``bytes``
     - bytes sent to the host, 0 to 32768
   * - 127:32
     - reserved
     - zero

The tag is free for a command transferred at any core edge after the one at
which the entry is first offered, unless it is closing.

Progress timeout
----------------

The ``timeout`` register sets a limit in core cycles, and 0 disables it. A
command ages only while it waits for a missing chunk, that is while it is open,
not on the packer, and the payload it needs next is not complete in the
buffer. Its age starts at 0 when it is admitted, and accepting a chunk for the
command, that is giving its header a slot, sets its age to 0 again. A command
whose age reaches the limit ends: its completion carries status 1, its complete
chunks are freed, their credits and the command's unused reservations return
to the free credits, and its tag enters the closing state.

The block keeps ages in steps of ``64 * 2^s`` core cycles, where ``s`` is the
position of the limit's highest set bit less 12, or 0 for a limit below 8192.
A command that waits without a break ends after it has waited at least the
limit ``L`` and at most ``L + 2 * 64 * 2^s`` core cycles. With the default
limit of 2^20 cycles (``s`` = 8) that is up to 32,768 cycles past the limit,
and with any limit below 8192 up to 128.

The block carries out one admission, completion or timeout per core cycle.
A timeout that meets an admission or another command's completion waits one
or two cycles, and the timeouts of all other waiting commands wait with it.
Each timeout that meets one while a command waits, the command's own
included, can therefore put the command's end up to two cycles past the bound
above. Admissions and completions never put a timeout off in any other way,
however many there are and whenever they come. Once the completion queue and
the block's queue of ended commands are full, no command ends by the timeout
either, and a command whose limit has passed meanwhile ends at its tag's
first scanner visit after an entry is accepted, up to 64 core cycles later.

A written limit applies within 20 ring cycles after the response to the write,
plus the cycles that timeouts wait in that time, and the earlier limit can
still end a command until then. No command ends before it has waited the limit
in force, whichever limits were written during its wait. A write that changes
``s`` while a command waits can delay that command's end by up to
``2 * 64 * 2^s`` cycles, with the larger of the two values of ``s``, past the
later of the bound above and the time the new limit applies. Each such write
during one wait adds its own delay, and a limit of 0 counts as ``s`` = 0.

A command that has payloads ready, or whose payload the packer holds, never
ages, so a host that stalls for a long time never ends a command, and a slot is
never freed while the packer reads it.

A chunk of the command that is still being written when the command ends
finishes, is freed as it finishes and returns its credit then. It counts as
arrived. Later chunks of the tag are dropped and counted as ``late_chunks``.

The tag stays closing until every chunk index that the command was still owed
has arrived once, or until a ring write to ``tag_clear`` names it, and a
command for a closing tag is dropped. At the timeout every arrived chunk lies
below b+8, and the command is owed every index from b to its last that has
not arrived. The block keeps the owed indices below b+8 as a mask and those
at b+8 and beyond as a count. A late chunk with an index in the mask clears
its bit, a late chunk at b+8 or beyond takes one from the count, and any other
late chunk is counted but settles nothing. A pool that repeats a chunk at b+8
or beyond therefore ends the closing state one index early. A tag can leave
the closing state, or never enter it when the command is owed nothing else,
while a chunk that was in flight at the timeout is still being written.

Resets
------

``rst_n`` resets the core domain and both divided domains, and ``rst_ring_n``
the ring domain alone. Each reset is synchronized for its assertion as well as
its release, so every output changes only at an edge of its own clock.

The datapath reset acts on all three of its domains at the same ``clk_div4``
edge. The port handshakes ``dec_ready``, ``cmd_ready``, ``host_valid`` and
``cpl_valid`` fall together at a ``clk_div4`` edge no more than seven core
cycles after ``rst_n`` falls, and the logic behind them is reset at
the next ``clk_div4`` edge, so no port accepts or offers a transfer while the
logic behind it is in reset. At release, the logic leaves reset at a
``clk_div4`` edge no more than seven core cycles after ``rst_n`` rises, and the
handshakes resume one ``clk_div4`` cycle later. The ring does the same on
``clk_ring`` for ``ring_out_valid``, within three ring cycles. A ``div_sync``
restart taken in the core cycle of a reset step moves that step to the
restarted phase, so either bound of seven core cycles can then reach ten. A reset pulse must last at least 16 core
cycles, or 3 ring cycles for ``rst_ring_n``.

A datapath reset drops all commands, chunks and queued payloads, clears the
error counters and leaves the ring's configuration as it was.
In reset the host sideband (``host_sop``, ``host_eop``, ``host_keep``,
``host_tag`` and ``host_addr``) is 0, while ``host_data`` and ``cpl_data``
keep whatever they held. After it, each
decoder port drops and counts words until the next ``dec_first``, since the
decoder pool may resume in the middle of a chunk.

A ring reset restores the configuration defaults, which the core domain takes
within 20 ring cycles of ``rst_ring_n`` rising. A request in flight gets no
response, and a packet that is leaving the node is cut short, with
``ring_out_valid`` high for fewer than 48 cycles. The core may already have
carried out the request, and what it did stays done. A cut clear may have
cleared its counter, and a cut ``tag_clear`` write may have ended the closing
state.

Register ring
-------------

The ring is a one-bit serial chain of nodes, one packet at a time. A packet is
48 bits sent least significant bit first, with ``ring_in_valid`` high for
exactly its 48 cycles and low for at least one cycle between packets:

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 3:0
     - ``node``
     - the node addressed
   * - 5:4
     - ``op``
     - 0 read, 1 write, 2 clear, 3 reserved
   * - 6
     - ``response``
     - 0 in a request, 1 in a response
   * - 7
     - ``error``
     - set in a response to an unknown address or op
   * - 15:8
     - ``address``
     - register address
   * - 47:16
     - ``data``
     - write data, or read data in a response

Each node receives a whole packet before it sends anything. A packet for
another node, or any response, is sent on unchanged. A request for this node
(``node`` equal to ``ring_node_id``) is carried out and replaced by a response
with the same node, op and address, ``response`` set and ``data`` holding the
register's value after a write or before a clear. The ring master sends a
request only after the response to the previous one has come back.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - meaning
   * - 0x00
     - ``id``
     - read
     - 0x4D435241
     - block identifier
   * - 0x01
     - ``timeout``
     - read, write
     - 0x00100000
     - progress timeout in core cycles, 0 disables it
   * - 0x02
     - ``tag_clear``
     - write
     - 0
     - write a tag in bits 5:0 to end its closing state, answered with data 0
   * - 0x03
     - ``status``
     - read
     -
     - bits 6:0 free slots, 14:8 free credits (not reserved by any command),
       22:16 open commands (admitted commands whose completion entry has not
       yet entered the completion queue)
   * - 0x10
     - ``framing_words``
     - read, clear
     - 0
     - words dropped by the decoder ports for framing
   * - 0x11
     - ``unknown_tag_chunks``
     - read, clear
     - 0
     - chunks whose tag was not open
   * - 0x12
     - ``index_range_chunks``
     - read, clear
     - 0
     - chunks whose index was at or beyond the chunk count
   * - 0x13
     - ``repeat_chunks``
     - read, clear
     - 0
     - chunks received twice
   * - 0x14
     - ``late_chunks``
     - read, clear
     - 0
     - chunks of a closing tag
   * - 0x15
     - ``tag_busy_commands``
     - read, clear
     - 0
     - commands whose tag was open or closing
   * - 0x16
     - ``reserved_commands``
     - read, clear
     - 0
     - commands with reserved bits set
   * - 0x17
     - ``timeouts``
     - read, clear
     - 0
     - commands ended by the progress timeout

An access that the table does not list for a register, or any access to an
unlisted address, changes nothing and is answered with ``error`` set and data
0. Counters are 32 bits and stop at their maximum. They live in the core domain,
so a datapath reset clears them and a read or clear takes a request and
acknowledge handshake across the clocks. A clear returns the value before it.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - meeting
     - outcome
   * - a write and a read to one chunk-buffer bank in one cycle
     - cannot happen: the read goes ahead and the write arbiter picks a beat
       for another bank, or waits
   * - a chunk completing as its tag times out
     - the chunk finishes, its slot is freed and its credit returned in the
       cycle it completes, and it is not sent
   * - a command load against a closing tag
     - the command is dropped and counted in ``tag_busy_commands``
   * - a command load in the cycle of its tag's completion offer
     - it may be dropped or admitted, so the command source must not send it
   * - a counter increment and a clear in one core cycle
     - the clear wins and the increment of that cycle is counted, so the
       counter reads 1
   * - a counter clear during a read
     - cannot happen: the ring carries one request at a time, and requests
       are carried out in arrival order
   * - a ``tag_clear`` write and a late chunk of that tag in one cycle
     - the chunk is dropped and counted, and the tag is free from the next
       cycle
   * - a context save and restore of one command
     - when the tracker picks the command the packer is leaving, the packer
       goes on with it and neither saves nor restores
   * - two decoder ports with headers in one cycle
     - served one a cycle, round robin; the outcome does not depend on the order
   * - two chunks with one tag and index on two ports
     - the first header served is stored and the other is dropped as a repeat
   * - a ring access to a core-domain register and a datapath reset
     - answered with the value from before the reset or, once the reset ends,
       with the cleared value (a ``status`` read with one two-chunk command
       open gives 0x00013E40 or 0x00004040, and an unlisted address gives
       ``error`` set and data 0 either way)

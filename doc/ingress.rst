Ingress side
============

The ingress side takes 128-bit words from the eight decoder ports on
``clk_div4`` and writes 256-bit beats into the chunk buffer on ``clk_core``.
Each decoder port (``cra_ingress_port``, ``u_port_0`` to ``u_port_7``) holds
its port registers, the header capture, a 128-to-256-bit gearbox and a
staging buffer of ``STAGE_DEPTH`` beats. The write arbiter
(``cra_write_arbiter``) picks up to two staged beats a cycle, one for an even
bank and one for an odd bank, and writes them into the chunk buffer
(``cra_chunk_buffer``), which also serves the packer's reads. At line rate
every port takes a word in every ``clk_div4`` cycle, and the ports bring one
beat a core cycle, half of what the arbiter can write.

Decoder port
------------

Port registers and framing
~~~~~~~~~~~~~~~~~~~~~~~~~~

``dec_data`` goes straight into the 128-bit port register, whose clock gate
opens on a transfer. A 5-bit ``position`` counts the words kept of the
current chunk, and the word at the pins is classified with it in the same
cycle:

.. list-table::
   :header-rows: 1

   * - position
     - ``dec_first``
     - word
     - ``framing_toggle``
   * - 0
     - 1
     - word 0 of a new chunk, header captured
     -
   * - 0
     - 0
     - dropped
     - toggles
   * - 1 to 31
     - 0
     - data
     -
   * - 1 to 31
     - 1
     - data
     - toggles

A reset clears ``position``, so after it the port drops words until a
``dec_first``. No separate framing state is needed, because a port that
waits for word 0 and a port that drops words for framing behave the same.

Header capture
~~~~~~~~~~~~~~

The edge that takes word 0 also loads ``hdr_tag`` and ``hdr_index`` from the
pins, chooses the chunk's bank flip, which the port shows as ``hdr_flip``
(section Bank flip), and raises ``hdr_req``, so the handshake starts a
``clk_div4`` cycle earlier than it would from the port register. The request
is held until the port sees ``hdr_ack`` at a ``clk_div4`` edge, where it
lowers ``hdr_req`` and stores ``hdr_accept`` and ``hdr_slot``. Headers are at
least 32 words apart, so ``hdr_ack`` of one request has always fallen when the
next is raised.

A chunk may still have beats staged when the next chunk starts, so the port
keeps the outcome of two chunks. Chunks alternate in a ``chunk_phase`` bit,
each staging entry carries the phase of its chunk, and a known flag, an
accept flag and a slot are kept for each phase. The known flag of a phase is
cleared when a chunk of that phase starts. Until it is set, the core side
takes ``hdr_ack``, ``hdr_accept`` and ``hdr_slot`` directly, so a beat whose
slot has just been given can leave in the same core cycle.

``hdr_ack``, ``hdr_accept`` and ``hdr_slot`` are slot manager flops and can
change at a ``clk_div4`` edge. The hardware then stores them at the next
``clk_div4`` edge, and a zero-delay simulation at that edge (see Clocks in the
Mebsuta-CRA specification). The difference is one ``clk_div4`` cycle in the
fall of ``hdr_req`` and, for a dropped chunk, one more beat staged and then
discarded. Nothing else moves, because the core side uses the three signals
directly until the port has stored them, and a chunk without a slot stops the
port long before its next header could start.

Gearbox and staging
~~~~~~~~~~~~~~~~~~~

A kept word stays one ``clk_div4`` cycle in the port register. An even word
then moves to the low-word register. An odd word moves with the low word
into the staging entry at the write pointer, together with its beat number
and chunk phase, and each entry has its own clock gate. If that entry is
still full, the odd word stays in the port register. Words of a chunk whose
header was dropped are not staged.

The write pointer and one toggle bit per entry are ``clk_div4`` flops, and
the read pointer and the read toggles are ``clk_core`` flops. An entry is full
while its two toggles differ. The write side counts an entry as free already
in the cycle the arbiter pops it, because the macros take the popped data at
the same edge as a new write into the entry.

The read pointer, the read toggles and ``stage_pop`` can change at any core
edge, a ``clk_div4`` edge included, where the hardware and a zero-delay
simulation would see different values. The ``clk_div4`` side therefore never
reads them. It reads snapshots of the read pointer and toggles and the
arbiter's copy of its grant (``pop_snapshot``), which load only on
``crossing_step`` from the divider, at the core edge that starts phase 3. The
snapshots hold the read side of phase 3 together with its pop, which is just
what the next ``clk_div4`` edge must see, so no cycle is lost. Pops are
counted ahead and discards are not, so an entry discarded in phase 3 is free
for the write side one ``clk_div4`` edge later. Read directly, the core
registers let a stalled port whose head is popped at a ``clk_div4`` edge have
its entry gate take the old full flag in simulation while its pointer flops
take the new one, which loses a beat.

Flow control
~~~~~~~~~~~~

``dec_ready`` is a ``clk_div4`` flop, ANDed with ``block_div4`` at the pin, so
it is decided one ``clk_div4`` cycle ahead. The path from ``block_div4`` to
the pin fits only if ``block_div4`` is a ``clk_div4`` flop, because from a
``clk_core`` flop it is timed as a one-cycle path into the pin's 1.8 ns
output delay.

The port holds at most ``2 * STAGE_DEPTH + 2`` words: the staging entries,
the low word and the port register. At each edge the occupancy is the
unstaged words (1 if the last kept word was even, else 2 if the port
register holds a word, else 0), two for each full entry, and one more if
``dec_ready`` is high, since a word may arrive at that edge. ``dec_ready``
stays high for the next cycle while the occupancy is below
``2 * STAGE_DEPTH + 2``. A chunk without a slot therefore stops the port
after at most ``2 * STAGE_DEPTH + 2`` words, and exactly that many once the
previous chunk has left.

Read side
~~~~~~~~~

The core side shows the entry at the read pointer on ``stage_valid``,
``stage_slot`` and ``stage_beat`` once its chunk was accepted. An entry whose
chunk was dropped is discarded at one entry a cycle. In a cycle with
``stage_pop``, ``stage_data`` still carries the popped entry for the write
tree, while the other three outputs already show the entry behind it, so the
arbiter can pick the same port again at once.

Write arbiter
-------------

Beat b of a chunk lies in bank (b + 2 * f) mod 4, where f is the chunk's
bank flip. A bank's parity is the beat's parity, and the flip only chooses
between the two banks of that parity. The port keeps the flip of each chunk
beside its slot and shows the bank of its head as ``stage_bank``. The flip
also travels with the header to the slot manager, which hands it to the
tracker with the slot. The tracker keeps it beside the slot's tag and index,
passes the flips of a payload's one or two slots to the packer in the payload
record, and the packer sends the bank of each read as ``read_bank``.

The arbiter has two lanes. Lane 0 writes banks 0 and 2 and lane 1 writes
banks 1 and 3, so each bank takes its data from one lane and the macro pins
need no mux. In cycle t each lane takes the ports whose shown beat is valid,
lies in one of its banks and is not in the bank of the packer's read request
flop in cycle t, and grants the first of them at or after its round-robin
turn. The lanes see disjoint beats, so they never grant the same port or
bank. The arbiter registers each lane's one-hot grant as ``select[l]``, and
the row ``{stage_slot, stage_beat[3:2]}`` and upper bank bit of every port.
In cycle t+1 ``select[0] | select[1]`` is ``stage_pop``, and each lane's
``select`` drives AND-OR trees over the registered bank bits to
``write_valid``, over the registered rows to ``write_row[l]`` and over
``stage_data`` to ``write_data[l]``, which go straight to the pins of the
lane's macros. The macros write at the end of t+1, next to the read of cycle
t in another bank.

Registering the select rather than the data puts the round robin and the
256-bit trees in separate cycles, without adding a cycle to the ingress
latency and without moving the bank check, which must use the read request
of the pick cycle. The bank and row trees likewise keep the 8:1 selection
out of the round-robin path, the longest path of the ingress side.

A lane's turn moves past a port once the lane picks it. A port passed over
because its bank is being read keeps the turn, so it is served in the next
cycle. Without this rule the turn and the packer's sequential reads advance
together, and at line rate one port met its read bank at every turn and
stalled.

The arbiter also counts, for each port, the cycles its shown beat has waited.
A beat that has waited half of the 8 * ``STAGE_DEPTH`` - 6 cycles that keep
its port ready (5 cycles at depth 2) is granted ahead of its lane's round
robin, and the turn stays where it was. Next come the chunks' last beats,
because their writes complete chunks for the packer, and then the round
robin.

Both lanes and the flip are needed at line rate, where the ports bring
exactly one beat a core cycle. With a single write a cycle, a cycle in which
every staged beat lies in the bank being read is a write that is never made
up, so the backlog stays in the staging buffers until a beat waits too long
and a port refuses a word. With two lanes a backlog drains whenever the
staged beats span both parities. Ports that run in step show beats of one
parity at each step. If their chunks share a flip, eight such beats need
eight writes into one bank within 10 cycles, while the packer reads that
bank in every fourth cycle, and a port refuses a word now and then. The flip
puts the beats of the even ports and those of the odd ports into different
banks of the lane, of which the read blocks at most one.

Bank flip
~~~~~~~~~

Every port counts ``clk_div4`` edges in a 3-bit ``edge_count`` that the
datapath reset clears, so all eight counts are equal. A chunk whose first
word is taken at an edge where the count reads E gets the flip
E[2] xor p[0] on port p.

A port fed without a gap stages beat b at the edge 2 + 2b after the one that
takes word 0. Take two such ports p and q that stage beats for one lane at the
same edge. Their beats have the same parity, so their counts at word 0 agree
modulo 4. Either the counts are equal, and so are the beats, or they differ by
4, and then the beats differ by 2 and the flips are opposite, and the two
cancel in the bank. Either way the upper bank bits of p and q differ exactly
when p[0] and q[0] differ, whatever the tags and the start edges. For example,
with every port starting at count 5, the even ports get flip 1 and put beat b
into bank (b + 2) mod 4, and the odd ports get flip 0 and bank b mod 4. If the
odd ports start four edges later, at count 1, they get flip 1, and at each
edge where the even ports stage beat b the odd ports stage beat b - 2, which
also lands in bank b mod 4.

A port that pauses within a chunk, because its decoder leaves a gap or the
port refuses a word, keeps that chunk's flip, so its later beats can meet
those of the other parity in one bank until its next chunk starts.

The sixteenth beat of a slot is beat 15, which always lands in an odd bank,
so ``chunk_done`` is registered from lane 1's ``select`` and the registered
last-beat flags, and ``chunk_done_slot`` from ``write_row[1]``, in the write
cycle. Both appear in the cycle after the macro write.

Chunk buffer
------------

Each bank is a pair of ``cra_sram_256x128`` wrappers, ``u_bank_<b>_low`` and
``u_bank_<b>_high``, around ``fakeram_256x128`` macros named ``u_macro``. A
read request flop of cycle t loads its bank's read valid and row at the end
of t. In t+1 a bank's chip enable is its write valid or its read valid, so an
idle bank holds ``ce_in`` low, and its address is the write row or the read
row. The macro output of a read is taken into the bank's 256-bit read
register at the end of t+2 through a clock gate, and the one-hot 4:1 mux
register takes it at the end of t+3, so ``read_data_valid`` and
``read_data`` arrive in cycle t+4. ``read_data`` holds its last value between
reads.

The macro model in ``macros/`` keeps the kit macro's pins and timing: the
read is registered at the clock edge and returns the word before a write to
the same address in that cycle. A write replaces the word, where the kit's
own model ORs it in, and the output keeps its value while ``ce_in`` is low.

Write timing
------------

Without contention a chunk's last beat is written exactly
``INGRESS_LATENCY`` = 6 core cycles after the ``clk_div4`` edge E that takes
its last word:

.. list-table::
   :header-rows: 1

   * - core edge
     - event
   * - E
     - word 31 into the port register, word 30 in the low word
   * - E+4
     - beat 15 into a staging entry, shown to the arbiter
   * - E+5
     - pick registered: ``select``, ``write_valid[3]``, rows
   * - E+6
     - macros write beat 15 from the row and data trees
   * - E+7
     - ``chunk_done`` seen by the slot manager and the tracker

Staging depth
-------------

Because ``dec_ready`` is decided a ``clk_div4`` cycle ahead, a port at line
rate stays ready only if every beat is picked within 8 * ``STAGE_DEPTH`` - 6
core cycles of being staged: 2 cycles at depth 1, 10 at depth 2 and 18 at
depth 3. Ports in step stage their beats at the same core edge, and beat 0
of a chunk also waits for its header. The first beat is staged 8 core cycles
after ``hdr_req`` rises, so the slot manager's answer, including its
round-robin queue, must come within 8 * ``STAGE_DEPTH`` + 2 core cycles of
the request.

Depth 1 cannot take words at line rate. From depth 2 on, every port fed
without a gap stays at line rate with the packer reading in every cycle,
whatever the tags, with the ports in random phases, all in step, or with the
odd ports two beats behind the even ones (section Verification).

Verification
------------

The unit testbench (``tests/unit/ingress``) drives all eight ports with a
model of the slot manager and the packer. The divided clocks and
``crossing_step`` are ``clk_core`` flops as in the divider, so they rise after
the core registers of the same edge as they do at the top, and the decoder
pins change on ``clk_div4``. It checks every macro write against the data the
port took (bank, row, beat order and data), every read's data four cycles
after its request, that the bank of each read is free of writes and idle banks
are disabled, ``chunk_done`` and its slot, the framing count, the words taken
by a chunk without a slot, ``dec_ready`` while blocked, and the ingress
latency, exactly 6 in the uncontended test and at least 6 otherwise. It works
out each chunk's flip from its own count of ``clk_div4`` edges and the port
number, checks ``hdr_flip`` against it, and takes the banks of writes and
reads from it. At every ``clk_div4`` edge it counts the beats that the
gearboxes stage in each bank, and fails if, among beats of chunks without a
pause since their first word, two ports of the same parity stage beats for one
lane in different banks or two of different parity in the same bank.
``run.sh`` builds it for depths 1 to 4 and runs each test with two seeds of
20,000 core cycles, and ``test_ingress.py`` runs it under pytest.

.. list-table::
   :header-rows: 1

   * - test
     - traffic
   * - ``latency``
     - one port at a time, no reads, latency must be exactly 6
   * - ``stream``
     - all ports at line rate in random phases, headers answered after 4 to
       8 cycles, no drops, packer reading in every cycle; at depth 2 and
       above no port may stall
   * - ``aligned``
     - all ports at line rate starting together, 5% of headers dropped
   * - ``gaps``
     - random gaps, drops, late and held headers, packer idle 30%
   * - ``holds``
     - 30% of headers held for 200 cycles, 20% dropped; a held chunk must
       take exactly ``2 * STAGE_DEPTH + 2`` words
   * - ``late_slot``
     - one port at a time, every header held until the port has stopped,
       with hold times that give slots in all four ``clk_div4`` phases; every
       held chunk must take exactly ``2 * STAGE_DEPTH + 2`` words
   * - ``framing``
     - chunks without word 0's ``dec_first``, with extra ones, and starting
       mid-chunk
   * - ``reset``
     - six datapath resets in mid-traffic, each followed by a word in the
       first ``clk_div4`` cycle after ``block_div4`` falls

Port stalls in ``clk_div4`` cycles, summed over five seeds of 40,000 core
cycles (run ``bank-flip-7e09bf3``):

.. list-table::
   :header-rows: 1

   * - ``STAGE_DEPTH``
     - ``stream``
     - ``aligned``
   * - 1
     - 17
     - 60
   * - 2
     - 0
     - 0
   * - 3
     - 0
     - 0
   * - 4
     - 0
     - 0

With the slot manager model answering a fixed number of core cycles after
the request, one port a cycle, and no drops, the ``stream`` test at depth 2
stays free of stalls up to 13 cycles, stalls at most 23 times in a run of
20,000 core cycles at 15 and 17 cycles, and over a thousand times from 19
cycles on. With all ports in step (``aligned``) the eight answers are spread
over eight cycles, and depth 2 stalls from 11 cycles on, 14 times at 15 and
94 at 17. Depth 3 stalls only in step, at most 5 times up to 21 cycles, and
depth 4 never. The slot manager's header check answers 3 cycles after the
request when no other port is waiting.

The top-level testbench's ``line_rate`` run feeds all eight ports without a
gap from sixteen channels and fails on any refused word in two windows of
16,384 core cycles. The ports start in random phases, all at one edge
(``+phases=aligned``), or with the odd ports four ``clk_div4`` edges after the
even ones (``+phases=staggered``). Channel c uses the tags c, c + 16, c + 32
and c + 48 in turn, or each command takes a random free tag
(``+tags=random``) or a random free even tag (``+tags=even``).
``make workload-seeds`` runs every pairing of phases and tags on 20 seeds at
depth 2 and 12 seeds at depths 3 and 4, and no port refuses a word (run
``bank-flip-7e09bf3``).

Size
----

Trial synthesis with Yosys on ASAP7 LVT cells (``tests/unit/ingress/synth.sh``,
run ``bank-flip-7e09bf3``) finds no latch. Clock gates count as one cell each
and the eight macros of the buffer as one cell each.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - flops
   * - ``cra_ingress_port``, depth 1
     - 1,006
     - 566
   * - ``cra_ingress_port``, depth 2
     - 1,319
     - 834
   * - ``cra_ingress_port``, depth 3
     - 1,615
     - 1,101
   * - ``cra_ingress_port``, depth 4
     - 2,179
     - 1,368
   * - ``cra_write_arbiter``
     - 2,992
     - 159
   * - ``cra_chunk_buffer``
     - 2,010
     - 1,325

The snapshots add two flops per entry to each port and eight to the arbiter,
the bank flips and the edge count five to each port, and the wait counts 32 to
the arbiter. The
second lane doubles the arbiter's data tree.
At depth 1 the read pointer never moves, and synthesis no longer folds it
away, so the port also keeps its flop and 262 AND gates in front of the
``stage_data`` mux.

At the slow corner with ideal clocks and no wires, the longest path of the
ingress side at depth 2 is the round robin, from ``select`` (``stage_pop``)
through the ports' shown entry and a lane's grant to the wait counts, at
0.88 ns (81 ps of slack) including 0.24 ns for an unbuffered net of fanout
272, and a lane's data tree from ``select`` to the macro data pins is
0.40 ns before the macro's 50 ps setup (run ``bank-flip-7e09bf3``).

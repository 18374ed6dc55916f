Mebsuta-CRA specification
=========================

Mebsuta-CRA is the flash channel response aggregator of the flash-array
controller. Eight LDPC decoder ports deliver corrected 512-byte chunks in
whatever order decoding finishes. The block stores them in a 32 KB chunk
buffer, puts each command's chunks back in order, rotates the data to the host
buffer's byte alignment and sends it to the host DMA as 256- or 512-byte
payloads on a 512-bit port, followed by a 128-bit completion entry for each
command. Configuration and error counters sit on a serial register ring. The
controller holds two copies, one for each sixteen-channel flash complex, and
the block is hardened once as one flat level, ``mebsuta_cra``.

The data path carries one 32-byte beat per core cycle in both directions,
which is what sixteen flash channels at 2,000 MT/s deliver. A 4 KB read leaves
the host port in 128 core cycles. What a neighbour sees at the ports and
registers is given in the interface document (Mebsuta-CRA interface), and this
page gives the structure, clocking, floorplan and the sizes behind them.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - sinks
   * - ``clk_core``
     - port ``clk_core``
     - 1.0 ns
     - write arbiter, chunk buffer, slot manager, command table, reorder
       tracker, packer, output queue storage, event counters, divider, the
       nine macros
   * - ``clk_div2``
     - divider, divide by 2
     - 2.0 ns
     - host and completion port registers and queue read pointers
   * - ``clk_div4``
     - divider, divide by 4
     - 4.0 ns
     - decoder port registers, gearboxes, staging buffers
   * - ``clk_ring``
     - port ``clk_ring``
     - 10 ns
     - ring node and configuration registers
   * - ``clk_scan``
     - port ``clk_core``, shift mode only
     - 10 ns
     - every flop

The divider is a pair of flops on ``clk_core`` whose outputs are the divided
clock waveforms themselves, so both divided clocks leave one flop stage after
the core tree and their rising edges fall on the same core edge. Each passes a
scan-bypass clock mux, and the constraints declare ``clk_div2`` and
``clk_div4`` as generated clocks at those mux outputs against ``clk_core``.
The ring clock passes a mux of the same kind.

All ports are timed synchronously, because the decoder pool and the host DMA
divide from the same chip clock and the same ``div_sync``. Every path between
``clk_core`` and a divided clock is a one-core-cycle path in both directions,
with no multicycle exception. This is what lets the staging buffers, output
queues and the header handshake cross between the clocks without
synchronizers. ``clk_ring`` is asynchronous to all others, and each ring
crossing uses a two-flop synchronizer or a request and acknowledge handshake
with held data, bounded to 1.0 ns datapath-only.

A ``div_sync`` restart can produce one 3 ns ``clk_div4`` cycle, so paths from
``clk_div4`` to ``clk_div4`` carry 1.0 ns of extra setup uncertainty and close
in 3 ns.

Modes
~~~~~

In ``func``, ``scan_mode`` and ``scan_en`` are 0. In ``shift`` both are 1, the
divided and ring clock roots are switched to the ``clk_core`` port, which then
carries ``clk_scan`` at 100 MHz, and the reset synchronizers are bypassed by
their reset ports.

Simulation at core-to-divided crossings
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The divided clocks are outputs of flops on ``clk_core``. In a zero-delay
simulation, which the testbench and the gate-level runs both are, a divided
clock therefore rises after the core registers of the same edge have taken
their new values, and a ``clk_div2`` or ``clk_div4`` flop that reads a core
register changing at that edge takes the new value. In the hardware, with
balanced trees and hold met at the crossing, the same flop takes the old
value. Paths from a divided flop into a core flop take the old value in both.

The RTL follows one rule, so that both give the same function. A core
register that divided logic reads either changes only at the core edge that
starts phase 3, which is an edge of neither divided clock, by loading on the
divider's ``crossing_step``, or is read in a way that makes one divided cycle
of delay a matter of latency alone.

.. list-table::
   :header-rows: 1

   * - core registers, divided reader
     - rule
     - simulation against hardware
   * - read pointer, read toggles and pop of each ingress port, its
       ``clk_div4`` side
     - snapshots loaded on ``crossing_step``
     - the same
   * - ``datapath_block`` and ``datapath_reset``, every ``clk_div2`` and
       ``clk_div4`` flop
     - step on ``crossing_step``
     - the same
   * - write pointer and storage of the host and completion queues, their
       ``clk_div2`` port registers
     - any edge
     - a line or entry written at a ``clk_div2`` edge is offered one
       ``clk_div2`` cycle earlier in simulation
   * - ``hdr_ack``, ``hdr_accept`` and ``hdr_slot``, the ports' ``clk_div4``
       header registers
     - any edge
     - ``hdr_req`` falls one ``clk_div4`` cycle earlier in simulation, and
       the hardware may stage one more beat of a dropped chunk, which is
       discarded

The queues matter for ``release_latency_cycles``. Without contention the
first host line is written at the core edge that starts phase 1, which is no
``clk_div2`` edge, so the figure is 12 in simulation and in hardware. When
the chunk's write falls in another phase, as it can behind other ports, the
line is still written 11 core cycles after it and offered at the first
``clk_div2`` edge after that, so the hardware figure is 12 or 13 against the
limit of 14.

Resets
------

``rst_n`` passes a two-flop synchronizer on ``clk_core``. Its output sets two
core-domain registers that change only in the core cycle just before a
``clk_div4`` edge (``div_phase`` equal to 3): first ``block``, which drops the
port handshakes, and one ``clk_div4`` cycle later ``reset``, which resets the
logic. Because both change only at ``clk_div4`` edges, the core, ``clk_div2``
and ``clk_div4`` flops all enter and leave reset at the same edge, and no
staging buffer or queue is half reset. The ring has its own two-flop
synchronizer with ``block`` and ``reset`` one ring cycle apart. All logic
resets are synchronous, since ASAP7 has no scan flop with an asynchronous
reset. The divider itself has no reset, and only ``div_sync`` sets its phase.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - clock
     - function
   * - ``cra_ingress_port`` (x8)
     - clk_div4, clk_core
     - port registers, header capture, 128-to-256-bit gearbox, staging buffer
       of ``STAGE_DEPTH`` beats with its read side on ``clk_core``
   * - ``cra_write_arbiter``
     - clk_core
     - two bank-aware 8:1 arbiter lanes, their write data AND-OR trees,
       write registers at each bank
   * - ``cra_chunk_buffer``
     - clk_core
     - four banks of two 256x128 macros, read registers at each bank, 4:1
       read mux
   * - ``cra_slot_manager``
     - clk_core
     - header checks, free slot pool, credit pool and reserved pairs, slot
       assignment to ports
   * - ``cra_command_table``
     - clk_core
     - command port, admission, context macro, per-command state flops,
       progress timeout
   * - ``cra_reorder_tracker``
     - clk_core
     - slot tag, index and state flops, match, select and advance,
       payload-boundary scheduling
   * - ``cra_packer``
     - clk_core
     - byte rotation, 256-to-512-bit assembly, payload cutting, context save
       and restore at payload ends
   * - ``cra_host_queue``, ``cra_completion_queue``
     - clk_core, clk_div2
     - output queues stored on ``clk_core``, read into ``clk_div2`` port
       registers
   * - ``cra_ring_node``
     - clk_ring
     - ring protocol, configuration registers, request handshake to the core
   * - ``cra_event_counters``
     - clk_core
     - error counters, core copy of the configuration, handshake responses
   * - ``cra_clock_divider``
     - clk_core
     - divider, ``div_sync`` and ``div_phase``, divided clock muxes
   * - ``cra_reset_control``
     - all
     - reset synchronizers and the ``block`` and ``reset`` registers
   * - wrappers
     -
     - ``cra_sram_256x128``, ``cra_sram_64x28``, ``cra_clock_gate``,
       ``cra_clock_mux``, ``cra_sync``

Unit connections
~~~~~~~~~~~~~~~~

These are the signals between units. Signals named for a clock are flops of
that clock. A level handshake between ``clk_div4`` and ``clk_core`` works
without synchronizers because the clocks are related, so every such path is
timed as a one-core-cycle path.

.. list-table::
   :header-rows: 1

   * - from, to
     - signals
     - behaviour
   * - ingress port p, slot manager
     - ``hdr_req``, ``hdr_tag[5:0]``, ``hdr_index[5:0]``, ``hdr_flip``
       (clk_div4)
     - the port raises ``hdr_req`` with the header and bank flip of a chunk
       it has started and holds all four until it sees ``hdr_ack``, then
       lowers ``hdr_req``
   * - slot manager, ingress port p
     - ``hdr_ack``, ``hdr_accept``, ``hdr_slot[5:0]`` (clk_core)
     - raised once for each request with the outcome (accept with a slot,
       or drop) and held until ``hdr_req`` falls; a held chunk simply gets no
       ``hdr_ack`` yet
   * - ingress port p, write arbiter
     - ``stage_valid``, ``stage_slot[5:0]``, ``stage_beat[3:0]``,
       ``stage_bank[1:0]``, ``stage_data[255:0]``
     - the oldest staged beat whose slot is known; the read pointer is a
       ``clk_core`` flop inside the port
   * - write arbiter, ingress port p
     - ``stage_pop`` (clk_core)
     - takes the beat shown in this cycle
   * - ingress port p, event counters
     - ``framing_toggle`` (clk_div4)
     - toggles once for each word dropped for framing
   * - packer, chunk buffer and write arbiter
     - ``read_valid``, ``read_slot[5:0]``, ``read_beat[3:0]``,
       ``read_bank[1:0]`` (clk_core)
     - a read request; the arbiter keeps bank ``read_bank`` free of writes
       in the next cycle
   * - write arbiter, chunk buffer
     - ``write_valid[3:0]`` (clk_core), ``write_row[1:0][7:0]``,
       ``write_data[1:0][255:0]``
     - a bank enable and a row and data bus for each lane (lane 0 to banks 0
       and 2, lane 1 to banks 1 and 3), driven in the cycle after the pick by
       the lane's registered one-hot select through its AND-OR trees straight
       to the macro pins
   * - chunk buffer, packer
     - ``read_data_valid``, ``read_data[255:0]`` (clk_core)
     - the data of a request, exactly ``READ_LATENCY`` (4) cycles after it
   * - write arbiter, slot manager and tracker
     - ``chunk_done``, ``chunk_done_slot[5:0]`` (clk_core)
     - one cycle after the macro write of a slot's sixteenth beat
   * - packer, host queue
     - ``host_push``, ``host_line[511:0]``, ``host_line_keep[63:0]``,
       ``host_line_tag[5:0]``, ``host_line_addr[14:0]``,
       ``host_line_sop``, ``host_line_eop`` (clk_core)
     - one host beat into the queue; the packer pushes only with a credit
   * - host queue, packer
     - ``host_credit`` (clk_core)
     - one line accepted at the host port (valid and ready at a ``clk_div2``
       edge), which frees its entry; the packer starts with
       ``HOST_QUEUE_DEPTH`` credits, and counts the same pulses to hold each
       ended command until every line pushed up to its end is accepted
   * - command table, completion queue
     - ``completion_push``, ``completion_entry[127:0]`` (clk_core)
     - one entry; pushed only with a credit
   * - completion queue, command table
     - ``completion_credit`` (clk_core)
     - one entry accepted at the completion port; ``COMPLETION_QUEUE_DEPTH``
       credits at reset
   * - event counters, command table
     - ``timeout_limit[31:0]``, ``tag_clear_valid``, ``tag_clear_tag[5:0]``
       (clk_core)
     - configuration copied from the ring, and a one-cycle request to end a
       tag's closing state
   * - slot manager and command table, event counters
     - one-cycle pulses ``count_unknown_tag``, ``count_index_range``,
       ``count_repeat``, ``count_late``, ``count_tag_busy``,
       ``count_reserved``, ``count_timeout``; ``free_slots[6:0]``,
       ``free_credits[6:0]``, ``open_commands[6:0]``
     - events for the counters and levels for the ``status`` register
   * - ring node, event counters
     - ``ring_request`` (clk_ring), ``ring_request_op[1:0]``,
       ``ring_request_address[7:0]``, ``ring_request_data[31:0]``
     - four-phase request with data held until the acknowledge falls
   * - event counters, ring node
     - ``ring_acknowledge`` (clk_core), ``ring_response_data[31:0]``,
       ``ring_response_error``
     - raised with held data once the request is carried out, lowered after
       the request falls
   * - reset control, every unit
     - ``block_core``, ``reset_core`` and their ``clk_div2``, ``clk_div4``
       and ``clk_ring`` counterparts, active high
     - handshake gating and synchronous reset

The slot manager, command table, tracker and packer form one block,
``cra_core`` (instance ``u_core``), and connect to each other as the Core
control document describes. The internal design of the other units is in the
Ingress side document and in Clocking, resets, output queues and ring. Timing
constraints gives the derivation of the SDC, and Mebsuta-CRA protocol model
the model check of the admission and release rules.

Chunk buffer
------------

A chunk is 32 words at its port, 16 beats of 32 bytes in the buffer and 8
host beats. Beat b of a chunk in slot s is stored at row {s, b[3:2]} of bank
(b + 2 * f) mod 4, where f is the chunk's bank flip, and the two macros of a
bank hold the low and high 128 bits of the beat. The port chooses the flip
when the chunk's first word arrives, from a ``clk_div4`` edge count that all
ports share and from its own number, so that of the beats staged for one
lane at one edge those of the even ports go into one bank and those of the
odd ports into the other (Ingress side, section Bank flip). The reads of a
chunk step through the four banks in turn. Each cycle the buffer takes at
most one read and two writes, one into an even and one into an odd bank, all
in different banks.

The read has priority. The packer's read request is a flop, so the write
arbiter sees in cycle t the bank that the reader will use in cycle t+1. Each
of its two lanes, one for the even and one for the odd banks, picks among the
ports' staged beats in its banks one whose bank differs, a beat that has
waited five cycles first, then a chunk's last beat, and otherwise round
robin. The ports bring one beat a cycle at line rate, so the second lane
gives the writes the spare capacity to make up a cycle lost to the read. The
one-hot choices are registered at the end of cycle t with every port's row
and bank, and in cycle t+1 each lane's select drives the AND-OR trees whose
bank enables, row and data go straight to its macros' pins. The macros take
the read and the writes at the end of cycle t+1, the bank read registers take
the macro output at the end of t+2, and the 4:1 mux register at the end of
t+3, so the data reaches the packer in cycle t+4.

Measured figures
----------------

The testbench prints these figures. They hold for commands whose host offset
is a multiple of 64.

``sustained_permille``
    Host bytes sent, in thousandths of 32 bytes a core cycle, over a window
    of 16,384 core cycles that starts at the ``clk_div2`` edge after the one
    that accepts the sixteenth completion of the sixteen-channel workload. The
    run also prints the idle host cycles in the window, and fails below 1000
    or when a port refuses a word in the window, which at line rate is never
    made up.

    The workload (``+test=workload``) is sixteen channels that together
    deliver one 512-byte chunk every 16 core cycles, exactly the line rate:

    .. list-table::
       :header-rows: 1

       * - part
         - what the testbench does
       * - channels
         - channel c (0 to 15) sends back-to-back commands under tags c,
           c + 16, c + 32 and c + 48 in turn, 21 commands on channels 0 to 9
           and 20 on channels 10 to 15
       * - commands
         - 8 chunks (4 KB), 512-byte payloads, host offset 64 * (c mod 8),
           queued at the command port 600 core cycles before its chunk 0 is
           due, or later once the completion of the tag's previous command
           has been accepted
       * - chunks
         - chunk i of channel c's command k (from 0) is due at core cycle
           T + 16c + 256 (8k + i - 2), where T is 64 core cycles after
           start-up, so every channel starts two chunks ahead. It finishes
           decoding a uniform 0 to 191 core cycles later (``+jitter``, 192 by
           default), drawn from ``+seed`` (1 by default)
       * - ports
         - decoded chunks wait in the order decoding finished. A port with no
           chunk takes the oldest one whose command was admitted at least 16
           core cycles before and whose previous chunk in the command has
           offered its first word.
           The ports are served in a rotating order that moves on by one port
           every ``clk_div4`` cycle. A port offers its chunk's 32 words on
           consecutive ``clk_div4`` edges and its next chunk from the edge
           after the last
       * - port phases
         - set at start-up. Once every port is busy, each starts a chunk every
           128 core cycles. With seed 1, ports 0 and 1 start theirs in the
           same ``clk_div4`` cycle, ports 2 and 3 one ``clk_div4`` cycle later,
           ports 4 and 5 two, port 6 three and port 7 five (port 7 moves with
           the seed)
       * - host
         - ``host_ready`` and ``cpl_ready`` held at 1

``drain_4k_cycles``
    The core cycles that the host beats of a 64-byte-aligned 4 KB command
    occupy, from its first beat's ``clk_div2`` edge to the ``clk_div2`` edge
    after its last, for a command whose chunks are all present when its first
    beat leaves and with no other command ready.

``release_latency_cycles``
    The core cycles from the write that completes a command's next chunk in
    the chunk buffer to the ``clk_div2`` edge where the command's first host
    beat from it is offered, without contention. The testbench sees the
    decoder ports and not the buffer, so it takes the write as
    ``INGRESS_LATENCY`` core cycles after the ``clk_div4`` edge that accepts
    the chunk's last word, which is the uncontended ingress latency stated
    below and checked by the ingress unit's own test.

Ingress latency
~~~~~~~~~~~~~~~

A port accepts word w of a chunk into its port register at a ``clk_div4``
edge. At the next ``clk_div4`` edge the gearbox writes the beat of words w-1
and w into the staging buffer, the arbiter picks it in the following core
cycle, and the macros take it one core cycle later. Without contention the
write of a chunk's sixteenth beat therefore comes exactly ``INGRESS_LATENCY``
= 6 core cycles after the ``clk_div4`` edge that accepts the chunk's last word.

Instance names
~~~~~~~~~~~~~~

The constraints and the flow scripts find the clock structure by these
instance names, which the RTL keeps: ``u_divider`` (``cra_clock_divider``)
with its clock muxes ``u_divider/u_div2_mux`` and ``u_divider/u_div4_mux``,
the ring clock mux ``u_ring_mux``, and ``u_reset`` (``cra_reset_control``).
Each ``cra_clock_mux`` holds one kit cell ``u_cell`` whose output is the clock
root, and each ``cra_clock_gate`` one ICG cell ``u_cell``. The ports are
``u_port_0`` to ``u_port_7``, the chunk buffer ``u_buffer`` with macros
``u_bank_<b>_low`` and ``u_bank_<b>_high`` (each a ``cra_sram_256x128``
holding ``u_macro``), and the context macro
``u_core/u_commands/u_context/u_macro``.

Ordering, slots and credits
---------------------------

Sixteen flash channels at 2 GB/s make the 32 GB/s of the data path. A 4 KB
read comes from one channel, so its eight chunks arrive about 256 core cycles
apart, and about sixteen commands stream at once. A command must also be able
to have all eight chunks in the buffer, or a lone 4 KB command arrives at half
the host rate and cannot drain in 128 cycles.

Each open command therefore reserves only the two chunks its next payload can
touch (its reserved pair, chunks b and b+1 from its base b) and takes further
chunks up to b+7 from a shared pool of credits. Admission takes min(2, chunk
count) credits from the pool, so sixteen streaming commands hold 32 credits
and leave half the slots to the pool. A chunk in the span beyond the pair
takes a pool credit, or waits at its port while the pool is empty. When chunk
b is sent in full, its credit stays with the command for the chunk that
enters the pair if that chunk has not arrived, and returns to the pool
otherwise, so the free slots always equal the pool plus the unused
reservations. The interface's chunk-order rule (each command's chunks start
in index order) then lets no port stall for good, as the protocol model shows.
The per-command received and complete masks are eight bits, indexed by the
chunk index's low three bits, because the eight chunks of a span differ in
them.

Admission also keeps a reserve of eight credits (``ADMIT_RESERVE``) in the
pool. A command is admitted only while the pool holds min(2, chunk count) + 8
credits, and it still takes min(2, chunk count). Without the reserve the
sixteen-channel workload had about 32 commands open, whose pairs took all 64
credits. A chunk two past its base that started early then found the pool
empty and held its port, and the bench's workload run gave 994 to 997
permille on seeds 1 to 6. With the reserve, a trial of the same bench on the
RTL of commit 67db4bc gave 998 to 1000, still short of 1000 on some seeds.
Those last idle host cycles came from the write arbiter and not from the
pool, which never fell below five credits in the measured windows. Every
port stall there was a full staging buffer after cycles in which all staged
beats were in the bank being read, and at line rate such a lost write is
never made up. The arbiter therefore has two write lanes and serves a beat
that has waited five cycles first (section Chunk buffer).
Span chunks may take the pool down to zero as before. The reserve only makes
admission wait longer, so the chunk-order argument above still holds.

A command is ready when every chunk that its next payload touches is complete
in the buffer. A payload of 512 bytes touches at most two chunks. The tracker
picks a ready command round robin, compares every slot's tag and index with
that command's next chunk, selects the match and advances, in two core cycles,
and looks one chunk ahead so that a command's consecutive chunks leave without
a gap. Commands take turns at payload ends. Each command's position (the next
chunk and the byte within it) is kept in the tracker's flops, because readiness
depends on it in every cycle, and the context macro holds the payload geometry
written at admission, which the tracker reads when the command's turn comes.
A cut that falls inside a
buffer beat makes the packer read that beat again, which costs a cycle only
for commands whose host offset is not a multiple of 32 bytes.

Floorplan
---------

The outline is a 3:2 rectangle, wider than tall, whose core holds the standard
cells and macros at 53% utilization at the start. The data flows from south to
north:

- The eight chunk-buffer macros form one row across the middle, from about
  45 um off the west edge to the east edge. Each bank is a facing pair, the
  west macro mirrored (MY) and the east one unmirrored (R0), so that both pin
  edges face a shared 12 um channel. Banks 0 to 3 run from west to east.
- The ingress ports sit in the south band under their pins, port 0 at the west
  end, with the arbiter's AND-OR tree along the south side of the macro row.
- The packer and the host and completion queues sit in the north band under
  their pins, with the read mux along the north side of the row.
- The west column holds the command table, the context macro, the tracker,
  the ring node and the divider, next to their pins.

Signals route on M2 to M7. Power uses M1 and M2 rails with straps on M9 only,
joined by via stacks, and the supply pins are on M9. The straps are 0.8 um
wide, at 5.4 um pitch for each net, so that each rail meets a stack of its
net every 5.4 um; each stack between a rail and a strap is one cut wide on
every level, so that its pads leave the pins beneath reachable. In the south
band, below y = 16 um, where the decoder pins' nets fan out over the
staging logic, each column keeps the stack of one rail of its net in four,
and an M3 strap along the column, one track wide, joins the other rails'
M2-to-M3 vias to those stacks, so that the band has a quarter of the
stacks' pads on M4 to M8. M8 carries only the pads of those stacks. Each M4 supply strip of a macro meets every M9 strap of its
net that crosses it in a stack of four cuts. M8 straps over the macros would
have to follow strips of alternating nets 0.384 um apart, and the kit asks
1 um of space beside a wide M8 shape, so the stacks go straight to M9. The
grid is designed for 1% static drop at its M9 pins, with 5 mW for each
chunk-buffer macro and 1 mW for the context macro, so that the controller's
grid keeps the other 1% of the 2% limit.

Size
----

The planned size is the measured one: about 86,000 standard cells, of which
about 21,000 are flops, and the nine macros, at ``STAGE_DEPTH`` 2. The flat
synthesis of run ``flow-67db4bc`` gives 86,209 standard cells and 20,827
flops. The first estimate of about 50,000 cells did not hold, and the
admission of commit 67db4bc (reserved pair, span of eight chunks, closing
mask and count) added about 6,500 cells to the 79,673 of the window of four
(run ``synth-abc-da26981``), most of them in the slot manager and the
tracker, whose per-command masks doubled.

Where the cells are is counted on a synthesis that keeps every unit as a
module (run ``sizes-67db4bc``, ``make sizes``). Its total is about 2% above
the flat count, because the flat synthesis also optimizes across unit
boundaries. Cells include the macros, and the area is standard cells only.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - flops
     - area (um2)
   * - ingress ports, 8 of them
     - 12,975
     - 6,624
     - 2,529
   * - write arbiter
     - 1,905
     - 99
     - 238
   * - chunk buffer (8 macros)
     - 2,676
     - 1,325
     - 521
   * - slot manager
     - 15,017
     - 1,728
     - 1,761
   * - command table (1 macro)
     - 7,782
     - 1,231
     - 939
   * - reorder tracker
     - 17,355
     - 2,226
     - 2,111
   * - packer
     - 10,390
     - 1,570
     - 1,265
   * - host queue
     - 14,620
     - 5,403
     - 2,475
   * - completion queue
     - 1,979
     - 650
     - 301
   * - ring node
     - 766
     - 143
     - 102
   * - event counters
     - 2,373
     - 343
     - 293
   * - clocks, resets and the top's own cells
     - 88
     - 17
     - 11
   * - total
     - 87,926
     - 21,359
     - 12,544

The depth stays at 2 although depth 1 comes nearer the first estimate
(74,524 against 78,369 cells on the RTL of 6eb711e, runs ``synth-d1`` and
``synth-d2`` in the synthesis record). A port with one staging beat stalls at
line rate while the arbiter serves the other seven ports, so depth 1 would
miss the throughput target.

Clock tree
----------

The targets at SS from the ``clk_core`` pin are at most 350 ps to core sinks,
with the mean at the core port registers at least 310 ps, and at most 420 ps
to divided sinks, with the mean at the divided port registers at least 370 ps.
Skew is at most 80 ps within each domain and between launch and capture on
every crossing between ``clk_core`` and a divided clock, at SS and FF. The
neighbours build their trees to the same figures, and the port budgets count
from our own mean, so these are interface figures and not only ours.

This section is the plan of the tree. The tree step that it describes was
tried at the tree stage in runs ``cts-d901fea`` to ``cts-a35eb14`` and is
not yet the flow's: it brought insertion delay to 376 ps (core) and 448 ps
(``clk_div4``) at SS, but left the ``clk_div4`` crossings at 135 to 155 ps,
so the flow keeps the earlier tree of ``flow-6e3c803``, which pads the core
to follow ``clk_div4`` (crossings near 90 ps, insertion about 200 ps over),
until the ``clk_div4`` trunk and gate branches are shortened.

The core sinks aim at 335 ps and the divided sinks at 385 ps, and the sinks
of each domain must stay within 15 ps of their aim. A crossing pair then
differs by 50 ps on average and by 80 ps at worst (a core register at 320 ps
launching into a divided register at 400 ps). The wide crossings all pass
through logic, so only narrow control crosses flop to flop, and the late
divided clock costs setup only on the ``clk_div4`` staging data into the
arbiter.

Structure
~~~~~~~~~

The ``clk_core`` pin sits on the west edge at mid-height (y = 89.7 um). Two
BUFx16f sit at the pin. The first drives the core trunk, one wire of about
120 um to the root of the tree builder's H-tree at the centre of the core
registers (x = 122 um). The second drives the divider branch, a 95 um wire
to a BUFx12 beside the divider flops. The divider lies on the trunk's line
at (96, 86) um, between the bank 0 and bank 1 macros. That BUFx12 clocks the
two divider flops (SDFHx4) and the bypass inputs of the three clock muxes,
which are placed beside it. Each divider flop drives its mux through an
INVx3 of its own, and a BUFx16f at each divided mux output drives the wire
to its tree's root: ``clk_div2`` north to the host and completion port
registers, ``clk_div4`` south to the decoder ports.

The tree builder (``clock_tree_synthesis``) makes the H-trees and leaves of
every domain, the core clock gates' own trees, and the ``clk_div4`` trunk to
its clock gates, all of BUFx16f, which takes 29 ps into 20 fF at SS where
BUFx12 takes 36 ps. ``flow/cts.tcl`` makes the rest: the port and branch
buffers, the mux placement and drivers, the ``clk_div4`` gate branches, a
BUFx16f at each SRAM clock pin, fed from the input net of the leaf nearest
it (a 25 fF SRAM pin on a leaf slowed the leaf to 94 ps), the balance
between gated and ungated branches, and the root padding. The tree step
estimates clock wires on M5 (19.3 ohm and 0.17 fF per um). The platform's
clock layer range, M4 to M7, holds the nets above the leaves only: the
router lays leaf nets on the signal layers, and in the routed database of
``flow-ba38c4d`` 39,300 of the 67,700 um of wire on its 1,008 tree nets
were on M2 and M3 (``scripts/clock_wire_layers.py`` on its DEF).
On that database, timed with its SPEF, the core tree's mean came out 73 ps
later than the M5 estimate of the same netlist gives (527.1 against
453.8 ps at SS) and the core skew 172.7 against 81.5 ps; global route
parasitics, which follow the routed layers, gave a mean of 532.7 ps for the
same tree. Clock nets are on the default rule. The tree builder's own
non-default rule of double spacing on its root nets is off
(``-apply_ndr none``): 4 of the 5 router markers of run
``flow-67db4bc`` were M6 spacing between such nets and the pads of the via
stacks.

Clock gates
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - clock
     - gates
     - registers behind each
   * - ``clk_core``
     - 8 host queue entries, 4 completion entries, 5 chunk-buffer read
       registers
     - 599, 23, 256
   * - ``clk_div4``
     - in each port: 2 staging entries, the word and low-word registers,
       the header registers
     - 261, 128, 12

The tree builder puts an ICGx1 and a tree of its own below each gate, three
levels of BUFx12 for 261 registers and four for 128. That costs 120 to 135 ps
at SS from the gate's clock pin to its registers, against 40 to 50 ps for one
leaf, and it is what put the divided trees late and the core tree, padded to
follow them, at 558 ps. A gated branch should cost no more than the gate and
one leaf, about 80 ps, so the ``clk_div4`` gates drive their leaf buffers
themselves as ICGx8DC (43 ps into 40 fF at SS, where the ICGx1 takes 217 ps).
With up to eight leaves that holds. With 11 to 16 leaves spread over a port,
as the staging entries and word registers have, the gate's slow edge makes
each leaf take 65 ps, and the branch costs 120 to 130 ps again. Those gates
drive one BUFx16f for each group of up to eight leaves, which gained only 5
to 8 ps (run ``cts-81248f6``), so their registers stay 30 to 50 ps over the
budget below. The core gates keep their trees, because their branches come
out within 15 ps of the ungated core registers, and flattened they were
50 ps early. The tree
builder's delay buffers in the ``clk_div4`` tree are taken out once its gate
branches are flat, and the ungated ``clk_div4`` registers get root buffers
until their mean is within 12 ps of the gated ones.

Clusters
~~~~~~~~

The plan's leaf is a BUFx16f for a cluster of up to 25 registers within
40 um, about 10 fF of pins and 15 fF of wire, which it drives in 35 to 45 ps
at SS. The clock pin slew limit at TT is 60 ps. The flow's leaves are
BUFx12 for clusters of up to 20 registers within 40 um, and the tree step
cuts a leaf in two while its sinks spread over more than 40 um of width and
height together (``flow/cts.tcl``, Leaf split). Clusters of 40 within 60 um,
routed on M2 and M3, put 2,199 clock pins over the limit at TT in the
sign-off of ``flow-ba38c4d``, up to 264.5 ps; clusters of 20 within 40 um
left 130 on global route parasitics, in leaves spread over 35 to 118 um
(runs ``tree-leaves``).

Latency budget
~~~~~~~~~~~~~~

The budget at SS, with the arrival at each stage's output in ps. The stage
delays are those that OpenSTA gives on the tree database with clock wires
estimated on M5, and the last column gives what the tree of attempt 4
(run ``cts-4d2b271``) reached where it differs.

.. list-table::
   :header-rows: 1

   * - stage
     - core registers
     - ``clk_div2`` registers
     - ``clk_div4`` gated registers
     - reached
   * - pin and BUFx16f at the port
     - 33
     - 33
     - 33
     -
   * - trunk, or branch wire and BUFx12 at the divider
     - 105 (root buffer at the end of 120 um)
     - 80
     - 80
     -
   * - divider flop CLK to QN, SDFHx4
     -
     - 135
     - 135
     -
   * - INVx3, mux AO22x2, BUFx16f mux driver
     -
     - 200
     - 200
     -
   * - tree levels, BUFx16f
     - 265 (five levels)
     - 300 (root wire and one level)
     - 280 (root wire and one level to the gates)
     - 324 to the ``clk_div4`` gates (two levels)
   * - clock gate ICGx8DC, up to eight leaves
     -
     -
     - 320
     - 370 to 390 with 11 to 16 leaves
   * - leaf BUFx16f and wire to the register
     - 315
     - 345
     - 365
     - 430 to 455
   * - root padding to the aim
     - 20
     - 40
     - 20
     -
   * - aim and latest sink
     - 335, at most 350
     - 385, at most 400
     - 385, at most 400
     - core 383, ``clk_div2`` 363, ``clk_div4`` 455

A root is padded only if its mean comes out under its aim, by BUFx12 at the
root of about 24 ps each. The step's own figures take the late arrival less
the late derate with both corners loaded and read about 9 ps above the clock
table's, so a divided root is padded to 385 ps in them. The core root is
still padded to 330 ps in them, about 321 ps in the table's terms, and the
unpadded core tree comes out at a mean of 325 ps; the core aim of 335 ps is
not yet set in the step. The ring root is
padded to the core mean as well. In func mode the ring is asynchronous to the
core and nothing sees its latency, but in shift mode the ring tree hangs on
the divider branch, and 330 ps ahead of the core tree it missed hold on every
ring to core path.

Hold is repaired after the tree on placement parasitics and again after
global route on global route parasitics, each time in sessions of one
corner and one mode, FF then SS, func then shift (``flow/hold_repair.tcl``,
``flow/grt_hold.tcl``), since with both corners loaded a divided clock's
latency up to its mux comes from SS at FF too. The repair on the estimate
alone missed hold after routing by 100.6 ps in func and 141.2 ps in shift
at SS (sign-off of ``flow-ba38c4d``), because the routed tree is not the
estimated one (above).

Setup at SS is repaired after the tree, after global route and once more on
the routed database. There the cells of every path that still misses take
their SLVT twins, which have the same footprint and pins and need no new
routing. The swaps stop at 5 ps of slack or at 20% of the cells, under the
25% allowed for SLVT.

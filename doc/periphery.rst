Clocking, resets, output queues and ring
========================================

These units surround the datapath. The divider makes ``clk_div2`` and
``clk_div4`` from ``clk_core``, the reset control turns ``rst_n`` and
``rst_ring_n`` into the block and reset signals of each domain, the two output
queues carry host lines and completion entries from ``clk_core`` to their
``clk_div2`` ports, and the ring node and the event counters serve the
register ring. Every kit cell that the RTL names sits in one of three
wrappers (``cra_clock_mux``, ``cra_clock_gate``, ``cra_sync``), so the flow
and the constraints find the clock structure by instance name.

Divider
-------

``cra_clock_divider`` (``u_divider``) holds two flops on ``clk_core`` whose
outputs are the divided waveforms themselves, ``div2_wave`` and
``div4_wave``. The pair also encodes the phase, so no counter sits beside it:

.. list-table::
   :header-rows: 1

   * - phase
     - ``div2_wave``
     - ``div4_wave``
     - next ``div2_wave``
     - next ``div4_wave``
   * - 0
     - 1
     - 1
     - 0
     - 1
   * - 1
     - 0
     - 1
     - 1
     - 0
   * - 2
     - 1
     - 0
     - 0
     - 0
   * - 3
     - 0
     - 0
     - 1
     - 1

So ``div2_wave`` toggles, ``div4_wave`` takes the inverse of the exclusive or
of the two, and a sync forces both to 1. ``div_sync`` is taken by its own port
register (``sync_taken``) next to the pin, and its output forces the next
state to phase 0. A pulse sampled at core edge k therefore gives phase 0 in
the cycle that starts at edge k+1, as the interface requires. A divided clock
that is high in the cycle from k stays high from k+1, which stretches it, and
the only short cycle is a ``clk_div4`` period of 3 ns whose low phase is the
cycle from k. The divider has no reset.

The ``div_phase`` port register pair takes the same next state as the divider
flops, and one more flop, ``phase_two``, is high in the cycles of phase 2.
Keeping them apart leaves the pin register with no load but the pin, and keeps
the clock flops free of data loads. (A second copy of the full phase would be
merged with ``div_phase`` by synthesis.)

The divider's output ``crossing_step`` is ``phase_two`` while no sync pulse is
taken in the same cycle (``sync_taken`` low). The edge at the end of such a
cycle starts phase 3 and is an edge of neither divided clock. Every core
register that divided logic reads and that could otherwise change at a divided
edge loads only on ``crossing_step``: the block and reset registers below, and
the ingress ports' read side snapshots with the arbiter's copy of its grant
(see Ingress side). A pulse taken in phase 2 makes the next edge start phase
0, which is a divided edge, so ``crossing_step`` stays low in that cycle. Why
these registers need the step is explained in the specification, under Clocks.

Each divided waveform leaves through a ``cra_clock_mux`` (``u_div2_mux``,
``u_div4_mux``) that selects ``clk_core`` when ``scan_mode`` is 1. The ring
clock passes the same kind of mux at the top (``u_ring_mux``). The kit has no
2:1 mux cell, so the mux is an ``AO22x2_ASAP7_75t_L`` (``u_cell``) with the
select on B2 and its inverse from an ``INVx2_ASAP7_75t_L`` on A2. The output of
``u_cell`` is the clock root that the constraints name. With ``scan_mode``
static, the AO22 cannot glitch.

Reset control
-------------

``cra_reset_control`` (``u_reset``) synchronizes ``rst_n`` in a
``cra_sync`` on ``clk_core``. Two core registers, ``datapath_block`` and
``datapath_reset``, follow the synchronized reset only on ``crossing_step``,
at the core edge that starts phase 3, so their new value is seen by core flops
and by the ``clk_div2`` and ``clk_div4`` flops at the same edge, the
``clk_div4`` edge at the end of phase 3. On assertion ``block`` rises first and
``reset`` one ``clk_div4`` cycle later. On release ``reset`` falls first and
``block`` one ``clk_div4`` cycle later. The three domains take the same two
registers, because these never change at a divided edge.

A ``div_sync`` pulse taken in the phase 2 cycle of a step moves that step to
the phase 3 of the restarted divider, three core cycles later. Stepping at the
restart edge instead would let the hardware's ``clk_div4`` flops see ``block``
one ``clk_div4`` cycle late, together with ``reset``, and a decoder word taken
at that edge would be lost in a port being reset. A zero-delay simulation
hides this, because its divided flops take the new value at that edge.

The ring side synchronizes ``rst_ring_n`` on the ring clock. ``reset_ring``
is a register one ring cycle behind the synchronizer, and ``block_ring`` is
the synchronizer's output ORed with a second register one cycle behind
``reset_ring``. Block therefore rises as soon as the synchronizer asserts, so
that ``ring_out_valid`` falls within three ring cycles, and falls one ring
cycle after ``reset_ring``.

.. list-table::
   :header-rows: 1

   * - figure
     - bound
     - worst in the unit testbench
   * - ``rst_n`` falling to the port handshakes falling
     - 7 core cycles
     - 6.95 ns
   * - ``rst_n`` rising to the logic leaving reset
     - 7 core cycles
     - 6.45 ns
   * - either, with one restart in the cycle of the step
     - 10 core cycles
     - 7.50 ns
   * - ``rst_ring_n`` falling to ``ring_out_valid`` falling
     - 3 ring cycles
     - 29.8 ns at 10 ns
   * - ``rst_ring_n`` rising to the ring logic leaving reset
     - 3 ring cycles
     - 29.7 ns at 10 ns

The ring node ignores ``ring_in_valid`` while ``block_ring`` is set, so a
ring master must start its first packet after a ring reset no earlier than
four ring cycles after ``rst_ring_n`` rises.

In scan mode every output is driven by its reset port directly
(``block_core = reset_core = !rst_n``, and the same for the other domains and
for the ring with ``rst_ring_n``), so the tester controls the resets in
shift and capture. All logic resets are synchronous.

Output queues
-------------

``cra_host_queue`` (``u_host_queue``) stores ``HOST_QUEUE_DEPTH`` (8) host
lines of 599 bits (data, keep, tag, address, sop, eop) on ``clk_core``, and
``cra_completion_queue`` (``u_completion_queue``) stores
``COMPLETION_QUEUE_DEPTH`` (4) entries of 128 bits. Each entry has its own
``cra_clock_gate``, enabled by the push when the write pointer names it, so
the storage needs no hold mux and only the written entry toggles.

The read side runs on ``clk_div2``. The read pointer names the oldest stored
entry, and the port registers (``host_valid`` with the line, or
``cpl_valid`` with ``cpl_data``) load it through the read mux whenever they
are empty or their neighbour takes the value they hold. A line can thus leave
on every ``clk_div2`` edge. The empty test compares the ``clk_div2`` read
pointer with the ``clk_core`` write pointer, one extra bit wide on each side.
Every wide path from the core storage to a ``clk_div2`` register passes the
read mux, and only the pointer bits cross from flop to flop.

The write pointer and the entry it names change together at any core edge.
When that edge is a ``clk_div2`` edge, the hardware takes the line at the next
``clk_div2`` edge and a zero-delay simulation already at that one, so a line
can leave one ``clk_div2`` cycle earlier in simulation. Both see the pointer
and the entry together, so only the latency differs, and the queues need no
crossing step.

Credits count accepted transfers. A toggle flop on ``clk_div2`` flips at each
transfer, and a core flop that follows it turns each flip into a one-cycle
``host_credit`` or ``completion_credit`` pulse, one core cycle after the
``clk_div2`` edge of the transfer. The entry of a line that sits in the port
registers stays allocated until the host takes it, so the packer's eight
credits bound the lines in the queue and in the port registers together. At
one line every two core cycles the credit loop takes about seven core
cycles, which eight credits cover with room.

``block_div2`` drops ``host_valid`` and ``cpl_valid`` at the next
``clk_div2`` edge, which is the ``clk_div4`` edge at the end of phase 3, and
stops further loads. A transfer at that edge is still counted.

Register ring node
------------------

``cra_ring_node`` (``u_ring_node``) runs on the ring clock. ``ring_in_valid``
and ``ring_in_data`` enter port registers, and the packet shifts into one
48-bit register, least significant bit first. Once the 48th bit is in, the
node decides in one cycle, then shifts the same register out through the
``ring_out_valid`` and ``ring_out_data`` port registers, so a packet that is
only forwarded, or answered in the ring domain, leaves 50 ring cycles after
its first bit entered the port register.

.. list-table::
   :header-rows: 1

   * - packet
     - answered by
     - response
   * - another node, or ``response`` set
     - nobody
     - sent on unchanged
   * - op 3, any address
     - ring node
     - ``error`` set, data 0
   * - ``id`` (0x00)
     - ring node
     - read: 0x4D435241, otherwise error
   * - ``timeout`` (0x01)
     - ring node
     - read: the register, write: the new value, clear: error
   * - any other address
     - event counters, through the handshake
     - as the event counters answer

The ``timeout`` register lives in the ring domain and is reset only by
``rst_ring_n``, to ``TIMEOUT_DEFAULT``.

Requests for the core cross in a four-phase handshake. The node raises
``ring_request`` only while its synchronized acknowledge is low, loading
``ring_request_op``, ``ring_request_address`` and ``ring_request_data`` in
the same cycle and holding them until the next request. It takes the
response once the synchronized acknowledge is high, lowers the request, and
waits for the acknowledge to fall. While no packet needs the handshake, the
node repeats a write of its ``timeout`` register to address 0x01, which is
how the core copy ``timeout_limit`` follows the ring register. One
handshake takes about six ring cycles, so ``timeout_limit`` follows a write,
a ring reset or the end of a datapath reset within about ten ring cycles
(5.8 at most in the unit testbench), well inside the 20 that the interface
allows.

A ring reset returns the node to its receive state, so a packet waiting for
the core is dropped and no response is sent. The request falls with the
reset, the core side completes its half of the handshake on its own, and the
node raises no new request before it sees the acknowledge low.

Event counters
--------------

``cra_event_counters`` (``u_counters``) runs on ``clk_core``. The ring
request passes a ``cra_sync``, and the cycle in which the synchronized
request is high while ``ring_acknowledge`` is low carries the request out
with the held request data. In that cycle the response is loaded into held
registers and ``ring_acknowledge`` rises. It falls when the synchronized
request falls.

.. list-table::
   :header-rows: 1

   * - address
     - read
     - write
     - clear
   * - 0x01
     - error
     - ``timeout_limit`` takes the data (the refresh)
     - error
   * - 0x02
     - error
     - one-cycle ``tag_clear_valid`` with ``tag_clear_tag`` from data bits
       5:0, response 0
     - error
   * - 0x03
     - ``status``
     - error
     - error
   * - 0x10 to 0x17
     - the counter
     - error
     - the counter, which then restarts from the increment of that cycle
   * - other
     - error
     - error
     - error

The eight counters are 32 bits and stop at 0xFFFFFFFF. Each event input is a
one-cycle pulse that adds one. ``framing_toggle`` of each port is a
``clk_div4`` flop that toggles once per dropped word. The counters keep a
core copy of the eight toggles and register the number of ports that toggled
in each cycle (0 to 8), which is added to ``framing_words`` one cycle later.
A clear loads the increment of its own cycle, so no event is lost or counted
twice across a clear.

The datapath reset clears the counters and sets ``timeout_limit`` to
``TIMEOUT_DEFAULT`` while it lasts, and the refresh restores
``timeout_limit`` from the ring register once it ends. It leaves
``ring_acknowledge`` and the response registers as they are and only keeps a
new request from starting. A request that the core answered before the reset
keeps its acknowledge and response until the node lowers the request, so the
node reads the value from before the reset. A ring request that arrives
during a datapath reset waits, and is answered once the reset ends, with the
cleared values.

We keep the acknowledge and the response out of the reset because the node
loads the response two ring edges after its synchronizer takes the
acknowledge, up to 30 ns after it rises, and a datapath reset can start and
end within that time. A clear would change the response while the node
samples it. With the acknowledge cleared, the core would also answer the same
request again after the reset and change the response a second time.

Crossings
---------

.. list-table::
   :header-rows: 1

   * - signal
     - from, to
     - scheme
   * - ``rst_n``
     - port, ``u_reset/u_core_sync`` on ``clk_core``
     - two-flop synchronizer
   * - ``rst_ring_n``
     - port, ``u_reset/u_ring_sync`` on the ring clock
     - two-flop synchronizer
   * - ``ring_request``
     - ring node, ``u_counters/u_request_sync``
     - two-flop synchronizer
   * - ``ring_acknowledge``
     - event counters, ``u_ring_node/u_acknowledge_sync``
     - two-flop synchronizer
   * - ``ring_request_op``, ``ring_request_address``, ``ring_request_data``
     - ring node, event counters
     - held from before the request rises until the next request
   * - ``ring_response_data``, ``ring_response_error``
     - event counters, ring node
     - held from before the acknowledge rises until the next request, and not
       cleared by the datapath reset

Every other crossing in these units is between ``clk_core`` and a divided
clock and is timed as a one-core-cycle path: the queue pointers and
storage, the credit toggles, the ``framing_toggle`` inputs, and the block
and reset registers.

Wrappers
--------

.. list-table::
   :header-rows: 1

   * - module
     - ports
     - contents
   * - ``cra_clock_mux``
     - ``clk_0``, ``clk_1``, ``select``, ``clk_out``
     - ``u_cell`` (``AO22x2_ASAP7_75t_L``) and ``u_select_inverter``
       (``INVx2_ASAP7_75t_L``), passing ``clk_1`` when ``select`` is 1
   * - ``cra_clock_gate``
     - ``clk``, ``enable``, ``test_enable``, ``gated_clock``
     - ``u_cell`` (``ICGx1_ASAP7_75t_L``: CLK, ENA, SE, GCLK)
   * - ``cra_sync``
     - ``clk``, ``data_in``, ``data_out``, parameter ``WIDTH``
     - two plain flops per bit, the first feeding only the second

The clock gates in the queues take ``scan_en`` as their test enable, so every
gated flop is clocked while the chains shift.

Size
----

A trial synthesis of each unit alone (Yosys, mapped to the LVT cells at TT
without timing-driven sizing) gives these counts, clock gates included in the
cells:

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - flops
     - clock gates
   * - ``cra_clock_divider``
     - 17
     - 6
     - 0
   * - ``cra_reset_control``
     - 26
     - 8
     - 0
   * - ``cra_host_queue``
     - 12,056
     - 5,403
     - 8
   * - ``cra_completion_queue``
     - 1,465
     - 650
     - 4
   * - ``cra_ring_node``
     - 616
     - 143
     - 0
   * - ``cra_event_counters``
     - 1,786
     - 343
     - 0

The host queue is most of it: 4,792 storage flops, 599 port registers and a
599-bit 8:1 read mux.

Unit testbenches
----------------

``tests/unit/periphery`` holds one Verilator testbench for each group, run by
``test_periphery.py`` (under pytest, or on its own). The script copies the
kit's Verilog models of the three cells into the build folder under their
LVT names, since the kit ships Verilog for its RVT cells only. It also builds
the divider and reset control testbenches with a ``crossing_step`` that
ignores ``sync_taken`` and expects both to fail.

.. list-table::
   :header-rows: 1

   * - testbench
     - what it checks
     - result
   * - ``tb_clock_divider``
     - phase, both clocks and ``crossing_step`` every cycle, no divided edge
       after ``crossing_step``, restarts at each of the four phases twice and
       once more after scan mode, a pulse held for three cycles, the short
       ``clk_div4`` cycle only before a restart, the scan bypass
     - 184 cycles, 13 restarts, 44 steps, 2 skipped, no error
   * - ``tb_reset_control``
     - eight datapath resets at every point of the ``clk_div4`` cycle, four
       ring resets, both together, a datapath reset with a restart in the
       cycle of each of its four steps, the order and spacing of block and
       reset, the bounds above, the scan bypass
     - as in the table above
   * - ``tb_output_queues``
     - 256 ``clk_div2`` edges with a transfer on each, with the packer at
       line rate and faster, random backpressure and pushes, a stalled
       queue, a datapath reset in mid-traffic with a push in the first cycle
       after it, one credit per accepted transfer
     - 256 of 256 on both ports, the first line after a reset taken 4 ns
       after block falls
   * - ``tb_ring``
     - every register and op, errors, pass-through of requests and responses,
       saturation, a clear among increments, several ports toggling in one
       cycle, both resets, a read held by a datapath reset, a read cancelled
       by a ring reset, an access right after a ring reset, 150 reads each
       met by a ``rst_n`` pulse of 16 to 24 core cycles from 0 to 149 ns
       after the last bit, and a monitor that the response holds while the
       node's synchronized acknowledge is high
     - 494 checks, ``timeout_limit`` within 5.8 ring cycles

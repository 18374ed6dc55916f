Integration notes
=================

These notes are for the owner of the controller's top level, who places two
copies of ``mebsuta_cra``, one for each sixteen-channel flash complex. The
block is one flat hard macro with its pins on all four edges and its supply
pins on M9. It takes the chip clock at ``clk_core``, divides it by 2 and by 4
itself, and expects the decoder pool and the host DMA to divide the same chip
clock from the same ``div_sync``, so that every port is a synchronous port of
its clock. The hand-off holds the GDS, LEF, Liberty at SS, TT and FF, the
routed netlist, SPEF, the constraints of both modes and the clock table.

Which run the figures come from
-------------------------------

The figures below are of run ``eco-8811ea5``: the route ECO stage, GDS and
the sign-off at commit 8811ea5 on the routed database of ``flow-c1e7a7c``, a
whole run from an empty build folder on the RTL with the admission reserve
(records in ``runs/``). Where a figure is of an earlier run, the text names
it. The run is not signed off. Its open items are setup at SS on the command
input and on 41 SRAM write-data pins, hold in shift mode at FF at 6
endpoints, and the clock tree's insertion delay, skew and slew (README, and
the run's record). Routing, drc, lvs and the electrical limits pass.

Most tables here are generated and included from two files in ``runs/``:

.. list-table::
   :header-rows: 1

   * - file
     - generator
     - from
   * - ``clock-table-eco-8811ea5.rst``
     - ``scripts/clock_table.py --rst``
     - the run's routed database with its SPEF, one OpenROAD session at SS
       and one at FF
   * - ``integration-figures-eco-8811ea5.rst``
     - ``scripts/integration_figures.py``
     - the run's sign-off folder (``report.json`` and the timing reports of
       each corner), its ``6_final.def`` and ``scan_chains.txt``, the clock
       table's TSV files, and two OpenROAD sessions on the routed database for the
       port slack with the neighbours at the targets

For a new run, both generators are run on its folders and the include lines
of this page are pointed at the new files. The commands for
``eco-8811ea5`` were these, with ``$run`` its build folder and ``$signoff``
its sign-off folder::

    python3 scripts/clock_table.py --db $run/flow/results/asap7/mebsuta_cra/base/6_final.odb
    python3 scripts/clock_table.py --tables $run/checks/clock \
        --rst runs/clock-table-eco-8811ea5.rst --run eco-8811ea5 --run-commit 8811ea5
    python3 scripts/integration_figures.py --signoff $signoff \
        --results $run/flow/results/asap7/mebsuta_cra/base --clock-tables $run/checks/clock \
        --sta-db $run/flow/results/asap7/mebsuta_cra/base/6_final.odb \
        --run eco-8811ea5 --run-commit 8811ea5 --output runs/integration-figures-eco-8811ea5.rst

The first command is part of ``make signoff``, which wrote the clock table's
TSV files into the run's build folder. The clock table takes the SPEF that
the flow writes beside the database (``6_final.spef``), as ``make signoff``
does, and so does ``--sta-db``. The clock table's two sessions took 2 min
21 s with three threads in ``flow-ba38c4d``, and the generator's two port
timing sessions 2 min 50 s in ``flow-f88f7a6``. The port timing sessions
read the SPEF before the SDC and load the RVT libraries for the SDC's input
drivers, as sign-off does, so their figures under the project's SDC equal
sign-off's at SS. The files of earlier runs were made before this, and
their SDC columns differ from sign-off (by up to 32 ps in ``flow-ba38c4d``).

Pins and layers
---------------

The pins follow the data flow: the decoder ports on the south edge with port 0
at the west end, the completion port at the west end of the north edge and the
host port over the rest of it, the command port, ``div_sync``, ``div_phase``,
the clocks, resets and ring on the west edge, and the scan ports on the east
edge above and below the chunk-buffer row. ``flow/pins.tcl`` sets these
regions, and the placer spreads each group within its own. Pins on the west
and east edges are on M4 and M6, those on the south and north edges on M5 and
M7. The placed pins of ``eco-8811ea5`` (those of ``flow-c1e7a7c``):

.. include:: ../runs/integration-figures-eco-8811ea5.rst
   :start-after: .. begin pins
   :end-before: .. end pins

Positions are counted from the die's lower left corner. ``clk_core`` sits at
mid-height of the west edge, next to the root of the block's tree.

Signals route on M2 to M7 inside the block. The supply is a set of vertical
M9 straps over the full height of the die, alternately ``VDD`` and ``VSS``,
joined by via stacks to the M1 and M2 rails and to the macros' M4 supply
strips (``flow/pdn.tcl``); below y = 16 um one rail in four has a stack, and
an M3 strap along each column joins the others to it
(``flow/stack_band.tcl``). There are no M8 straps, and M8 holds only the pads
of those stacks. The straps are the block's supply pins:

.. include:: ../runs/integration-figures-eco-8811ea5.rst
   :start-after: .. begin straps
   :end-before: .. end straps

The straps are 0.8 um wide, ``VSS`` and ``VDD`` alternate 2.7 um apart,
and the pitch of one net is 5.4 um (1.6 um straps at 10.8 um
before 441e8fc). The abstract obstructs M1 to M7 over the whole die and
shows the M9 straps and their M8 landings as supply pins, so M8 and M9 are
open to the top apart from those shapes, and the top's grid must land on
the M9 straps.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - ports timed against it
   * - ``clk_core``
     - port ``clk_core``
     - 1.0 ns
     - command port, ``div_sync``, ``div_phase``
   * - ``clk_div2``
     - the block's divider
     - 2.0 ns
     - host and completion ports
   * - ``clk_div4``
     - the block's divider
     - 4.0 ns
     - decoder ports
   * - ``clk_ring``
     - port ``clk_ring``, asynchronous to the others
     - 10 ns
     - ring ports, ``ring_node_id``
   * - ``clk_scan``
     - port ``clk_core``, shift mode only
     - 10 ns
     - every port but the clocks, ``scan_mode`` and ``scan_en``

The tree is meant to reach the insertion delays of the specification's clock
tree section, which the neighbours build to as well. The routed tree of
``eco-8811ea5`` (the tree of ``flow-c1e7a7c``) misses them in every domain at
SS, by 255.6 ps on ``clk_core``, 29.5 ps on ``clk_div2`` and 124.5 ps on
``clk_div4``. Its core skew (167.7 ps at SS, 141.4 ps at FF), the
``clk_div4`` skew (119.4 ps at SS, 84.8 ps at FF), three crossing pairs at
SS and one at FF exceed 80 ps. The core tree is padded to
follow the divided trees: at the tree stage it was built to a mean of 365.8
ps at SS on the placement estimate and padded to 457.7 ps, against 495.9 ps
on ``clk_div4`` (the run's record). The tree of ``eco-6f16810`` missed by 182
ps on ``clk_core`` with 140.3 ps of core skew. Since then the tree builder's
nets are on the default rule and the straps are twice as many, and which of
the two added to the difference has not been measured:

.. include:: ../runs/clock-table-eco-8811ea5.rst

Port budgets and the neighbours' trees
--------------------------------------

Every port budget counts from the mean clock arrival at our port registers of
its clock (Timing constraints, Port budgets). The SDC puts the outside
register's clock at that arrival, so the budgets hold only if the decoder
pool's and the host DMA's port registers are clocked at the same time as ours.
Sign-off measures the mean at each corner over the port registers, and that is
the tree latency, from the chip clock at our ``clk_core`` pin, that our
budgets assume of the neighbours:

.. include:: ../runs/integration-figures-eco-8811ea5.rst
   :start-after: .. begin arrivals
   :end-before: .. end arrivals

The clock table, which takes the midpoint of early and late arrivals without
derates, reads 20.0 ps less on ``clk_core`` (474.3 against 494.3 ps at SS),
2.9 ps less on ``clk_div2`` and 12.8 ps less on ``clk_div4``. We have not
traced the difference, and the budgets use sign-off's figure.

The worst slack at each port group in func mode, from the sign-off timing
reports (ps):

.. include:: ../runs/integration-figures-eco-8811ea5.rst
   :start-after: .. begin port slack
   :end-before: .. end port slack

Each figure is the worst slack over the endpoints whose worst path starts at
an input of the group, or ends at an output of it. Where a dash stands, every
endpoint reached from the group has a worse path from inside the block, so the
port's own path has at least that endpoint's slack and is not listed.

At SS our port means are 144.3 ps (``clk_core``), 71.2 ps (``clk_div4``) and
12.7 ps (``clk_div2``) above the insertion delay targets. If the
neighbours build their trees to the targets, 350 ps to core sinks and 420 ps
to divided sinks, their port registers are clocked earlier than our budgets
assume by the shift d = (our port mean) - (target). An earlier neighbour
launches its data d earlier, so an input gains d of setup slack and loses d of
hold slack. It also captures d earlier, so an output loses d of setup slack and
gains d of hold slack. Shifting the sign-off figures at SS this way gives:

.. include:: ../runs/integration-figures-eco-8811ea5.rst
   :start-after: .. begin neighbours
   :end-before: .. end neighbours

For example, the decoder inputs hold by 18.2 ps at SS against a neighbour at
491.2 ps. A neighbour at 420 ps launches 71.2 ps earlier, and the same path
misses hold by 53.0 ps. With the neighbours at the targets, hold at the
decoder inputs (-53.0 ps), the command inputs (-84.1 ps) and ``div_sync``
(-107.2 ps) fails; every setup figure keeps at least 153 ps but that of the
command inputs, which comes to 81.1 ps from the -63.1 ps that they miss by
against our own mean. These
figures keep everything else of sign-off, including the 5% derate that it
puts on the outside register's clock arrival.

The same question was also timed directly. ``scripts/neighbour_slack.tcl``
times every port of the routed database at SS with its SPEF in OpenROAD,
once under the project's SDC and once with each budget of ``clk_core``,
``clk_div2`` and ``clk_div4`` counted from a fixed neighbour latency instead
of a reference register (``set_input_delay`` of budget plus latency, with
``-source_latency_included``), and takes each port's own worst slack:

.. include:: ../runs/integration-figures-eco-8811ea5.rst
   :start-after: .. begin neighbours timed
   :end-before: .. end neighbours timed

Here the neighbour's clock is a plain number with no derate, and hold reads
33 to 37 ps better than the shifted sign-off figures (-16.9 ps at the decoder
inputs, -50.6 ps at the command inputs, -73.7 ps at ``div_sync``), while
every setup figure keeps at least 114 ps. The SDC columns equal sign-off's
figures at SS, and they also fill the dashes of the sign-off table
(``host_ready`` setup 212.9 ps, ``cpl_ready`` 761.8 ps). Either way, hold at
the decoder inputs, the command inputs and ``div_sync`` fails with the
neighbours at the targets.

At FF the decoder inputs hold by 11.7 ps against a neighbour at our own
mean (305.5 ps), so a neighbour that is earlier than 293.8 ps at FF misses
hold there. The specification gives no FF target for the neighbours, so no
FF figure is derived.

Until our tree meets its targets, the neighbours must build their port
registers' trees to sign-off's port means of our block (the first table of
this section), not to the targets, or the top must add hold margin on the decoder, command and
``div_sync`` inputs.

Divider sync
------------

``div_sync`` is a ``clk_core`` input with the 400 ps budget of the command
port. A pulse sampled high at core edge k makes ``div_phase`` 0 in the cycle
from edge k+1, and from that edge on both divided clocks follow the aligned
waveform. The timing at the port, from sign-off of ``eco-8811ea5``:

.. include:: ../runs/integration-figures-eco-8811ea5.rst
   :start-after: .. begin sync
   :end-before: .. end sync

With the neighbours' trees at 350 ps its hold at SS reads -107.2 ps shifted
from sign-off, or -73.7 ps timed with the neighbour's latency (previous
section).

A divided clock that is high at edge k+1 stays high, so its first rising edge
after the pulse comes one of its periods later. Run ``divider-sync-9ad71f2``
(the RTL of da26981, 19 pulses at the block's clock roots in four power-up
phases) gives the first rise after each pulse, in core cycles after edge k:

.. list-table::
   :header-rows: 1

   * - divider phase in the cycle from edge k
     - first ``clk_div2`` rise
     - first ``clk_div4`` rise
   * - 3 (in phase)
     - k+1
     - k+1
   * - 0
     - k+3
     - k+5
   * - 1
     - k+1
     - k+5
   * - 2
     - k+3
     - k+1

Every later edge of both clocks matched the aligned waveform. For the first
pulse of a pair one or two cycles apart, ``clk_div4`` first rose at k+6 or
k+7, because the second pulse restarts the count. So after a single pulse
both divided clocks have had their first aligned rising edge within 5 core
cycles.

The chip must send one pulse while ``rst_n`` is asserted at power-up, since
the divider has no reset and its phase is unknown until then. A datapath reset
leaves the divider running in phase. A later pulse is a restart and may only
be sent with the ports idle, because a neighbour whose old phase differed from
ours would see different edges for one cycle. Idle means that no transfer can
take place at a divided edge from the last one before edge k to the first
aligned ``clk_div4`` rise after it: every ``dec_valid`` is low, and the host
DMA holds ``host_ready`` and ``cpl_ready`` low. The run also sent pulses with
traffic in flight to neighbours restarted by the same ``div_sync``, and lost
nothing, but it did not model a neighbour in another phase.

Resets
------

``rst_n`` resets the core domain and both divided domains, and ``rst_ring_n``
the ring domain alone. Each is asserted asynchronously, may come at any time,
alone or with the other, and is synchronized for its assertion as well as its
release, so every output changes only at an edge of its own clock. Every
logic reset is synchronous, so a domain's clock must run while its reset is
asserted. The sequence of each domain, from the interface (Mebsuta-CRA
interface, Resets):

.. list-table::
   :header-rows: 1

   * - step
     - ``rst_n``
     - ``rst_ring_n``
   * - handshakes drop
     - ``dec_ready``, ``cmd_ready``, ``host_valid`` and ``cpl_valid``
       together at a ``clk_div4`` edge at most 7 core cycles after ``rst_n``
       falls
     - ``ring_out_valid`` within 3 ring cycles
   * - logic in reset
     - at the next ``clk_div4`` edge
     - one ring cycle after the handshake
   * - shortest pulse
     - 16 core cycles
     - 3 ring cycles
   * - logic leaves reset
     - at a ``clk_div4`` edge at most 7 core cycles after ``rst_n`` rises
     - within 3 ring cycles
   * - handshakes resume
     - one ``clk_div4`` cycle later
     - one ring cycle later
   * - what is lost
     - every command, chunk and queued payload, the error counters
     - the configuration, which returns to its defaults (the core domain
       takes them within 20 ring cycles of ``rst_ring_n`` rising), and the
       response to a request in flight, which may already have taken effect
   * - what stays
     - the ring's configuration, the divider's phase
     - the datapath, its commands and its counters, except a counter that a
       cut clear had cleared

A ``div_sync`` restart in the core cycle of a reset step moves the step to the
restarted phase, so either bound of 7 core cycles can then reach 10. In reset
the host sideband is 0, while ``host_data`` and ``cpl_data`` keep whatever
they held.

At power-up the top runs both clocks, asserts both resets, sends the
``div_sync`` pulse while ``rst_n`` is low, holds each reset for at least its
shortest pulse, and releases them in either order. The ring master then writes
any configuration other than the defaults.

In func mode each reset port is timed only into the first flop of its
synchronizer, under the same 1.0 ns bound as the ring crossings. In shift mode
the reset ports drive the logic through their bypass and are tester inputs
like the others (Scan mode below).

Obligations of the neighbours
-----------------------------

The block knows a chunk only by its command tag and index, and it holds a
chunk that its command cannot take yet at its port. The rules of the decoder
pool and the command source follow from that. The interface gives every rule
below in full, with what the block does when it is broken.

Decoder pool
~~~~~~~~~~~~

A command's base b is its oldest chunk not yet sent in full.
Chunks b and b+1 are its reserved pair and always find a slot. Chunks b+2 to
b+7 are accepted while free credits last, and later chunks are held at their
port until the span reaches them. The pool must keep this rule:

    The pool starts each command's chunks in index order: chunk i's first
    word is offered on a port no earlier than chunk i-1's first word. A port
    carries its chunks one after another, so it delivers them in the order
    they started on it.

For example, with host offset 64 and 512-byte payloads, chunk 0's slot is
freed only once the payload that also needs 448 bytes of chunk 1 has left. A
pool that starts chunk 8 after chunk 0 alone and queues chunk 1 behind it on
the same port stalls that port until the progress timeout ends the command.

Each chunk starts with ``dec_first`` on its first word, which carries the tag
and index. After a datapath reset the block drops words until the next
``dec_first``, so a chunk cut by the reset is lost and the pool starts the
next one from its first word.

The netlists of ``flow-6e3c803`` and ``eco-6f16810``, and the hand-off views
made from them, are of the earlier RTL. Its interface gave the pool a window
rule instead: chunk i of a command may start only after every chunk of that
command up to i-3 has been delivered in full. A top-level simulation with the
earlier views should keep that rule, which is the one their verification
assumed. The views of ``flow-f88f7a6`` and ``eco-8811ea5`` (Hand-off views
below) are of the RTL that this section describes.

Command source
~~~~~~~~~~~~~~

The command source sends no command whose tag is open or closing. Such a
command is dropped, but chunks decoded for it would be taken as chunks of the
command that holds the tag. A tag is free for a command transferred at any
core edge after the one at which its completion entry is first offered,
unless it is closing, and the source reuses a tag as follows:

.. list-table::
   :header-rows: 1

   * - how the old command ended
     - the tag may be reused once
   * - completion with status 0 (done)
     - the entry has been offered
   * - progress timeout, completion with status 1
     - the pool has delivered or discarded every chunk of the old command,
       and, if any was discarded, the ring has written the tag to
       ``tag_clear``
   * - datapath reset while the command was open
     - the pool has delivered or discarded every chunk of the old command

Late chunks of a command that ended by the timeout are dropped and counted in
``late_chunks``. Late chunks of a command lost in a reset are dropped as
``unknown_tag_chunks``, as long as the tag has not been reused. The reserved
bits of a command word must be zero.

Host DMA
~~~~~~~~

The host DMA must not make ``cpl_ready`` wait for host beats. Once the
completion queue (four entries) and the block's queue of ended commands are
full, the block sends no command's last payload until an entry is accepted,
so a DMA that holds ``cpl_ready`` low until more data arrives can deadlock the
block.

Ring master
~~~~~~~~~~~

The ring master sends a request only after the response to the previous one
has come back. A ring reset sends no response to a request in flight, so
after asserting ``rst_ring_n`` the master must give up any request it is
waiting for, which may have been carried out.

Ring crossings
--------------

``clk_ring`` is asynchronous to the core clocks. Every crossing is a two-flop
synchronizer, or data held from before a synchronized strobe until it falls.
The SDC bounds each crossing in both directions, and each reset port, with
``set_max_delay 1000 -ignore_clock_latency`` and ``set_false_path -hold``, so
a crossing bit settles within one core period and a synchronizer never samples
a mix of old and new held data. No clock group is used, so the top must not
cut these paths either. Sign-off's crossings check of ``eco-8811ea5``
passes (6 of 6 items); that of ``flow-f88f7a6`` counted 3,388 crossings: the reset synchronizers
(2 crossings), the ring request and acknowledge synchronizers (2), 3,383 bits
of held data and one crossing listed as other. The worst slack under the
bound, from the sign-off timing reports:

.. include:: ../runs/integration-figures-eco-8811ea5.rst
   :start-after: .. begin ring
   :end-before: .. end ring

The ring ports themselves have 5 ns budgets on ``clk_ring`` and more than
4 ns of setup slack (port slack table above), so the ring master's tree
latency matters little.

Scan mode
---------

In shift mode ``scan_mode`` and ``scan_en`` are 1. The ``clk_core`` port then
carries the scan clock at 100 MHz, the divided and ring clock roots are
switched to it, and the reset ports replace their synchronizers. There are
24 chains, each within one clock domain and balanced within it. The chains of
``eco-8811ea5`` (its ``scan_chains.txt``, from the tree stage of
``flow-c1e7a7c``):

.. include:: ../runs/integration-figures-eco-8811ea5.rst
   :start-after: .. begin scan
   :end-before: .. end scan

Chain c runs from ``scan_in[c]`` to ``scan_out[c]``. A load takes 938 shift
cycles, 9.38 us at 100 MHz. The chains of ``eco-6f16810``, on the earlier
RTL, held 774 flops fewer and took 908 cycles, the growth that the trial
synthesis of the redesigned core gave (Core control, Timing). Chains 0 to 11
and the two control pins are on the east edge below the chunk-buffer row,
chains 12 to 23 above it.

The tester drives and samples every port with the scan clock, the resets
included, with 3000 ps of input and output delay each way
(``constraints/shift.sdc``), counted from the mean arrival at the port
registers of ``clk_scan``. ``scan_mode`` and ``scan_en`` are held at 1 by case
analysis in shift and at 0 in func, so neither is timed as a signal. No mode
times the capture cycle (``scan_mode`` 1, ``scan_en`` 0) or a change of
``scan_en``, and the delay of the ``scan_en`` buffer tree has not been
measured, so the test program should leave at least one scan clock period
between a change of ``scan_en`` and the next clock edge. Sign-off in shift
mode:

.. include:: ../runs/integration-figures-eco-8811ea5.rst
   :start-after: .. begin shift
   :end-before: .. end shift

Shift hold in ``eco-8811ea5`` is met at SS and TT, and output hold in both
modes; 6 endpoints at FF miss by up to 11.6 ps, 5 of them SRAM write-data
pins fed from port entry registers: in shift the divided trees skip the
divider flop and run about 88 ps (SS) ahead of their func latency, so paths
from divided registers into the SRAMs need more hold delay in shift than in
func (the run's record). In func, hold is met at SS, TT and FF. Hold is
repaired at the tree stage, in func after global route, and in func and
shift on the routed database with its parasitics (the hold ECO).

Static IR drop
--------------

The limit is 2% static drop per rail, shared between the block and the
controller's grid, since their drops add. The block's grid was designed for
1% at its M9 pins with 5 mW for each chunk-buffer macro and 1 mW for the
context macro, which would leave 1% to the controller. Sign-off's ``ir``
check solves the block's grid with ideal supplies on the M9 pin shapes and
the per-instance power of the workload run:

.. include:: ../runs/integration-figures-eco-8811ea5.rst
   :start-after: .. begin ir
   :end-before: .. end ir

So the controller's grid may add up to 0.90 points on ``VDD``, under the 1
point the plan left it, and 1.06 points on ``VSS``, between the bumps and our
M9 pins. The block's grid meets its own 1% target on ``VSS`` (0.94%) but not
on ``VDD`` (1.10%) at the workload's power (103.1 mW), which is above what
the grid was sized for. In ``flow-f88f7a6`` the drops were 1.18% on ``VDD``
and 0.94% on ``VSS``, in ``flow-ba38c4d`` 1.10% and 1.21%. The straps are 0.8 um wide at 5.4 um pitch for each net
from 441e8fc; with 1.6 um straps at 10.8 um pitch and one-cut stacks,
``flow-67db4bc`` had 2.27% on ``VSS``. The macro power rests on the kit's
typical-only SRAM models, so these drops are estimates.

Power
-----

Sign-off's ``power`` check of ``eco-8811ea5``, in func mode at TT with the
activity of the testbench's sustained workload run (every pin annotated):

.. include:: ../runs/integration-figures-eco-8811ea5.rst
   :start-after: .. begin power
   :end-before: .. end power

The workload loads every decoder port and the host port at line rate, so this
is the power of one copy at full throughput. The macro power rests on
typical-only SRAM libraries and is an estimate. The plan's figure was about
60 mW.

Not measured
------------

- Port slack at FF with the neighbours at their targets, for want of an FF
  target of the neighbours' trees.
- The divided clocks' port figures with the neighbours at the targets rest
  on ``-source_latency_included``, which the hand-off's SDC check found to
  agree with the reference registers only once the spread of a divided
  root's source latency was allowed for. That spread, a few ps, is not
  allowed for here.
- The timing of ``scan_en`` and of the capture cycle.

Hand-off views
--------------

``make handoff`` builds the views below from the final database of a run and
reads each one back with the tool that uses it. ``HANDOFF_FROM`` names the
run's build folder and defaults to the project's own ``build``; the views go
to ``build/handoff`` and are not committed. The last step writes
``build/handoff/manifest.txt``, the size and sha256 of every view with the
sha256 of the database, for the release record to quote.

.. list-table::
   :header-rows: 1

   * - view
     - file under ``build/handoff``
     - made by
   * - GDS with filler and tap cells
     - ``mebsuta_cra.gds``
     - the flow's merged GDS of the run, copied
   * - abstract
     - ``mebsuta_cra.lef``
     - OpenROAD's ``write_abstract_lef``, pins as placed, one obstruction
       over the die on each of M1 to M7, the M9 straps and the M8 landings
       of their via stacks as ``VDD`` and ``VSS`` ports
   * - timing models, func mode
     - ``lib/mebsuta_cra_{SS,TT,FF}.lib``
     - OpenSTA's ``write_timing_model`` on the routed database with its
       SPEF, one OpenROAD session for each corner with that corner's
       libraries alone
   * - netlists
     - ``mebsuta_cra.v``, ``mebsuta_cra.phys.v``
     - ``write_verilog`` from the database, without and with taps, fillers,
       decaps and supply ports
   * - parasitics
     - ``spef/mebsuta_cra_{SS,TT,FF}.spef``
     - the flow's own extraction (``6_final.spef``)
   * - constraints
     - ``sdc/mebsuta_cra.{func,shift}_{SS,TT,FF}.sdc``
     - the project's SDC read on the routed database, written by
       ``write_sdc``, with numbers in place of the reference pins

The SDC files stand alone: they hold no procedure, variable or ``source``,
and read in any SDC reader with the ASAP7 libraries. The project's SDC counts
each port budget from the clock arrival at a reference register near the
mean, and that arrival differs by corner, so each mode has one file for each
corner. An input delay holds the budget plus the register's late arrival
(``-max``) or early arrival (``-min``) from the ``clk_core`` pin, with
``-source_latency_included`` so that a divided clock's latency is not added
twice, and an output delay holds the budget less it. For example
``dec_data[5]`` at SS reads ``-max 2327.28`` in ``eco-8811ea5`` for the
1.8 ns budget on ``clk_div4``. In func, ``scan_out`` keeps its plain budget,
because its only timed path is the ring chain's end under the crossing bound
that ignores clock latency.

The kit's extraction rules hold one process corner, so the three SPEF files
are one extraction. The platform gives no metal fill rules, so the GDS has no
density fill, and the two SRAM masters are empty cells in it, because the
kit ships them as abstracts only. The top merges their layout.

Checks
~~~~~~

.. list-table::
   :header-rows: 1

   * - check
     - tool
     - what must agree
   * - ports
     - OpenROAD reads the abstract and the netlist with physical cells,
       OpenSTA the three models and the netlist
     - the same signal pins with the same directions in all of them,
       ``VDD`` and ``VSS`` as supply pins (``pg_pin`` in the models), the
       abstract's size equal to the die, every instance in the netlist with
       physical cells
   * - GDS
     - KLayout (``$PYTHON_EXE``)
     - one top cell whose outline is the die, and every master of the
       database placed as often as in the database (via cells aside)
   * - SDC
     - OpenROAD on the database with its SPEF
     - each port's worst setup and hold slack under the standalone file
       within 1 ps of the project's SDC, each mode at each corner
   * - model
     - OpenSTA, the netlist with its SPEF against the model in a wrapper
     - each port's worst slack within 10 ps, with every input launched and
       every output captured at its clock port with no budget, from an
       ideal driver and into 10 fF
   * - operating point
     - ``flow/handoff/liberty_filter.py``, as it writes each model
     - the model's nominal voltage, temperature and process equal to those
       of a cell library of its corner

The model check leaves out what a Liberty model cannot carry. Its arcs hold
no clock uncertainty and no OCV derate (OpenSTA's model writer leaves the
derates out), so both sides are timed without them. Output hold is shown but
not judged, since the model has one clock-to-output arc, the late one. The
reset and scan ports are bounded only by the SDC's exceptions in func and are
shown but not judged. A test (``tests/test_handoff.py``) runs the port check
on a small block in ``tests/cases/handoff_ports`` and sees it fail on an
abstract without a pin and on one of another size.

Each model is written in a session that reads its own corner's libraries
alone. With two corners loaded, OpenSTA links the cells of the library read
last, and the model writer takes its header from the one read first, so a
model can carry one corner's delays under another corner's voltage and
temperature. The model check finds the first, because its netlist side reads
one corner, and the operating point check finds the second. Both were shown
on models of FF written with the SS libraries loaded too (run
``handoff-flow-f88f7a6``).

Run on the database of eco-8811ea5
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make -j3 handoff HANDOFF_FROM=<build folder of eco-8811ea5>`` at commit
03c11b9, from an empty ``build/handoff``, built every view and passed every
check in 17 min 1 s beside that run's sign-off. The GDS and the netlist are
the run's ``6_final.gds`` and ``6_final.v`` byte for byte, the abstract has
the bytes of ``flow-f88f7a6``'s, the netlist with physical cells and the GDS
hold 258,644 instances of 166 masters (1,556,301 via cells in the GDS), the
six standalone SDC files matched the project's within 1.0 ps at all 2,008
ports, and the models matched the netlist within 10.0 ps at the 2,004 ports
that the check judges: output setup 5.3, 5.7 and 6.9 ps apart at
``cpl_valid`` (SS, TT, FF), output hold not judged, 169.5, 118.3 and
94.4 ps apart at ``dec_ready``. The record of run ``handoff-eco-8811ea5``
gives the size and sha256 of every view. The rest of this section gives the
figures of the earlier build on ``flow-f88f7a6``.

Run on the database of flow-f88f7a6
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make -j3 handoff HANDOFF_FROM=<build folder of flow-f88f7a6>`` at commit
e1f5312, from an empty ``build/handoff``, built every view and passed every
check in 7 min 50 s, with three sessions side by side, one thread and at most
2.2 GB each. A corner's SDC session took 65 to 90 s, its model session about
2 min, the netlist's timing in OpenSTA about 47 s and each SDC check about
1 min. The views session took 26 s and the port check 8 s. The record of
run ``handoff-flow-f88f7a6`` gives the sha256 of every view.

.. list-table::
   :header-rows: 1

   * - view
     - size (bytes)
   * - ``mebsuta_cra.gds``
     - 189,862,192
   * - ``mebsuta_cra.lef``
     - 6,535,070
   * - ``mebsuta_cra.v`` (the run's ``6_final.v`` byte for byte)
     - 14,261,347
   * - ``mebsuta_cra.phys.v``
     - 27,173,927
   * - ``lib/mebsuta_cra_SS.lib``, ``_TT``, ``_FF``
     - 1,445,671, 1,443,753, 1,443,012
   * - ``spef/mebsuta_cra_*.spef``, each
     - 235,880,317
   * - ``sdc/mebsuta_cra.func_*.sdc``, ``shift_*``, each
     - 716,322 to 716,331 and 715,349

The abstract is 267.192 x 179.55 um like the die, with 2,006 signal pins
and the two supply pins, as in each model and the netlist. The netlist with
physical cells holds the database's 257,962 instances, and the GDS the same
instances of 165 masters, with 1,589,335 via cells. The standalone SDC files
matched the project's within 0.005 ps at all 2,008 ports of each mode and
corner. The models are at 0.63 V and 100 C (SS), 0.70 V and 25 C (TT), and
0.77 V and 0 C (FF), as the kit's cell libraries of each corner.

Model against netlist, largest difference at one port in ps:

.. list-table::
   :header-rows: 1

   * - corner
     - input setup and hold
     - output setup (clock to output)
     - output hold, not judged
   * - SS
     - 0.0
     - 5.2 (``cpl_valid``)
     - 167.0 (``dec_ready``)
   * - TT
     - 0.0
     - 5.5 (``cpl_valid``)
     - 116.2 (``dec_ready``)
   * - FF
     - 0.0
     - 6.8 (``cpl_valid``)
     - 92.4 (``dec_ready``)

At the outputs the model gave the larger slack, so its clock-to-output is
short by up to 6.8 ps. On the final database of ``flow-6e3c803``, the first
that the hand-off was run on (at 13c29da), it was short by up to 7.5 ps, and
a tolerance of 5 ps, the first one tried, failed three or four ports at each
corner. Output hold reads up to 167 ps better in the model than in the
netlist, because the early path of an output can be much shorter than its
late one (``dec_ready`` and ``host_valid`` are gated by the asynchronously
asserted reset).

Using the models at the top
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Time the models with propagated clocks. With ideal clocks OpenSTA moves
  the checks by the models' clock tree arcs, and the port check then read
  hundreds of ps off.
- The arcs of the decoder, host and completion ports are related to
  ``clk_core``, because the model writer takes clocks from ports only. Give
  them the cycles of their divided clock: a setup multicycle of 4 (decoder
  ports) or 2 (host and completion ports) with hold one less, at the
  capturing end for the block's inputs and at the launching end for its
  outputs.
- Apply the top's OCV derate and uncertainty to the model's arcs, since the
  models hold neither. In a trial on the database of ``flow-6e3c803`` the
  sign-off's 5% derates made the command port's input requirements about
  40 ps (setup) and 30 ps (hold) tighter at SS than the model without
  derates.
- Take hold at the block's outputs from the netlist with its SPEF, or allow
  the figures of the table above.
- Carry the block's exceptions for ``rst_n``, ``rst_ring_n`` and the scan
  ports, which the models do not hold.
- The database of ``eco-8811ea5`` is not signed off, so its views carry
  its misses: setup at SS on the command input and on 41 SRAM write-data
  pins (-63.1 ps at worst), shift hold at FF at 6 endpoints (-11.6 ps), and
  the clock tree's insertion delay, skew and slew. Its routing, drc and lvs
  pass. The views of ``flow-f88f7a6`` carry that run's misses, among them
  the router's 619 markers beneath decoder ports 3, 6 and 7, with 86 drc
  markers and 59 lvs shorts, which its GDS holds.

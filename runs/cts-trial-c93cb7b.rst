Clock tree trials on the stitched netlist (cts-trial-c93cb7b)
=============================================================

RTL and placement of commit c93cb7b (``make place``, chains stitched by
placement), clock tree step run three times on that one placed database with
the tree step of the flow as it was being changed, 8 threads. Timing is from
the step's own report (``timing_cts.rpt``, both corners loaded) unless it
says "alone", which is a session with one corner's libraries only, as
sign-off times. The aim was a tree whose hold repair does not need tens of
thousands of buffers.

.. list-table::
   :header-rows: 1

   * - try
     - change
     - hold endpoints after the tree
     - hold buffers
     - SS setup WNS (ps) / TNS (ns) after repair
   * - 1
     - chains restitched in tree order; core tree padded to 30 ps under the
       later divided tree
     - 4,176 (15,669 on the same tree stitched by placement, run
       ``cts-9a4d8d9``)
     - 22,044
     - -245.4 / -123.7
   * - 2
     - 1, and the divider flops' outputs split between the clock inverter
       and their data loads, with the clock side kept out of repair
     - 4,267
     - 21,000
     - -245.4 / -122.8
   * - 3
     - 2, with hold repaired in a session with FF alone (commit 83cd07b)
     - 3,857, FF alone: hold WNS -205.8 ps, TNS -28.5 ns
     - 6,928
     - -249.2 / -126.2 (SS alone)
   * - 4
     - 3, with long chain hops buffered, a driver of its own for each clock
       mux input, and a second hold pass with SS alone (flow of 0b018f1)
     - 3,823, FF alone: hold WNS -192.0 ps, TNS -27.2 ns; SS alone: 1
     - 5,555 at FF, 1 at SS
     - -20.0 / -0.4 (SS alone)

Latency after the tree, at SS, the same in all three (flow's own summary)::

    clk_core  12709 sinks  min 461.9  max 535.5  mean 487.7  port mean 490.9  skew 73.7 ps
    clk_div2    634 sinks  min 515.9  max 549.1  mean 526.0  port mean 526.0  skew 33.2 ps
    clk_div4   6561 sinks  min 488.3  max 544.2  mean 519.4  port mean 519.5  skew 55.9 ps
    clk_ring    147 sinks  min 159.8  max 161.9  mean 160.8  port mean 160.7  skew  2.2 ps

The core tree alone came to 395 ps and ``clk_div2`` to 415 ps; the pads
(4 and 5 root buffers) bring both to the ``clk_div4`` tree, whose gated
branches are the deepest. None meets the specification's insertion delay
(350 ps core, 420 ps divided).

What the paths showed
---------------------

Try 1: the worst ``clk_div4`` to ``clk_core`` path had its launch clock at
930 ps, against 519 ps measured before repair. Hold repair had put 16
buffers (350 ps) on the divider flop's output net, which feeds both the
inverter to the ``clk_div4`` mux and the phase flops (a -340 ps hold miss,
divider flops being clocked from the port net). Every buffer there lands in
the divided clock's source latency, and the later ``clk_div4`` then needed
hold delay on each core-to-``clk_div4`` path. Try 2 splits the net.

Try 2: the hold buffers were still 21,000, 10,364 of them on the 512
``host_data`` registers of ``clk_div2`` (20 each). With FF alone, the
repaired path from ``u_host_queue.entries[187]`` to ``host_data[100]`` had
94.9 ps of slack and about +3 ps without its buffers: in the two-corner
session, ``clk_div2``'s latency up to its mux came from SS at FF too, so
the repair met a hold miss that sign-off does not see. Try 3 moves hold
repair into a session with FF alone (``flow/hold_repair.tcl``), which took
6,928 buffers, 2,000 of them still on ``host_data`` (port registers fed from
the core queue's read mux) and about 3,000 on the decoder port registers
behind their input ports.

Setup in all three: 713 endpoints fail at SS, 512 of them the command
ages. The worst path starts at ``u_core.u_tracker.ahead[119]``, whose QN
took 311 ps to drive 70 fF: the chain restitched by tree order stepped from
it to a flop about 300 um away, on the same net as its functional load. The
placement stitch had no such hop (``place-9a4d8d9``: -32.5 ps worst).
Commit 801804a buffers every hop of more than 25 um next to its flop (210
in the tree order of this placement) and takes the tree order nearest first
from the last flop.

Try 4 is the flow that the clean run ``flow-0b018f1`` uses: its setup
after the tree is within 20 ps of the placement's.

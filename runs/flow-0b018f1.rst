RTL to GDS and the whole sign-off (flow-0b018f1)
=================================================

``make signoff`` on a clean clone of commit 0b018f1, build folder empty,
8 threads, started 00:33 UTC. Timing of the flow's stages is from their own
reports: "SS alone" and "FF alone" are sessions with one corner's libraries,
as sign-off times; the others have both corners loaded, which misstates the
divided clocks' latency at FF (``cts-trial-c93cb7b``), so their FF hold
figures are not sign-off's.

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - SS setup WNS (ps) / TNS (ns)
     - hold WNS (ps) / TNS (ns)
     - notes
   * - synthesis
     - 80,028
     -
     -
     - cell area 22,436 um2 (before scan flops and placement)
   * - detailed placement
     - 79,637
     - -30.7 / -2.15
     -
     - 53.7% utilization, all LVT
   * - clock tree and setup repair
     - 81,215
     - -27.0 / -0.7
     - FF -183.8 / -27.0 before hold repair (FF alone)
     - 321 chain hops buffered; latency below
   * - hold repair, FF alone then SS alone
     -
     - -28.0 / -0.8 (SS alone)
     - 0.0 / 0.0 at FF and SS alone
     - 3,922 hold buffers
   * - global route and setup repair
     - 88,583
     - -63.1 / -8.4
     - SS -17.1 / -0.7, FF -117.3 / -68.5 (both corners loaded)
     - no overflow, 25.9% of routing resources; cell area 13,804 um2
   * - detailed route
     - 88,583
     -
     -
     - 29 violations after pass 7, all on M3 (spacing and shorts, scattered); pass 8 killed at 49 GB

Latency after the tree at SS (flow's own summary, before repair)::

    clk_core  12709 sinks  min 459.0  max 534.6  mean 487.2  port mean 496.8  skew 75.6 ps
    clk_div2    634 sinks  min 501.5  max 532.0  mean 511.1  port mean 511.1  skew 30.5 ps
    clk_div4   6561 sinks  min 505.5  max 557.8  mean 534.1  port mean 536.6  skew 52.4 ps
    clk_ring    147 sinks  min 159.8  max 162.7  mean 161.0  port mean 161.1  skew  2.9 ps

Clock table of the global route database (``scripts/clock_table.py``, one
session a corner, placement parasitics with clock wires on M5), in ps::

    sinks            corner  count  min    max    mean   port mean  skew
    clk_core         SS      12718  453.1  566.9  481.6  491.0      113.8
    clk_core macros  SS      9      492.0  566.9  520.0  -           74.9
    clk_div2         SS      634    432.0  461.5  441.3  441.3       29.5
    clk_div4         SS      6561   491.4  541.6  518.6  521.3       50.3
    clk_ring         SS      147    154.3  157.0  155.5  155.5        2.7
    clk_core         FF      12718  268.2  362.1  289.6  299.5       93.9
    clk_div2         FF      634    274.0  300.6  282.6  282.6       26.7
    clk_div4         FF      6561   300.8  333.5  317.0  318.8       32.7

    crossing              corner  pairs  range (capture - launch)  worst
    clk_core to clk_div2  SS      7480   -72.3 to 2.7              72.3
    clk_div2 to clk_core  SS      4      9.3 to 16.6               16.6
    clk_core to clk_div4  SS      617    21.0 to 64.2              64.2
    clk_div4 to clk_core  SS      19824  -65.7 to 65.8             65.8
    clk_core to clk_div2  FF      7480   -28.3 to 25.6             28.3
    clk_div2 to clk_core  FF      4      -16.8 to -10.5            16.8
    clk_core to clk_div4  FF      617    18.1 to 45.0              45.0
    clk_div4 to clk_core  FF      19824  -45.3 to 58.4             58.4

Every crossing is within 80 ps at SS and FF. The insertion delays miss
their targets (core 566.9 ps against 350, divided 461.5 and 541.6 against
420), and so does the core skew (113.8 ps at SS, 93.9 at FF, the SRAM clock
pins and the earliest register leaves included).

Detailed routing
----------------

Detailed routing started at 01:32 UTC, 8 threads. Violations after each
pass::

    pass   0      1      2     3    4    5    6    7
          37839  6326   5317  324  62   31   29   29

The first three passes took about 20 minutes each at 32 to 36 GB, the later
ones a few minutes. The fifth pass's report (``5_route_drc.rpt-5.rpt``)
lists 31 violations, 18 metal spacing and 13 shorts, every one on M3 and
each a few tens of nanometres across, scattered over the core rather than
gathered at the macros or the pins. Pass 8, the router's first "stubborn
tiles" pass, grew from 32 to 49 GB in eight minutes and the kernel
killed it (``Out of memory: Killed process ... openroad.bin``, at 03:01
UTC), as it had killed pass 8 of ``route-6eb711e``. The run left no
routed database.

The next run should end the router before its stubborn passes
(``DETAILED_ROUTE_END_ITERATION`` 7) and clear the remaining markers by a
scripted ECO on the routed database, or run those passes with fewer
threads; either is judged by its memory in the first stubborn pass.

Layout after global route
-------------------------

.. image:: global-route-0b018f1.png

The eight chunk-buffer macros stand in one row with their pins on the west
edges, and placement has filled the channels between them with logic. The
east end of the core and the band under the macros are thin. The detailed
router's slow first passes did not end in the channels: its fifth pass left
its few violations scattered over the core (above).

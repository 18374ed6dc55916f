Clock tree leaves and global route parasitics (tree variants on the placement of flow-ba38c4d)
=============================================================================================

Question: why the clock tree of ``flow-ba38c4d`` came out 70 ps later and
with twice the core skew after routing than the tree stage's estimate, why
2,199 clock pins missed the 60 ps slew limit at TT, and which leaf structure
cures the slew misses. Every variant starts from the placed database of
``flow-ba38c4d`` (``3_place.odb``; the stages up to placement are unchanged
since), runs the tree stage of the flow with the named settings (its
``cts.tcl`` and the four hold-repair sessions), then, in a session of its
own at SS, the global route step's own hook and ``global_route``, and times
the clock with global route parasitics (``estimate_parasitics
-global_routing``), which it also writes as SPEF. A second session reads the
TT libraries, the func constraints and that SPEF and counts the register
clock pins over 60 ps. These are probe sessions, not flow stages; their
scripts were not committed.

Estimate against routing
------------------------

On the routed database of ``flow-ba38c4d`` (6_final.odb), the same netlist
timed three ways at SS, core registers (``scripts/clock_table.py`` for the
first and last rows, the probe for the middle one):

.. list-table::
   :header-rows: 1

   * - parasitics
     - core mean (ps)
     - core max (ps)
     - core skew (ps)
     - crossings over 80 ps
   * - placement estimate, clock wires on M5
     - 453.8
     - 504.4
     - 81.5
     - none
   * - global route (tree database of the run, routed again)
     - 532.7
     - 673.5
     - 143.8 (1st to 99th percentile)
     - not read
   * - extracted SPEF of the routed database
     - 527.1
     - 663.7
     - 172.7
     - 6 of 8

``scripts/clock_wire_layers.py`` on the run's DEF finds 67,744.5 um of wire
on 1,008 tree nets, 58% of it on M2 and M3: the platform's clock layer range
(M4 to M7) holds the nets above the leaves only. Along the latest core path
the extracted stages are 10 to 30 ps slower than the estimate at each level
and the leaf wire adds 28 ps against 9 ps. Global route parasitics follow the
routed layers, so they, not the placement estimate, predict the routed tree.

TT slew: global route against routing
-------------------------------------

On the tree of ``flow-ba38c4d`` the probe counts 2,248 clock pins over 60 ps
in 131 leaves at TT on global route parasitics; sign-off on the routed
database counted 2,199 of 20,827, and the same count on its SPEF gives 2,200
in 130 leaves. Every one of them is a leaf net of a BUFx12 with 40 sinks.

Variants
--------

Figures at SS on global route parasitics over the clk_core registers (the
divider flops count among them, so each minimum of about 73 ps is a divider
flop, hence the percentiles), and the TT count. The setup figure is the session's worst slack at SS before
the global route stage's own repair.

.. list-table::
   :header-rows: 1

   * - variant
     - clusters
     - leaf split
     - leaves
     - core mean
     - core 1st to 99th percentile
     - clk_div4 mean
     - pins over 60 ps at TT
     - setup
   * - tree of ``flow-ba38c4d``
     - 40 within 60 um
     - none
     - 503
     - 532.7
     - 503.0 to 646.8
     - 484.7
     - 2,248 in 131 leaves
     - -97.8
   * - v3
     - 40 within 60 um
     - each leaf over 20 sinks halved once
     - 969
     - 525.9
     - 486.3 to 624.9
     - 513.1
     - 143 in 28 leaves
     - -184.9
   * - v4
     - 40 within 60 um
     - halved again while over 20 sinks or 40 um of width and height
     - 1,271
     - 560.2
     - 510.1 to 665.2
     - 503.1
     - 37 in 13 leaves
     - -102.2
   * - v5
     - 20 within 40 um
     - none
     - 968
     - 500.1
     - 457.7 to 568.3
     - 480.2
     - 130 in 27 leaves
     - -96.8

In v3 a ``clk_div4`` mean 0.3 ps under its padding target took a root
buffer and came out 21.7 ps over it; the padding now waits for half a
buffer's delay (``cts.tcl``, Root delay). In v3 the worst setup path launched
from a twin leaf 116 ps behind its parent, whose net now carried twice the
leaves. Clusters of 20 and 14 sinks from the tree builder alone (within 30
and 25 um) came out with 134.6 and 136.2 ps of core skew at the tree stage
on the placement estimate, against 74.7 ps for 40 within 60 um and 110.4 ps
for 20 within 40 um (v5), and were not routed.

In v5 the 27 leaves over the limit spread over 35 to 118 um of width and
height together; 253 of its 968 leaves are wider and taller than 40 um
together. The flow takes clusters of 20 within 40 um and cuts the leaves
over 40 um (``CRA_LEAF_SPAN_UM``), which the whole run of this commit
measures.

Hold after global route (gh)
----------------------------

The global route database of ``flow-ba38c4d`` (its own tree, clusters of 40
within 60 um) went through ``flow/grt_hold.tcl`` as first written (commit
c215e71): four sessions, FF and SS in func, then FF and SS in shift, each
with global route parasitics and an incremental global route of what it
touched. The func FF session took 873 s and inserted 4,120 buffers (hold
-76.5 to -13.6 ps in its own view); the four together inserted 10,766
BUFx2, most of them in the port rows along the south and north edges. The
database was then routed apart with the flow's detailed route settings
(61 minutes, peak 20.7 GB): the router's passes left 59,898, 11,214, 8,195,
1,358, 593, 381 and 207 violations, where the flow's own route of the same
tree ended at 1 (``flow-ba38c4d``); 173 of the 207 lie within 20 um of the
south edge, between x = 120 and 220 um, and the other 34 between
(180, 80) and (220, 100) um.

``signoff run --only slack`` on that routed database (its own extraction,
no threshold swaps, the flow's other stages not run):

.. list-table::
   :header-rows: 1

   * - item
     - gh
     - ``flow-ba38c4d`` (after swaps)
   * - setup func SS
     - -200.8 ps, 1,717 endpoints
     - -2.0 ps, 1 endpoint
   * - hold func SS / TT / FF
     - -7.6 / -0.4 / -18.6 ps (18 / 2 / 20 endpoints)
     - -100.6 / -78.6 / -89.2 ps (396 / 842 / 1,494)
   * - hold shift SS / TT / FF
     - -125.1 / -77.9 / -55.0 ps (29 / 173 / 863)
     - -141.2 / -125.2 / -125.1 ps (1,162 / 1,471 / 1,834)
   * - output hold shift (``scan_out[14]``)
     - met
     - -163.6 ps SS

The worst shift hold path at FF runs from a ``clk_div4`` port entry, whose
clock in shift mode passes the divider through its mux's bypass input and
arrives at 227 ps, into an SRAM's write data clocked at 404 ps: in shift the
divided trees lack the divider flop's clock-to-output and run about 175 ps
ahead of the core tree. Shift sessions that buy that back with buffers take
it from func setup at SS on the same paths. The shift sessions had also read
the shift constraints before any parasitics were estimated, so their port
budgets followed a tree without wires: a probe on the database before the
repair counted 818 shift hold misses at FF, 591 of them at ports.

The flow therefore keeps the func sessions (FF then SS), reads the
constraints again once the parasitics exist, and leaves shift hold to the
tree: a delay in each divided mux's bypass path equal to the divider flop's
clock-to-output would put the shift trees where the func trees are.

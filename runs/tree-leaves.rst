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

Clean run to GDS and the whole sign-off (flow-6e3c803)
=====================================================

``make signoff`` on a clean clone of commit 6e3c803 with an empty build
folder, 8 threads for the flow and 12 for sign-off, from 12:21 to 15:18
(2 h 57 min). Every stage ran: synthesis, floorplan, placement, tree and
hold repair, global route, detailed route (ended after pass 6), the route
ECO, fillers, the final stage and GDS, then ``signoff run --record`` and the
project's own checks. It carries the fixes of ``trials-b10952c`` and the end
of the router at pass 6 after ``flow-8b47bc2``.

Flow
----

The tree step and hold repair are those of ``flow-8b47bc2`` (the same inputs
up to the tree). The scan enable buffers now stay beside the straps (374
moved, 1 of 959 left under a strap). From the flow's own reports, both
corners in one session::

    global_route  slow setup WNS -84.3 ps TNS -10.7 ns; 89,926 cells, 13,907.6 um2, no overflow
    final_report  slow setup WNS -74.9 ps TNS -10.4 ns, hold WNS -60.2 ps TNS -2.0 ns
                  fast setup WNS   0.0 ps,              hold WNS -67.4 ps TNS -13.9 ns

Detailed route, 1 h 28 min at a peak of 37.6 GB::

    pass        0      1     2     3    4    5    6
    kind        optimization                 guides
    violations  38585  5857  4935  357  72   41   37

Two faults of the route ECO stage showed here, both mended after the run:

- The threshold swaps timed the routed design after ``extract_parasitics``
  but without reading the parasitics back as a SPEF, so the timer saw
  +52.8 ps and nothing was swapped. With the SPEF read, the same routed
  database goes from -74.9 ps to +11.8 ps at SS with 3,238 cells to SLVT
  (3.3%), in one pass (e5c990a).
- Extraction drops the router's wire patches from the database in memory,
  and the stage wrote its database after it. Sign-off then found thousands
  of corner-spacing and end-of-line markers on M2 to M7 and 15 M2 wires of
  the database missing from the GDS. The stage now writes the database
  before extraction and applies the listed swaps in a session of its own
  (ed1260c). Both sessions ran on this run's routed database (3,238 swaps
  listed and applied); the result has not been through fill and sign-off.

Sign-off
--------

::

    SIGNOFF FAIL mebsuta_cra (not signed off): 19 passed; failed: crossings, ir;
    open: routing, drc, lvs, slack, clocks, electrical, goals

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - figure or cause
   * - ir
     - fail
     - VDD 1.67% at a clock root buffer, VSS 1.87% at the context macro,
       both within 2%; it fails only because its pending row now covers
       nothing (the row is gone)
   * - crossings
     - fail
     - the ring chain now ends on ``u_ring_node.ring_request_data``, which
       the qualified ring data entry took before the scan_out entry;
       reordered at ed1260c, and ``signoff run --only crossings`` on this
       run's database then passes (6 of 6 items)
   * - routing
     - open
     - the 37 router markers and the markers of the dropped patches
   * - drc
     - open
     - M2.S.2, M2.S.6, M3.S.6, V1.M2.EN.2 and V1.S.3 from the dropped
       patches; the M8 and V8 markers of ``flow-b10952c`` are gone
   * - lvs
     - open
     - 2 shorts to VDD and VSS from the M3 markers, 15 wires missing from
       the GDS
   * - slack
     - open
     - func setup -74.9 ps at SS (541 endpoints); func hold -7.9 ps SS,
       -10.7 ps TT, -37.3 ps FF (chunk-buffer write data); shift hold
       -73.9 ps SS (``rst_ring_n`` into the ring reset synchronizer),
       -89.6 ps FF, scan_out output hold -89.6 ps SS
   * - clocks
     - open
     - 1,339 of 20,053 clock pins over 60 ps at TT, worst 133.0 ps at the
       ``clk_div4`` divider flop
   * - electrical
     - open
     - 24 pins over 0.32 ns at SS, worst 0.386 ns at ``_080932_/A2`` (net
       ``net15156``, not yet traced); the ``scan_mode`` and ``scan_in``
       misses of ``flow-b10952c`` are gone
   * - goals
     - open
     - 4 KB drain 198 against 128 core cycles
   * - the other 19
     - pass
     - lock, size, structure, placement, grid, design, bench, equiv,
       coverage, parasitics, corners, macros, power, gatesim, mutants, rtl,
       sdc, constrained, exceptions

Figures in ``runs/signoff.csv``. The ring-to-core hold misses in shift mode
of ``flow-b10952c`` (-255 ps, 402 endpoints) are gone with the ring root
padded to the core mean; what is left in shift are the chunk-buffer write
data at FF, the ``scan_out`` ports and the ring reset input.

The project's own checks
------------------------

The scan flush shifts a pattern through all 24 chains of the final netlist,
the reset x-check passes, the SLVT share is 0.00% (no swap was made) and the
floorplan and scan check of the routed database is clean. The clock table
(routed database with its SPEF) has 9 misses::

    miss: SS: clk_core max 558.0 (<= 350)
    miss: SS: clk_core skew 113.7 (<= 80)
    miss: SS: clk_core macros max 558.0 (<= 350)
    miss: SS: clk_div2 max 428.6 (<= 420)
    miss: SS: clk_div4 max 521.4 (<= 420)
    miss: SS: clk_core>clk_div2 skew 101.9 (<= 80)
    miss: SS: clk_div4>clk_core skew 90.2 (<= 80)
    miss: FF: clk_core skew 101.1 (<= 80)
    miss: FF: clk_div4>clk_core skew 93.6 (<= 80)

Not run: the layout picture of this run (the README keeps that of
``flow-b10952c``), and a whole run of the mended route ECO.

Whole run to GDS and the sign-off (flow-f88f7a6)
================================================

The flow of commit f88f7a6 in one build folder, begun empty, with 8
threads, then ``make signoff`` (sign-off with 12 jobs and ``--record``, and
the project's own checks). The stages ran one after another as the commits
that changed them landed: synthesis, floorplan, placement and the tree stage
at c215e71, global route at 74d9b5f, detailed route, the route ECO and the
final stage at f88f7a6. No stage input changed between the commit a stage
ran at and f88f7a6, so a clean clone of f88f7a6 rebuilds the same stages.

Changes against ``flow-ba38c4d``: clusters of 20 within 40 um with leaves
cut in two while their sinks spread over more than 40 um of width and
height (968 leaves into 1,326); root padding only when a root is short by
more than half a buffer; hold repaired again after global route in func on
global route parasitics (``flow/grt_hold.tcl``); moved input port buffers
become BUFx6f; the hold guard's shift sessions read the constraints again
after the SPEF. The reasons and the tree variants behind them are in
``tree-leaves.rst``.

Flow
----

::

    synthesis      86,204 cells before placement (20,827 flops), 2 min 46 s
    floorplan      die 47,974 um2 (unchanged)
    tree stage     968 leaves cut into 1,326; at SS on the placement estimate:
                   clk_core built min 332.1 max 441.9 mean 365.8 ps (skew 109.8),
                   padded to mean 457.7 to follow clk_div4 (mean 495.9, skew 84.1)
                   hold repair: func FF -189.2 to -168.2 ps (the divider phase flop);
                   func SS -259.7 to 0.0; shift FF -29.1 to 0.0; shift SS met
    global route   slow setup WNS -154.3 ps TNS -88.0 ns (-104.7 in flow-ba38c4d);
                   105,106 cells (26,194 buffers), 15,573.0 um2;
                   69 input buffers moved back to their ports, all now BUFx6f
    hold after     func FF -67.0 to -10.5 ps, 1,860 buffers; func SS met, 4 buffers;
    global route   slow setup unchanged at -154.3 ps
    detailed route 55 min, peak 21.1 GB; violations by pass 62,320, 12,622, 9,807,
                   1,903, 1,080, 760, 619
    route ECO      no rerouting: 619 markers on 322 signal nets stay;
                   hold guard (shift, constraints read again after the SPEF):
                   FF -34.5 ps, SS -106.5 ps; 7,949 cells under the 15 ps guard
                   swaps: setup at SS -161.8 to -6.9 ps in 8 passes,
                   7,193 cells to SLVT (5.95%), 57 held back
    fill           137,112 filler cells

Router markers
--------------

Every one of the 619 markers lies within 20 um of the south edge, between
x = 100 and 220 um: 397 between 200 and 220 um, 189 between 120 and
140 um (beneath the decoder ports 6 and 7, and 3). By type: 258 end-of-line
keep-out, 145 shorts, 106 metal spacing, 59 end-of-line spacing, 36 cut
spacing; by layer M4 223, M2 175, M3 88, M6 63. Most of their nets are
repair nets (``net*``) and port words (``u_port_*.word_data``). In
``flow-ba38c4d`` the router ended at 1 marker with the same placement. Two
changes put cells in those rows: the hold repair after global route (1,860
buffers here; the gh trial's 10,766 ended at 207 markers in the same
rows), and the 69 input port buffers, now BUFx6f, three times the width of
the BUFx2 they replace, in the row along the pins. Which of the two blocks
the pin access there is not measured.

Sign-off
--------

::

    SIGNOFF FAIL mebsuta_cra (not signed off): 22 passed; failed: drc, lvs;
    open: routing, slack, clocks, electrical; not applicable: frozen,
    antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - figure or cause
   * - slack
     - open
     - setup met in every mode and corner (+2.1 ps worst; -2.0 ps at one
       endpoint in ``flow-ba38c4d``); hold: func SS and TT met, func FF
       -12.3 ps (36 endpoints, ``u_core.u_packer.host_line_addr[12]`` into
       ``u_host_queue.entries[14]``); shift SS -61.0 ps (13, ``scan_in[11]``
       into a scan input), TT -40.5 ps (43), FF -34.0 ps (342); output hold
       of ``scan_out[14]`` -112.1 ps SS, -64.5 ps TT, -38.0 ps FF (one
       output each), behind the ``clk_div4`` waveform flop. Against
       ``flow-ba38c4d``: func -100.6 / -78.6 / -89.2 ps, shift -141.2 /
       -125.2 / -125.1 ps
   * - clocks
     - open
     - 28 of 20,827 clock pins over 60 ps of slew at TT, worst 123.8 ps at
       ``u_port_7.entry[1].data[39]`` (2,199 and 264.5 ps in
       ``flow-ba38c4d``); port skew of clk_core 58.2 ps at SS and 52.0 ps
       at TT against 50 (4 and 3 of 98 port registers, ``_146593_`` at
       544.6 ps against a mean of 486.3 ps), which passed before
   * - electrical
     - open
     - 11 pins over 0.32 ns at SS in each mode, worst ``place17139/A``
       329.5 ps (1 pin in ``flow-ba38c4d``)
   * - routing
     - open
     - the router's 619 markers (above)
   * - drc
     - fail
     - 86 markers of eight rules (M4, M5, M6 and V4 spacing, M4 and M6
       bends) in the windows the deck drew, all among the router's markers
       beneath decoder ports 6 and 7 (drc passed in ``flow-ba38c4d``)
   * - lvs
     - fail
     - 59 shorts at the router's markers (7 of 7 in ``flow-ba38c4d``)
   * - ir, power, gatesim, goals, mutants, coverage, bench and the rest
     - pass
     - power 103.4 mW at TT in func at the workload; gatesim 22 of 22;
       goals: drain 128, sustained 1000, release latency 12; the figures
       are in ``runs/signoff.csv``

The clock table (``clock-table-flow-f88f7a6.rst``) has 11 misses against
13 in ``flow-ba38c4d``: clk_core at most 602.7 ps at SS (663.7), skew
178.3 ps SS and 145.8 ps FF (172.7 and 127.4); clk_div2 at most 459.3 ps
(482.0), clk_div4 at most 521.0 ps (505.8) with 105.4 ps of skew at SS;
crossings clk_core to clk_div2 141.8 / 115.5 ps, clk_div2 to clk_core 80.8
ps SS, clk_div4 to clk_core 101.9 ps SS; clk_core to clk_div4 now within 80
ps at both corners. Sign-off took about 38 minutes with 12 jobs.

What it shows
-------------

- The hold repair after global route closes func hold but for 36 endpoints
  at FF, and setup still closes with the threshold swaps (5.95% SLVT).
- The leaf structure brings the TT clock slew from 2,199 pins to 28.
- The new rows along the south edge are the cost: 619 router markers and
  the drc and lvs markers with them. The next run should keep the repair's
  buffers and the port buffers out of the pin rows (a keep-out band along
  the pin edges, or the port buffers back to their old size) and measure
  each at detailed route.
- Shift hold and ``scan_out[14]`` stay open: the tree stage's shift repair
  reads its constraints before the wires have parasitics, and in shift the
  divided trees run ahead of the core tree.

The project's own checks: the scan flush, the reset x-check, the SLVT share
(6.36% of standard cells) and the floorplan check pass; the clock table is
open with its 11 misses. ``make signoff`` ended with sign-off exit 1 and
the own checks passed or open.

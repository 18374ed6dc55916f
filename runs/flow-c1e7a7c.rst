Whole run to GDS and the sign-off (flow-c1e7a7c)
================================================

The flow of commit c1e7a7c in one build folder, begun empty, with 8
threads, then ``make signoff`` (sign-off with 12 jobs and ``--record``, and
the project's own checks). Synthesis through detailed route ran at 695ee68,
the route ECO stage, the final stage and the sign-off at c1e7a7c, which
changed only the route ECO stage's inputs (the stage hashes of synthesis to
detailed route are the same at both commits), so a clean clone of c1e7a7c
rebuilds the same stages.

Changes against ``flow-f359a1d``: the tree stage's first hold pass takes
the hold buffer HB4xp67 on the decoder ports' paths alone, and the other
passes take BUFx2 (99e5579); the route ECO stage ends with the hold ECO on
the routed database (hold_eco.tcl, c1e7a7c).

Flow
----

::

    synthesis      86,218 cells (20:30 to 20:36)
    placement      22 min, beside a CI trial's own placement
    tree stage     31 min; the same tree as flow-f359a1d (clk_core mean 457.7 ps
                   at SS after 4 root buffers, skew 110.0; clk_div4 mean 495.9,
                   skew 84.1); hold: decoder pass at FF -34.4 ps to met with
                   HB4xp67, func FF -189.2 to -168.2 ps (TNS -15.5 to -1.2 ns),
                   shift FF -29.1 to met, func SS -259.7 to met; setup at SS
                   -66.5 ps as after the decoder pass
    global route   42 min; slow setup -146.0 ps TNS -43.4 ns (flow-f359a1d
                   -199.1); 104,301 cells (25,389 buffers), 15,532.9 um2;
                   hold on its parasitics: func FF -53.9 ps (TNS -27.3 ns) to
                   met, func SS met, setup at SS -146.0 ps after it
    detailed route 1 h 39 min, peak 20.8 GB; violations by pass 54,259, 8,890,
                   6,478, 264, 39, 4, 4 (flow-f359a1d: ... 42, 24, 15): 3 M6
                   spacing markers against VDD and 1 on M3 against VSS, all
                   within 8 um of the south edge
    route ECO      no antenna faults; hold guard: func FF -23.0 ps, shift FF
                   -24.2 ps, shift SS -96.4 ps; swaps: setup at SS -146.3 ps
                   before, -60.8 ps after the first pass and -51.7 ps after 8
                   (TNS -0.058 ns), 5,809 cells to SLVT (4.94%), 62 held back
                   for hold
    hold ECO       func FF -23.0 ps (291 endpoints) to met with 249 cells;
                   shift FF -24.6 ps to met with 833 cells; shift SS met
                   before (0 cells); the router on the whole database with the
                   2,148 listed nets unrouted (no wires to destroy): 32 min,
                   peak 20.4 GB, violations by pass 944, 104, 89, 5, 5, 0,
                   in one attempt; the 4 markers of the route stage are gone
    fill           138,229 filler cells

Sign-off
--------

::

    SIGNOFF FAIL mebsuta_cra (not signed off): 22 passed; failed: routing,
    drc, lvs; open: slack, clocks, electrical; not applicable: frozen,
    antenna, rebuilt, levels, faults, record

routing, drc and lvs failed on one item each, sign-off's pending item:
"nothing fails under the pending row ...: remove the row". Their own items
passed, and the rows are removed from ``signoff/pending``; every other miss
was listed there, so with the rows removed the same figures give an open
verdict (not run again).

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - figure or cause
   * - routing, drc, lvs
     - pass (but for the stale pending rows)
     - no router marker, no open or short; drc on the 98 windows that
       sign-off draws; lvs 7 of 7 items (15 markers, 2 drc markers, 3
       shorts in ``flow-f359a1d``)
   * - slack
     - open
     - setup at func SS -65.4 ps, 8 endpoints, TNS -0.097 ns,
       ``cmd_valid`` into ``u_core.u_commands.operation_valid`` (through
       five hold buffers, into a register clocked 82 ps before the port
       registers' mean); func hold met at SS, TT and FF (+17.9, +12.0,
       +1.6 ps); shift hold -77.2 ps SS (48 endpoints), -57.4 ps TT (128),
       -46.7 ps FF (375), ``scan_in[9]`` into
       ``u_host_queue.entries[4784]``'s scan input; output hold in shift at
       3 outputs at FF, -0.2 ps at ``host_data[179]``
   * - clocks
     - open
     - 28 clock pins over 60 ps of slew at TT, worst 139.5 ps at
       ``u_divider.div4_wave``'s clock pin (32, 183.0 ps); clk_core port
       skew passes
   * - electrical
     - open
     - slew over 0.32 ns at 27 pins at SS, worst ``_138350_/B`` 348.7 ps;
       29 at FF, worst ``_090020_/B2`` 346.5 ps on a BUFx10 net with 99
       loads; 6 at TT; capacitance passes
   * - ir, power, gatesim, goals, mutants, coverage, bench and the rest
     - pass
     - IR drop 1.10% VDD, 0.96% VSS; power 102.9 mW at TT in func at the
       workload; gatesim 22 of 22; mutants 30 of 30, 18 of 20 in control;
       coverage 99.84% lines, 99.56% branches; goals: drain 128, sustained
       1000, release latency 12

The clock table (``clock-table-flow-c1e7a7c.rst``) has 12 misses against
14 in ``flow-f359a1d``, with the same tree built: clk_core at most 605.7 ps
at SS, skew 167.7 ps SS and 141.4 ps FF; clk_div2 at most 449.9 ps,
clk_div4 544.2 ps with 119.5 ps of skew at SS and 84.8 ps at FF; crossings
clk_core to clk_div2 171.0 / 133.7 ps, clk_div2 to clk_core 81.6 ps and
clk_div4 to clk_core 92.5 ps at SS. Sign-off took about 80 minutes with 12
jobs, the clocks check the longest at 79. The project's own checks: scan flush, reset
x-check, SLVT share (5.24% of standard cells) and floorplan check pass;
the clock table is open. ``make signoff`` ended with sign-off exit 1 (the
stale pending rows) and the own checks passed or open.

What it shows
-------------

- Routing closes: with the hold buffer on the decoder paths alone the
  route stage left 4 markers at the south edge, and the hold ECO's router,
  which works over the whole routed database, ended at none.
- Func hold closes at every corner with the hold ECO's 249 cells, and shift
  output hold falls from 433 outputs to 3 within a picosecond.
- Setup at SS comes back from -139.1 to -65.4 ps, now on one input port's
  path, where five hold buffers meet an early capture clock.
- Shift hold on the scan ports stays open: sign-off times them about 20 ps
  apart from the flow's shift constraints, which the hold ECO met.
- The worst TT clock slew is the divider branch: one BUFx12 beside the
  port drives the divider flops and clock muxes about 100 um away, 140.6 ps
  already on global route parasitics; a repeater beside them is the next
  tree change.

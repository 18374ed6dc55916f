Tree stage trials after eco-8811ea5 (cts-5de578c)
=================================================

The tree stage and global route of three variants, each in a clean clone
with its own build folder holding the placement of ``flow-c1e7a7c``
(results, settings and stage stamps of synthesis to placement copied in;
the stage hashes up to placement are equal, so ``make cts global_route``
ran those two stages alone). 8 threads, beside the sign-off of
``eco-8811ea5`` and each other. Figures at SS in func unless named; the
tree stage's latencies are its own report on placement estimates (clock
wires on M5), the clock slew at TT a probe session on the global route
database with ``estimate_parasitics -global_routing``.

Variants:

- ``cts-5e353f9``: the tree stage's shift hold passes read the sequential
  libraries with the clock gates' arcs unconditional (icg_libs.tcl), and a
  repeater (BUFx12) halfway between the divider branch buffer beside the
  port and the middle of the divider flops and the two divided clock
  muxes takes those four pins. Commit 5e353f9 is not on main: 5de578c is
  the same with the repeater's place changed.
- ``cts-5de578c``: the same, the repeater beside the four pins (at their
  middle; legalized at (101.0, 57.0) um).
- ``cts-144891f``: 5de578c with four BUFx12 ahead of each divided clock
  mux's scan bypass input.

.. list-table::
   :header-rows: 1

   * - figure
     - ``flow-c1e7a7c``
     - ``cts-5e353f9``
     - ``cts-5de578c``
     - ``cts-144891f``
   * - tree stage, balanced means: clk_core, clk_div2, clk_div4
     - 457.7, 489.9, 495.9
     - 480.1, 502.5, 508.5
     - 457.7, 489.7, 495.5
     - 457.7, 490.8, 496.7
   * - clock table on the tree database (placement estimate): misses
     - 7
     - 8
     - not run
     - not run
   * - tree stage hold, func FF after its pass (TNS)
     - -168.2 ps (-1.2 ns)
     -
     - -173.8 ps (-1.1 ns)
     - -173.1 ps (-1.1 ns)
   * - tree stage hold, shift FF before its pass (TNS)
     - -29.1 ps (-1.2 ns), gated registers unseen
     -
     - -30.6 ps (-4.7 ns)
     - -22.6 ps (-8.2 ns)
   * - hold buffers of the shift FF pass (RSZ-0032, which undercounts)
     - 544
     -
     - 751
     - 6,218
   * - global route, func FF hold before its pass (TNS)
     - -53.9 ps (-27.3 ns)
     - -146.8 ps (-80.4 ns)
     - -74.9 ps (-25.7 ns)
     - -37.8 ps (-10.1 ns); -1.2 ps left after it
   * - hold buffers of that pass (RSZ-0032)
     - 5,452
     -
     - 1,587
     - 5,174
   * - global route, setup at SS after its hold pass (TNS)
     - -146.0 ps (-43.4 ns)
     - -121.1 ps (-47.1 ns)
     - -106.4 ps (-39.7 ns)
     - -97.9 ps (-31.0 ns)
   * - clock pins over 60 ps at TT, global route estimate
     - the divider flops at 140.6 ps
     - 31 in 18 nets, worst 118.9 ps (port 7 entry leaf); no divider pin
     - 27 in 17 nets, worst 166.5 ps (port 7 entry leaf); no divider pin
     - 34 in 21 nets, worst 213.2 ps (port 7 entry leaf); no divider pin

Global route guides of the divider branch: in ``flow-c1e7a7c`` the branch
net to the four pins had its guides mostly on M3 and M2 (10 and 8 of 30);
in ``cts-5de578c`` the long net to the repeater has them mostly on M4 and
M5 (7 and 5 of 22), and the short net from it on M1 to M3.

What it shows
-------------

- The repeater takes the divider pins under the TT slew limit in both
  places. Halfway, the tree stage's M5 estimate counts it as added delay
  and pads the core tree by 22 ps, while on global route parasitics func
  hold at FF falls to -146.8 ps. Beside the pins, the tree stage's means
  stay within 0.4 ps of ``flow-c1e7a7c``'s, func hold at FF on global
  route is -74.9 ps with less total negative slack, and setup at SS after
  global route is 39.6 ps better. The remaining TT slew misses are the
  gated port-entry leaves and a few core and bank leaves.
- With the clock gates timed, the tree stage's shift pass at FF sees 4.7 ns
  of negative slack where it saw 1.2 ns.
- The bypass delay (four BUFx12, about 92 ps at SS by the root delay
  buffers' figure, not measured here on its own) puts the divided trees in
  shift later, so the core-to-divided crossings in shift are no longer
  easier than in func: the tree stage's shift pass at FF took 6,218
  buffers against 751. Func hold at FF on global route parasitics then
  came to -37.8 ps (TNS -10.1 ns) against -74.9 ps (why, not traced), and
  setup at SS after global route is the best of the four, -97.9 ps
  (TNS -31.0 ns). Whether it saves func setup at SS on the SRAM write
  data as intended shows only after routing, with shift hold there. The
  port-entry leaf of port 7 varies most between the variants (118.9 to
  213.2 ps at TT), a leaf that is not traced yet.

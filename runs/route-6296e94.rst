Detailed route onwards and sign-off's timing group (route-6296e94)
=================================================================

The route stage (in a clean clone of bdd86c9), then the route ECO stage and
the final stage at commit 6296e94, on a build folder that holds the results,
settings and stage stamps of the tree-stage trial ``cts-144891f`` (its tree
stage and global route on the placement of ``flow-c1e7a7c``). The stage
hashes of synthesis to global route at bdd86c9 and 6296e94 equal those of
144891f, and the route stage's hash at 6296e94 equals bdd86c9's, so
``make`` ran the route stage and the stages after it alone. 8 threads.
Of the sign-off, only the timing group ran (``signoff run ... --only
timing -j 10``, 14:48 to 16:10; as any run with ``--only`` it is no
sign-off, and its last line read SIGNOFF FAIL, on the stale slack pending
row alone), with the project's own checks beside it: a whole ``make signoff`` would have ended after the six hours
that a session may use before it lands. The layout checks (routing, drc,
lvs, antenna, ir, power) and the function and logic checks did not run on
this database.

Changes against ``eco-8811ea5`` (the first run to build them): the tree
stage's shift sessions time the clock gates (5de578c), a repeater beside
the divider flops and divided clock muxes (5de578c), four BUFx12 ahead of
each divided clock mux's scan bypass (144891f), and the hold ECO's slew step
leaves nets that an earlier session split (d5674de).

Flow
----

::

    route          the router ended at 1,022 markers after its 7 passes
                   (64,543, 14,079, 10,995, 2,149, 1,443, 1,191, 1,022),
                   against 4 in flow-c1e7a7c; 128.7 min, peak 20.5 GB
    route ECO      no routing on the markers (the hold ECO's router takes
                   them), 24 stale port-named nets renamed
    hold guard     func FF -23.1 ps, shift FF -44.3 ps, shift SS -119.9 ps
                   (TNS -0.16 ns); 6,325 cells under the 15 ps guard
    swaps          setup at SS -117.2 ps (TNS -37.1 ns) before, -54.3 after
                   the first pass, +5.1 ps after 5; 5,931 cells to SLVT
                   (4.85%), 47 held back for hold
    slew step      SS: 5 pins over the 320 ps limit, 15 nets split; FF:
                   none split, 1 net that SS had split left (its parasitics
                   are stale)
    hold ECO       func FF -23.1 ps to met with 84 cells; shift FF -44.9 ps
                   (TNS -0.1 ns) to met with 38 cells (2,648 in
                   eco-8811ea5); shift SS met, no cell; the router on the
                   whole database with the 249 listed nets: violations by
                   pass 2,032, 1,102, 1,051, 790, 701, 632, 585
    fill           136,590 filler cells
    stage times    route 145 min, route ECO 90 min, final 13 min; sign-off's
                   timing group 14:48 to 16:10 beside the own checks

Sign-off's timing group
-----------------------

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - figure or cause
   * - slack
     - pass (but for the stale pending row, now removed)
     - every one of its 36 timing items passes: setup and hold in func and
       shift at SS, TT and FF, output setup and hold, pulse width and
       minimum period. Setup at func SS +5.3 ps (worst
       ``u_core.u_slots.command_closing[58]``), TT +162.0, FF +227.1; hold
       func SS +8.3 ps (``div_sync`` into ``u_divider.sync_taken``), TT
       +9.7, FF +1.2; shift hold SS +7.2, TT +11.4, FF +1.2 ps
   * - electrical
     - pass
     - 13 of 13 items
   * - corners, parasitics
     - pass
     - 11 of 11, 3 of 3
   * - clocks
     - open
     - 27 of 20,827 clock pins over 60 ps of slew at TT, worst 183.69 ps at
       ``u_port_7.entry[1].data[39]``, one of the port-entry registers
       that the tree builder hangs on a branch net (13 of the 27 pins in a
       probe of the routed SPEF at TT; the move of f4a4e74, trial
       ``cts-f4a4e74``, is not in this run); no divider pin over (139.55 ps
       in ``eco-8811ea5``); port skew clk_core 41.4 ps (limit 50),
       clk_div4 48.5 (200), clk_div2 18.9 (100)
   * - sdc, constrained, exceptions
     - pass
     - 23 of 23, 19 of 19, 3 of 3 items

Own checks beside it: the clock table has 11 misses (generated table in
``clock-table-route-6296e94``); SLVT share 5.16% of standard cells; the
scan flush and reset X checks pass; the floorplan check is clean.

Router markers
--------------

The hold ECO's router left 585 markers (209 end-of-line keep-outs, 187
shorts, 99 metal spacing, 42 cut spacing, 40 end-of-line spacing, 6 cut
shorts, 2 rechecks; 178 on M4, 176 on M2, 93 on M3, 75 on M6). All but 15
lie in the bottom 15 um of the die, under decoder ports at x 78 to 102 and
198 to 222 um, where the pins of the decoder ports enter. In those two
windows the bottom 12 um hold 845 and 747 hold buffers, against 646 and 493
in ``eco-8811ea5`` (a probe of both routed databases), and the tree stage's
shift pass at FF took 6,218 hold buffers against 751 without the bypass
delay (``cts-5de578c``). The added hold buffers crowd the pin rows; which
of the hold passes placed the ones in those windows, and on which paths,
was not traced.

What it shows
-------------

- Timing closes in both modes at every corner. The cmd_valid class and the
  SRAM write-data class are gone: with the bypass delay the divided trees
  have their func latency in shift, so the shift hold ECO needed 38 cells
  where it needed 2,648, and the threshold swaps took setup at SS from
  -117.2 to +5.1 ps with 47 cells held back for hold (362 in
  ``eco-8811ea5``).
- The same change costs routing: 1,022 router markers after the route stage
  and 585 after the hold ECO's router, against 4 and 0, in the pin rows of
  the decoder ports, where this run has 30 to 50% more hold buffers. Routing, drc and lvs would not pass on this database;
  sign-off's layout checks did not run on it.

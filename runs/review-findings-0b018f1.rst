Review findings R8, R9 and R10 (review-findings-0b018f1)
========================================================

What the runs so far show for the three findings of the design review that
need a layout. Run ``flow-0b018f1`` is ``make signoff`` on a clean clone of
commit 0b018f1; it reached detailed routing, so nothing here is from a
routed database or from sign-off.

R8: chain count and domains
---------------------------

The floorplan and scan check of CI at ed56ebb (``make ci`` on a clean clone,
detailed placement)::

    pass  24 of 24 chains run from scan_in to scan_out
    pass  20053 of 20053 scan flops on a chain
    pass  each chain within one clock domain
    pass  clk_core: 12711 scan flops, chain lengths 907 to 908 over 14 chains (at most 1 apart)
    pass  clk_div2: 634 scan flops, chain lengths 634 to 634 over 1 chains (at most 1 apart)
    pass  clk_div4: 6561 scan flops, chain lengths 820 to 821 over 8 chains (at most 1 apart)
    pass  clk_ring: 147 scan flops, chain lengths 147 to 147 over 1 chains (at most 1 apart)
    pass  no chain ends on a synchronizer's first stage

The tree step stitches the same chains again in clock tree order; its check
on the final database and the shift simulation of the final netlist are
part of ``make signoff`` and have not run yet.

R9: hold on the core to clk_div2 crossing, and the crossing skew
-----------------------------------------------------------------

The clock table of ``flow-0b018f1`` at global route (one session a corner,
placement parasitics) puts every crossing within the 80 ps target: core to
``clk_div2`` -72.3 to 2.7 ps at SS and -28.3 to 25.6 ps at FF (capture minus
launch), the other three directions at most 65.8 ps. The review's case, a
``clk_div2`` capture later than the core launch, is at most 2.7 ps at SS.

Hold after the tree's repair, with one corner loaded (the flow's
``timing_cts_hold_fast.rpt`` and ``timing_cts_hold_slow.rpt``)::

    before hold repair (fast alone): hold WNS -183.8 ps TNS -27.0 ns
    after hold repair (fast alone):  hold WNS    0.0 ps TNS   0.0 ns
    before hold repair (slow alone): hold WNS    0.0 ps TNS   0.0 ns

3,922 hold buffers in all; the review budgeted one delay cell for each of
about 730 crossing bits. In the clock tree trial (``cts-trial-c93cb7b``)
2,000 of 6,928 went to the 512 ``host_data`` registers of ``clk_div2``,
fed from the core queue's read mux. Sign-off hold at SS and FF on the routed
design is still to come.

R10: static drop against the 1% design target
----------------------------------------------

Not measured: sign-off's ``ir`` check needs the routed database.

Review findings R8, R9 and R10 on the routed design (review-findings-b10952c)
=============================================================================

What the routed design of ``flow-b10952c`` shows for the three findings of
the design review that need a layout. Figures are from its whole sign-off
and from the project's own checks in the same ``make signoff``.

R8: chain count and domains
---------------------------

The floorplan and scan check on the routed database::

    pass  24 of 24 chains run from scan_in to scan_out
    pass  20053 of 20053 scan flops on a chain
    pass  each chain within one clock domain
    pass  clk_core: 12711 scan flops, chain lengths 907 to 908 over 14 chains (at most 1 apart)
    pass  clk_div2: 634 scan flops, chain lengths 634 to 634 over 1 chains (at most 1 apart)
    pass  clk_div4: 6561 scan flops, chain lengths 820 to 821 over 8 chains (at most 1 apart)
    pass  clk_ring: 147 scan flops, chain lengths 147 to 147 over 1 chains (at most 1 apart)
    pass  no chain ends on a synchronizer's first stage

The shift simulation of the final netlist flushes a pattern through all 24
chains (``SCAN PASS: 24 chains shift the pattern``). Sign-off's ``crossings``
passes with the ring chain's end at ``scan_out[23]`` listed for func mode.
R8 is closed.

R9: hold on the core to clk_div2 crossing, and the crossing skew
-----------------------------------------------------------------

The clock table of the routed database (final SPEF, one session a corner)
puts the core-to-``clk_div2`` crossing within the 80 ps target: -75.2 to
0.2 ps at SS and -39.4 to 25.9 ps at FF (capture minus launch). The
review's case, a ``clk_div2`` capture later than the core launch, is at most
0.2 ps at SS. The crossings between ``clk_core`` and ``clk_div4`` miss the
target at SS (89.1 and 85.4 ps), and meet it at FF (64.4 and 60.4 ps).

Sign-off hold in func, extracted parasitics, one corner a session::

    SS  met
    TT  -6.8 ps worst, 10 endpoints
    FF  -19.4 ps worst, 105 endpoints, -0.57 ns in all

The worst miss at FF runs from a ``clk_div4`` port register into the
chunk buffer's write data (-19.4 ps, ``u_port_2.entry[0].data[185]`` to
``u_bank_3_high``). The other misses that the report lists are inside
``clk_core``, from the packer into the host queue (-18.1 ps at most), and
inside the ``clk_div4`` ports, from a word register to an entry. The report
gives the worst paths only, so it does not show the hold slack of every
core-to-``clk_div2`` bit. After the tree's one-corner
repair hold was met at FF and SS alone with placement parasitics
(``flow-0b018f1``), so routing took up to 19 ps from these paths.

R10: static drop against the 1% design target
----------------------------------------------

Sign-off ``ir``, static, with ideal supplies on the block's M9 pin shapes
(27 for VDD, 25 for VSS)::

    drop/VDD: 14.856 % (at most 2), 104 mV at u_core.u_commands.u_context.u_macro (19.465, 147.84)
    drop/VSS: 15.668 % (at most 2), 110 mV at u_core.u_commands.u_context.u_macro (19.465, 147.456)

Both rails miss the 2% limit and the 1% design target by far, at one macro.
The context macro (14.6 by 6.0 um) has eight M4 supply strips a net, and the
macro grid's 5.4 um strap pitch puts one M8 strap of each net over it, so
one strip of each net reaches the grid, through via stacks with a single V5
cut. The flow's own analysis of the same database averages 1.15 mV (VDD)
and 1.22 mV (VSS), about 0.2%, so the standard-cell grid itself is not the
cause. The macro grid needs a strap over every strip, or stacks that fill
the M5 pad, before the figure can be judged against the target.

Trials on the databases of flow-b10952c (trials-b10952c)
=======================================================

Before the next flow run we tried each fix for the misses of ``flow-b10952c``
on that run's own databases, in OpenROAD sessions of their own, so that a fix
went into the flow only with a figure. None of these sessions is a sign-off;
the figures of record are those of the next whole run.

Setup by threshold swaps
------------------------

The routed design missed setup at SS by 60.6 ps on 446 core endpoints
(``lookup_tag`` to ``command_closing``), and the repair after global route had
stopped there, short by the logic itself. An SLVT cell has the LVT cell's
footprint and pins, so a swap needs no new routing. On ``6_final.odb`` with its
SPEF, the func SDC and the SS libraries of both flavors, ``flow/vt_swap.tcl``
(cells of every failing path to their SLVT twins, one pass) gave::

    before: setup WNS -60.6 ps TNS -7.675 ns
    pass 1: 2603 cells to SLVT, setup WNS 9.7 ps TNS 0.000 ns, SLVT 2603 of 96341 cells (2.70%)

The session reproduced sign-off's -60.59 ps before the swap. The pass took 8
seconds. The resizer's own ``repair_timing -sequence vt_swap`` crashed in the
global router's callback on a database without a global route, so the swaps
are our own. The route ECO stage now runs them with extracted parasitics.

Power grid at the macros
------------------------

The macro grid's M8 straps (pitch 5.4 um) met one of the eight M4 supply
strips a net of the context macro, through stacks with a single V5 cut. With
the grid ripped up and drawn again on ``6_final.odb``, and the per-instance
power and layer resistances of the sign-off's IR run (which this method
reproduces at 14.86% and 15.67% on the old grid):

.. list-table::
   :header-rows: 1

   * - macro grid
     - VDD worst
     - VSS worst
     - at the context macro (VDD / VSS)
   * - M8 straps, stacks from M4 (flow-b10952c)
     - 14.86%
     - 15.67%
     - 104.0 / 109.7 mV
   * - stacks from every M4 strip to each M9 strap, generated vias
     - 2.43%
     - 2.31%
     - 17.0 / 16.2 mV
   * - the same with four-cut V5 (fixed via)
     - 1.83%
     - 1.87%
     - 11.0 / 13.1 mV
   * - the same with no macro halo (in the flow)
     - 1.57%
     - 1.87%
     - 11.0 / 13.1 mV

M8 straps that follow the strips are not possible: the strips of the two
nets alternate 0.384 um apart, and the kit asks 1 um of space beside a wide
M8 shape (M8.S.8). Stacks wider than four cuts bring VDD to 0.5% but break
M5.W.2, M7.W.2 and M8.W.4. The kit's deck, run on windows that hold only the
supply shapes, no longer finds the M8.L.1 and V8 markers at (150.6, 94.2 um):
there the old M8 strap over ``u_bank_1_high`` ended inside the core grid's
stack. The worst VSS point is now (131.2, 124.7 um), in the channel between
the bank 1 macros, whose rows meet a VSS strap only at their west end. Global
route with this grid, on a tree built by the new scripts from the placed
database of ``flow-b10952c``, has no overflow, and M5 loses 1% of its
resources to the new stacks.

Scan control and clock slew
---------------------------

The ``scan_mode`` net and the nets behind it had 28 pins over 0.32 ns of slew
at SS, all on nets that func mode holds constant (``max_slew.rpt`` of the
sign-off). Repair on that tree database with the case analyses of
``scan_mode`` and ``scan_en`` lifted found 12 slew violations and inserted 15
buffers in 11 nets.

Of the 20,053 clock pins, 1,206 are over 60 ps of slew at TT on the routed
database with its SPEF, while the placement estimate (M5 wires) finds 113.
They sit on whole leaf nets: leaves of the gated port-entry clocks, whose
BUFx12 drives 40 flops over up to 60 um (29 fF of wire to 15 fF of pins,
43.6 ps at the buffer and 89.4 ps at the far flop), and the leaves that carry
the SRAM clock pins (65 fF of pins on the leaf of ``u_bank_0``, 94.7 ps). A
tree with clusters of 30 within 40 um took the ``clk_div4`` skew from 52.3 to
38.5 ps but the ``clk_core`` skew from 75.6 to 94.8 ps at the tree step, so it
was not taken; the clock slew stays open.

Hold margin
-----------

A hold margin of 25 ps instead of 10 ps, meant to cover the 19.4 ps that the
routed parasitics took at FF, pulled every scan hop into the repair at FF
(26,092 endpoints, 20,635 buffers, and the repair stopped short of the
divider's phase flops). The margin stays at 10 ps.

Scan enable buffers beside the straps
-------------------------------------

Sixteen of the 29 routing markers of ``flow-b10952c`` were on outputs of scan
enable buffers placed under an M9 strap. On the same tree database, moving
them beside the strap and legalizing again left 77 of 959 under a strap after
four rounds, since legalization put them back where the sites beside were
taken (this version ran in ``flow-8b47bc2``, with 72 left). Held in place on
free sites while the cells around them gave way, all but one stay beside the
straps (375 moved), and the placement checks are clean.

Route ECO through sign-off on the routed database of flow-6e3c803 (eco-6f16810)
==============================================================================

The route ECO stage as mended at ed1260c, then fillers, the final stage,
GDS and ``signoff run`` (without ``--record``), on a copy of the build folder
of ``flow-6e3c803``, in a clone of 6f16810 with 8 threads for the flow and 8
for sign-off. Detailed routing was not run again, so the router's database
and its 37 markers are those of ``flow-6e3c803``. The run asked whether the
router's wire patches now survive the stage and whether the threshold swaps
close setup at sign-off.

Flow
----

The ECO session listed the swaps on the routed design with its SPEF, and the
second session applied them::

    before: setup WNS -74.9 ps TNS -10.435 ns
    pass 1: 3238 cells to SLVT, setup WNS 11.8 ps TNS 0.000 ns, SLVT 3238 of 97684 cells (3.31%)
    vt_swap_apply: 3238 cells to SLVT

Filler placement then stopped::

    [ERROR DPL-0050] No fillers found for SLVTN.

The filler list held the LVT fillers only, and a row with SLVT cells needs
fillers of that threshold as well. With the SLVT fillers and decaps added to
``FILL_CELLS`` (c7f19d4) it placed 134,794 fillers, and the rest of the
stage ran unchanged.

Sign-off
--------

``SIGNOFF FAIL``: 20 checks pass. ``lock`` fails because the clone predates
the outline goal of the locked limits, and ``record`` because the run was
not recorded (its setup slack differs from the recorded one).

.. list-table::
   :header-rows: 1

   * - check
     - ``flow-6e3c803``
     - ``eco-6f16810``
   * - routing
     - 37 router markers and thousands of M2 to M7 markers from dropped
       patches
     - the 37 router markers alone, every one an M3 signal wire against a
       standard-cell via stack (25 on scan-enable nets)
   * - drc
     - M2.S.2, M2.S.6, M3.S.6, V1.M2.EN.2, V1.S.3 and 15 missing M2 wires
     - passes (98 of 486 windows), so its pending row goes
   * - lvs
     - 2 supply shorts and 15 missing wires
     - 2 supply shorts, from the M3 markers
   * - setup, func SS
     - -74.9 ps, 541 endpoints
     - +10.6 ps
   * - hold, func
     - -7.9 SS, -10.7 TT, -37.3 FF (215) ps
     - -12.3 SS (26), -10.7 TT (8), -26.0 FF (103) ps
   * - hold, shift
     - -73.9 SS, -89.6 FF (1,029) ps
     - -95.9 SS (46, ``rst_ring_n`` into the ring reset synchronizer),
       -67.3 TT (244), -78.3 FF (867) ps
   * - output hold, shift
     - -89.6 ps at ``scan_out``
     - -67.6 ps SS at ``scan_out[13]`` (the clk_div4 divider flop ends
       the chain), 165 of 668 outputs at FF
   * - electrical
     - 24 pins over 0.32 ns at SS, worst 0.386 ns
     - 22 pins at SS, worst 0.375 ns (``scan_hop_buffer_12/Y``)
   * - ir
     - 1.67% VDD, 1.87% VSS
     - passes
   * - crossings
     - failed on the entry order
     - passes 6 of 6

Power in func at the workload is 97.2 mW at TT (sign-off's ``power``).

What followed
-------------

- The patches survive: the stage's database is written before extraction
  (ed1260c), and the markers of the dropped patches are gone.
- The 37 markers sit on the four-cut M3 pads of the M2-to-M9 stacks, over
  the pins of the cells beneath. 95d1b3e makes the stacks one cut wide.
- Slew is repaired on estimated parasitics and the routed wires add up to
  21%, so the tree and global route stages now repair 20% under the limit
  (52f380f).
- No pass of hold repair ran in shift mode, and the shift misses are the
  divided trees running ahead of their func latency when the muxes pass
  clk_core straight through. Hold repair now has shift passes at FF and SS
  (71db9dc).
- The func hold misses at FF are the chunk-buffer write data into SRAM
  clock pins that hang on 42-sink leaves with 55 ps of wire, a matter for
  the clock tree.

Not checked here: the own checks, which need a whole run. The clock table
was taken later from the run's routed database and SPEF
(``clock-table-eco-6f16810.rst``, 10 misses), and the integration notes use
it with the figures of this sign-off.

Violation classes
=================

One row for each class of sign-off miss, with its count and worst figure in
the latest run that had it, the cause as the reports show it, the fix and
the run that closed it. ``flow-6e3c803`` is the last whole run from an empty
build folder. ``eco-6f16810`` is the route ECO stage onwards on its routed
database (see its record).

.. list-table::
   :header-rows: 1
   :widths: 14 16 26 26 18

   * - class
     - count, worst
     - cause
     - fix
     - closed by
   * - setup, func SS
     - 541 endpoints, -74.9 ps (``flow-6e3c803``)
     - the route ECO timed the routed design without its parasitics and
       swapped no cell to SLVT
     - the parasitics are read back as a SPEF before the swaps (e5c990a)
     - ``eco-6f16810``: +10.6 ps with 3,238 SLVT cells (3.3%)
   * - router's dropped patches (routing, drc, lvs)
     - thousands of M2 to M7 markers, 15 M2 wires missing from the GDS
       (``flow-6e3c803``)
     - extraction drops the router's wire patches from the database in
       memory, and the route ECO wrote its database after it
     - the database is written before extraction and the swaps are applied
       in a session of their own (ed1260c)
     - ``eco-6f16810``: drc passes, no missing wire
   * - fillers with SLVT cells
     - filler placement stopped (DPL-0050) in ``eco-6f16810``
     - the filler list held LVT fillers only
     - SLVT fillers and decaps join the list (c7f19d4)
     - ``eco-6f16810``: 134,794 fillers placed
   * - router markers (routing), supply shorts (lvs)
     - 37 markers, 2 shorts (``flow-6e3c803``, ``eco-6f16810``)
     - M3 signal wires against the 0.38 um M3 pads of the four-cut M2-to-M9
       via stacks over the pins beneath, 25 of them on scan-enable nets
     - stacks one cut wide, 0.04 um pads (95d1b3e)
     - open, next whole run
   * - slew, func and shift
     - 22 pins at SS, worst 0.375 ns (``eco-6f16810``)
     - slew is repaired on estimated and global-route parasitics, and the
       routed wires add up to 21%
     - repair aims 20% under the limit (52f380f)
     - open, next whole run
   * - hold, shift
     - 867 endpoints at FF, -95.9 ps at SS (``eco-6f16810``)
     - no hold repair ran in shift mode, where the muxes put clk_core
       straight onto the divided trees and the tester's ports are timed at
       the registers' mean arrival
     - hold repair passes in shift at FF and SS (71db9dc)
     - open, next whole run
   * - output hold, shift
     - ``scan_out[13]`` -67.6 ps at SS, 165 outputs at FF (``eco-6f16810``)
     - the clk_div4 divider flop ends chain 13 and takes its clock ahead of
       every register, and no hold repair ran in shift
     - the shift passes of hold repair (71db9dc)
     - open, next whole run
   * - hold, func FF
     - 103 endpoints, -26.0 ps (``eco-6f16810``)
     - chunk-buffer write data into SRAM clock pins that hang on 42-sink
       leaves with 55 ps of wire
     - the clock tree plan (SRAM clock pins)
     - open
   * - clock slew at TT
     - 1,339 of 20,053 pins, worst 133.0 ps (``flow-6e3c803``)
     - gated port-entry leaves of 40 flops over up to 60 um, SRAM clock pins
       on leaves
     - the clock tree plan
     - open
   * - 4 KB drain (goals)
     - 198 core cycles against 128 (``flow-6e3c803``)
     - a window of four credits and the pool's i-3 rule let a lone 4 KB
       command arrive at half the host rate
     - admission by a reserved pair and a span of eight chunks, and a pool
       that starts each command's chunks in index order
     - open, next whole run

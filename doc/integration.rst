Integration notes
=================

These notes are for the owner of the controller's top level, who places two
copies of ``mebsuta_cra``, one for each sixteen-channel flash complex. The
hand-off holds the GDS, LEF, Liberty at SS, TT and FF, the routed netlist,
SPEF, the constraints of both modes and the clock table.

Clocks
------

The block takes ``clk_core`` at 1.0 GHz and ``clk_ring`` at 100 MHz, and
divides ``clk_core`` by 2 and by 4 itself. The decoder pool and the host DMA
must divide the same chip clock with the same ``div_sync``, because every port
is timed as a synchronous port of its divided clock. The port budgets count
from the mean clock arrival at the block's port registers, and the block's
tree is built to these insertion delays from the ``clk_core`` pin:

.. list-table::
   :header-rows: 1

   * - sinks
     - insertion delay at SS
   * - core port registers (command port, ``div_phase``)
     - 310 to 350 ps
   * - divided port registers (decoder, host, completion)
     - 370 to 420 ps

The neighbours build their trees to the same latency, so that our port
registers and theirs see one edge within 80 ps. The measured figures of the
routed block, at SS and FF, are in the clock table of the hand-off. The
routed block of run ``flow-b10952c`` does not meet the windows yet: its port
registers' mean insertion delay at SS is 453.1 ps on ``clk_core``, 405.7 ps
on ``clk_div2`` and 505.7 ps on ``clk_div4``, so until the tree is rebuilt
the neighbours must take the measured means.

Divider sync
------------

``div_sync`` is sampled on ``clk_core`` with a 400 ps input delay. A pulse at
core edge k aligns both divided clocks from edge k+1, and ``div_phase`` reads
0 in that cycle. The chip must send one pulse while ``rst_n`` is asserted at
power-up, because the divider has no reset of its own. A later pulse that
arrives out of phase changes the edges that the block sees for one cycle, so
it must only be sent while the decoder ports, the host port and the completion
port are idle.

Run ``divider-sync-9ad71f2`` shows this at the block's own clock roots, on
the RTL of da26981. Each of its four simulations sends 19 pulses: one at
power-up (in a different phase in each simulation), one in each phase of a
running divider with the ports idle and again with traffic in flight, pairs
one and two core cycles apart, one while ``rst_n`` is low and one in the cycle
it rises. After every pulse, every edge of ``clk_div2`` and ``clk_div4`` from
edge k+1 on matched a reference counted from the pulse. Its record in
``runs/`` gives the first edge of each clock after every pulse.

Resets
------

``rst_n`` resets the datapath and ``rst_ring_n`` the ring node. Both may be
asserted at any time, alone or together, and must last at least 16 core cycles
(``rst_n``) or 3 ring cycles (``rst_ring_n``). The handshake outputs drop at a
clock edge of their own port before the logic is reset, so a neighbour that
keeps running sees an ordinary synchronous deassertion.

Obligations of the neighbours
-----------------------------

- The decoder pool starts each command's chunks in index order: chunk i's
  first word is offered no earlier than chunk i-1's first word.
- The command source sends no command for an open or closing tag, and reuses
  a tag that timed out, or that was open at a datapath reset, only once the
  pool has delivered or discarded every chunk of the old command (after a
  timeout with discarded chunks, also only after a ``tag_clear`` write).
- The ring master sends one request at a time.

Power
-----

The block's grid is designed for 1% static drop at its M9 pins at the
specification's macro power, so 1% of the 2% budget is left to the
controller's grid between the bumps and the block's pins.

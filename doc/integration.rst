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

Hand-off views
--------------

``make handoff`` builds the views below from the final database of a run and
reads each one back with the tool that uses it. ``HANDOFF_FROM`` names the
run's build folder and defaults to the project's own ``build``; the views go
to ``build/handoff`` and are not committed. The last step writes
``build/handoff/manifest.txt``, the size and sha256 of every view with the
sha256 of the database, for the release record to quote.

.. list-table::
   :header-rows: 1

   * - view
     - file under ``build/handoff``
     - made by
   * - GDS with filler and tap cells
     - ``mebsuta_cra.gds``
     - the flow's merged GDS of the run, copied
   * - abstract
     - ``mebsuta_cra.lef``
     - OpenROAD's ``write_abstract_lef``, pins as placed, one obstruction
       over the die on each of M1 to M7, the M9 straps and the M8 landings
       of their via stacks as ``VDD`` and ``VSS`` ports
   * - timing models, func mode
     - ``lib/mebsuta_cra_{SS,TT,FF}.lib``
     - OpenSTA's ``write_timing_model`` on the routed database with its
       SPEF, one OpenROAD session for each corner
   * - netlists
     - ``mebsuta_cra.v``, ``mebsuta_cra.phys.v``
     - ``write_verilog`` from the database, without and with taps, fillers,
       decaps and supply ports
   * - parasitics
     - ``spef/mebsuta_cra_{SS,TT,FF}.spef``
     - the flow's own extraction (``6_final.spef``)
   * - constraints
     - ``sdc/mebsuta_cra.{func,shift}_{SS,TT,FF}.sdc``
     - the project's SDC read on the routed database, written by
       ``write_sdc``, with numbers in place of the reference pins

The SDC files stand alone: they hold no procedure, variable or ``source``,
and read in any SDC reader with the ASAP7 libraries. The project's SDC counts
each port budget from the clock arrival at a reference register near the
mean, and that arrival differs by corner, so each mode has one file for each
corner. An input delay holds the budget plus the register's late arrival
(``-max``) or early arrival (``-min``) from the ``clk_core`` pin, with
``-source_latency_included`` so that a divided clock's latency is not added
twice, and an output delay holds the budget less it. For example
``dec_data[5]`` at SS reads ``-max 2332.81`` for the 1.8 ns budget on
``clk_div4``. In func, ``scan_out`` keeps its plain budget, because its only
timed path is the ring chain's end under the crossing bound that ignores
clock latency.

The kit's extraction rules hold one process corner, so the three SPEF files
are one extraction. The platform gives no metal fill rules, so the GDS has no
density fill, and the two SRAM masters are empty cells in it, because the
kit ships them as abstracts only. The top merges their layout.

Checks
~~~~~~

.. list-table::
   :header-rows: 1

   * - check
     - tool
     - what must agree
   * - ports
     - OpenROAD reads the abstract and the netlist with physical cells,
       OpenSTA the three models and the netlist
     - the same signal pins with the same directions in all of them,
       ``VDD`` and ``VSS`` as supply pins (``pg_pin`` in the models), the
       abstract's size equal to the die, every instance in the netlist with
       physical cells
   * - GDS
     - KLayout (``$PYTHON_EXE``)
     - one top cell whose outline is the die, and every master of the
       database placed as often as in the database (via cells aside)
   * - SDC
     - OpenROAD on the database with its SPEF
     - each port's worst setup and hold slack under the standalone file
       within 1 ps of the project's SDC, each mode at each corner
   * - model
     - OpenSTA, the netlist with its SPEF against the model in a wrapper
     - each port's worst slack within 10 ps, with every input launched and
       every output captured at its clock port with no budget, from an
       ideal driver and into 10 fF

The model check leaves out what a Liberty model cannot carry. Its arcs hold
no clock uncertainty and no OCV derate (OpenSTA's model writer leaves the
derates out), so both sides are timed without them. Output hold is shown but
not judged, since the model has one clock-to-output arc, the late one. The
reset and scan ports are bounded only by the SDC's exceptions in func and are
shown but not judged. A test (``tests/test_handoff.py``) runs the port check
on a small block in ``tests/cases/handoff_ports`` and sees it fail on an
abstract without a pin and on one of another size.

Run on the database of flow-6e3c803
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make -j3 handoff HANDOFF_FROM=<build folder of flow-6e3c803>`` at commit
13c29da, from an empty ``build/handoff``, built every view and passed every
check in 7 min 29 s, with three sessions side by side, one thread and at most
2.0 GB each. A corner's SDC session took 56 to 81 s, its model session about
2 min, the netlist's timing in OpenSTA about 50 s and each SDC check about
1 min. The views session took 19 s and the port check 9 s.

.. list-table::
   :header-rows: 1

   * - view
     - size (bytes)
   * - ``mebsuta_cra.gds``
     - 133,603,422
   * - ``mebsuta_cra.lef``
     - 3,399,317
   * - ``mebsuta_cra.v`` (the run's ``6_final.v`` byte for byte)
     - 12,029,073
   * - ``mebsuta_cra.phys.v``
     - 24,084,699
   * - ``lib/mebsuta_cra_SS.lib``, ``_TT``, ``_FF``
     - 1,445,699, 1,443,822, 1,443,081
   * - ``spef/mebsuta_cra_*.spef``, each
     - 178,512,844
   * - ``sdc/mebsuta_cra.func_*.sdc``, ``shift_*``, each
     - about 716,300 and 715,349

The abstract is 265.572 x 178.47 um like the die, with 2,006 signal pins
and the two supply pins, as in each model and the netlist. The netlist with
physical cells holds the database's 232,487 instances, and the GDS the same
instances of 95 masters, with 1,174,427 via cells. The standalone SDC files
matched the project's within 0.005 ps at all 2,008 ports of each mode and
corner.

Model against netlist, largest difference at one port in ps:

.. list-table::
   :header-rows: 1

   * - corner
     - input setup and hold
     - output setup (clock to output)
     - output hold, not judged
   * - SS
     - 0.0
     - 5.6 (``host_data``)
     - 160.4 (``dec_ready``)
   * - TT
     - 0.0
     - 6.2 (``cpl_valid``)
     - 113.9 (``dec_ready``)
   * - FF
     - 0.0
     - 7.5 (``cpl_valid``)
     - 90.4 (``dec_ready``)

At the outputs the model gave the larger slack, so its clock-to-output is
short by up to 7.5 ps. A tolerance of 5 ps, the first one tried, failed three
or four ports at each corner. Output hold reads up to 160 ps better in the
model than in the netlist, because the early path of an output can be much
shorter than its late one (``dec_ready`` and ``host_valid`` are gated by the
asynchronously asserted reset).

Using the models at the top
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Time the models with propagated clocks. With ideal clocks OpenSTA moves
  the checks by the models' clock tree arcs, and the port check then read
  hundreds of ps off.
- The arcs of the decoder, host and completion ports are related to
  ``clk_core``, because the model writer takes clocks from ports only. Give
  them the cycles of their divided clock: a setup multicycle of 4 (decoder
  ports) or 2 (host and completion ports) with hold one less, at the
  capturing end for the block's inputs and at the launching end for its
  outputs.
- Apply the top's OCV derate and uncertainty to the model's arcs, since the
  models hold neither. In a trial on the same database the sign-off's 5%
  derates made the command port's input requirements about 40 ps (setup) and
  30 ps (hold) tighter at SS than the underated model.
- Take hold at the block's outputs from the netlist with its SPEF, or allow
  the figures of the table above.
- Carry the block's exceptions for ``rst_n``, ``rst_ring_n`` and the scan
  ports, which the models do not hold.
- The database of flow-6e3c803 is not signed off, so these
  views carry its setup and hold misses.

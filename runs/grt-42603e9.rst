Placement to global route with a hold margin of 25 ps (grt-42603e9)
===================================================================

The flow of commit 42603e9 from an empty build folder through global route,
8 threads, on the way to a whole run: M9 straps at 5.4 um pitch for each
net (441e8fc), the scan restitch with a buffer after each divider flop
(412eb6b), the tree builder's nets on the default rule (42603e9), the tree
stage's hold repair aiming 25 ps over, and the first cut of the scan-enable
tree change (groups of four above the flops). It stopped after global route,
and the run went on from the tree stage at 6a31694 (``flow-ba38c4d``).

Synthesis took 2 min 34 s, floorplan and placement 11 min, the tree stage
21 min, global route 29 min.

Static drop of two grids on the placed database
-----------------------------------------------

``scripts/ir_grid_compare.tcl`` on ``3_place.odb`` (OpenROAD's solver, TT
libraries, uniform input activity 0.1, supply fed over all of M9; not the
sign-off figure)::

    grid                          VDD worst   VSS worst   VDD mean   VSS mean
    M9 1.6 um at 10.8 um pitch    3.49%       3.07%       2.54 mV    2.55 mV
    M9 0.8 um at 5.4 um pitch     2.08%       1.73%       1.09 mV    1.06 mV

The worst points of both grids are at row ends beside the macros, where a
row of a pin channel meets few stacks: (101.4, 58.1) by the ``clk_div2``
mux for VDD, (45.1, 100.4) and (151.5, 116.1) for VSS.

Tree stage
----------

The hold repair in func at FF found 26,370 endpoints under the 25 ps
margin and inserted 22,018 buffers, and stopped with -178.0 ps left at
``u_divider.phase_two``: the ``clk_div4`` waveform flop takes its clock
from the port net at 65 ps, and ``phase_two`` sits at the end of the core
tree at 309 ps. The SS pass then met hold at SS. With the 15 ps margin of
6a31694 the same pass found 11,143 endpoints and inserted 6,785 buffers.

Global route
------------

::

    slow setup WNS -177.5 ps TNS -91.1 ns; 121,126 cells (42,289 buffers), 16,587.9 um2; no overflow
    max slew (func, SS): scan_enable_buffer_1_124/A 388.0 ps, input1175/A 371.0 ps,
                         scan_enable_buffer_1_125/A 334.9 ps

- The worst setup path starts at ``u_core.u_slots.received[235]``, whose
  clock pin is 71 ps and 216 ps of slew behind its leaf buffer: the leaf
  ``clkbuf_leaf_54_clk_core_regs`` drives 27 flops around (66, 123) and 13
  more around (43, 115), 25 um away. 56 clock pins were over 150 ps at SS
  (the worst 275 ps, host queue entries).
- ``scan_enable_buffer_1_124`` and ``_125`` hang, with two more level-one
  buffers, on one level-two net that runs along one 10.8 um band from
  x = 66.7 to 237.5 um: the loads sit in four pin channels of the macro
  row. 0d339fa groups the upper levels in vertical bands.
- ``input1175`` is the buffer of port ``dec_data[963]`` at (238.2, 0),
  placed 135 um away at (103.5, 2.4); the port drives that wire. 6a31694
  puts such buffers back beside their ports.

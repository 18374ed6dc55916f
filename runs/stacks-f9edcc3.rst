Fewer supply stacks in the south band (flow-f9edcc3, stacks-f9edcc3)
=====================================================================

``flow-f9edcc3`` is a clean build of f9edcc3 (the flow of 87a481c, with
which ``flow-7e09bf3`` was built) from an empty build folder at 8 threads,
15:02 to 16:47, stopped once its global route stage had ended. Its global
route stage repeats ``flow-7e09bf3``'s: setup at SS -144.5 ps on global
route parasitics, the FF hold pass -148.8 ps to -13.1 ps, 0 overflow after
11 extra iterations.

``stacks-f9edcc3`` is the flow's route stage (``do-5_2_route``, the
settings of f9edcc3, 8 threads) on a copy of that global route database,
with a hook ahead of the router that did what ``flow/stack_band.tcl`` now
does at the floorplan stage: in the band y < 16 um, each supply column
keeps its M2-to-M9 stack on one rail in four, and the other rails keep
their M2-to-M3 via, joined to the kept stacks by an M3 strap along the
column (20,580 vias and pads taken out, 98 straps). The global route was
made with every stack in place. The cause that it aims at is in
``flow-e185f04``: 459 of that run's 569 M6 markers lay at a stack column.

Figures
-------

.. list-table::
   :header-rows: 1

   * - route stage
     - ``stacks-f9edcc3``
     - ``flow-7e09bf3``
   * - violations by pass
     - 64,556, 10,816, 8,519, 431, 38, 20, 9
     - 67,537, 12,417, 9,742, 841, 237, 184, 155
   * - markers after the seventh pass
     - 9: 7 at one place (x 186.67, y 83.18 um; 5 end-of-line keep-outs,
       a spacing, an end-of-line spacing and a short on M3, one M3 shape
       counted by several rules), and 2 at the stack column x = 167.78 um
       just above the band (an M6 spacing at y 21.8 um and an M3 metal
       spacing at y 19.7 um); none in the band
     - 155, 153 at x 164.7 to 178.9 um, y 0 to 7.3 um
   * - time, peak memory
     - 1 h 2 min, 21.7 GB
     - 109 min in the router
   * - antennas after routing
     - 0 net and 0 pin violations
     -
   * - own check of gaps at short edges (``short_edge_gaps.py``, 4
       threads, on a GDS streamed from the stage's database by an own
       probe)
     - 1 gap, M3.S.4 at (186.675, 83.184) um, the place of the 7 markers;
       4 min 16 s
     -

Static drop
-----------

``scripts/ir_grid_compare.tcl`` (PDNSim on a placed database, the typical
libraries at an input activity of 0.1, figures that compare grids and are
not sign-off's drop), with a copy that takes the stacks out after the grid
is built, on ``flow-e185f04``'s placement: worst drop over the die 1.54% on
VDD and 1.25% on VSS with every stack and with one stack in four rails in
the band; within the band, 0.29% and 0.33% with every stack, 0.38% and
0.40% with one in two rails, and 0.64% and 0.66% with one in four. On
``flow-f9edcc3``'s placement, worst over the die 1.28% on VDD and 1.39% on
VSS either way, and within the band 0.33% and 0.34% with every stack,
0.79% and 0.79% with one in four rails. Sign-off's drop of the new grid
has not been measured.

Reading
-------

With one stack in four rails in the band, the router ended with no marker
in the band, and with 9 in all (155 in ``flow-7e09bf3``), in half the time.
The two just above the band stand at a stack column too, so the band could
reach higher. The change is in the flow from the floorplan stage
(``flow/stack_band.tcl``, 7554017); no run of it from an empty build folder has
been made, so its own global route, route ECO, final stage and sign-off
(drc, lvs, ir) are still to be measured.

Floorplan trial of d949414 (floorplan-d949414)
===============================================

A clean clone of d949414 in an empty build folder, 8 threads, ``make
global_route``: synthesis to 22:35, floorplan to 22:36, placement to 22:51,
tree stage to 23:13, global route to 00:18, route stage 00:49 to 02:19
(beside sign-off's run of ``eco-51e49e4``). The RTL and every setting but
the two below are those of ``flow-4a9f27c``, so the two runs differ only in
the floorplan. Its route ECO stage started at 02:25; its threshold swaps
are below, and the rest of that stage and the final stage had not finished
when this record was written.

Cause
-----

``flow-4a9f27c`` had a start utilization of 55.0% against 53 +/- 1.5. The
die is held at the specification's area limit, so the cells that the
repairs add can only raise the utilization. Its router left 159 of its 160
markers in one window of 3 by 6 um under decoder port 5, where an own probe
of the route stage's database counts 313 cells in 5.5 by 8 um, 100 of them
BUFx2 and 68 HB4xp67 hold cells. The pin placer had packed up to 50
decoder pins into 3 um of the south edge at its default spacing of two M5
tracks.

Changes
-------

- The core margin is 1.08 um (four rows) in place of 2.16. Only the pins lie
  in it.
- ``place_pins`` keeps pins four tracks apart (``PLACE_PINS_ARGS``).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - flow-4a9f27c
     - floorplan-d949414
   * - die, core (um)
     - 47,974 um2, core 262.87 x 175.23
     - 47,878 um2, core 265.30 x 176.85
   * - start utilization (floorplan check)
     - 55.0%
     - 54.0%, within 53 +/- 1.5
   * - decoder pins in the fullest 3 um of the south edge
     - 50
     - 16
   * - cells in the densest 3 um column of the core's bottom 9 um, tree stage
     - 191
     - 160
   * - the same after global route
     - 195
     - 178
   * - hold cells in the core's bottom 9 um, tree stage
     - 3,357
     - 3,218
   * - global route overflow
     - 0
     - 0
   * - global route hold pass at FF (func)
     - -98.6 ps, 5,454 cells, -8.8 after
     - -86.8 ps, 3,315 cells, met after
   * - setup at SS after global route (func, one-corner session)
     - -104.0 ps (``u_core.u_commands.age[374]``)
     - -126.7 ps (``u_core.u_slots.hdr_accept[2]``)
   * - cells after global route (stage report)
     - 115,851
     - 110,346
   * - router's violations by pass, route stage
     - 64,552, 12,927, 10,344, 922, 313, 179, 160
     - 66,944, 12,355, 10,019, 836, 222, 137, 108
   * - route ECO's threshold swaps, setup at SS on routed parasitics
     - -110.6 ps before, -4.0 ps after 4 passes, 7,936 SLVT (6.15%)
     - -154.7 ps before, +5.7 ps after 7 passes, 9,080 SLVT (7.45%)
   * - where the route stage's markers lie
     - 159 at x 171 to 174 um, y 4 to 10 um (decoder port 5)
     - 106 at x 132 to 150 um, y 0 to 12 um (decoder port 4)

The floorplan check passes on this run's floorplan and placement, except
the item that compares the scan chain list with the database, which it can
only judge before the tree stage rewrites the list (it fails the same way
on ``flow-4a9f27c``'s build folder read at the same stage).

Noticed and left
----------------

- The global route stage report (both corners in one session) has signal
  slew up to 450.7 ps at ``place17183/A`` and 405.8 ps at the clock leaf
  buffers of ``u_buffer.bank[3].held_clock``, against 345.3 ps at most and
  no clock pin in ``flow-4a9f27c``. The own TT probe on this database
  (placement parasitics, the clock pins of registers and macros) finds no
  clock pin over 60 ps, worst 54.6 ps at bank 3's high macro (59.1 ps in
  ``flow-4a9f27c``). The SS figures at the leaf buffers are not traced; the
  route ECO's slew step acts on routed parasitics.
- Setup at SS after global route is 22.7 ps worse than in
  ``flow-4a9f27c`` (-129.2 ps in ``flow-9f169f1``), on a path of the slot
  manager. The route ECO's threshold swaps took misses of this
  size to within a few ps in ``flow-4a9f27c``.
- The spread pins did not remove the crowded window, they moved it. The
  route stage left 108 markers (39 shorts, 33 end-of-line keep-outs, 25
  metal spacings) on M1 to M6, 106 of them under decoder port 4. An own
  probe of the window x 144 to 149.5 um, y 4 to 12 um on the route stage's
  database counts 256 cells: 84 BUFx2, 75 scan flops, 40 OR-AND
  gates, 35 inverters and 12 BUFx12 clock buffers, with 45
  decoder pins within 2 um. The staging registers there are not only port
  4's: in x 132 to 150 um, y 0 to 12 um, by instance name, 24 cells
  belong to port 4's entries and 118 to the entries of the other seven
  ports, and the cells fill 171.0 of the 216 um2 before filler. The same
  count for ``flow-4a9f27c`` at x 165 to 183 um (decoder port 5's
  window) gives 10 cells of port 5's entries and 145 of the other ports'
  (167.7 um2). So the placer gathers every port's staging registers into
  one part of the south band, under whichever port's pins lie there, and
  that, with their hold cells, is what crowds the window. This is not yet
  cured.

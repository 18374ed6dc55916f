Fixed rows under the south pins (flow-e185f04)
===============================================

A clean build of e185f04 from an empty build folder, 8 threads, through the
route stage; the route ECO stage was stopped. e185f04 and 393ba50 filled the
bottom 4.32 um of the core (sixteen rows, under the decoder pins along the
whole south edge) with fixed fillers and decaps after the power grid, and
took the supply stacks (M2 to M9 vias and their M3 to M8 pads) out of those
rows but for the westmost and eastmost on each rail. The aim was to clear
the rows where the router of ``flow-7e09bf3`` left its markers, and the
stack columns at x 170.48 and 173.18 um where its routing check's M4 and M6
spacings lie. The flow is back to that of 87a481c since f9edcc3, so these
are the figures of a trial.

Figures
-------

Stage logs of the run, and own probes (OpenROAD sessions reading a stage
database alone) of the cells under the pin rows and of the densest 5.5 by
8 um window of the south band.

.. list-table::
   :header-rows: 1

   * - stage
     - ``flow-e185f04``
     - ``flow-7e09bf3``
   * - synthesis, cell area
     - 23,674 um2
     - 23,674 um2
   * - floorplan
     - start utilization 54.2%; 3,689 fixed fillers and decaps
       (1,142.6 um2) in y 1.08 to 5.40 um; 752 supply stacks (8,272 vias
       and pads) taken out
     - 54.2%
   * - global placement, timing-driven worst slack
     - -32.7 ps, -52.2 ps
     -
   * - detailed placement, worst setup
     - -81.5 ps
     - -87.3 ps
   * - logic cells under y = 5.40 um (placement, tree, global route)
     - 0
     -
   * - densest window (placement, tree, global route)
     - 68%, 94%, 100%, each at x 94.08, y 5.40 um
     - 95% after the tree stage
   * - tree stage hold passes (cells): func FF decoder, shift FF decoder,
       func FF, shift FF, func SS, shift SS
     - 1,030, 650, 9,146, 3,902, 52, 17
     -
   * - setup at SS after the tree stage
     - -52.3 ps
     - -29.7 ps
   * - global route
     - 0 overflow after 12 extra iterations; FF hold pass -93.5 to -42.6 ps
       after legalisation, 4,156 cells; setup at SS -158.7 ps
     - 0 overflow; setup at SS -144.5 ps
   * - route stage (08:28 to 10:18, peak 23 GB)
     - violations by pass 96,719, 29,046, 25,223, 11,811, 10,295, 9,567,
       8,863
     - 155 after the seventh pass

The 8,863 markers: none under y = 5.40 um, 336 at y 5.4 to 8 um, 8,176 at
8 to 16 um and 351 above, at x 94.8 to 232.6 um; the most common are 1,469
end-of-line keep-outs on M4, 1,283 shorts on M2, 966 and 789 end-of-line
keep-outs on M2 and M3, and 748 shorts on M4. The global route stage's hold
legalisation warned of fillers in place (DPL-0037).

Reading
-------

The fixed rows kept every logic cell out from under the pins, but the
staging logic of several ports and its hold cells, which timing-driven
placement gathers under the middle ports, went into the rows just above
instead, and the tree and global route stages filled them to 100%. The
router's markers rose from 155 to 8,863, and moved up with the cells, so
the crowding, not the pins' own rows, is what the router cannot resolve.
The trial was therefore dropped. 
Own check of gaps at short edges
--------------------------------

``short_edge_gaps.py`` (4 threads) on GDS streamed from this run's
databases with the flow's merge step (an own probe writes the DEF and runs
the flow's GDS step in a build folder of its own): the placement database
gave no gap; the route stage's database (``5_2_route_drt.odb``, the
router's result with its 8,863 markers) gave 536 gaps, 275 M2.S.4, 25
M3.S.2 and 236 M3.S.4, in 4 min 26 s. Each of the 60 places that the check
lists (the first 20 of each rule) lies within 0.1 um of a router marker.
So the check finds the router's unresolved places that the flow's deck
does not measure, and takes minutes on the whole die.

Supply-stack columns
--------------------

The supply stacks stand in columns at x = 0.38 + 2.7 k um (VSS at 3.08 +
5.4 k, VDD at 5.78 + 5.4 k; an own probe of the floorplan database). Of the
8,863 markers, 1,668 have a column within 0.1 um of their box, against 814
if the markers lay evenly in x; on M6 459 of 569 do (58 if even), on M2 502
of 2,736 (268), on M3 272 of 1,785 (140) and on M4 378 of 2,651 (257). So
where the router fails in the crowded rows, it fails mostly against the
stacks' pads on M6, and 1.5 to 2 times as often as elsewhere on M2 to M4; run
``stacks-f9edcc3`` takes most stacks out of the south band.

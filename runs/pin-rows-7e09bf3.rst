Pin-row trials on the placement of flow-7e09bf3 (pin-rows-7e09bf3)
===================================================================

The route stage of ``flow-7e09bf3`` left 153 of its 155 router markers in
the decoder pin rows at x 165 to 179 um, y 0 to 7.3 um, and the densest
5.5 by 8 um window of the south band was 95% filled after the tree stage.
Four changes aimed at that window were tried from ``flow-7e09bf3``'s own
databases, each in a build folder of its own with 8 threads, and judged at
the tree stage, after its six hold passes. None is in the tree.

The trials
----------

``pad2`` and ``pad4``
  Detailed placement again from ``3_4_place_resized.odb``, with a padding of
  2 or 4 sites on each side of every cell whose centre lies within 15 um of
  the core's south edge (6,945 cells), set in a hook ahead of the flow's
  detailed placement, then the whole tree stage. The padding lives only in
  that session, so the tree stage's hold cells could take the gaps.
``hb-scope``
  The tree stage from ``flow-7e09bf3``'s ``3_place.odb``, with the decoder
  hold passes (the kit's hold buffer, 29 ps at FF, against 11 ps for the
  BUFx2 of the general passes) also timing the paths from each port's word
  and low-word registers, which feed only the low-word register and the
  staging entries.
``chain-move`` and ``chain-move-30``
  The six hold passes on ``flow-7e09bf3``'s own ``4_1_cts.odb``, with a step
  after each decoder pass that moves every buffer of a decoder input's chain
  (the pin's hold buffers and the port buffer behind them) to the middle of
  the chain's loads. ``chain-move`` moved 2,432 buffers of 1,136 chains
  after the func pass, but the global route stage puts a port buffer more
  than 40 um from its port back beside it (125 of them), which would leave
  the port's own net running out to the hold buffers and back; that run was
  stopped in global route. ``chain-move-30`` stops each move 30 um from the
  pin.

Figures
-------

Hold buffers are those that each pass reported. The other columns are own
probes of each trial's ``4_cts.odb`` (OpenROAD sessions reading the
database alone): cells named ``hold*`` and their area, the cells of the
core's bottom 15 um and how full it is, the ``hold*`` cells and port buffers
whose origin lies under y = 5 um, and the densest 5.5 by 8 um window of the
bottom 14 um, stepped by 1 um in x and 2 um in y. Setup is from the SS pass's
one-corner report.

.. list-table::
   :header-rows: 1

   * - run
     - hold buffers by pass: func FF decoder, shift FF decoder, func FF,
       func SS, shift FF, shift SS
     - ``hold*`` cells (um2)
     - bottom 15 um: cells, filled, ``hold*`` cells
     - under y = 5 um: ``hold*`` cells, port buffers
     - densest window
     - setup at SS after the passes (ps)
   * - ``flow-7e09bf3``
     - 1,084, 781, 9,778, 65, 1,976, 11
     - 16,533 (1,260)
     - 11,752, 46.5%, 4,260
     - 2,288, 861
     - 95%, x 158.1 to 163.6 um, y 1.1 to 9.1 um, 283 cells
     - -29.7
   * - ``pad2``
     - 1,068, 712, 9,071, 150, 3,645, 13
     - 19,156 (1,448)
     - 11,998, 47.0%, 4,495
     - 2,358, 848
     - 94%, x 160.1 to 165.6 um, y 1.1 to 9.1 um, 278 cells
     - -31.6
   * - ``pad4``
     - 1,087, 823, 7,307, 54, 2,310, 10
     - 18,768 (1,424)
     - 11,556, 46.3%, 4,271
     - 2,073, 828
     - 90%, x 193.1 to 198.6 um, y 1.1 to 9.1 um, 245 cells
     - -36.1
   * - ``hb-scope``
     - 2,770, 792, 7,596, 65, 1,913, 11
     - 15,582 (1,240)
     - 11,358, 46.3%, 3,860
     - 2,210, 859
     - 93%, x 158.1 to 163.6 um, y 1.1 to 9.1 um, 263 cells
     - -29.7
   * - ``chain-move``
     - 1,084, 722, 9,778, 68, 1,992, 22
     - 16,494 (1,255)
     - 10,541, 43.7%, 3,570
     - 1,278, 224
     - 93%, x 158.1 to 163.6 um, y 1.1 to 9.1 um, 272 cells
     - not kept
   * - ``chain-move-30``
     - 1,084, 970, 9,789, 68, 1,995, 33
     - 16,773 (1,283)
     - 11,827, 46.7%, 4,288
     - 1,634, 423
     - 95%, x 149.1 to 154.6 um, y 5.1 to 13.1 um, 248 cells
     - -29.7

After detailed placement the densest windows were 70% filled in
``flow-7e09bf3``, 72% in ``pad2`` and 68% in ``pad4``: the padding spread
the gaps between the cells evenly but took few cells out of the band, so
the tree stage filled it as before.

What the window holds
---------------------

In ``chain-move`` the densest window (x 158 to 163.6 um, y 1 to 9 um, in
the pin range of decoder port 4) still held 279 cells, 129 of them hold
cells: their chains end at 31 port buffers, 26 staging entry registers of
ports 7 and 3, 15 slot manager registers and logic cells; the window's
other cells are registers and logic of ports 3 to 7. So the window is made
by the placer gathering several ports' staging logic there, with the hold
cells of that logic, and none of the four changes moves that logic.

Clock arrivals at the port registers
-----------------------------------

The record of ``flow-7e09bf3`` found port 1's low-word registers clocked
14 ps before its entries on the mean. The same probe (one-corner session at
FF on placement parasitics of ``flow-7e09bf3``'s ``4_cts.odb``, late
arrivals) for all eight ports, mean over each clock gate's registers, in
ps:

.. list-table::
   :header-rows: 1

   * - port
     - word registers
     - low-word registers
     - entry 0 (earliest to latest)
     - entry 1 (earliest to latest)
   * - 0
     - 324.1
     - 308.1
     - 322.3 (310.4 to 333.2)
     - 318.0 (308.9 to 322.8)
   * - 1
     - 321.9
     - 308.2
     - 321.9 (308.3 to 335.2)
     - 320.2 (310.8 to 331.2)
   * - 2
     - 317.3
     - 317.9
     - 317.2 (307.7 to 324.5)
     - 320.4 (312.2 to 327.7)
   * - 3
     - 317.6
     - 317.8
     - 317.2 (308.5 to 324.8)
     - 318.0 (310.3 to 324.7)
   * - 4
     - 314.3
     - 316.1
     - 313.4 (305.5 to 325.7)
     - 315.9 (307.2 to 322.5)
   * - 5
     - 316.8
     - 318.2
     - 315.5 (306.2 to 324.2)
     - 314.3 (306.0 to 323.5)
   * - 6
     - 316.1
     - 318.2
     - 317.1 (308.9 to 328.0)
     - 311.8 (304.7 to 317.1)
   * - 7
     - 318.1
     - 316.9
     - 313.1 (304.8 to 318.5)
     - 315.6 (306.1 to 324.7)

Only ports 0 and 1 have the early low-word branch: there the low-word clock
gate hangs on the entry gates' branch (its clock input at 222.5 ps), in
ports 2 to 7 on the word gate's (about 238 ps). So a tree that clocks the
low-word registers with the entries would serve two ports; in every port
the entries' hold comes mostly from each entry tree's own spread of 12 to
27 ps, with the 10 ps hold uncertainty and the repair's 15 ps margin on
top.

Outcome
-------

Each change kept the densest pin-row window at 90 to 95% after the tree
stage, and none was taken further. The routing item stays open with the
figures of ``flow-7e09bf3``.

Flow of 7e09bf3 (flow-7e09bf3)
==============================

A clean clone of 7e09bf3 in an empty build folder, 8 threads, ``make
final``, started at 06:26. 7e09bf3 holds the repairs of the progress
timeout's end bound (c6fce3f) and the bank flip (7e09bf3), on the floorplan
of d949414 and every setting of ``floorplan-d949414``; the route ECO
stage also takes the slew step of 2493bc9. The run was still going when
this record was last written, and it gives the stages that had finished:
synthesis to 06:31, floorplan to 06:33, placement to 06:54, the tree stage
to 07:25, global route to 08:51 and the route stage to 10:41 (109 minutes
in the router), when the route ECO stage began.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - floorplan-d949414
     - flow-7e09bf3
   * - synthesized cells, area
     - 89,599, 23,548 um2 (``flow-4a9f27c``)
     - 90,238, 23,674 um2
   * - start utilization (floorplan stage)
     - 54.0%
     - 54.2%
   * - global placement, timing-driven worst slack (iterations 1, 2)
     - -142.8, -29.3 ps (4cab155, ``regions-4cab155``)
     - -70.7, +2.1 ps
   * - detailed placement, worst slack at SS
     - -65.5 ps (4cab155, ``regions-4cab155``)
     - -87.3 ps, 91,144 cells
   * - tree stage hold passes: buffers (endpoints) at FF, func then shift
     -
     - decoder 1,084 (868), general 9,778 (13,633), shift decoder 781 (786),
       shift general 1,976 (815)
   * - tree stage hold passes at SS, func and shift
     -
     - 65 and 11 buffers
   * - setup at SS after the tree stage's hold passes (one-corner session)
     -
     - -29.7 ps
   * - global route overflow
     - 0
     - 0, after 11 extra iterations
   * - global route hold pass at FF (func)
     - -86.8 ps, 3,315 cells, met after
     - -148.8 ps, 3,041 cells for 6,898 endpoints, -13.1 ps after
   * - setup at SS after global route (func, one-corner session)
     - -126.7 ps (``u_core.u_slots.hdr_accept[2]``)
     - -144.5 ps (``u_buffer.u_bank_0_low.u_macro/wd_in[0]``)
   * - cells after global route (stage report)
     - 110,346
     - 112,025
   * - router's violations by pass, route stage
     - 66,944, 12,355, 10,019, 836, 222, 137, 108
     - 67,537, 12,417, 9,742, 841, 237, 184, 155
   * - where the route stage's markers lie
     - 106 at x 132 to 150 um, y 0 to 12 um (decoder port 4)
     - 153 at x 164.7 to 178.9 um, y 0 to 7.3 um (decoder ports 4 and 5)

Pin rows after the tree stage
-----------------------------

An own probe of the tree stage's database (``4_cts.odb``) looked for the
cause of the crowded pin-row windows that held the router's markers in
``flow-4a9f27c`` and ``floorplan-d949414``. The densest 5.5 by 8 um window
of the south band, at x 158 to 163.6 um, y 1 to 9 um over the core edge,
is 95% filled with 291 cells, 138 of them hold cells (104 BUFx2 and 55 of
the kit's hold buffers among all its cells); the densest windows at
detailed placement of 4cab155 were 71% filled. In the core's bottom 15 um,
4,085 of 11,067 cells are hold cells.

Following each of the design's 16,533 hold cells to its first load that is
not a hold cell gives 3,592 into the host queue, 2,675 into the decoder
ports' staging entries, 1,775 into port input buffers and 926 into the
ports' word and low-word registers. The staging entries' hold comes from
the tree: in a one-corner probe at FF on placement parasitics, the path
``u_port_1.low_word[50]`` to ``u_port_1.entry[0].data[50]`` launches at
264.2 ps and captures at 319.5 ps, and its three BUFx2 make up most of the
difference (slack +23.3 ps after repair, against the 15 ps margin):

::

    264.2  264.2   clock network delay (propagated)
     27.9  292.1 ^ u_port_1.low_word[50]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     10.3  302.5 ^ hold27327/Y (BUFx2_ASAP7_75t_L)
     10.4  312.9 ^ hold26517/Y (BUFx2_ASAP7_75t_L)
      3.7  316.6 v _138218_/Y (INVx1_ASAP7_75t_L)
     10.5  327.1 v hold26518/Y (BUFx2_ASAP7_75t_L)
    319.5  319.5   clock network delay (propagated)
     10.0  329.5   clock uncertainty
    -31.0  298.5   clock reconvergence pessimism

The word, low-word and entry registers of a port sit behind their own
clock gates. In the same probe, the mean clock arrivals of each gate's
registers in port 1 are:

.. list-table::
   :header-rows: 1

   * - clock gate
     - registers
     - mean late arrival (ps, FF)
     - earliest to latest (ps)
   * - ``u_word_gate``
     - 128
     - 321.9
     - 317.1 to 325.0
   * - ``u_low_gate``
     - 128
     - 308.2
     - 303.3 to 311.9
   * - ``entry[0].u_gate``
     - 261
     - 321.9
     - 308.3 to 335.2
   * - ``entry[1].u_gate``
     - 261
     - 320.2
     - 310.8 to 331.2

So a low-word register is clocked up to 32 ps before the entry registers it
feeds: its branch is 14 ps early on the mean, and each entry's own tree
spreads its 261 registers over 27 ps. With the 10 ps hold uncertainty and
the repair's 15 ps margin, that takes two or three BUFx2 on every entry
bit. A tree that clocks each port's low-word registers with its entries,
and spreads the entries' registers less, would take most of those 3,600
hold cells out of the south band. This is the next change to judge at the
tree stage.

Global route
------------

The worst setup paths at SS after global route are the arbiter's write
data into bank 0, the macro farthest west, from staging entries near the
middle of the south band (``wd_in[0]`` -144.5 ps, ``wd_in[115]`` -127.8
ps). The route ECO's threshold swaps took setup misses of this size to
within a few ps in ``flow-4a9f27c`` and ``floorplan-d949414``. The hold
pass at FF left -13.1 ps, which the route ECO's hold passes are for.

Route stage
-----------

The router left 155 markers after its seventh pass (51 end-of-line
keep-outs, 36 shorts, 34 metal spacings, 12 cut spacings, 12 end-of-line
spacings, 10 rechecks) on M2 to M6, 153 of them at x 164.7 to 178.9 um and
y 0 to 7.3 um, where the tree-stage probe above found the densest windows
(95% and 90% filled at x 158 to 163.6 and 165 to 170.6 um). The bank flip
and the timeout change did not move the cause: the pin rows under the
middle ports still hold the hold cells of the staging entries.

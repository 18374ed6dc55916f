Flow of 7e09bf3 (flow-7e09bf3)
==============================

A clean clone of 7e09bf3 in an empty build folder, 8 threads, ``make
final``, started at 06:26. 7e09bf3 holds the repairs of the progress
timeout's end bound (c6fce3f) and the bank flip (7e09bf3), on the floorplan
of d949414 and every setting of ``floorplan-d949414``; the route ECO
stage also takes the slew step of 2493bc9. Synthesis ran to 06:31, the
floorplan to 06:33, placement to 06:54, the tree stage to 07:25, global
route to 08:51 and the route stage to 10:41 (109 minutes in the router).
The route ECO stage began then and was stopped at 10:45; it ran
again from the router's database later the same day in the same build folder,
with a fresh clone of 54af8bb (no stage input changed), from 12:10, the
final stage to 14:43, and ``make signoff`` (sign-off with 12 jobs and
``--record``, and the project's own checks) from 14:46 to 17:04.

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

Route ECO stage
---------------

The route ECO stage ran from 12:10 to 14:32 later the same day, in the same build
folder with a fresh clone of 54af8bb (the stages' hashes equal those of
7e09bf3), and the final stage to 14:43. Setup at SS on the stage's own
extraction was -163.7 ps before the threshold swaps and -61.3 ps after
them (7,961 SLVT cells, 6.13%, in five passes). The hold guard's sessions
found func FF at -15.6 ps, shift FF at -92.7 ps and shift SS at -130.3 ps
before the hold ECO.

The slew step of 2493bc9 ran on a routed database for the first time. At
SS it found 102 pins over its 288 ps aim, split 41 nets with a buffer
halfway to their far loads, and gave the one clock net over the aim,
``clknet_1_1__leaf_u_buffer.bank[0].held_clock``, a BUFx16f for its
BUFx12; setup at SS was -17.1 ps after it, on the new nets without routed
parasitics. At FF it found 18 pins over, split one net, left three nets
that the SS session had split (stale parasitics) and took the same clock
buffer to BUFx24. The hold ECO then added 317 cells in func at FF
(-15.6 ps to met), 71 in shift at FF (-92.8 ps to met) and 24 in shift at
SS (-10.3 ps to met).

Its router listed 868 nets. The first attempt stopped on DRT-1231 at
``_154180_/SI`` (net ``_002259_``, 19 pins) a fifth into its first pass,
the second on DRT-1231 at ``u_port_2.entry[1].data[81]$_DFF_P_/SE``
(``scan_enable_net_0_43``, 25 pins) as its second pass began, after a first
pass with 2,670 violations. The third attempt routed, with 3,598, 1,268,
1,221, 987, 982, 949 and 948 violations by pass, so the stage ended with
948 markers (407 shorts, 262 end-of-line keep-outs, 144 metal spacings,
66 cut spacings, 56 end-of-line spacings, 8 cut shorts, 5 rechecks), where
``eco-51e49e4``'s ended with 86. By position (markers of
``5_route_drc_hold_eco.rpt`` binned by 10 um), 221 lie under y = 10 um,
195 of them at x 160 to 180 um in the pin rows, and 727 lie elsewhere,
spread over the core. Of the 1,343 net names on those 727 markers, 721 are
nets that the ECO listed for routing, and the nets with the most markers
are the slew step's own (``eco_slew_net49583`` 30, ``eco_slew_net49595``
27, ``eco_slew_net49606`` 23, ``eco_slew_net49594`` 15). Sign-off's routing
check, which runs the router's checker afresh over the whole layout and
leaves out the markers at its tiles' edges, does not find the spread
markers (below). An own session ran the router's checker alone
(``drt::check_drc``) on ``6_final.odb`` in two boxes: x 136 to 150 um,
y 22 to 34 um, where the router's report has 33 markers, gave 18, all in
two columns, 14 at x 137.65 to 137.69 um and 4 at x 140.95 to 141.65 um,
each column at several rows from y 24.7 to 32.0 um (end-of-line keep-outs and spacings, metal
spacings, a corner spacing, two minimum widths on stubs), which is how
markers on the checker's own tile edges appear, the kind that sign-off
leaves out; x 165 to 180 um, y 0 to 8 um in the pin rows gave 40. So the
spread markers look like tile-edge markers, though each was not traced. A
trial below ripped up the nets on the router's markers.

Rip-up trial
------------

An own OpenROAD session (4 threads) on a copy of the stage's
``5_2_route.odb``, before the filler cells, took every signal net named on
the 948 markers (634 nets), destroyed its wires and ran the router again
with the kept guides and the stage's settings (7 passes), from 14:53 to
about 16:40. Its violations by pass were 6,903, 751, 464, 130, 93, 86 and
79. Of the 79 markers (40 end-of-line keep-outs, 17 shorts, 10 metal
spacings, 8 end-of-line spacings, 4 cut spacings), 78 lie in the pin rows
at x 169 to 181 um, y 0 to 10 um, and one at y 10 to 20 um: the markers
spread over the core were all gone from the router's report, and those of
the pin rows remain, as in ``eco-51e49e4`` (86, under decoder port 5). The
trial's database was not taken further (no filler, final stage or
sign-off), and the step is not in the flow.

Sign-off
--------

::

    SIGNOFF FAIL mebsuta_cra (not signed off): 23 passed; failed: slack;
    open: routing, lvs, clocks, electrical; not applicable: frozen,
    antenna, rebuilt, levels, faults, record

Its figures are in ``runs/signoff.csv`` (written by ``--record``): setup
slack -50.0 ps and hold slack -12.5 ps at worst, 106.22 mW at TT, cell area
17,170.9 um2, die 47,878.4 um2, 87,762 timed endpoints, 1,150,922 um of
wire. Checks that pass: lock, size, structure, design (14 items),
placement, equiv, bench (16), coverage, mutants, gatesim (24), drc (3, on
its drawn windows), grid, parasitics, corners, power, rtl, macros,
crossings, ir (1.67% on VDD, 0.94% on VSS), exceptions, constrained, sdc
and goals (drain 128 cycles, release latency 12).

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - what failed
   * - slack
     - FAIL, 34 of 36 items
     - setup in func at SS -50.0 ps at 2 of 43,214 endpoints
       (``u_port_7.read_pointer[1]`` to
       ``u_buffer.u_bank_0_low.u_macro/wd_in[64]``, 67.9 ps in all); hold
       in func at FF -12.5 ps at 3 of 43,207 endpoints
       (``u_port_5.entry[0].data[222]`` to
       ``u_buffer.u_bank_3_high.u_macro/wd_in[94]``); worst setup +156.0 ps
       at TT, +253.4 at FF, +3,128.3 in shift at SS; worst hold +5.7 ps in
       func at SS, +13.2 at TT, +2.2 in shift at FF
   * - routing
     - open, 4 of 16 items
     - 40 rule violations, all at x 148.9 to 178.7 um, y 1.0 to 15.7 um
       (14 M6 spacings, 13 of them against the VSS and VDD straps at x 170.5
       and 173.2 um, 10
       shorts on M2, M4 and M6, 9 end-of-line keep-outs, 3 end-of-line
       spacings, 3 metal spacings on M4 and M5, 1 cut spacing); the 727
       router markers spread over the core are not among them (not traced)
   * - lvs
     - open, 6 of 7 items
     - 7 shorts (``dec_data[405]`` to ``net1249`` to ``net1299`` to
       ``net23437``, ``net44863`` to ``net892``, ``_034704_`` to
       ``_034710_``, ``_034711_`` to ``net16102``, ``net23144`` to
       ``net24412`` to ``net31741`` and 2 more)
   * - clocks
     - open, 14 of 19 items
     - 6 of 21,021 clock pins over 60 ps at TT in both modes (worst 73.1
       ps at ``u_core.u_packer.carry_data[174]``); clk_core port skew 81.3
       ps at SS, 71.1 at TT, 65.2 at FF against 50
       (``u_core.u_commands.completion_credits[1]`` at 482.1 ps against a
       mean of 563.4 at SS)
   * - electrical
     - open, 7 of 13 items
     - 6 pins over 320 ps in every mode and corner, all leaf buffer inputs
       on ``clknet_1_1__leaf_u_buffer.bank[0].held_clock`` (351.9 to
       486.6 ps at SS, 493.6 at FF): its driver went from BUFx12 to BUFx24
       in the slew step, at the same place, and the net's 15 loads span
       x 127 to 210 um; the hold ECO's router laid its wires again, with
       2 markers on them

The project's own checks: scan flush passes (24 chains), reset X check
passes, SLVT share 6.49%, floorplan check clean (start utilization 54.2%),
workload seeds pass; the clock table is open with 8 misses (clk_core at
most 798.7 ps at SS, skew 320.3 ps at SS and 279.4 at FF, clk_core to
clk_div2 171.7 ps at SS and 144.0 at FF; signoff/pending lists the rest).

What changed against ``eco-51e49e4``: setup at func SS went from +5.0 to
-50.0 ps on the write data into bank 0, which the threshold swaps left at
-61.3 ps in the route ECO (-110.6 before the swaps there, -163.7 here); the
electrical and clock-table misses moved to the bank-0 branch net that the
slew step upsized; lvs went from 13 shorts to 7. The picture is
``runs/final-7e09bf3.png``.

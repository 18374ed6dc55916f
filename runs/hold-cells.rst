Hold cells in the pin rows (trial hb-f88f7a6)
=============================================

Run ``flow-f88f7a6`` left 619 router markers, all within 20 um of the south
edge: 204 at x 110 to 130 um (beneath decoder port 3) and 397 at x 200 to
220 um (beneath ports 6 and 7), 601 together, on M2 to M6 (markers of
``5_route_drc.rpt`` binned by position; ``flow-ba38c4d`` had one). Those rows
hold the decoder port registers next to their pins.

Cells in the two rows
---------------------

Standard-cell area without fillers and tap cells in the box x 198 to 222 um,
y 0 to 15 um (360 um2), from the run's databases (OpenROAD session on each):

.. list-table::
   :header-rows: 1

   * - database
     - cell area, um2
     - hold buffers
   * - ``3_place.odb``
     - 196.1
     - 0
   * - ``4_cts.odb`` (after the tree stage's four hold sessions)
     - 253.5
     - 587
   * - ``5_1_grt.odb`` (after the func hold sessions on global route
       parasitics)
     - 280.7
     - 927

The box x 110 to 132 um went from 178.4 to 249.0 um2 of 330 (hold buffers
0, 471, 777). Of the 927 hold buffers in the first box, 431 hang on chains
driven by a ``dec_data`` port and 106 on chains driven by an input buffer;
the rest follow port registers (``word_data``, ``low_word``).

Port paths at sign-off
----------------------

On the routed database of ``flow-f88f7a6`` with its SPEF at FF (func
constraints read with the tree built), the 1,224 capture registers of the
decoder inputs have their clock within -30 to +10 ps of the mean clk_div4
arrival (296.7 ps), and their hold slack is 10 to 20 ps at 5 of them, 20
to 50 ps at 875 and 50 to 240 ps at 344. The flow's constraints (``4_cts.sdc``)
take the port budgets from ``u_port_7.entry[0].data[72]``, 4.5 ps ahead of
that mean on the routed database; the sign-off's reference register is 6.3 ps
behind it. The repair aims 15 ps over (``HOLD_SLACK_MARGIN``). So the port
paths need their delay; what the rows can take is its cell count.

Trial
-----

``scripts/hold_cell_trial.tcl`` runs the func hold repair of the tree stage
(FF alone, as ``flow/hold_repair.tcl``) on ``4_1_cts.odb`` of
``flow-f88f7a6`` and counts what it inserts; it writes no database::

    bash flow/one_corner.sh $vars fast scripts/hold_cell_trial.tcl
    HB="*/HB4xp67_ASAP7_75t_L" bash flow/one_corner.sh $vars fast scripts/hold_cell_trial.tcl

.. list-table::
   :header-rows: 1

   * - hold cell
     - cells inserted
     - in x 110-132 / 198-222 um, y 0-15 um
     - their area there, um2
     - hold WNS after (before: -189.2 ps)
     - setup WNS at FF after
   * - BUFx2 (the platform's list)
     - 13,688
     - 424 / 533
     - 30.9 / 38.9
     - -168.2 ps
     - 227.0 ps
   * - HB4xp67
     - 9,918
     - 275 / 330
     - 28.1 / 33.7
     - -115.9 ps
     - 193.3 ps

With HB1xp67 to HB4xp67 all allowed the repair took HB4xp67 alone, with
the same figures. HB4xp67 has 28.6 ps of rise delay at FF at the smallest
load and slew against 11.0 ps for BUFx2, at 0.102 against 0.073 um2 (the
kit's FF Liberty). The platform's don't-use list leaves out every xp67 cell;
the flow allows HB4xp67 in its hold sessions only (``CRA_HOLD_CELLS``,
f359a1d). Whether the rows then route is measured by the next whole run.

The whole run ``flow-f359a1d`` took HB4xp67 in every hold session. Its
router ended at 15 markers (619 in ``flow-f88f7a6``), but setup at SS came
out of global route at -199.1 ps (-154.3 ps), and -299.0 ps after the hold
sessions there, whose FF pass put hold buffers on the chunk-buffer write
data (``u_buffer.u_bank_0_high.u_macro/wd_in[70]``): timed at FF alone, the
repair does not see that the cell's delay at SS is 2.5 times that of BUFx2.
The threshold swaps left -139.1 ps (record ``flow-f359a1d.rst``).

Decoder port pass (trial sc-f359a1d)
------------------------------------

The flow of 99e5579 on the placement of ``flow-f359a1d`` (same placed
database), tree stage and global route, in a folder of its own with six
threads: a first func pass at FF times hold from the decoder inputs alone
(``set_false_path -hold`` from every register clock pin, the nine SRAM
clock pins and the other inputs) and takes HB4xp67; the other passes take
BUFx2.

.. list-table::
   :header-rows: 1

   * - session
     - hold WNS before, after
     - cells inserted
     - setup WNS at SS
   * - decoder pass, func FF
     - -34.4, 0.0 ps (853 endpoints)
     - 1,044 HB4xp67
     - 
   * - func FF
     - -189.2, -168.2 ps (the divider phase flop)
     - 6,385 BUFx2
     - 
   * - func SS
     - -259.7, 0.0 ps
     - 
     - -66.5 ps, as in ``flow-f88f7a6``
   * - shift FF, SS
     - -29.1, 0.0 ps; met
     - 544; 71
     - 
   * - global route
     - 
     - 
     - -146.0 ps, TNS -43.4 ns (-154.3 ps, -88.0 ns in ``flow-f88f7a6``;
       -199.1 ps in ``flow-f359a1d``)
   * - hold after global route, func FF
     - -53.9, 0.0 ps
     - 5,452 BUFx2
     - -146.0 ps, unchanged

The report of the decoder pass lists clk_div4 endpoints alone, the worst of
them ``word_data`` registers of the ports from ``dec_data`` inputs. Cell
area in the box x 198 to 222 um, y 0 to 15 um after global route: 259.7 um2
with 569 hold cells (177 HB4xp67), against 280.7 um2 and 927 in
``flow-f88f7a6``.

The pass's two guards were seen to fail: run in shift mode it stops with
``[ERROR FLW-0910] hold_repair: the decoder port pass is a func pass at FF``,
and with the SRAM instance pattern changed to a name that matches nothing
(a copy of the script) with ``[ERROR FLW-0911] hold_repair: 0 SRAM clock
pins found, 9 expected``.

The trial's detailed route ran with four threads beside the sign-off of
``flow-f359a1d`` and was stopped in its third pass to make room for other
work: violations after pass 0 and 1 were 54,259 and 8,890, against 53,663
and 8,770 in ``flow-f359a1d`` and 62,320 and 12,622 in ``flow-f88f7a6``.
Where it would have ended is not known.

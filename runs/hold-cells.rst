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

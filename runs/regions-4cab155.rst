Port regions trial at 4cab155 (regions-4cab155)
================================================

A clean clone of 4cab155 in an empty build folder, 8 threads, ``make
place`` twice: once as committed (the baseline) and once with a placement
region for each decoder port's pin-side registers. The script of the second
run was not committed, because the trial dropped it. It was sourced at the
end of the floorplan hook (``scan_replace.tcl``) and did the following for
each port k:

::

    set region [odb::dbRegion_create $block port_${k}_pins]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region x0 y0 x1 y1   ;# x k*W/8 - 2 to (k+1)*W/8 + 2 um, y up to 24 um over the core
    set group [odb::dbGroup_create $region port_${k}_pins]
    $group addInst ...   ;# word_data, low_word, hdr_tag, hdr_index, position, word_valid,
                         ;# framing_toggle, ready, chunk_phase, hdr_req and the port's three clock gates

That put 281 cells of each port into its region, and left the staging
entries free, since they feed the arbiter's tree within one core cycle.

Cause
-----

In ``flow-4a9f27c`` and ``floorplan-d949414`` the router left its markers
in one pin-row window under a middle decoder port, and the cells there
belonged to every port. The baseline shows the same at placement: the
middle 80% of each port's 835 named cells lies between x 95 and 219 um
for every port (10th percentiles 95 to 116 um, 90th 209 to 219, medians
156 to 171), although port 0's pins are at x 1 to 33 um and port 7's at
234 to 266. So the timing-driven placer gathers the
ports' pin-side registers with their staging entries near the arbiter.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - baseline
     - regions
   * - global placement, timing-driven worst slack (iterations 1, 2)
     - -142.8, -29.3 ps
     - -10.0 ps, then a crash in iteration 2; with ``GPL_KEEP_OVERFLOW=0``
       (both iterations virtual) -10.0, -292.6 ps
   * - wire length after detailed improvement
     - 777,201 um
     - 1,028,110 um (+32%)
   * - detailed placement
     - passes, worst slack -65.5 ps
     - DPL-0033, 17 cells outside their regions
   * - densest 5.5 by 8 um window of the south band, after detailed placement
     - 0.71 filled (x 167 to 173 um)
     -

The crash, twice at the same point, is an assertion in the timing
engine's required-time search during the repair of the second timing-driven
iteration (``sta::RequiredCmp::requiredsSave``, "__n < this->size()"). The
baseline passes that point with the same settings.

::

    [INFO GPL-0106] Timing-driven: worst slack -9.954263e-12
    [INFO GPL-0100] Timing-driven iteration 2/2, virtual: false.
    ... Assertion '__n < this->size()' failed.
    [WARNING DPL-0008] Region placement check failed (17).
    [ERROR DPL-0033] detailed placement checks failed.

Outcome
-------

The regions move the long wires rather than removing them. Each port's
word and low-word registers both feed its staging entries, so 256 nets a
port now run from the pins to the arbiter's side, where 128 input nets did
before, and the wire length grows by a third. With the earlier trial that
fenced every named cell of a port (global placement at -263.9 ps against
-81.1), this is the second placement constraint on the ports that costs
more than it can give, and the routing row stays open. The next thing to
judge is the hold cells that the tree stage adds to the pin rows, on a tree
stage database of the current RTL.

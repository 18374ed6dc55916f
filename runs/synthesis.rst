Synthesis size and staging depth
================================

Runs ``synth-d2`` and ``synth-d1``, both on the RTL of commit 6eb711e with the
flow settings of a7e0257 (Yosys through read_slang, no ABC, LVT cells at SS).
The plan expects about 50,000 synthesized cells and lets ``STAGE_DEPTH`` take
1 to 4 once the first synthesis gives the count.

.. list-table::
   :header-rows: 1

   * - run
     - ``STAGE_DEPTH``
     - cells
     - flops
     - cell area (um2)
   * - ``synth-d2``
     - 2
     - 78,369
     - 20,009
     - 22,266
   * - ``synth-d1``
     - 1
     - 74,524
     - 17,873
     - 21,391

Lines from ``synth_stat.txt`` of each run::

    synth-d2:    78369 2.23E+04 cells
    synth-d1:    74524 2.14E+04 cells

Depth 1 comes nearer to 50,000 cells, but a port with a single staging beat
cannot take words at line rate while the arbiter serves the other seven ports:
the ingress unit testbench (``tests/unit/ingress``, test ``stream`` at depth 1)
reports stalls on the decoder port. That would cut the throughput target, so
the design stays at depth 2 and is 57% above the planned cell count.

At depth 2 the flops take 26.2% of the cell area (``synth_stat.txt``: 5,835 of
22,266 um2). A breakdown by unit has not been run, because the synthesis is
flat.

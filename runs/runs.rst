Runs
====

One row for each run that reached a stage. Timing is at SS in ``func`` with
5% OCV and the specification's uncertainty. Each run's record, where it
decided something, is the file named in the first column.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold WNS (ps)
     - overflow
     - DRC
     - cell area (um2)

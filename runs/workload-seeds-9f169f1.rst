Workload seeds and ingress stalls at 9f169f1 (workload-seeds-9f169f1)
=====================================================================

The testbench's workload run (sixteen channels of back-to-back 4 KB commands
at line rate) on seeds 1 to 30, built with Verilator from the design's file
list by ``scripts/workload_seeds.py`` (``make workload-seeds``), at 9f169f1
and, as the check's bad input, at its parent b3342d8 with the same script.
The ingress unit bench's stream and aligned runs were summed over seeds 1 to
5 of 40,000 cycles at each staging depth, and ``tests/unit/ingress/synth.sh``
gave the arbiter's size and the slice's timing.

Cause
-----

At b3342d8 the credit pool never fell below five credits in the measured
windows, the bench fed every port in every cycle, and the host was always
ready. Each cluster of idle host cycles followed cycles in which every staged
beat was in the bank that the packer was reading, so the arbiter wrote
nothing. At line rate the eight ports bring exactly one beat a core cycle, so
such a write is never made up: the staging buffers fill, a port stalls, its
next chunks complete 134 to 149 core cycles after their header (130
uncontended), and the packer runs dry. Ports that start in the same
``clk_div4`` cycle stage beats of the same bank together, and round robin
wrote freshly staged beats ahead of the ones that had waited, so such pairs
kept meeting the read bank until stalls spread their phases (up to about
4,400 core cycles, past the window's start at about 2,600). On seed 3 the
host was idle at core cycles 3360 to 3368 after lost writes at 3190, 3221,
3230 and 3239.

Fix
---

The arbiter serves a beat that has waited half of the 8 * ``STAGE_DEPTH`` - 6
cycles that keep its port ready (5 cycles at depth 2) ahead of the round
robin, and the turn stays where it was.

::

    workload-seeds: 11 of 30 seeds at 1000 permille     (b3342d8, exit 1)
    workload-seeds: 30 of 30 seeds at 1000 permille     (9f169f1, exit 0)

.. list-table::
   :header-rows: 1

   * - figure
     - b3342d8
     - 9f169f1
   * - seeds 1 to 6, permille
     - 1000, 999, 998, 999, 1000, 999
     - 1000 on each
   * - seeds 1 to 30 below 1000
     - 19 (worst 997, seeds 9 and 10), 153 idle host cycles
     - none, no idle host cycle
   * - ingress ``aligned`` stalls, depth 2 / 3 / 4
     - 159 / 68 / 35
     - 35 / 70 / 35
   * - ingress ``stream`` stalls, depth 2 to 4
     - 0
     - 0
   * - write arbiter, cells and flops
     - 1,363 and 99
     - 1,532 and 131
   * - ingress slice, worst slack at SS, ideal clocks
     - 0.173 ns
     - 0.115 ns

The b3342d8 figures of the ingress unit bench and its synthesis are those of
the ingress document before this change. The unit benches of the ingress and
periphery units pass at 9f169f1. Sign-off's bench, gate-level, coverage and
mutant checks on the new arbiter are in the CI trial of 9f169f1; its effect
on the block's timing is measured by the next whole run.

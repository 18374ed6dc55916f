Bank flip at 7e09bf3 (bank-flip-7e09bf3)
========================================

The RTL of 4cab155 put beat b of a chunk of tag t into bank
(b + 2 * t[0]) mod 4. Ports in step stage beats of one parity at each
``clk_div4`` edge and spread them over both banks of a lane only when their
chunks' tags differ in bit 0, which the command source chooses. 7e09bf3
replaces the tag bit by a bank flip that each port chooses at a chunk's first
word from a ``clk_div4`` edge count shared by all ports and from its own
number, so that of the beats staged for one lane at one edge those of the
even ports go into one bank and those of the odd ports into the other
(Ingress side, section Bank flip). The flip travels with the header through
the slot manager and the tracker to the packer, which forms ``read_bank``
from it.

The figures below were taken on the tree of 7e09bf3 less c6fce3f, the
progress timeout's change, which touches only the command table, its tests
and documents, so the core unit's synthesis below is without it. Only the
whole plan of ``scripts/workload_seeds.py`` was run again with it.

The testbench's ``line_rate`` run gained a tag policy (``+tags=random``, a
random free tag, and ``+tags=even``, a random free even tag) and a phase case
with the odd ports four ``clk_div4`` edges after the even ones
(``+phases=staggered``). The bench was built with Verilator as
``scripts/workload_seeds.py`` builds it, from the design's file list, with
another depth from a copy of the top level.

Line rate
---------

Failing seeds at depth 2, 20 seeds each, on 4cab155's RTL with the new bench.
Each failing seed refused exactly one word in one of the two windows:

.. list-table::
   :header-rows: 1

   * - phases, tags
     - 4cab155
     - 7e09bf3
   * - aligned, random
     - seeds 9, 11, 12, 17
     - none
   * - aligned, even
     - seeds 1, 2, 3, 7, 10, 12, 15, 19, 20
     - none
   * - staggered, random
     - seeds 1, 5, 7, 19
     - none
   * - the six other pairings
     - none
     - none

At depths 3 and 4 (12 seeds) no pairing refused a word on either RTL. The
workload run gave 1000 permille on seeds 1 to 30 on both. The whole plan of
``scripts/workload_seeds.py`` (the workload run and the 27 line-rate cases,
426 runs) took 25 minutes with four jobs on the tree of 7e09bf3 less the
progress timeout's change (c6fce3f), and 22.5 minutes on 659cced, whose RTL
and bench are those of 7e09bf3 with it; every case passes in both.

::

    4cab155: [19437] window 1 (aligned phases, even tags, depth 2): 8175 host beats, refused words per port: 0 0 0 0 0 0 1 0
             BENCH FAIL at 19437.000 ns, core cycle 19437: ports refused 1 words in window 1 at line rate
    7e09bf3: workload-seeds: 20 of 20 seeds pass (line_rate, aligned phases, even tags, depth 2)
             workload-seeds: 20 of 20 seeds pass (line_rate, staggered phases, random tags, depth 2)
             workload-seeds: 12 of 12 seeds pass (line_rate, staggered phases, even tags, depth 4)
             workload-seeds: pass

A flip of the port number alone (f = p[0]) was tried on the way. It splits
ports that start together but not ports whose start edges differ by four, and
the staggered case at depth 2 refused words on 7, 15 and 6 of 20 seeds with
random, fixed and even tags.

The bank flip moved the ingress timing enough for the ``backpressure`` run on
seed 1 to meet a span check of the bench that allowed the packer only one
chunk of lead over the host port. The interface allows its lines to be in the
packer and the eight-line host queue, and at core cycle 330 the host had taken
488 bytes of a command at host offset 152 while the queue held eight lines
and the line register 24 bytes more, so chunk 1 had been issued in full and
chunk 9 was inside the block's span. d80a428 sets the bench's bound to 575
bytes of lead, and ``backpressure`` passes on seeds 1 to 30.

Unit benches
------------

The ingress unit bench now checks ``hdr_flip`` against a flip worked out from
its own edge count, and the split of staged beats at every edge. All 64 runs
pass (depths 1 to 4, eight tests, seeds 1 and 2), and the aligned runs stage
at most 4 beats in one bank at one edge. Port stalls over seeds 1 to 5 of
40,000 core cycles, with the figures of 4cab155 from ``repairs-4a9f27c``,
whose ingress RTL and unit bench are the same:

.. list-table::
   :header-rows: 1

   * - ``STAGE_DEPTH``
     - ``stream``, 4cab155
     - ``stream``, 7e09bf3
     - ``aligned``, 4cab155
     - ``aligned``, 7e09bf3
   * - 1
     - 27
     - 17
     - 60
     - 60
   * - 2 to 4
     - 0
     - 0
     - 0
     - 0

Stalls with the slot manager model answering a fixed number of core cycles
after the request, no drops, seeds 1 and 2 of 20,000 core cycles, at depth 2:

.. list-table::
   :header-rows: 1

   * - answer after
     - ``stream``, 4cab155
     - ``stream``, 7e09bf3
     - ``aligned``, 4cab155
     - ``aligned``, 7e09bf3
   * - 9 cycles
     - 0, 0
     - 0, 0
     - 2, 2
     - 0, 0
   * - 11
     - 0, 0
     - 0, 0
     - 5, 4
     - 2, 2
   * - 13
     - 0, 2
     - 0, 0
     - 7, 7
     - 4, 4
   * - 15
     - 4, 6
     - 1, 2
     - 86, 29
     - 14, 14
   * - 17
     - 381, 44
     - 4, 23
     - 485, 473
     - 94, 94
   * - 19
     - 1126, 1131
     - 1126, 1128
     - 1144, 1145
     - 1144, 1144

At depth 3 7e09bf3 stalls only in ``aligned``, 2 times at 19 cycles and 5 at
21 (4cab155: in ``aligned`` from 15 cycles, 11 times at 21, and once in
``stream`` at 19 and 21), and at depth 4 it never stalls up to 21 cycles.

The core unit bench gives each header a flip and checks ``read_bank`` against
the flip of the slot being read. Its ten tests pass on seeds 1 and 2. With the
packer's ``read_bank`` taken from the first slot's flip for both slots, the
``stream`` and ``random`` tests fail on it at once.

The twelve runs of design.json pass with the bench built as above, among them
``+test=line_rate +phases=aligned +tags=even +seed=1``, which refused a word
on 4cab155.

Size and timing
---------------

Trial synthesis (``tests/unit/ingress/synth.sh`` and
``tests/unit/core/synth.sh``, ASAP7 LVT at SS, ideal clocks, no wires). The
port figures of 4cab155 at depths 1, 3 and 4 are those of
``repairs-4a9f27c``, whose ingress RTL is the same, and the others were
synthesized again:

.. list-table::
   :header-rows: 1

   * - unit
     - 4cab155
     - 7e09bf3
   * - ``cra_ingress_port``, depth 1
     - 997 cells, 562 flops
     - 1,006 cells, 566 flops
   * - ``cra_ingress_port``, depth 2
     - 1,311 cells, 830 flops
     - 1,319 cells, 834 flops
   * - ``cra_ingress_port``, depth 3
     - 1,601 cells, 1,097 flops
     - 1,615 cells, 1,101 flops
   * - ``cra_ingress_port``, depth 4
     - 2,168 cells, 1,364 flops
     - 2,179 cells, 1,368 flops
   * - ingress slice, worst slack
     - 68 ps
     - 81 ps, the round robin from ``select`` to the wait counts
   * - ``cra_core``
     - 46,596 cells, 6,756 flops, 6,182 um2
     - 47,151 cells, 6,842 flops, 6,252 um2
   * - ``cra_core``, worst slack
     - 0.05 ns
     - 0.09 ns

Of the core's 86 added flops, 84 are the flips: 64 beside the slots, 8 at
the slot manager's port registers, its check and assignment flips, the
tracker's two record flips and two in each of the packer's four payload
entries. The port adds its 3-bit edge count. The slack figures move by
about 0.1 ns with ABC's result on paths that no change touches.

Not run: mutants and coverage, gate-level simulation, sign-off's bench group
and any layout of this RTL.

Timeout age, ingress line rate and ring response at 4a9f27c (repairs-4a9f27c)
===============================================================================

Three faults of the RTL of 2886be3, each seen in a top-level simulation, were
repaired by 1cff38f (progress timeout), 3b3c9ba (ring response) and 4a9f27c
(ingress line rate). Each repair has a testbench case that fails on the
parent's RTL and passes after it. The bench was built with Verilator from
the design's file list as ``scripts/workload_seeds.py`` builds it, and
sign-off's design and bench groups (``signoff run ... --only
lock,design,bench``) passed at 4a9f27c with 12 bench runs. No layout of this
RTL had finished when this record was written.

Progress timeout
----------------

The scanner ended a command once its age reached ceil(limit / (64 * 2^s)),
but an age steps at the first scanner tick after it was set to 0, which can
come a cycle later, so a command could end up to one unit early. The stored
ages also counted units of 64 * 2^s with s taken from the limit at each tick,
so a write that changed s left them in the wrong unit. The scanner now ends a
command once its age has passed the rounded-up limit, takes the limit at the
start of a round, and converts each age at its first visit after a change of
s, rounding down. The timeout run's new case ``limit_units`` raises the limit
from 4,000 to 16,384 during a wait, admits six commands 704 cycles apart
under 16,384, and lowers the limit to 3,000 after a wait of 4,000.

.. list-table::
   :header-rows: 1

   * - case
     - 2886be3
     - 1cff38f
   * - raise to 16,384 during the wait
     - ended 11,810 cycles after admission
     - 16,906
   * - six commands under 16,384
     - five ended 27 to 158 cycles early
     - 16,458 to 16,655
   * - lower to 3,000 after 4,000
     - ended past the bench's bound
     - 4,689
   * - ``+test=timeout``
     - 8 failures
     - pass, 144,063 core cycles

``cra_command_table`` took 7,281 cells and 1,238 flops in trial synthesis
(6,880 and 1,231 before), and the scanner's age update kept 0.106 ns of slack
at SS with ideal clocks (0.136 ns before). A write that changes s can still
delay an end by up to two of the larger units, as the interface states.

Ring response across a datapath reset
-------------------------------------

``cra_event_counters`` cleared ``ring_acknowledge``, ``ring_response_data``
and ``ring_response_error`` under the datapath reset, at a core edge with no
relation to ``clk_ring``. A node that had already taken the acknowledge then
loaded the cleared response. The three registers now have no reset, and a
datapath reset only holds off a new request. Clearing only the two response
registers was tried first: a request answered just before a short reset was
then answered again after it, and an own probe on the ring node saw the
response change while the node's synchronized acknowledge was high on seeds 1
to 4. The ring run ends with 29 reads of ``status`` and of unlisted
addresses, each with a ``rst_n`` pulse from 10 ns before to 150 ns after the
node takes its last bit.

::

    2886be3: ring: status read with rst_n low 61 ns after its last bit answered 00000000, expected 00013e40 or 00004040
             BENCH FAIL: 6 failures   (+test=ring +ring_period_ns=10.05, seed 1)
    3b3c9ba: FIGURE cycles 78765
             BENCH PASS

On the parent's RTL every seed tried failed 3 to 9 of the reads (seeds 1 to 8
at 10.05 ns, 1 to 4 at 10.0 ns). The four-state reset check passed on a
synthesized netlist with this repair (``ring_out_valid`` known from 26.0 ns).

Ingress line rate
-----------------

The write arbiter wrote one beat a cycle, exactly the line rate, and a cycle
in which every offered beat lay in the bank being read lost its write for
good. The arbiter now has two lanes, one for the even and one for the odd
banks, and beat b of a chunk of tag t lies in bank (b + 2 * t[0]) mod 4, so
that ports in step with odd and even tags use both banks of a lane. Within a
lane an aged beat goes first, then a chunk's last beat. The new ``line_rate``
run feeds every port without a gap from sixteen channels of 4 KB commands
with random host offsets and payload sizes, with the ports starting at random
``clk_div4`` edges or all at one edge, and fails on any refused word in two
windows of 16,384 core cycles. ``make workload-seeds`` runs it beside the
workload run.

Refused words in the two windows, seeds 1 to 6 on the parent's RTL:

.. list-table::
   :header-rows: 1

   * - case
     - 2886be3
     - 4a9f27c
   * - random phases, depth 2
     - 0, 0, 1, 1, 0, 2
     - 0 on seeds 1 to 20
   * - aligned, depth 2
     - 0, 2, 2, 0, 1, 2
     - 0 on seeds 1 to 20
   * - random phases, depth 4
     - 0, 14, 14, 20, 31, 5
     - 0 on seeds 1 to 12
   * - aligned, depth 4
     - 20, 19, 13, 6, 1, 13
     - 0 on seeds 1 to 12
   * - random phases and aligned, depth 3
     - not run
     - 0 on seeds 1 to 12
   * - workload run, seeds 1 to 30
     - 1000 permille on each
     - 1000 permille on each

::

    workload-seeds: 30 of 30 seeds pass (workload, depth 2)
    workload-seeds: 20 of 20 seeds pass (line_rate, random phases, depth 2)
    workload-seeds: 20 of 20 seeds pass (line_rate, aligned phases, depth 2)
    workload-seeds: 12 of 12 seeds pass (line_rate, aligned phases, depth 4)

Trials on the way, each with the same plan of runs:

.. list-table::
   :header-rows: 1

   * - bank of beat b
     - lanes
     - line-rate cases
     - workload seeds at 1000
   * - b mod 4
     - two
     - 13 of 20 aligned seeds at depth 2 refuse one word
     - 30 of 30
   * - (b + slot) mod 4
     - two
     - all pass
     - 16 of 30
   * - (b + t) mod 4
     - two
     - all pass
     - 23 of 30, 28 with last beats first
   * - (b + 2 * t[0]) mod 4
     - two, last beats first
     - all pass
     - 30 of 30

With the slot term a payload's reads jump banks at each chunk boundary, and
the workload window got one idle host cycle on the failing seeds, where the
chunk that the host waited for had completed at or one cycle over the
minimum latency. The tag term keeps a payload's reads stepping through the
banks, and with one bit of it every last beat stays on one lane, so the
block still reports one ``chunk_done`` a cycle.

Ingress unit bench at 4a9f27c: 64 of 64 runs pass (depths 1 to 4), and port
stalls over five seeds of 40,000 cycles are 27 and 60 at depth 1 (33,867 and
29,890 at 9f169f1) and 0 at depths 2 to 4 in both ``stream`` and
``aligned`` (35, 70 and 35 in ``aligned`` at 9f169f1). Trial synthesis
(``tests/unit/ingress/synth.sh``): arbiter 2,992 cells and 159 flops (1,532
and 131), port at depth 2 1,311 and 830 (1,289 and 828), slice slack at SS
with ideal clocks 68 ps (115 ps), on the path from ``select`` through the
ports' shown entry and a lane's grant to the wait counts.

Not run: mutants and coverage on this RTL (the CI trial of 4a9f27c runs
them), gate-level simulation, and any layout.

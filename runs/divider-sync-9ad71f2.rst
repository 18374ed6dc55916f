Divider sync at the top level (divider-sync-9ad71f2)
====================================================

This run checks that ``clk_div2`` and ``clk_div4`` follow ``div_sync`` as the
whole block makes them. The testbench ``tb_divider_sync`` instantiates
``mebsuta_cra`` at commit 9ad71f2, whose RTL is that of da26981, and runs it in
Verilator 5.046 with the kit's models of the clock mux cells. Icarus Verilog
13 cannot elaborate the write arbiter, whose loop over the ports selects bits
of a packed port array with the loop index, so it was not used.

What is observed
----------------

The divided clocks are not ports, so we read them by hierarchical reference at
``dut.clk_div2`` and ``dut.clk_div4``, the outputs of the scan-bypass muxes.
These nets clock every divided flop of the block and are the roots the
constraints name. ``div_phase`` would only repeat the divider's own state, and
a port register shows an edge only when its value changes, so neither can
judge every edge. The port registers are still checked as a second point:
``dec_ready`` may change only at a ``clk_div4`` edge of the reference, and the
host and completion outputs only at a ``clk_div2`` edge.

The reference knows nothing of the divider. It counts core edges from the last
edge k at which the bench's own ``div_sync`` was high. The cycle from edge
k+n is in phase (n - 1) mod 4, ``clk_div2`` is high in phases 0 and 2 and
``clk_div4`` in phases 0 and 1, as the interface gives them (Mebsuta-CRA
interface, Divider). In the middle of every core cycle after the first pulse
both clocks are compared with the reference, so one wrong edge of either clock
fails the run. Before the first pulse the phase is unknown and nothing is
judged. The bench's decoder ports, command port, host and completion sides are
driven and sampled on the reference's edges, as a neighbour restarted by the
same ``div_sync`` would drive them.

Verilator starts every flop at a random value (``--x-initial unique`` and
``+verilator+rand+reset+2``), so the divider wakes in some phase. Four
power-up waits (``+powerup_cycles`` 5 to 8) put the power-up pulse in each
of the four phases.

Results
-------

"Phase before" is the reference's phase of the cycle from edge k, the last
cycle of the old waveform; phase 3 is in phase. The first rise is the block's
first rising edge after k, in core cycles. In every row it equals the
reference's, and every later edge agreed as well. A clock that is high at
edge k+1 stays high, so its first rise comes one period later.

.. list-table::
   :header-rows: 1

   * - case
     - core edge k
     - phase before
     - first rise, ``clk_div2``
     - first rise, ``clk_div4``
     - wrong cycles
   * - power-up, both resets asserted
     - 6
     - unknown (block in 2)
     - +3
     - +1
     - 0
   * - power-up, ``+powerup_cycles=6``
     - 7
     - unknown (block in 3)
     - +1
     - +1
     - 0
   * - power-up, ``+powerup_cycles=7``
     - 8
     - unknown (block in 0)
     - +3
     - +5
     - 0
   * - power-up, ``+powerup_cycles=8``
     - 9
     - unknown (block in 1)
     - +1
     - +5
     - 0
   * - ports idle
     - 63
     - 0
     - +3
     - +5
     - 0
   * - ports idle
     - 81
     - 1
     - +1
     - +5
     - 0
   * - ports idle
     - 96
     - 2
     - +3
     - +1
     - 0
   * - ports idle
     - 112
     - 3
     - +1
     - +1
     - 0
   * - one cycle apart, first
     - 130
     - 1
     - +1
     - +6
     - 0
   * - one cycle apart, second
     - 131
     - 0
     - +3
     - +5
     - 0
   * - two cycles apart, first
     - 149
     - 1
     - +1
     - +7
     - 0
   * - two cycles apart, second
     - 151
     - 1
     - +1
     - +5
     - 0
   * - while ``rst_n`` is low
     - 173
     - 1
     - +1
     - +5
     - 0
   * - ``rst_n`` rises in the pulse's cycle
     - 192
     - 2
     - +3
     - +1
     - 0
   * - traffic in flight
     - 345
     - 0
     - +3
     - +5
     - 0
   * - traffic in flight
     - 371
     - 1
     - +1
     - +5
     - 0
   * - traffic in flight
     - 398
     - 2
     - +3
     - +1
     - 0
   * - traffic in flight
     - 426
     - 3
     - +1
     - +1
     - 0
   * - traffic, one cycle apart, first
     - 452
     - 1
     - +1
     - +6
     - 0
   * - traffic, one cycle apart, second
     - 453
     - 0
     - +3
     - +5
     - 0
   * - traffic, two cycles apart, first
     - 479
     - 1
     - +1
     - +7
     - 0
   * - traffic, two cycles apart, second
     - 481
     - 1
     - +1
     - +5
     - 0

The first pulse of a pair has its ``clk_div4`` rise one or two cycles late,
because the second pulse restarts the count. With traffic in flight, all
eight decoder ports were valid and eight commands open at each pulse, and the
run ended with every chunk taken and every command complete. Lines of the log
of the first power-up wait::

    pulse 10, reset release: core edge 192, phase before 2, first rise clk_div2 +3 (reference +3), clk_div4 +1 (reference +1), 0 ports valid, 0 commands open, 0 wrong
    pulse 16, traffic, one cycle apart, second: core edge 453, phase before 0, first rise clk_div2 +3 (reference +3), clk_div4 +5 (reference +5), 8 ports valid, 8 commands open, 0 wrong
    divider sync: 19 pulses, 923 core cycles judged, clk_div2 915 edges (reference 915), clk_div4 452 edges (reference 452), 1024 decoder words, 256 host beats, 8 completions, 0 errors
    PASS

The in-flight pulses are the case the interface describes, where the
neighbours restart from the same ``div_sync``, and the specification closes
``clk_div4`` paths for the one short cycle a restart makes. The integration
notes still ask for idle ports, since a neighbour whose old phase differed
would see different edges for a cycle. This bench does not model such a
neighbour.

``runs/divider-sync-9ad71f2.png`` is a generated picture, made from the run's
VCD by ``scripts/divider_waveform.py``. It shows the block's clocks (blue)
over the reference (orange), with each edge that takes ``div_sync`` marked.

.. image:: divider-sync-9ad71f2.png

Ignored pulse
-------------

``tests/cases/cra_clock_divider_sync_edge.sv`` is a divider that restarts
only in the first cycle of a pulse, so it ignores the second of two pulses one
core cycle apart. Built in place of the design's divider, the same bench
fails on the first wrong edge, one cycle after the ignored pulse, and on
every cycle until the next pulse realigns the divider::

    FAIL at core edge 132: clk_div2 falls at core edge 132 (pulse at 131 + 1, one cycle apart, second), the reference stays high
    FAIL at core edge 133: clk_div2 rises at core edge 133 (pulse at 131 + 2, one cycle apart, second), the reference falls
    FAIL at core edge 457: host or completion port changed at core edge 457, not a clk_div2 edge of the reference
    FAIL at core edge 861: completion of tag 12 after 31 host beats, expected 32
    divider sync: 19 pulses, 923 core cycles judged, clk_div2 915 edges (reference 915), clk_div4 456 edges (reference 452), 1024 decoder words, 256 host beats, 8 completions, 74 errors
    FAIL

That is 27 wrong cycles after the idle pair and 39 after the pair in
flight, six host port changes off the reference's ``clk_div2`` edges, and two
completions with the wrong beat count. No other pulse gave an error.

Commands
--------

With the tree at 9ad71f2 and an empty ``build/divider_sync``::

    python3 -m pytest -q tests/divider          # 2 passed in 65.67s
    python3 tests/divider/test_divider_sync.py --vcd build/divider_sync/divider-sync-9ad71f2.vcd
    python3 tests/divider/test_divider_sync.py --powerup-cycles 6     # and 7, 8
    python3 tests/divider/test_divider_sync.py --fault sync_edge
    python3 scripts/divider_waveform.py build/divider_sync/divider-sync-9ad71f2.vcd \
        runs/divider-sync-9ad71f2.png --cycle-width 12 \
        --title "run divider-sync-9ad71f2, rtl of da26981, magenta line: core edge that takes div_sync" \
        --window "1:40:power-up pulse at core edge 6, both resets asserted" \
        --window "58:118:ports idle, pulses in phases 0, 1, 2, 3" \
        --window "126:196:pairs one and two cycles apart, a pulse in reset, a pulse as rst_n rises" \
        --window "420:490:traffic in flight, a pulse in phase 3, pairs one and two cycles apart"

``make test`` runs ``tests/divider`` with the other tests. Its two Verilator
builds take most of the minute.

Not checked
-----------

- The simulation has zero delay and no clock tree, so it says nothing of
  insertion delay or skew between the divided and core roots. Levels are
  judged mid-cycle, so a glitch between core edges would not be seen.
- The ``dec_ready`` half of the port register check did not fire on the
  faulty divider (the decoder ports never held in those cycles). Only the
  host half has been seen to fail.
- Data content is not compared here, only chunk, beat and completion
  counts. The top-level testbench's ``divider`` test compares data with
  pulses in flight.
- Scan mode is not exercised. The divider's unit testbench covers the bypass.

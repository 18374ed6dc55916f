Route ECO stage onwards and the sign-off (eco-8811ea5)
======================================================

The route ECO stage, the final stage and ``make signoff`` (sign-off with 12
jobs and ``--record``, and the project's own checks) at commit 8811ea5, on
the build folder of ``flow-c1e7a7c``: commit 8811ea5 changes only the route
ECO and final stages' inputs against c1e7a7c (the stage hashes of synthesis
to detailed route are the same), so the stages up to detailed route are
those of ``flow-c1e7a7c`` and were not run again. 8 threads.

Changes against ``flow-c1e7a7c``, all in the route ECO stage: the shift
sessions (hold guard and hold ECO) read copies of the sequential libraries
in which the clock gates' CLK to GCLK arcs are unconditional, as sign-off
reads them (icg_libs.tcl, 104917b); the hold ECO starts with a slew step at
SS and FF that splits each net with an input pin over 288 ps on the routed
parasitics (8811ea5). The trials behind both are in ``eco-trials-c1e7a7c``.

Flow
----

::

    route ECO      4 router markers in, no antenna fault, no routing
    hold guard     func FF -23.0 ps, shift FF -46.7 ps (c1e7a7c: -24.2),
                   shift SS -101.0 ps (-96.4); 16,813 cells under the guard
    swaps          setup at SS -146.3 ps before, -60.8 after the first pass,
                   -51.7 ps after 8 (TNS -0.058 ns); 5,529 cells to SLVT
                   (4.70%), 362 held back for hold (62 in flow-c1e7a7c)
    slew step      SS: 27 pins over the 320 ps limit, 20 nets split, net18311
                   (99 loads) and net18061 (74) among them; FF: 3 nets split
                   again on their stale parasitics
    hold ECO       func FF -23.0 ps (291 endpoints) to met with 271 cells;
                   shift FF -46.8 ps (1,030 endpoints, TNS -8.6 ns) to met
                   with 2,648 cells; shift SS -7.1 ps to met with 2 cells;
                   the router on the whole database with the 5,748 listed
                   nets: 30 min, peak 19.9 GB, violations by pass 7,076,
                   1,101, 1,012, 50, 5, 5, 0, in one attempt
    fill           138,150 filler cells
    stage times    route ECO 79 min (05:02 to 06:21), final 12 min, sign-off
                   105 min beside a hand-off build and two tree trials

Sign-off
--------

::

    SIGNOFF FAIL mebsuta_cra (not signed off): 25 passed; failed:
    electrical; open: slack, clocks; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

electrical failed on its pending item alone: "nothing fails under the
pending row mebsuta_cra:electrical: remove the row". Its own 13 items
passed (no pin over the slew or capacitance limit at any corner in either
mode), and the row is removed from ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - figure or cause
   * - electrical
     - pass (but for the stale pending row)
     - no slew or capacitance violation (27 pins at SS, worst 348.7 ps, and
       29 at FF in ``flow-c1e7a7c``)
   * - slack
     - open
     - setup at func SS -63.1 ps, 49 endpoints, TNS -0.812 ns: ``cmd_valid``
       into ``u_core.u_commands.operation_valid`` and five more of its
       endpoints as before, two ``command_closing`` registers (-4.4 ps), and
       41 SRAM write-data pins from the decoder ports' read pointers and the
       arbiter's ``stage_pop`` registers (worst
       ``u_buffer.u_bank_1_low.u_macro/wd_in[76]`` -46.5 ps), whose paths
       carry hold buffers of the shift ECO (``hold38852`` to
       ``hold38854``, absent from the router's database); func TT and FF
       met. Hold: func met at SS, TT and FF (+18.2, +12.2, +1.9 ps); shift
       met at SS (+10.9) and TT (+8.5), FF -11.6 ps at 6 endpoints (5 SRAM
       write-data pins from port entry registers, and
       ``u_host_queue.accept_toggle_seen``); output hold met in both modes
       (shift FF +2.9 ps)
   * - clocks
     - open
     - 28 clock pins over 60 ps of slew at TT, worst 139.55 ps at
       ``u_divider.div4_wave``'s clock pin, as in ``flow-c1e7a7c`` (the
       tree is the same)
   * - routing, drc, lvs
     - pass
     - no router marker, drc on the windows that sign-off draws, lvs 7 of 7
   * - ir, power, gatesim, goals, mutants, coverage, bench and the rest
     - pass
     - IR drop 1.10% VDD, 0.94% VSS; power 103.1 mW at TT in func at the
       workload; gatesim 22 of 22; goals: drain 128, sustained 1000,
       release latency 12

What it shows
-------------

- Shift hold was the clock gates: with their arcs read as sign-off reads
  them, the flow saw sign-off's -46.7 ps and repaired it. Shift hold at SS
  and TT and output hold in both modes close; 6 endpoints at FF stay,
  within 11.6 ps.
- The slew step closes the electrical check.
- Setup at SS pays for shift hold: in shift the divided trees skip the
  divider flop and run about 88 ps ahead of func at SS, so paths from
  divided registers into the SRAMs need hold delay in shift that func
  setup can't spare. The tree change of 144891f gives the bypass that
  delay (trials in ``cts-5de578c``).

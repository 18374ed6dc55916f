Design review
=============

The plan was reviewed before design work by engineers who had no part in it
and worked only from the requirements and the plan. They worked concrete cases
through it and reported faults that they could show. A second reading of the
plan later added cases S1 to S5. Every fault below changed the plan or the
specification as stated, and the last column names the test or run that
covers it. Where that test has not run yet, the status column says so.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Sixteen channels each bring a chunk every 256 core cycles, so sixteen
       commands must stream at once. With whole-command credits only eight
       4 KB commands fit in 64 slots, and draining one command at a time
       leaves the host idle 240 of every 256 cycles.
     - high
     - Each command reserves credits for the two chunks its next payload can
       touch and takes up to six more from a shared pool, so sixteen
       streaming commands hold half the 64 slots. Admission leaves eight
       credits in the pool, so that span chunks still find credits when the
       pairs of many open commands would take the rest. Commands take turns
       at payload ends with
       the packer's position saved in the context macro, and the decoder pool
       starts each command's chunks in index order. (This replaced a window of
       four credits per command, which kept a lone 4 KB command at half the
       host rate.)
     - message model runs ``cra_messages``, ``cra_messages_no_reserve`` and
       ``cra_messages_singles`` (open commands hold every slot outside the
       reserve), reference model traffic of 16 and 32 streaming commands;
       bench run ``workload`` gave 994 to 997 permille on seeds 1 to 6
       without the reserve and 998 to 1000 in a trial with it (RTL of
       commit 67db4bc), still short of 1000
   * - R2
     - Ports start up to 28 core cycles apart, so a window that opens at the
       first completion catches the start-up lag and reads 998 or 999 on a
       correct design.
     - high
     - The window opens after the sixteenth completion, and the run prints
       the idle host cycles in it.
     - bench run ``workload``
   * - R3
     - A 4 KB command at host offset 16 needs 65 host beats, so back-to-back
       such commands reach about 985 permille.
     - medium
     - The figures hold for offsets that are multiples of 64, and the
       interface states the extra beat at other offsets.
     - bench run ``alignment`` at offsets 0, 16, 32 and 63
   * - R4
     - A 64-chunk command takes every credit and loses chunk 0. No command
       drains, so a drain timer never starts and the block is wedged.
     - high
     - A progress timeout covers every open command, visited by a scanner
       one command a cycle.
     - bench run ``timeout``
   * - R5
     - Tag 9 times out while its chunk 5 is written into slot 22. Freeing the
       slot lets a new chunk overwrite it, keeping it leaks it, and a reused
       tag 9 would take the old chunk 5.
     - high
     - A timed-out tag enters a closing state. Chunks in flight finish and
       are freed, later ones are dropped and counted, and the tag is refused
       until its owed chunks have arrived or the ring clears it.
     - bench run ``timeout``, message model
   * - R6
     - With a rule that never shortens a phase, a restart can hold
       ``clk_div4`` low for three core cycles while a neighbour following the
       new phase retires a word that the port never captures.
     - high
     - From k+1 each divided clock follows the aligned waveform. The one short
       cycle is a 3 ns ``clk_div4`` period, so ``clk_div4`` paths carry 1.0 ns
       of extra setup uncertainty. A restart is meant for idle ports.
     - bench run ``divider``, func-mode timing with the added uncertainty
   * - R7
     - A reset just after a ``clk_div4`` edge leaves a registered
       ``dec_ready`` high for 3.7 ns, and after release the port takes the
       pool's word 13 as a header, so every later chunk is misframed.
     - high
     - ``dec_first`` marks each chunk's first word, and ports drop words until
       it after a reset. Handshake outputs drop before the logic is reset
       (changed again by S4).
     - bench run ``reset_core``
   * - R8
     - At 1,000 flops a chain within one domain, the block needs 17 to 21
       chains against 16 scan ports.
     - medium
     - 24 chains, split per domain after the first synthesis.
     - floorplan and scan check in CI (24 chains: 14 ``clk_core``, 8
       ``clk_div4``, 1 ``clk_div2``, 1 ``clk_ring``; record
       ``review-findings-0b018f1``), and on the routed database with the
       scan shift simulation of the final netlist (record
       ``review-findings-b10952c``)
   * - R9
     - With the divider branch leaving the root early, a core launch at 330 ps
       and a ``clk_div2`` capture at 400 ps give -55 ps of hold at SS on a
       flop-to-flop crossing, for about 730 bits.
     - medium
     - The output queues are stored on ``clk_core`` and read through their
       mux into the ``clk_div2`` port registers, core sinks aim high and
       divided sinks low in their windows, and one delay cell per crossing
       bit is budgeted.
     - clock table crossing skew at global route of ``flow-0b018f1``
       (at most 72.3 ps at SS, 58.4 ps at FF) and hold met at SS and FF
       alone after the tree's repair (record ``review-findings-0b018f1``);
       on the routed design, the clock table and sign-off hold (met at SS,
       -19.4 ps at FF, record ``review-findings-b10952c``)
   * - R10
     - The controller's grid already drops 1.3 to 2.7%, so a block that uses
       most of 2% at its own pins pushes the sum over the limit.
     - medium
     - The block's grid is designed for 1% at its M9 pins, the limit stays 2%,
       and the integration notes give the controller's share.
     - sign-off ``ir`` figure against the 1% design target: 14.9% (VDD)
       and 15.7% (VSS) at the context macro, whose supply reaches the grid
       through one strap a net (record ``review-findings-b10952c``)
   * - R11
     - OpenSTA rejects ``set_max_delay -datapath_only``.
     - low
     - Ring crossings use ``set_max_delay 1.0 -ignore_clock_latency`` with
       ``set_false_path -hold``.
     - ``signoff run --early`` in CI
   * - S1
     - Host offset 64 with 512-byte payloads: chunk 0's slot is held until
       the payload that also needs chunk 1 leaves. A pool that starts a chunk
       beyond the span after chunk 0 alone gets it held, and chunk 1 queued
       behind it on the same port never arrives.
     - high
     - The pool starts each command's chunks in index order, the reserved
       pair covers both chunks of a spanning payload, and a command is ready
       only when its whole next payload is in the buffer, so the packer never
       waits in mid-payload.
     - message model runs with spanning payloads, variants ``any_order`` and
       ``pair_one``; bench run ``window`` not yet re-run with this rule
   * - S2
     - A host stall of 12,000 cycles with a 10,000-cycle timeout ends a
       command whose payload is half sent, frees its slot, and the rest of
       the payload carries another command's data.
     - high
     - A command ages only while it waits for a missing chunk and is not on
       the packer, so a stalled host ends no command and no slot is freed
       under the packer.
     - bench run ``timeout`` with a long host stall
   * - S3
     - After ``rst_n`` alone, tag 5 is reused at once and the pool's late
       chunk 2 of the old command is stored as the new command's chunk 2.
     - high
     - The block cannot know a dropped command's owed chunks, so the interface
       makes it an obligation of the command source not to reuse such a tag
       until the pool has delivered or discarded the old chunks. Late chunks
       of an unused tag are dropped and counted.
     - message model run ``cra_messages_reset`` (reset with late chunks and
       tag reuse under the new admission), variant ``reset_reuse``; bench run
       ``reset_core`` with late chunks not yet re-run with this rule
   * - S4
     - ``host_valid`` gated by the asynchronous reset can fall 10 ps before
       the DMA's ``clk_div2`` edge, and the DMA, which takes the port as
       synchronous, captures a mix.
     - high
     - Reset assertion is synchronized too. The handshakes fall at a
       ``clk_div4`` edge, the same for all three datapath domains, and the
       logic is reset one ``clk_div4`` cycle later.
     - bench run ``reset_core`` and ``reset_ring``, sign-off timing of the
       handshake outputs
   * - S5
     - Clearing the divider's phase with ``rst_n`` restarts the divided clocks
       out of phase with the neighbours in three cases of four, with no
       ``div_sync`` due.
     - high
     - ``rst_n`` does not touch the divider. Only ``div_sync`` sets the phase,
       and a pulse is required during the power-up reset.
     - bench run ``reset_core`` checks ``div_phase`` against the bench's own
       divider across the reset

One point was not taken. Sizing ``STAGE_DEPTH`` by the final instance count,
which layout raises with port, hold, clock and tap cells, was suggested. The
requirements set the depth once trial synthesis gives the area, so the first
synthesis's cell count decides, and the README reports the final instance
count beside it.

Changes to the plan as built
----------------------------

Four points of the design differ from the plan, each for a reason found while
the units or the layout were built. The specification describes the design
as built.

- The packer's position in each command is kept in the tracker's flops and
  not saved to and restored from the context macro. Readiness needs the next
  chunk of every command in every cycle, so a copy in flops was needed anyway,
  and the macro now holds only the payload geometry that is written at
  admission. This removes the save and restore from the tracker's pipeline.
- The reset ``block`` and ``reset`` registers are copied into a flop on each
  datapath clock, so that each domain's handshakes and logic change at the same
  ``clk_div4`` edge without a combinational path from the core domain.
- The scan chains are cut by placement after global placement and stitched
  again in clock tree order once the tree is built, with the same flops in
  each chain. Stitched by placement only, a chain stepped between leaf
  buffers at almost every flop, and 15,669 scan and data inputs missed hold
  after the tree (run ``cts-9a4d8d9``) against 4,267 in tree order
  (``cts-trial-c93cb7b``).
- Hold is repaired after the tree in two sessions with one corner each, FF
  and then SS, instead of once with both corners loaded. With both loaded,
  the divided clocks' latency up to their muxes came from SS at FF too, and
  the repair added 21,000 buffers where FF alone needed 6,928
  (``cts-trial-c93cb7b``). The plan's one delay cell per crossing bit (R9)
  became about four on the ``host_data`` registers.

Clock tree attempt 2: flat clk_div4 gate branches (cts-cded1a4)
================================================================

The tree step of commit cded1a4, run as attempt 1 (``cts-d901fea``) on the
placed database of ``flow-6e3c803``, 4 threads. Three runs on the way there
stopped or were stopped: e1fd938 on a clock gate without a clock net
(``invalid command name "NULL"``), 8c671a1 at the next buffer insertion
after the database edits (``EST-0104 inconsistent parasitics state``), and
8e71687 was stopped by hand once its branch balance was seen to read stale
latencies, since the placement estimate was not renewed between its edits.
8c671a1 also moved the ring mux beside the divider branch buffer, so that
the head's wire has that buffer as its only load.

Cause
-----

In attempt 1 the ``clk_div4`` registers behind the 40 clock gates were the
latest (494 to 510 ps). The tree builder gives each gate an ICGx1 and three
or four BUFx12 levels below it, 120 to 135 ps from the gate's clock pin to
its registers, and then pads the 241 ungated ``clk_div4`` registers with a
chain of six delay buffers (139 ps) to meet them. Measured in OpenSTA at SS
with a plain input edge, an ICGx1 takes 217 ps into 40 fF and an ICGx8DC
43 ps.

Change
------

Each ``clk_div4`` gate with at most ten leaf buffers drives them itself as an
ICGx8DC, and the buffers between are removed. At each divided root the
builder's delay buffers come out of the later child, or a BUFx12 goes in
front of the earlier one, until the two children's means are within 12 ps.
The core gates keep their trees: flattened in 8c671a1, they came out 50 ps
ahead of the ungated core registers.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure at SS (FF where named)
     - attempt 1
     - attempt 2
   * - clk_core min / max / mean, port mean
     - 318.0 / 400.0 / 347.2, 344.3
     - the same
   * - clk_div2 min / max / mean
     - 379.2 / 407.4 / 388.1
     - 387.6 / 415.8 / 396.5 (one root buffer)
   * - clk_div4 min / max / mean, port mean
     - 458.6 / 509.8 / 489.2, 483.5
     - 405.4 / 489.3 / 450.3, 464.5
   * - clk_div4 skew
     - 51.1
     - 83.9
   * - crossings core to div2, div2 to core, core to div4, div4 to core (SS)
     - 77.6, 74.9, 172.0, 180.7
     - 86.0, 83.3, 131.5, 134.2
   * - the same at FF
     - 57.9, 52.1, 102.0, 109.2
     - 57.8, 52.1, 73.5, 76.3
   * - clock pins over 60 ps at TT (placement estimate)
     - 54
     - 66, worst 68.1 ps
   * - hold endpoints and buffers at FF
     - 5,082 and 7,010
     - 3,138 and 6,814
   * - setup after the tree, SS alone
     - -51.1 ps
     - -50.1 ps, -2.8 ns
   * - clock table misses
     - 8
     - 9

The flattened gates took their registers 40 ps earlier, and the branch took
out one delay buffer of the ungated chain. The ``clk_div2`` root was padded
by one buffer for a shortfall of 4 ps (its first step was taken blind), which
put two ``clk_div2`` crossings over 80 ps. The gate list per clock showed the
rest (SS, clock pin, gate output, registers behind it)::

    u_port_1.u_low_gate    ICGx1    clk 359.8  gclk 380.3  128 regs 483.6 to 489.3
    u_port_0.u_word_gate   ICGx1    clk 331.0  gclk 352.8  128 regs 456.3 to 464.5
    u_port_7.entry[1]      ICGx8DC  clk 347.6  gclk 381.8  261 regs 440.2 to 459.3
    u_port_3.entry[1]      ICGx8DC  clk 316.7  gclk 349.3  261 regs 405.4 to 423.9
    u_port_6.header_gate   ICGx8DC  clk 392.1  gclk 409.5   12 regs 433.1 to 434.7

The word and low-word gates have 16 leaves each and kept their ICGx1 and
four levels, and the builder's delay buffers in the ``clk_div4`` trunk, set
for the old gate depths, now spread the gates' clock pins from 317 to 406 ps.
Attempt 3 flattens those gates and takes the delay buffers out. Not run:
global route of this tree.

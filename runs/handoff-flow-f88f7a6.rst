Hand-off views of flow-f88f7a6 (handoff-flow-f88f7a6)
=====================================================

The hand-off views of the final database of ``flow-f88f7a6`` (commit
f88f7a6), each read back, built in a clean clone with its own empty build
folder. The run's build folder was only read. The command, with three
sessions side by side and one thread each::

    make -j3 handoff HANDOFF_FROM=<build folder of flow-f88f7a6> HANDOFF_DIR=build/handoff

It ran twice. At beed11a every view was built and every check passed in
7 min 59 s. At e1f5312, which adds the operating point check below, it ran
again from an empty ``build/handoff``, passed every check in 7 min 50 s and
wrote the same bytes for every view. The working tree of that second build
also held the uncommitted port timing change of the integration figures
(below), which ``make handoff`` does not read, so ``make handoff`` was run
once more on the clean tree of e1f5312. It rebuilt nothing and wrote the
manifest, whose lines follow. The database's sha256 is
``c36c6141a91fb4b694ad154e4b4bd3f7a3263b6b4b818c3b18f37c667c316768``.

Views
-----

.. list-table::
   :header-rows: 1

   * - view
     - bytes
     - sha256
   * - ``mebsuta_cra.gds``
     - 189,862,192
     - ``c29219376e6d86c97556393bb8903a2edf4b73e7f0a8d7e9364e91df285bf8ce``
   * - ``mebsuta_cra.lef``
     - 6,535,070
     - ``57acaff777ed55241b7387be4c2e4b82841419df1432ebcbdb4fd8dd8e9f8cbf``
   * - ``mebsuta_cra.v``
     - 14,261,347
     - ``c79f21188e366b9f17836da01adce5bfad7c8ae5caad403251a332ce3c6b835c``
   * - ``mebsuta_cra.phys.v``
     - 27,173,927
     - ``4632652ef1ee240f30fd1f190bd1e8f72490cb8dd70f230872dd3d799e7b130c``
   * - ``lib/mebsuta_cra_SS.lib``
     - 1,445,671
     - ``cef59712136b7112c0a5623eca1c0b7cea3146f0525b948a30a01f35d2a9435f``
   * - ``lib/mebsuta_cra_TT.lib``
     - 1,443,753
     - ``6f8b499c918b3e05b465ab0ed36a46a95f38e4f7c50962d5b41ce0af9a4b4df6``
   * - ``lib/mebsuta_cra_FF.lib``
     - 1,443,012
     - ``4537d6618095991a33c6d8b3caddb25fd788c9c8cf1fb1d9ab25e0faaa50bfc1``
   * - ``spef/mebsuta_cra_SS.spef``, ``_TT``, ``_FF``
     - 235,880,317 each
     - ``11e0093af1b5150000d244a82a24beb100fa9a8c4826fc7df38024c4deba654f``
       (one extraction)
   * - ``sdc/mebsuta_cra.func_SS.sdc``
     - 716,331
     - ``3ed476506b335747297e3670886b688281fced8b6991b3e0e8adab505b366979``
   * - ``sdc/mebsuta_cra.func_TT.sdc``
     - 716,322
     - ``d8f8fc2dc0bdd2416ab5d5c0057584939914d5509a252fc0589cf49c1dc37475``
   * - ``sdc/mebsuta_cra.func_FF.sdc``
     - 716,325
     - ``6d847f390dab5616d2d05ca47c302c519ea67cecb61d90a7af648aac5fcb343f``
   * - ``sdc/mebsuta_cra.shift_SS.sdc``
     - 715,349
     - ``c7c8fb070fb8399254764919a20db3ce6049b7310c8d25515d85c5ce0b0a894d``
   * - ``sdc/mebsuta_cra.shift_TT.sdc``
     - 715,349
     - ``864a51cc7ad30ec361461f9ddd8a4b4a781e595f5016455cbd95b8f05f14e837``
   * - ``sdc/mebsuta_cra.shift_FF.sdc``
     - 715,349
     - ``ae4c9088611ea1b89170a05b8cd88d5b21b8e29593931949dfc255e014499a3f``

The GDS is the run's ``6_final.gds`` and the netlist its ``6_final.v``,
byte for byte. The views are in the build folder and are not committed.

Read-back checks
----------------

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - what it printed
   * - ports
     - PASS
     - ``abstract 267.192 x 179.55 um, die 267.192 x 179.550 um``; 2,006
       netlist ports, 2,006 signal and 2 supply pins in the abstract, 2,006
       pins in each model, 2,008 ports and 257,962 instances in the netlist
       with physical cells
   * - GDS
     - PASS
     - ``165 masters, 257962 instances in the database; 165 masters, 257962
       instances and 1589335 via cells in the GDS``; the two SRAM masters
       are empty cells
   * - SDC, func and shift at SS, TT and FF (six checks)
     - PASS
     - ``2008 ports within 1.0 ps`` each; largest difference 0.0049 ps
       (func), 0.0043 ps (shift)
   * - model SS
     - PASS
     - ``2004 ports within 10.0 ps``; inputs 0.0, output setup 5.2 ps
       (``cpl_valid``), output hold not judged 167.0 ps (``dec_ready``)
   * - model TT
     - PASS
     - ``2004 ports within 10.0 ps``; inputs 0.0, output setup 5.5 ps
       (``cpl_valid``), output hold not judged 116.2 ps (``dec_ready``)
   * - model FF
     - PASS
     - ``2004 ports within 10.0 ps``; inputs 0.0, output setup 6.8 ps
       (``cpl_valid``), output hold not judged 92.4 ps (``dec_ready``)
   * - operating point (e1f5312 on)
     - pass, each model written
     - SS 0.63 V, 100 C; TT 0.70 V, 25 C; FF 0.77 V, 0 C; process 1.0, as
       the first cell library of each corner

Sessions of the build at e1f5312, one thread each (``checks/*.time``):

.. list-table::
   :header-rows: 1

   * - session
     - SS (s)
     - TT (s)
     - FF (s)
     - peak memory (GB)
   * - standalone SDC, func
     - 89.8
     - 89.5
     - 89.7
     - 2.16
   * - standalone SDC, shift
     - 66.8
     - 64.5
     - 65.8
     - 2.06
   * - timing model
     - 117.0
     - 117.8
     - 113.1
     - 1.74
   * - netlist timing (OpenSTA)
     - 48.0
     - 47.2
     - 46.0
     - 1.41
   * - model timing (OpenSTA)
     - 0.4
     - 0.4
     - 0.6
     - 0.05
   * - SDC check, func
     - 66.2
     - 63.7
     - 64.5
     - 1.92
   * - SDC check, shift
     - 60.3
     - 59.8
     - 60.5
     - 1.84

The views session took 26.1 s (1.24 GB) and the port check 7.8 s (0.65 GB).
The build at beed11a had the same sessions within 7 s of these.

One corner a session
--------------------

Each timing model is written by an OpenROAD session that reads its own
corner's libraries alone: the LVT, SLVT and RVT cells and the two SRAM
libraries, 17 files, with no file of another corner. The netlist side of
the model check reads the same set. Two trial models of FF were written
from the same database with the SS libraries loaded as well, and put
through the check:

.. list-table::
   :header-rows: 1

   * - libraries loaded
     - header of the model
     - delays of the model
     - model check
     - operating point check
   * - FF alone (the hand-off)
     - 0.77 V, 0 C
     - FF (``clk_div2`` root 97.0 ps)
     - PASS
     - pass
   * - SS, then FF
     - 0.63 V, 100 C
     - FF (97.0 ps)
     - PASS
     - FAIL
   * - FF, then SS
     - 0.77 V, 0 C
     - SS (153.3 ps)
     - FAIL, 3,063 differences
     - pass

So OpenSTA links the cells of the library read last, and the model writer
takes the header from the one read first. The model check compares delays
only, and the port check reads pins, so at beed11a a fast model under the
slow header would have been handed off with 0.63 V in its ``voltage_map``.
``liberty_filter.py`` was given the corner and did not use it. From e1f5312
it compares the model's ``nom_voltage``, ``nom_temperature`` and
``nom_process`` with the first cell library of the corner, and the target
fails on a difference. On the trial model with SS read first it stops
with::

    liberty_filter: the model's nom_voltage is 0.63, 0.77 in the corner's cells (.../asap7sc7p5t_AO_LVT_FF_nldm_211120.lib.gz)

The trial model with FF read first fails the model check, for example at
``dec_data`` (1139.8 ps of setup slack in the netlist, 1216.7 ps in the
model) and ``host_data`` (606.8 and 350.4 ps). A test on a short model now covers the
operating point check, and it failed on the filter of beed11a.

The hold guard of the route ECO found that a port load set after the SPEF
is timed wrongly until the SPEF is read again. The netlist timing at SS with
the SPEF read once more after the port loads gave the same slack at every
port within 0.05 ps, so the model check's netlist side is not affected.

Integration figures
-------------------

``scripts/integration_figures.py`` was run as the integration notes give it
(run ``flow-f88f7a6``, commit f88f7a6, the run's sign-off folder), three
times. Its port timing sessions under the project's SDC were compared with
the hand-off's SDC session of func at SS, which reads the same database,
SPEF and SDC:

.. list-table::
   :header-rows: 1

   * - generator at
     - command inputs setup, SDC (ps)
     - decoder inputs hold, SDC (ps)
     - against the hand-off's session
   * - beed11a
     - -78.2
     - 19.5
     - FAIL, 3,703 differences over 1 ps, 104.8 ps at ``cmd_valid``
   * - 09a06d5 (SPEF before the SDC)
     - 28.3
     - 6.8
     - FAIL, 2,308 differences over 1 ps, 11.6 ps at ``dec_data``
   * - 14c032a (and the RVT libraries)
     - 26.5
     - 8.0
     - PASS, 2,008 ports within 1 ps
   * - sign-off, func SS
     - 26.5
     - 8.0
     -

The session read the SDC before the SPEF, so the SDC picked its reference
registers on a tree without wires. It also loaded only the libraries of the
cells in the database, and without RVT the SDC's input drivers became LVT
buffers. With both fixed, the columns under the project's SDC equal
sign-off's figures at SS, and the columns with the neighbours at the targets
moved by up to 2.9 ps (completion outputs hold, 191.7 to 194.6 ps). The
generator's two sessions took 2 min 50 s with three threads. The committed
figures of the run are those of 14c032a.

The clock table of the run was not generated again. Its TSV files, written
by ``make signoff`` of the run, predate the committed table, and the
generator has not changed since 5137a1a. ``clock_table.py --tables``
on them, written to a scratch file, gave the committed file with only the
generator's commit in the first line different.

Tests
-----

``python3 -m pytest -q tests --ignore=tests/netlist`` at fe7e30f: 137 passed in
4 min 30 s. No test reads the documents or records that the later commits
change.

Not run or not checked
----------------------

- DRC and LVS of the GDS, which the hand-off leaves to sign-off. Sign-off of
  ``flow-f88f7a6`` failed both, with 86 drc markers and 59 shorts at the
  router's markers along the south edge, and the GDS carries them.
- A top-level simulation or timing run with the views.
- Timing models of shift mode, which the hand-off does not write. Shift mode
  is handed off as SDC.
- Separate parasitics for each corner, since the kit's extraction rules hold
  one corner.

Hand-off views of eco-8811ea5 (handoff-eco-8811ea5)
===================================================

The hand-off views of the final database of ``eco-8811ea5`` (the route ECO
stage onwards at commit 8811ea5 on the routed database of
``flow-c1e7a7c``), each read back, built at commit 03c11b9 in a clean clone
with its own empty build folder; the run's build folder was only read. The
command, with three sessions side by side and one thread each, beside that
run's sign-off (12 jobs)::

    make -j3 handoff HANDOFF_FROM=<build folder of eco-8811ea5> HANDOFF_DIR=build/handoff

Every view was built and every check passed in 17 min 1 s. The database's
sha256 is ``d2ce0081827b4cfa7b9d31f0a43772c8e32e617394b94a532644ba26265bf8d8``.

Views
-----

.. list-table::
   :header-rows: 1

   * - view
     - bytes
     - sha256

   * - ``mebsuta_cra.gds``
     - 186,059,606
     - ``d426c2eaf5768f026925d6ec4502797e0db90fc771229a4a11d5fbd389c78e33``

   * - ``mebsuta_cra.lef``
     - 6,535,070
     - ``57acaff777ed55241b7387be4c2e4b82841419df1432ebcbdb4fd8dd8e9f8cbf``

   * - ``mebsuta_cra.v``
     - 14,238,165
     - ``46b8cb2cd5ad5eebaa959c65f8103461a04ab00897142c4db7662a24b229d598``

   * - ``mebsuta_cra.phys.v``
     - 27,204,510
     - ``e873445c71d5784362ad5196d97e2f0f9b0edae8b588a9bde25352f86c8de77b``

   * - ``lib/mebsuta_cra_SS.lib``
     - 1,445,680
     - ``a87ac3a7b1de8234dd5d7b2bca0256cf0350d774597f41d065019cd504527a26``

   * - ``lib/mebsuta_cra_TT.lib``
     - 1,443,757
     - ``46bdaff2c44b0d6c78498b31eb583ec6cfb79ab200c717fa3218aad37e522a02``

   * - ``lib/mebsuta_cra_FF.lib``
     - 1,443,025
     - ``746fd6c394774b0a7db293d02382d706e274b719fe523c25924c0dbdfe4618dc``

   * - ``spef/mebsuta_cra_SS.spef``, ``_TT``, ``_FF``
     - 229,514,158 each
     - ``16ec2b1cf8b20e25d1d7b678a1e27683fc587507aeaa9f4f75394cb4ad57edfe``
       (one extraction)

   * - ``sdc/mebsuta_cra.func_SS.sdc``
     - 716,331
     - ``1524dda12fee1e4e5422d495c2633ca8469a507b1e8ff57b46005778225255cf``

   * - ``sdc/mebsuta_cra.func_TT.sdc``
     - 716,325
     - ``87ad680af549a66547a05d4b4c2edb8791eb52b2d2b666a3a33fceaf55ffac47``

   * - ``sdc/mebsuta_cra.func_FF.sdc``
     - 716,325
     - ``e8219263d62f71ef20be7b513ec6ef536ab380b645888982640d618cb52cd68e``

   * - ``sdc/mebsuta_cra.shift_SS.sdc``
     - 715,349
     - ``2e9b73f8411e7d91e4619c3d7c7766d3620e11ed1192f60ea7b902e989ad264b``

   * - ``sdc/mebsuta_cra.shift_TT.sdc``
     - 715,349
     - ``83c9394aac45395c37623c4b970934edda52b18b3beb7c37023ee17257ab04bc``

   * - ``sdc/mebsuta_cra.shift_FF.sdc``
     - 715,349
     - ``61e60f1b37540dfbd5837b2f51dbd7f7cd19d821ae1af38bc26628602862a754``


The GDS is the run's ``6_final.gds`` and the netlist its ``6_final.v``,
byte for byte. The abstract has the same bytes as that of ``flow-f88f7a6``
(pins, obstructions and grid unchanged). The views are in the build folder
and are not committed.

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
       pins in each model, 2,008 ports and 258,644 instances in the netlist
       with physical cells
   * - GDS
     - PASS
     - ``166 masters, 258644 instances in the database; 166 masters, 258644
       instances and 1556301 via cells in the GDS``; the two SRAM masters
       are empty cells
   * - SDC, func and shift at SS, TT and FF (six checks)
     - PASS
     - ``2008 ports within 1.0 ps`` each
   * - model SS, TT, FF
     - PASS
     - ``2004 ports within 10.0 ps`` each; inputs 0.0 ps apart; output
       setup 5.3, 5.7 and 6.9 ps apart at ``cpl_valid`` (SS, TT, FF); output
       hold not judged, 169.5, 118.3 and 94.4 ps apart at ``dec_ready``

The timing models were written one corner a session (``model_SS``,
``model_TT``, ``model_FF``: 225, 220 and 218 s, 1.87 GB each); the
standalone SDC sessions took 199 to 220 s in func and 139 to 143 s in
shift, the SDC checks 132 to 147 s, the netlist timing sessions 111 to
117 s (``checks/*.time``).

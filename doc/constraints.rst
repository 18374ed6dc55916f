Timing constraints
------------------

The block has two constraint files, one for each mode. ``constraints/func.sdc``
times the functional mode and is also the flow's SDC. ``constraints/shift.sdc``
times scan shift and is read only by sign-off. Both are in the kit's units (ps
and fF), and both count port budgets from the mean clock arrival at the port
registers, since the decoder pool and the host DMA build their trees to the
same insertion delay as ours.

Clocks
~~~~~~

.. list-table::
   :header-rows: 1

   * - clock
     - mode
     - defined on
     - period
     - setup uncertainty
     - hold uncertainty
   * - ``clk_core``
     - func
     - port ``clk_core``
     - 1000 ps
     - 30 ps
     - 10 ps
   * - ``clk_div2``
     - func
     - output of ``u_divider/u_div2_mux/u_cell``, divide by 2 from ``clk_core``
     - 2000 ps
     - 60 ps
     - 10 ps
   * - ``clk_div4``
     - func
     - output of ``u_divider/u_div4_mux/u_cell``, divide by 4 from ``clk_core``
     - 4000 ps
     - 120 ps, and 1120 ps from ``clk_div4`` to ``clk_div4``
     - 10 ps
   * - ``clk_ring``
     - func
     - port ``clk_ring``
     - 10000 ps
     - 300 ps
     - 10 ps
   * - ``clk_scan``
     - shift
     - port ``clk_core``
     - 10000 ps
     - 300 ps
     - 10 ps

Setup uncertainty is 3% of each period and hold uncertainty is 10 ps, as the
requirements set. Every cell and net is derated by 5% early and late, and the
two SRAM libraries, which have a typical view only, by 10% on their cell
delays.

The divider flops hold the divided waveforms as data, so each divided clock is
declared as a generated clock on the output of the kit cell ``u_cell`` in its
scan-bypass mux, with ``clk_core`` as master. The divided rising edges then
fall on ``clk_core`` rising edges, and every path between ``clk_core`` and a
divided clock is a one-core-cycle path in both directions. The timer traces
each generated clock's latency from the ``clk_core`` port through the divider
flop and the mux, which is the real path. ``clk_ring`` is declared at its
port and passes ``u_ring_mux`` unchanged.

Synthesis flattens the hierarchy into escaped names, so the mux cell is
``u_divider.u_div2_mux.u_cell`` in the synthesized netlist and in the netlist
that sign-off writes from the database, and ``u_divider/u_div2_mux/u_cell``
where the hierarchy is kept. The SDC searches the cells named ``*u_cell`` and
compares each full name with ``.`` and ``/`` taken alike, so the same file
serves both. A missing mux stops the SDC with an error.

In functional mode ``scan_mode`` is held at 0, so each mux output carries
exactly one clock and the generated clocks are created before the clock tree.
The tree builder needs them to build the divided trees at all, because no clock
reaches the divided sinks otherwise. Two generated clocks on one mux output
stop the tree builder, which is one reason the scan clock is never declared in
the functional file.

Divider restart
~~~~~~~~~~~~~~~

A ``div_sync`` restart can produce one ``clk_div4`` cycle of 3 ns, as the
specification's clock section describes. A path launched and captured by
``clk_div4`` therefore gets 1000 ps of extra setup uncertainty on top of its
120 ps, which is written as an inter-clock uncertainty of 1120 ps from
``clk_div4`` to ``clk_div4``. The decoder input and output delays are declared
against ``clk_div4``, so the decoder ports close in 3 ns as well. Paths between
``clk_div4`` and the other clocks keep their own uncertainty, because the
short cycle starts and ends on ``clk_core`` edges.

Port budgets
~~~~~~~~~~~~

Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output sees 10 fF.
Minimum input and output delays are 0. The maximum delays are these:

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - clock
     - input
     - output
   * - decoder ports
     - ``dec_*``
     - ``clk_div4``
     - 1800 ps
     - 1800 ps
   * - command port
     - ``cmd_*``
     - ``clk_core``
     - 400 ps
     - 400 ps
   * - divider sync and phase
     - ``div_sync``, ``div_phase``
     - ``clk_core``
     - 400 ps
     - 400 ps
   * - host data port
     - ``host_*``
     - ``clk_div2``
     - 1000 ps
     - 1000 ps
   * - completion port
     - ``cpl_*``
     - ``clk_div2``
     - 800 ps
     - 800 ps
   * - register ring
     - ``ring_*``
     - ``clk_ring``
     - 5000 ps
     - 5000 ps
   * - scan ports in func
     - ``scan_in``, ``scan_out``
     - ``clk_core``
     - 400 ps, cut
     - 400 ps, cut
   * - every port in shift
     - all but the clocks and ``scan_mode``, ``scan_en``
     - ``clk_scan``
     - 3000 ps
     - 3000 ps

The delays are set with ``at_mean_arrival`` from the sign-off tool's
``sdc.tcl``. Before the clock tree it gives the plain clock. After the tree
(``::clock_tree_built`` set to 1) it adds as reference pin the port register
whose clock arrival is nearest the mean of its clock, at every corner.

``ring_node_id`` is a strap tied at the top level and never changes. It meets
only ring logic, so it is timed as a ring input with the ring budget, which
costs nothing at 10 ns and leaves no port unconstrained. A false path would
serve as well but adds an exception for no gain.

In shift mode the tester drives and samples every port with the scan clock,
resets included, so all of them get 3000 ps each way. That leaves the block
3.7 ns of the 10 ns period for a path from an input port to an output port,
such as a reset through its bypass to a handshake output.

Exceptions
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - exception
     - mode
     - reason
   * - ``set_case_analysis 0`` on ``scan_mode`` and ``scan_en``
     - func
     - the clock muxes pass the divided and ring clocks, the resets come from
       their synchronizers, and every flop takes its functional input
   * - ``set_case_analysis 1`` on ``scan_mode`` and ``scan_en``
     - shift
     - every clock root is the ``clk_core`` port, the reset ports drive the
       logic directly, and every flop takes its scan input
   * - generated clocks ``clk_div2`` and ``clk_div4`` on inner pins
     - func
     - the divided clocks start at the bypass muxes behind the divider flops
   * - ``set_max_delay 1000 -ignore_clock_latency`` between ``clk_ring`` and
       each of ``clk_core``, ``clk_div2``, ``clk_div4``, both ways, with
       ``set_false_path -hold``
     - func
     - ``clk_ring`` is asynchronous to the core clocks, and every ring
       crossing is a two-flop synchronizer or data held behind one
   * - ``set_max_delay 1000 -ignore_clock_latency -from`` ``rst_n``,
       ``rst_ring_n``, with ``set_false_path -hold``
     - func
     - asynchronous reset ports that enter only the first stage of their
       synchronizers
   * - ``set_false_path -from scan_in``, ``-to scan_out``
     - func
     - ``scan_en`` is held at 0, so no chain shifts and nothing from
       ``scan_in`` is captured, and shift mode times these paths

The ring crossings and the reset inputs are bounded to 1.0 ns datapath-only,
the longest bound the specification allows. A crossing bit then settles within
one core period, so a synchronizer never samples a mix of old and new held
data. The bound is written as ``set_max_delay -ignore_clock_latency`` with
``set_false_path -hold``, because OpenSTA has no ``-datapath_only``, and never
as a clock group, which would remove the bound along with the timing.

Every exception carries its reason in a comment right above it in the SDC.

Flow
~~~~

The flow reads ``constraints/func.sdc`` as its SDC. Port budgets follow the
clock tree, so the flow sources the file again between clock tree synthesis
and timing repair, with ``::clock_tree_built`` set to 1. ORFS has unset
``SDC_FILE`` by then, so ``config.mk`` exports the path as ``CRA_FUNC_SDC``.
The specified driver is the RVT ``BUFx4_ASAP7_75t_R``. A flow that loads no
RVT library gets its LVT twin ``BUFx4_ASAP7_75t_L`` in its place, while
sign-off always loads RVT and uses the specified cell.

Sign-off configuration
~~~~~~~~~~~~~~~~~~~~~~

``signoff/mebsuta_cra.toml`` includes the locked limits and adds what follows
the implementation. It names the flow's netlist, database and GDS, the two
modes with their SDC, and both SRAMs with the kit's LEF and typical Liberty
and our own models. Its own port entries give drivers to the clock and reset
ports and budgets to the ports that the limits leave open (the scan ports in
func, and every port in shift). The scan chains, inserted after placement, are
listed with ``scan_en`` held at 0. The crossings are listed by scheme:

.. list-table::
   :header-rows: 1

   * - crossing
     - scheme
     - structure
   * - ``rst_n``, ``rst_ring_n`` (func only)
     - synchronizer
     - two flops on ``clk_core`` and on ``clk_ring``
   * - ``ring_request``, ``ring_acknowledge``
     - synchronizer
     - two flops on the receiving clock
   * - ``ring_request_op``, ``ring_request_address``, ``ring_request_data``,
       ``ring_response_data``, ``ring_response_error``
     - qualified
     - held from before the strobe until it falls, used only while the
       synchronized strobe is high, and cleared by no reset

In shift mode every flop runs on ``clk_scan``, so that mode has no crossing.

Checks
~~~~~~

The sign-off tool's early run holds both files to the limits on a netlist.
On a flat synthesis of the full top (66,507 cells at SS, SRAMs as black boxes)
``sdc`` and ``constrained`` pass in both modes, and ``exceptions`` passes except
for the two scan false paths, which match no path until the flow stitches the
chains. With 24 stand-in chains stitched into that netlist all four early
checks pass. The crossing entries were tried on the same netlist linked into a
database, where each entry matched and all 3,387 crossings passed. Slack,
clock arrival and the port budgets against the built tree are judged only on
the routed database.

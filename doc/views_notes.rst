Views
=====

``make handoff`` writes every view of ``hsp`` from the final layout into ``build/handoff/``. ``make views`` then copies the abstract and the three timing views into ``views/``, where they are committed, and each sign-off run proves them equal to the ones just built. Two builds from the same layout give the same bytes in every file (``make views-repeat``).

=========================== ==============================================================
File                        Content
=========================== ==============================================================
``hsp.gds``                 layout, macros included
``hsp.lef``                 abstract: pins, supply on met5, the outline obstructed up to met5
``hsp.v``                   final netlist with the stitched scan chains
``hsp.def``                 final placement and routing
``hsp_CORNER.spef``         parasitics from the kit's rules (max, nominal, min)
``hsp_CORNER.lib``          timing view of the functional mode
``hsp_MODE_CORNER.sdc``     constraints of mode ``func`` or ``shift`` at one corner
=========================== ==============================================================

CORNER is one of ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95. The figures below are from the layout of run 005, and the make targets named here give them again for a new layout.

Constraints
-----------

The project SDCs count the port budgets from the mean clock arrival at the registers. They do so through a reference register, near the mean at every corner, that the sign-off procedures pick once the tree is built. The hand-off SDCs hold the same constraints with every port delay resolved to a plain number from the clock edge, so any STA tool reads them without those procedures.

- An input's number is its budget plus the reference register's arrival, late for the setup side and early for the hold side.
- An output's number is its budget minus that arrival, early for the setup side and late for the hold side.

The arrival grows with the corner, and its early and late values differ by the 5% derates. The SRAM derates also change with the corner. There is therefore one file for each mode and corner, and the two modes of a corner share their numbers. The arrivals include the delay of the ``clkbuf_4`` that the SDC puts on each clock port:

============== ========= ========= ============== ==============
Corner         clk early clk late  ring_clk early ring_clk late
============== ========= ========= ============== ==============
ss_100C_1v60   2.896     3.201     1.248          1.379
tt_025C_1v80   1.584     1.750     0.675          0.746
ff_n40C_1v95   1.052     1.163     0.448          0.495
============== ========= ========= ============== ==============

``make views-sdc-check`` times the hand-off netlist with its parasitics under the project SDC and under the hand-off SDC of each mode and corner. It compares the worst setup and hold slack of the block, the worst slack into and out of the SRAMs and the worst setup and hold slack at every port, with a tolerance of 1 ps.

At an output the reference register shares part of the clock tree with the register that drives the port, and the project SDC earns a common-path credit for that share. A number cannot hold the credit, so the hand-off SDC is stricter by exactly that amount, which is taken off before the comparison. We take the hand-off figure as the right one, because the register at the top that the budget stands for shares none of the block's tree. The slacks of the project SDC and the differences are in ns:

===== ============== ======= ======= ============ ======= ==========
Mode  Corner         Setup   Hold    Largest port Largest Largest
                                     difference   credit  SRAM
                                                          difference
===== ============== ======= ======= ============ ======= ==========
func  ss_100C_1v60   0.211   0.547   0.000        0.096   0.000
func  tt_025C_1v80   4.256   0.256   0.000        0.052   0.000
func  ff_n40C_1v95   4.740   0.128   0.000        0.034   0.000
shift ss_100C_1v60   1.410   0.547   0.000        0.123   0.000
shift tt_025C_1v80   6.521   0.256   0.000        0.096   0.000
shift ff_n40C_1v95   8.593   0.128   0.000        0.047   0.000
===== ============== ======= ======= ============ ======= ==========

The worst slacks are equal under both SDCs. These slacks use the hand-off parasitics, which come from the router's own extraction. With them the worst setup slack at ss is 0.211 ns, against 0.446 ns in the same timer with the parasitics that sign-off extracts, so the hand-off set is the pessimistic one.

Timing views
------------

Each timing view is written in a session of its own, from the hand-off SDC of the functional mode at its corner without the driving cells. ``make views-model-check`` puts the view in a one-instance wrapper and times it under the same SDC, and compares it with the block's own timing of the netlist with its parasitics. The setup and hold at every input and the late and early clock-to-output at every output must agree within 10 ps, which leaves room for the lookup between the points of the view's tables. The differences are the view's figure minus the block's, in ns:

============== ======= ======= ================ =================
Corner         Setup   Hold    Clock-to-output  Clock-to-output
                               late             early
============== ======= ======= ================ =================
ss_100C_1v60   +0.002  0.000   -0.005           -0.006
tt_025C_1v80   +0.004  0.000   -0.002           -0.003
ff_n40C_1v95   +0.002  0.000   -0.002           -0.003
============== ======= ======= ================ =================

A positive setup or hold difference and a negative early clock-to-output make the view pessimistic. The late clock-to-output of the view is up to 5 ps early at ss, which is optimistic.

The views cannot carry the following:

- The mean clock arrival. A view's clock tree arcs give the earliest and the latest insertion delay from an ideal clock pin (2.59 and 2.77 ns for ``clk`` at ss), not the mean against which the port budgets count. The budgets stand only in the hand-off SDCs.
- Derates on their delays. The clock-to-output and clock tree arcs are nominal, so the top must apply the block's 5% derates to the view's arcs, as the comparison does. The setup and hold arcs already hold the block's derates.
- The reset bound. The block bounds ``rst_n`` and ``ring_rst_n`` by ``set_max_delay -ignore_clock_latency``. A view gives each reset a recovery arc against its clock instead, which credits the clock's insertion delay. The view is therefore optimistic by about that delay (2.91 ns for ``rst_n`` and 1.29 ns for ``ring_rst_n`` at ss, 1.05 and 0.45 ns at ff). These two rows are printed and not held to the tolerance, and the top must bound both resets itself.
- Scan shift. In the functional mode ``scan_en``, ``test_mode`` and ``scan_in`` are held at 0 and ``scan_out`` is constant, so these ports have no arcs. Shift is timed on the netlist with the shift SDCs.
- Exceptions between ``clk`` and ``ring_clk``. The writer leaves them out, which touches no port path here, because every crossing lies inside the block.

SRAM estimates
--------------

The SRAM has a typical view only, so its delays and checks are derated at the slow and fast corners (*HSP design plan*, section Memories). ``make views-sram-estimate`` writes the slow and fast views again with the SRAM at its typical derates and lists every figure that changes. With this layout none does, because every port is registered and no port path passes through a macro.

The block's own paths into and out of the SRAMs rest on the derate, so their slacks at ss and ff are estimates. In the functional mode, with the hand-off parasitics, they are (ns):

============== ============= ============= ============== =============
Corner         Setup into    Hold into     Setup out of   Hold out of
============== ============= ============= ============== =============
ss_100C_1v60   5.025 (est.)  0.809 (est.)  2.567 (est.)   7.120 (est.)
tt_025C_1v80   8.554         0.408         4.256          6.805
ff_n40C_1v95   9.813 (est.)  0.236 (est.)  4.740 (est.)   6.580 (est.)
============== ============= ============= ============== =============

At tt and ff the worst setup path of the block leaves an SRAM, so the block's worst setup slack at ff (4.740 ns) is an estimate as well.

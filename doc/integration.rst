=====================
HSP integration notes
=====================

The chip holds four copies of ``hsp``, one per receive line. Each copy is a hard block with RF entering on its west edge, the I/Q stream and estimates leaving on its east edge, and its clocks, resets, register ring and scan pins on its south edge. These notes give what the chip team needs to place the copies, feed them and time them. The ports, the ring's frames and the registers are specified in *HSP interface and behaviour*, and the floorplan is derived in *HSP design plan*.

Release 1.5: scan shift and links at the chip
=============================================

Release 1.5 keeps both blocks' layouts, netlists, abstracts and functional timing models of release 1.4. It adds timing models of scan shift at ss and ff for both blocks (section Scan shift), the rule by which a chip joins the copies' ring and scan chains and buffers the links (section Links between copies), and an integration check that builds such a top and times it in both modes (section Integration check). The RTL gains an assertion that synthesis ignores, so the netlists are unchanged.

Release 1.3: two speed grades
=============================

Release 1.3 is one layout signed off at two speed grades: the 80 MHz block (``clk`` at 12.5 ns, configuration ``signoff/hsp.toml``) and the 100 MHz grade (``clk`` at 10.0 ns, ``signoff/hsp_100.toml``). It is a drop-in for release 1.2: the outline, pins, pin order, macro places and power grid are those of releases 1.1 and 1.2, held by the ``frozen`` check in both configurations, and the function, ring, register map and every cycle at the ports are unchanged. ``ring_clk`` and the scan shift clock stay at 25 MHz, and the port budgets stay in ns (5.0 ns at ``rf_*``, 6.25 ns at ``iq_*`` and ``ds_*``, 18 ns on the ring, from the registers' mean clock arrival), so at 100 MHz they take a larger share of the cycle. The layout is built at 10.0 ns, so a chip at 80 MHz gets the same block with more slack. The chip picks the grade by its own clock: the constraints of each grade are in the hand-off SDCs named after its configuration (``hsp_*`` at 12.5 ns, ``hsp_100_*`` at 10.0 ns), and the timing models serve both, because their arcs do not depend on the period (a model at ss written from the 12.5 ns constraints equalled the one from the 10.0 ns constraints but for its first line, run 016). The resets are bounded to one ``clk`` period of the grade. The integration check places the four copies and times them at both grades: on the views of release 1.3 the worst port-budget setup is +3.973 ns at 80 MHz and +1.473 ns at 100 MHz (``iq_data`` at ss), and the worst hold +0.113 ns at ff at both; the models stay within 7.4 ps of the block's own timing at every corner, and the reset recovery arcs are again optimistic, by 1.28 ns (``ring_rst_n``) and 2.98 ns (``rst_n``) at ss (``make views-checks`` and ``make integration-check`` on the views of commit ce77601).

Release 1.2
===========

Release 1.2 is a new layout on the outline, macro places, pins and power grid of release 1.1, so the chip's floorplan does not change. Its abstract equals release 1.1's in its size, its pins with their shapes and layers, and its obstructions. The sign-off command's ``frozen`` check holds ports, pins, pin order and outline to those of release 1.1, and a comparison of the two LEF files finds them equal but for their antenna lines. The pins' antenna values follow the new routing (for example ``ANTENNAPARTIALMETALAREA`` on met4 of the first pin, 43.81 in 1.1 and 52.55 in 1.2), so the chip must run its antenna check again with the new abstract. The timing models are rebuilt and stay within 6.2 ps of the block's own timing at every corner. The block now draws 35.97 mW at tt over the workload's line pairs, against 61.85 mW for release 1.1 over the same window, and the static drop inside it is 0.176%.

Views
=====

``make handoff`` writes every view of ``hsp`` from the final layout into ``build/handoff/``, and ``make views`` copies the abstract, the three timing models of the functional mode, the two of scan shift and the two of capture into ``views/``, where they are committed. The abstract and the models are what the chip reads, and the rest is for timing and sign-off at the chip level. Each sign-off run proves the committed files equal to the ones just built, and two builds from the same layout give the same bytes in every file (``make views-repeat``).

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - Corner
   * - ``hsp.lef``
     - abstract: outline, signal pins, supply straps on met5, the whole outline obstructed from the wells to met5 (released)
     - all
   * - ``hsp_ss_100C_1v60.lib``
     - timing model of the functional mode: port checks, clock-to-output arcs, clock tree paths, pin loads and limits (released)
     - ss_100C_1v60
   * - ``hsp_tt_025C_1v80.lib``
     - timing model, as above (released)
     - tt_025C_1v80
   * - ``hsp_ff_n40C_1v95.lib``
     - timing model, as above (released)
     - ff_n40C_1v95
   * - ``hsp_ss_100C_1v60_shift.lib``, ``hsp_ff_n40C_1v95_shift.lib``
     - timing models of scan shift, library names with the suffix ``_shift`` (released, section Scan shift)
     - ss_100C_1v60, ff_n40C_1v95
   * - ``hsp_ss_100C_1v60_capture.lib``, ``hsp_ff_n40C_1v95_capture.lib``
     - timing models of capture, library names with the suffix ``_capture`` (released, section Capture)
     - ss_100C_1v60, ff_n40C_1v95
   * - ``hsp_func_CORNER.sdc``, ``hsp_shift_CORNER.sdc``, ``hsp_capture_CORNER.sdc``
     - constraints of each mode at the 80 MHz grade (``clk`` at 12.5 ns), with the port delays resolved to numbers from the clock edge at the block's clock port
     - each
   * - ``hsp_100_func_CORNER.sdc``, ``hsp_100_shift_CORNER.sdc``, ``hsp_100_capture_CORNER.sdc``
     - the same at the 100 MHz grade (``clk`` at 10.0 ns in the functional mode; crossings bounded to 10.0 ns in every mode, and the resets in the functional and shift modes)
     - each
   * - ``hsp_CORNER.spef``
     - parasitics of the block's own nets, from the kit's extraction rules (max, nominal and min RC)
     - each
   * - ``hsp.gds``
     - layout, macros included
     - all
   * - ``hsp.v``
     - final netlist with the stitched scan chains
     - all
   * - ``hsp.def``
     - final placement and routing
     - all

CORNER is one of ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95.

The GDS of both blocks (``hsp.gds`` and ``hsp_compact.gds``) holds the metal fill in a fill cell (``hsp_DEF_FILL`` and ``hsp_compact_DEF_FILL``) on the layers ``68/28`` to ``72/28``, and the placement blockages on ``14/0``. Neither is a layer of the kit: the kit's fill layers are ``36/28`` (met1), ``41/28`` (met2), ``34/28`` (met3), ``51/28`` (met4) and ``59/28`` (met5). Magic's rules and KLayout's deck in the block's sign-off do not read these shapes, and a mask flow would not make them (design review, F73). Commit 81aa145, after release 1.8, moves the fill to the kit's fill layers and streams no blockage (run 032), but no release holds that GDS yet: run 033 judged it at the release bars, and every check passed but the sign-off command's Magic run, which timed out on that run's machine (design review, F74). Until one does, the chip drops ``14/0`` and either drops the fill cell and fills the block's area with its own fill, or moves the five fill layers to the kit's fill layers and runs its own rule and density checks on them; on the main block's layout of release 1.8 the fill so moved gave no marker of Magic's full rules in the tiled check.

Timing models
-------------

The figures in this section are from the views of release 1.1 (run 011), the metal-only ECO of the 1.0 layout, where not stated otherwise. Where a figure of the 1.0 views (run 008) differs, it follows in parentheses. For the views of release 1.2 (run 014), ``make views-checks`` passed, with the models within 6.2 ps of the block (largest at ss, ``ring_out_data[3]`` clock to output) and the reset recovery arcs again optimistic by 1.39 ns (``ring_rst_n``) and 2.91 ns (``rst_n``) at ss. The make targets named here give them again for a new layout, and ``make views-checks`` runs all of them.

Constraints
~~~~~~~~~~~

The project SDCs count the port budgets from the mean clock arrival at the registers. They do so through a reference register, near the mean at every corner, that the sign-off procedures pick once the tree is built. The hand-off SDCs hold the same constraints with every port delay resolved to a plain number from the clock edge, so any STA tool reads them without those procedures.

- An input's number is its budget plus the reference register's arrival, late for the setup side and early for the hold side.
- An output's number is its budget minus that arrival, early for the setup side and late for the hold side.

The arrival grows with the corner, and its early and late values differ by the 5% derates. The SRAM derates also change with the corner. There is therefore one file for each mode and corner, and the two modes of a corner share their numbers. The arrivals include the delay of the ``clkbuf_4`` that the SDC puts on each clock port. They are in ns:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` early
     - ``clk`` late
     - ``ring_clk`` early
     - ``ring_clk`` late
   * - ss_100C_1v60
     - 2.7967 (2.7968)
     - 3.0911 (3.0912)
     - 1.3124
     - 1.4505
   * - tt_025C_1v80
     - 1.5270
     - 1.6877 (1.6878)
     - 0.7095
     - 0.7842
   * - ff_n40C_1v95
     - 1.0145
     - 1.1213
     - 0.4707
     - 0.5203

``make views-sdc-check`` times the hand-off netlist with its parasitics under the project SDC and under the hand-off SDC of each mode and corner. It compares the worst setup and hold slack of the block, the worst slack into and out of the SRAMs and the worst setup and hold slack at every port, with a tolerance of 1 ps.

At an output the reference register shares part of the clock tree with the register that drives the port, and the project SDC earns a common-path credit for that share. A number cannot hold the credit, so the hand-off SDC is stricter by exactly that amount, which is taken off before the comparison. We take the hand-off figure as the right one, because the register at the top that the budget stands for shares none of the block's tree. The slacks of the project SDC and the differences are in ns:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
     - Largest port difference
     - Largest credit
     - Largest SRAM difference
   * - func
     - ss_100C_1v60
     - 0.1448
     - 0.5742
     - 0.0000
     - 0.1017 (0.2597)
     - 0.0000
   * - func
     - tt_025C_1v80
     - 4.1482
     - 0.2581 (0.2594)
     - 0.0000
     - 0.1099 (0.0676)
     - 0.0000
   * - func
     - ff_n40C_1v95
     - 4.6768
     - 0.1307 (0.1306)
     - 0.0000
     - 0.0364 (0.0453)
     - 0.0000
   * - shift
     - ss_100C_1v60
     - 1.7363 (1.7376)
     - 0.5742
     - 0.0000
     - 0.1926 (0.2597)
     - 0.0000
   * - shift
     - tt_025C_1v80
     - 6.7676 (6.7680)
     - 0.2468 (0.2463)
     - 0.0000
     - 0.1604 (0.0873)
     - 0.0000
   * - shift
     - ff_n40C_1v95
     - 8.8102 (8.8105)
     - 0.1307 (0.1306)
     - 0.0000
     - 0.0576 (0.0453)
     - 0.0000

The worst slacks are equal under both SDCs. The credits moved more than the slacks, because the reference register is the one nearest the mean arrival, and the ECO's new wires moved the arrivals by fractions of a picosecond, enough to pick another register with a different shared path. These slacks use the hand-off parasitics, which come from the router's own extraction. With them the worst setup slack at ss is 0.145 ns, against 0.450 ns in the same timer with the parasitics that sign-off extracts, so the hand-off set is the pessimistic one.

Model check
~~~~~~~~~~~

Each timing model is written in a session of its own, from the hand-off SDC of the functional mode at its corner without the driving cells. ``make views-model-check`` puts the model in a one-instance wrapper, times it under the same SDC and compares it with the block's own timing of the netlist with its parasitics. The setup and hold at every input and the late and early clock-to-output at every output must agree within 10 ps, which leaves room for the lookup between the points of the model's tables. The table gives the largest difference of each kind, as the model's figure minus the block's, in ns:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup
     - Hold
     - Clock-to-output late
     - Clock-to-output early
   * - ss_100C_1v60
     - +0.0010
     - 0.0000
     - +0.0062
     - -0.0062
   * - tt_025C_1v80
     - +0.0040
     - 0.0000
     - -0.0019
     - -0.0025
   * - ff_n40C_1v95
     - +0.0044
     - 0.0000
     - -0.0020
     - -0.0027

A positive setup, hold or late clock-to-output difference and a negative early clock-to-output make the model pessimistic. The late clock-to-output of the model is also up to 5 ps early at ss (``ds_data[3]``) and 2 ps early at tt and ff, which is optimistic.

The models cannot carry the following:

- The mean clock arrival. A model's clock tree arcs give the earliest and the latest insertion delay from an ideal clock pin (2.67 and 2.81 ns for a rising ``clk`` at ss), not the mean against which the port budgets count. The budgets stand only in the hand-off SDCs.
- Derates on their delays. The clock-to-output and clock tree arcs are nominal, so the top must apply the block's 5% derates to the model's arcs, as the comparison does. The setup and hold arcs already hold the block's derates.
- The reset bound. The block bounds ``rst_n`` and ``ring_rst_n`` by ``set_max_delay -ignore_clock_latency``. A model gives each reset a recovery arc against its clock instead, which credits the clock's insertion delay. The model is therefore optimistic by about that delay (2.82 ns for ``rst_n`` and 1.43 ns for ``ring_rst_n`` at ss, 1.03 and 0.49 ns at ff). These two rows are printed and not held to the tolerance, and the top must bound both resets itself. ``rst_n`` also clears the ring side's core-in-reset flag directly, so the functional models give it a check against ``ring_clk`` as well. ``rst_n`` is asynchronous to ``ring_clk``, and the top bounds that path by the same one core period from the pin, as the integration check does, and not by the ``clk`` budget.
- Scan shift and capture. In the functional mode ``scan_en``, ``test_mode`` and ``scan_in`` are held at 0 and ``scan_out`` is constant, so these ports have no arcs in the functional models. The shift and capture models below carry them.
- Exceptions between ``clk`` and ``ring_clk``. The writer leaves them out, which touches no port path here, because every crossing lies inside the block.

Scan shift
~~~~~~~~~~

Each block has timing models of scan shift at the slow and fast corners beside its functional models, named with the suffix ``_shift``. They are written from the hand-off constraints of shift mode, in which ``scan_en`` and ``test_mode`` are held at 1 and both clocks run at 25 MHz, without the port drivers and one corner at a time, as the functional models are. They give the setup and hold of every ``scan_in`` and the late and early clock-to-output of every ``scan_out``, chains 0 to 6 on ``clk`` and chain 7 on ``ring_clk``. They also hold the data ports' arcs in shift and recovery arcs for both resets, which are optimistic by about the clock insertion delay as in the functional models.

``scan_en`` and ``test_mode`` have no arcs, because shift holds them at 1. The change of ``scan_en`` between shift and capture is timed in capture mode, whose constraints and models give ``scan_en`` setup and hold arcs against both clocks (section Capture). The chip holds ``test_mode`` static in both modes.

``make views-model-check`` compares each shift model with the block's own timing in shift mode at its corner, at every port, as for the functional models. It also fails unless every chain has setup and hold at its ``scan_in`` and late and early clock-to-output at its ``scan_out``, on its own clock. On the views of this release the shift models of ``hsp`` are within 8.2 ps of the block and those of ``hsp_compact`` within 6.3 ps. The late clock-to-output of a ``scan_out`` is early by up to 6.0 ps (``hsp``, ``scan_out[1]`` at ss) and 6.3 ps (``hsp_compact``, ``scan_out[7]`` at ss), which is optimistic. The self-test removes the setup arc of ``scan_in[3]`` and, in a second case, the clock-to-output arcs of ``scan_out[7]``, and the check must fail on both.

Capture
~~~~~~~

In capture the tester drives both clocks at 25 MHz (40 ns) from two channels with no fixed phase between them, so ``clk`` and ``ring_clk`` stay asynchronous, as in the other modes. ``test_mode`` is held at 1, so the reset synchronizers are bypassed and each reset reaches its flops directly, while ``scan_en`` is free to change. Crossings between the domains keep the bound of one core period of the grade (12.5 or 10.0 ns), counted from registers only. ``scan_en``, ``rst_n`` and ``ring_rst_n`` each reach registers or clock gates of both domains, so each is budgeted from each clock's mean arrival, with 18.0 ns for setup and recovery and 0.0 ns for hold and removal. The data ports keep their functional budgets, and the scan ports their shift budgets.

Each block has capture models at the slow and fast corners, named with the suffix ``_capture`` and written from the hand-off constraints of capture as the shift models are. The model writer gives every check at an input as a setup or a hold arc. ``make handoff`` therefore times the block in capture at each corner, and renames the arcs of a reset against a clock to recovery and removal arcs where the block's own checks from that reset are recovery and removal checks. The kinds found are the same for both blocks at both corners:

.. list-table::
   :header-rows: 1

   * - Pin
     - Against ``clk``
     - Against ``ring_clk``
   * - ``scan_en``
     - setup and hold (5,661 registers and clock gates)
     - setup and hold (154)
   * - ``rst_n``
     - recovery and removal (1,410 flops), and setup and hold at 34 data inputs
     - recovery and removal (the two flops of the ring side's core-in-reset flag), and setup and hold at the first one's data input
   * - ``ring_rst_n``
     - setup and hold (the in-reset flag's synchronizer)
     - recovery and removal (57 flops)

The counts are those of ``hsp``. The recovery and removal arcs of ``rst_n`` against ``clk`` also stand for its 34 data checks, and those against ``ring_clk`` for the flag's data input, and each holds the worse of the two. Unlike the functional and shift models, whose reset arcs count the clock insertion delay as a credit against a bound, the capture models' reset arcs agree with the block, because capture times the resets as inputs too.

``make views-model-check`` compares each capture model with the block's own timing in capture at every port, and for each of the three test inputs against each clock apart. Every figure, the resets included, must agree within 10 ps. It also fails unless each test input has the arcs of the table against each clock that the block reaches from it, and no arc against another, and unless the model in its wrapper is timed with the same kinds of check. The check is made per pin and per clock, because ``scan_en`` has arcs to both clocks and a check per pin would still pass with one of them gone. On the views of release 1.6 (run 026) the test inputs agree to 0.1 ps, and the capture models are within 8.2 ps (``hsp``) and 6.3 ps (``hsp_compact``) of the block at every port. The self-test removes the setup arc of ``scan_en`` against ``ring_clk`` and, in a second case, the recovery arc of ``rst_n``, and the check must fail on both, naming the pin and the clock.

On the layouts of release 1.5 the block's own worst removal in capture, under the hand-off constraints without the port drivers, missed at both corners, at the reset synchronizers' own flip-flops (``hsp``: ``ring_rst_n`` -0.007 ns at ss and -0.011 ns at ff; ``hsp_compact``: ``rst_n`` -0.109 and -0.033 ns, ``ring_rst_n`` -0.084 and -0.027 ns). Since the ECO of release 1.6 the sign-off runs find the worst removal at ff at +0.429 ns (``rst_n``) and +0.188 ns (``ring_rst_n``) on ``hsp``, and +0.217 and +0.259 ns on ``hsp_compact``, with the port drivers of the project SDC.

SRAM estimates
~~~~~~~~~~~~~~

The SRAM has a typical view only, so its delays and checks are derated at the slow and fast corners (*HSP design plan*, section Memories). ``make views-sram-estimate`` writes the slow and fast models again with the SRAM at its typical derates and lists every figure that changes. With this layout none does, because every port is registered and no port path passes through a macro.

The block's own paths into and out of the SRAMs rest on the derate, so their slacks at ss and ff are estimates. In the functional mode, with the project SDC and the hand-off parasitics, they are (ns):

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup into
     - Hold into
     - Setup out of
     - Hold out of
   * - ss_100C_1v60
     - 4.539 (est.)
     - 0.877 (est.)
     - 2.379 (est.)
     - 6.923 (est.)
   * - tt_025C_1v80
     - 8.318
     - 0.444
     - 4.148
     - 6.694
   * - ff_n40C_1v95
     - 9.710 (est.)
     - 0.283 (est.)
     - 4.677 (est.)
     - 6.517 (est.)

At tt and ff the worst setup path of the block leaves an SRAM, so the block's worst setup slack at ff (4.677 ns) is an estimate as well.

Placing the block
=================

Pins and keep-outs
------------------

The abstract obstructs the whole outline on every layer up to met5, so the chip neither routes over a copy nor places cells on it. Every pin touches the outline on its routing track, so a copy whose origin lies on a whole number of track pitches of the pin layers (0.46 um in x for met2, 0.68 um in y for met3) keeps all its pins on the chip's tracks. We place the copies unturned.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
     - Region
   * - west
     - ``rf_*``
     - met3
     - within the narrowed west end of the central logic band
   * - east
     - ``iq_*``, ``ds_*``
     - met3
     - within the narrowed east end of the central logic band
   * - south
     - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, scan chains 0 to 6
     - met2
     - the middle gap of the south macro row
   * - south
     - ``ring_*``, scan chain 7
     - met2
     - the eastern gap of the south macro row

The exact pin positions are those of ``hsp.lef``.

Each copy needs routing room on three sides: a strip on the west and east for the RF and output wires and the supply joins, and a channel under its south edge for the clocks, resets, test pins and the ring. Where copies are stacked, the channel under one copy lies along the north edge of the next, which has no pins.

Supply
------

The block's supply straps run on met5 from the west edge to the east edge over the whole 2575.84 x 1317.92 um outline, and each strap is fed at both of its ends. The chip's grid must join every strap at its west and east ends, and these joins are the sources of the block's drop analysis. The requirement allows 2% static drop per rail from the bumps to the cells, and we share it out as 1% for the block, from its strap ends to its cells, and 1% for the chip's grid from the bumps to those strap ends. The two drops add, so the chip's grid must keep to its 1% at the strap ends of every copy.

.. list-table::
   :header-rows: 1

   * - Supply
     - Layer
     - Straps
     - First strap centre
     - Last strap centre
     - Strap ends
   * - ``VGND``
     - met5
     - 48
     - y = 15.76 um
     - y = 1311.08 um
     - x = 0 and x = 2575.84 um
   * - ``VPWR``
     - met5
     - 47
     - y = 29.54 um
     - y = 1297.30 um
     - x = 0 and x = 2575.84 um

Every strap is 1.6 um wide, and the straps of each net repeat at a pitch of 27.56 um, so the two nets alternate every 13.78 um. The shapes are the met5 shapes of the ports ``VPWR`` and ``VGND`` in ``hsp.lef``. The integration check prints the number, width and span of the straps that it finds in the abstract.

Clocks and port budgets
-----------------------

The clock insertion delay inside a copy is at most 3.5 ns at the slow corner, from its ``clk`` pin to its registers, and the chip's clock tree must allow for it. The timing models give the earliest and the latest arrival at the block's registers as their minimum and maximum clock tree paths. At the slow corner, with a ``sky130_fd_sc_hd__clkbuf_4`` at the pin, these are 2.75 ns and 2.89 ns for ``clk`` in the released views of runs 008 and 011.

Every port budget counts from the mean clock arrival at the block's registers, not from the clock pin. An input budget is the time after that arrival at which the data reaches the copy's pin, and an output budget is the time before the next arrival that the chip takes after the copy's pin. Minimum delays are 0 ns. The block was closed with each data input driven by ``sky130_fd_sc_hd__buf_2``, each clock by ``clkbuf_4``, and each output loaded with 20 fF on the east edge and 30 fF on the south edge.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input
     - Output
   * - ``rf_*``
     - ``clk``
     - 5.0 ns
     -
   * - ``iq_*``, ``ds_*``
     - ``clk``
     -
     - 6.25 ns
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 18 ns
     - 18 ns
   * - ``scan_in``, ``scan_out`` (shift mode)
     - both
     - 18 ns
     - 18 ns

The resets are asserted asynchronously and released through the block's own synchronizers. The block's SDC bounds their paths to one ``clk`` period of the grade (12.5 ns, or 10.0 ns at 100 MHz).

The ring passes every byte through each copy with one ``ring_clk`` cycle of latency, and each copy is addressed by its hop count.

Links between copies
--------------------

The chip joins the copies' ring and scan chains in the same order. Copy k's ``ring_out_*`` drives copy k+1's ``ring_in_*``. The chip's ``scan_in[i]`` drives copy 0's ``scan_in[i]``, each copy's ``scan_out[i]`` drives the next copy's ``scan_in[i]``, and the last copy's ``scan_out[i]`` leaves the chip. Chains 0 to 6 shift on ``clk`` and chain 7 on ``ring_clk``, both at 25 MHz, with ``test_mode`` and ``scan_en`` at 1.

Each link must end in a repeater of the type that the block was closed with as its input driver (``sky130_fd_sc_hd__buf_2``), placed in the channel right under the receiving pin, so that the copy sees the slew that it was timed with. A direct link from one copy's pin to the next brings about 1.5 ns of slew to the receiving pin at ff, and its long wire needs diodes. The sending side needs a buffer near the pin as well, because a copy's south output may drive 0.20 pF at ss, which is about a millimetre of channel wire. A link runs for 2.5 to 4 mm around a copy, so it needs a buffer about every 1.5 mm to keep its slew below the 1.5 ns limit at ss.

Shared test inputs
------------------

The chip gives ``scan_en``, ``test_mode``, ``rst_n`` and ``ring_rst_n`` to the four copies from one source each. We run each as a chain up the strip nearer its pins (the west strip for the first three, the east strip for ``ring_rst_n``), with a tap cell (``sky130_fd_sc_hd__buf_4``) at the end of each copy's channel. Each tap drives the next tap and, through a drop cell of the same type beside it, the channel wire back to a repeater of the block's input driver type (``sky130_fd_sc_hd__buf_2``) under the copy's pin. No cell then drives more than one leg, of at most 1.4 mm, as on the links, and the copy sees the slew of the driver that it was closed with. The chain's delay differs from copy to copy by up to about 2.2 ns at ss and 0.75 ns at ff, and the chip must time each copy's pin against its budget from that copy's own clock. Note that ``ring_rst_n`` presents 65 fF at the pin, so even its repeater gives it a slew of about 0.55 ns at ss.

The block's own wire at ``rf_data[4]`` is at the antenna side-area limit of met3 (``ANTENNAMAXSIDEAREACAR`` 400.004 in ``hsp.lef``), so any top wire on that net needs a diode or a driver close to the pin. Every output is driven by a ``buf_4`` or a stronger cell from release 1.7 on, except the scan outputs, whose buffers stand at their pins, because an output's own wire inside the block counts toward the antenna ratio of the chip's receiver and only the driver's diffusion eases it (finding F67 of the design review). The outputs' partial areas in the abstracts give what each receiver takes on, for example 683 um2 of met4 side area on the derivative's ``ring_out_data[5]``, so the chip's antenna check must read them, and a receiver smaller than a ``buf_4`` on such a net needs a diode.

Figures at the slow and fast corners that involve the SRAM macros, such as the arrival at their clock pins inside the insertion delay, rest on the derate of their typical-only view and are estimates.

Integration check
=================

``make integration-check`` builds a test top from the views and checks that a chip can reach and time the block. The views' folder is ``INTEGRATION_VIEWS`` (default ``build/handoff``). Every size and pin is read from the abstract, so the check follows a new outline without edits.

- Four copies stand in one column, unturned, with an 80 um strip on the west and east and a 50 um channel under each copy. A row of cells runs across the die in each channel, and short rows in the west strip beside the RF pins.
- Each west and east pin faces a top port at the die's edge on the same track. Each south input is driven by a cell right under it in the channel, of the type that the block's SDC names as its driver, and that cell is fed from a port, ends a link or ends the drop of a shared test input (section Shared test inputs). Each south output leaves through a ``buf_4`` under its pin.
- The ring and the eight scan chains run from copy 0 to copy 3 as section Links between copies gives. Each link turns into the nearer strip through a ``buf_4`` at the end of the sending copy's channel row and out of it through another at the end of the receiving copy's row. The router does not search a detour of a millimetre around a copy by itself, and would otherwise run such links across the copies.
- The router routes every net on met1 to met4. Antennas are repaired with diodes in the rows after global routing.
- The top is timed with the models at ss_100C_1v60 and ff_n40C_1v95, with parasitics extracted from the routed top. Clocks, test pins, drivers, loads and the port budgets are read from the block's functional SDC and set at each copy's pins. Each budget is counted from the earliest or the latest inner arrival, whichever makes its check harder, because the models do not give the mean.
- Shift mode is timed in sessions of its own at both corners, with the shift models and the block's shift SDC, both clocks at 40 ns and the scan budgets of 18 ns at the copies' scan pins.
- Capture is timed in the same way, with the capture models and the block's capture SDC. Each copy's ``scan_en``, ``rst_n`` and ``ring_rst_n`` carries the budgets of both clocks, and each is judged against each clock that its budgets name. The kind of check that must be timed there is the model's: recovery and removal against the clock whose flops the reset resets, setup and hold otherwise. The session also prints the delay from each shared port to the copies' pins.

It passes when every copy pin lies on its track, the router leaves no violation, every copy pin and every port is reached by its net, every linked input is driven by its repeater within 50 um, no net is over the antenna ratio after routing, both supplies have met5 straps across the block, no top net or copy pin breaks a slew or load limit, every budgeted pin of every copy is timed and meets its setup and hold budget at both corners, in shift mode all 128 scan pins of the four copies have a timed setup and hold check that meets its budget and every scan link meets setup and hold, and in capture each copy's ``scan_en`` has a timed setup and hold check and each reset a timed recovery and removal check (or setup and hold, against the other domain's clock) against each clock, 48 checks in all at each corner, each meeting its budget. Each copy's four shared test inputs must be driven by their repeaters as the linked inputs are. ``make integration-check-selftest`` passes only when the check fails on each of these bad inputs:

- an abstract with ``rf_valid`` moved 0.17 um off its track
- a slow model whose ``rf_valid`` setup grew by 8 ns
- the ring link into ``ring_in_valid`` of copy 3 joined without its repeater. It fails the link rule, not the antenna rule, because diodes placed beside the receiving pin repair such a link too.
- an abstract whose ``rf_data[4]`` gate area is a thousandth of its own, which the diodes cannot repair
- a slow model whose ``ring_out_valid`` may drive only 1 fF
- a slow shift model without the setup arc of ``scan_in[3]``, which must fail naming that pin of every copy
- a slow capture model without the setup arc of ``scan_en`` against ``ring_clk``, which must fail naming that pin and clock of every copy, with 4 of 8 checks timed
- a slow capture model without the recovery arc of ``rst_n``, which must fail in the same way for ``rst_n`` against ``clk``

Before release 1.5 the links were direct and the top had no rows. On such tops the check passed on the released views of release 1.2 (run 014: 432 pins on track, 940 reached, no router violation, worst port-budget setup +3.347 ns at ss and hold +0.185 ns at ff, ring links at least +1.039 ns of hold at ff), of release 1.1 (run 011) and of release 1.0 (run 008, 2575.84 x 1317.92 um), and before them on those of run 007 and of the 2930.2 x 1156.0 um layout of run 005. The figures below are the same for the views of runs 008 and 011.

.. list-table::
   :header-rows: 1

   * - Check
     - ss_100C_1v60
     - ff_n40C_1v95
   * - Worst setup at a budget
     - +3.020 ns (``iq_data``)
     - +4.969 ns (``iq_data``)
   * - Worst hold at a budget
     - +0.801 ns (``ring_in_data``)
     - +0.131 ns (``ring_in_data``)
   * - Ring link setup, worst
     - +29.049 ns
     - +36.590 ns
   * - Ring link hold, worst
     - +4.161 ns
     - +1.260 ns
   * - Pins on track
     - 432 of 432
     -
   * - Router violations
     - 0
     -
   * - Pins and ports reached by their nets
     - 940 of 940
     -

On those views the thinnest hold was at ``ring_in_data[0]`` of copy 3 at the fast corner, whose direct wire from copy 2 was over 2 mm long and brought a slow slew (1.29 ns on the views of run 007), at which the model asks for a longer hold. With a repeater under the pin the ring links' slew is about 0.25 ns, and on the views of release 1.4 the thinnest hold at ff rises from +0.113 ns (direct links) to +0.202 ns (``ring_in_valid`` of copy 2). The earliest inner arrival can be that of an SRAM clock pin, so the margins at both corners rest on the SRAM derate too and are estimates.

On the views of release 1.5, with the links and rows above, the check gives these figures (run 023):

.. list-table::
   :header-rows: 1

   * - Check, views of release 1.5
     - ss_100C_1v60
     - ff_n40C_1v95
   * - Worst setup at a budget, 80 MHz
     - +3.973 ns (``iq_data``)
     - +5.245 ns (``iq_data``)
   * - Worst setup at a budget, 100 MHz
     - +1.473 ns (``iq_data``)
     - +2.745 ns (``iq_data``)
   * - Worst hold at a budget
     - +0.872 ns (``rf_data``)
     - +0.202 ns (``ring_in_valid``)
   * - Ring link setup and hold, worst
     - +29.361 and +4.384 ns
     - +36.558 and +1.401 ns
   * - Scan pins with a timed setup and hold check (shift)
     - 128 of 128
     - 128 of 128
   * - Worst scan budget setup and hold (shift)
     - +18.364 ns (``scan_out``) and +0.477 ns (``scan_in``)
     - +20.544 ns (``scan_out``) and +0.108 ns (``scan_in[3]``)
   * - Scan link setup and hold, worst (shift)
     - +30.677 and +4.115 ns
     - +36.796 and +1.381 ns
   * - Slew and load violations of the top
     - 0
     - 0
   * - Nets over the antenna ratio after routing
     - 0, with 28 diodes
     -
   * - Linked inputs behind their repeater
     - 51 of 51, at most 39.9 um away
     -
   * - Pins on track, router violations, pins and ports reached
     - 432 of 432, 0, 1,314 of 1,314
     -

The shift figures are the same at both grades. The thinnest scan hold is at the copies' ``scan_in[3]`` at ff, whose model asks for the longest hold of the chains' inputs.

Run 029 built the capture models from the layouts of release 1.7 with ``make handoff`` and ran the check on them with the shared test inputs of section Shared test inputs. All 48 checks at the test inputs are timed at each corner, and the capture figures below are the same at both grades of the main block, because the grade's period enters only the block's own crossing bounds. Setup and recovery come first in each cell, then hold and removal, in ns:

.. list-table::
   :header-rows: 1

   * - Pin
     - Clock
     - Checks
     - ``hsp``, ss
     - ``hsp``, ff
     - ``hsp_compact``, ss
     - ``hsp_compact``, ff
   * - ``scan_en``
     - ``clk``
     - setup, hold
     - +14.441, +1.115
     - +19.073, +0.328
     - +11.179, +1.912
     - +18.147, +0.591
   * - ``scan_en``
     - ``ring_clk``
     - setup, hold
     - +14.193, +2.511
     - +19.093, +0.806
     - +11.421, +5.131
     - +18.087, +1.691
   * - ``rst_n``
     - ``clk``
     - recovery, removal
     - +15.692, +0.314
     - +19.614, +0.081
     - +14.865, +0.774
     - +19.297, +0.264
   * - ``rst_n``
     - ``ring_clk``
     - setup, hold
     - +16.638, +1.741
     - +19.934, +0.514
     - +15.406, +3.128
     - +19.473, +1.072
   * - ``ring_rst_n``
     - ``clk``
     - setup, hold
     - +18.665, +1.486
     - +20.688, +0.408
     - +18.158, +1.917
     - +20.485, +0.585
   * - ``ring_rst_n``
     - ``ring_clk``
     - recovery, removal
     - +17.828, +0.408
     - +20.282, +0.078
     - +18.005, +0.378
     - +20.307, +0.093

On the views of release 1.5 the removal of ``ring_rst_n`` missed at all four copies at both corners (-0.239 ns at ss and -0.126 ns at ff on ``hsp``), and on ``hsp_compact`` that of ``rst_n`` as well (-0.099 and -0.045 ns). At copy 0 of ``hsp`` at ss the data reached the pin 1.471 ns after the clock's source edge, and the model asked for it by 1.708 ns. The copies' pins are harder than the block's own figure for these reasons:

- The block's SDC counts the budget at the input of the ``buf_2`` that it was closed with, so its timing adds that cell's delay into the 65 fF of ``ring_rst_n`` (0.344 ns at ss) after the budget. The budget stands at the copy's pin (section Clocks and port budgets), and the top gives no such credit.
- The top counts the budget from the earliest inner arrival of ``ring_clk``, since the model gives no mean. This costs little here, because the ring's registers lie within 12 ps of each other.
- The feed cell under the clock pin is derated in the top, launching early and capturing late (0.043 ns at ss).

The block's own removal at the synchronizers' flip-flops missed too, and the ECO of release 1.6 puts a delay cell ahead of each synchronizer's reset pins (plan, finding F51), which gives the figures above.

With the shared inputs the top holds 32 more cells. On the views of release 1.5 every budget at the copies' pins in the functional and shift modes stayed within 2 ps of the figures above. On the views of release 1.7 (``clkbuf_16`` trunk, ``buf_4`` at every output that a smaller buffer drove) the check gives these figures (run 029; release 1.6 in brackets):

.. list-table::
   :header-rows: 1

   * - Check, views of release 1.7
     - ``hsp``
     - ``hsp_compact``
   * - Worst setup at a budget, ss, 80 MHz
     - +3.853 ns (``iq_data``; +3.497)
     - +3.756 ns (``ds_data``; +3.576)
   * - Worst setup at a budget, ss, 100 MHz
     - +1.353 ns (``iq_data``; +0.997)
     -
   * - Worst hold at a budget, ff
     - +0.066 ns (``ring_in_valid``; +0.069)
     - +0.022 ns (``rf_data[10]``; +0.023)
   * - Worst scan hold, ff (shift)
     - +0.066 ns (``scan_in[3]``; +0.095)
     - +0.115 ns (``scan_in[2]``; +0.115)
   * - Diodes after routing
     - 25 (23)
     - 13 (16)

The ring and scan links keep at least +4.149 ns of hold at ss and +1.369 ns at ff on ``hsp``, and 51 linked and 16 shared inputs stand behind their repeaters, at most 44.9 um away.

The check leaves out the following.

- The chip's clock tree, power grid and drop are not built. The clocks reach the copies through the feed cells alone.
- Capture is judged at the test inputs alone. The data ports keep their functional budgets there at a longer period, and the scan ports their shift budgets, which the functional and shift sessions time.
- The diodes depend on the router's repair, which also adds some of its own during detailed routing, so their count changes with the top.

Compact derivative
==================

The compact derivative is the same design built with the define ``HSP_COMPACT`` for a lower-cost chip, with six SRAM macros on a smaller outline (*HSP design plan*, section Compact derivative). It is signed off at the 80 MHz grade alone, with ``clk`` at 12.5 ns (configuration ``signoff/hsp_compact.toml``), and has no 100 MHz grade. Its ports, clocks, resets, modes, ring frames, drivers, loads and port budgets are those of ``hsp``, so the sections above hold for it except where this section says otherwise.

Cell name and views
-------------------

The chip places the derivative as the cell ``hsp_compact``. Its layout keeps the top ``hsp``, because the testbench and the sign-off runs instantiate that name, and ``make compact-handoff`` renames the top in every view that it writes into ``build/compact/handoff/``. A chip that binds the main block's views to an ``hsp_compact`` instance, or the derivative's views to an ``hsp`` instance, therefore finds no cell of that name when it links, instead of being built or timed with the wrong block. ``make compact-views`` copies the abstract, the three timing models, the two shift models and the two capture models into ``views/``.

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - Where the name ``hsp_compact`` stands
   * - ``hsp_compact.lef``
     - abstract, made as ``hsp.lef``
     - ``MACRO`` and ``FOREIGN``
   * - ``hsp_compact_CORNER.lib``
     - timing model of the functional mode, made as ``hsp_CORNER.lib``
     - cell name, and library name ``hsp_compact_CORNER``
   * - ``hsp_compact_CORNER_shift.lib``
     - timing model of scan shift at ss and ff, made as ``hsp_CORNER_shift.lib``
     - cell name, and library name ``hsp_compact_CORNER_shift``
   * - ``hsp_compact_CORNER_capture.lib``
     - timing model of capture at ss and ff, made as ``hsp_CORNER_capture.lib``
     - cell name, and library name ``hsp_compact_CORNER_capture``
   * - ``hsp_compact_func_CORNER.sdc``, ``hsp_compact_shift_CORNER.sdc``, ``hsp_compact_capture_CORNER.sdc``
     - constraints of each mode at 80 MHz, with the port delays resolved to numbers
     - ``current_design``
   * - ``hsp_compact_CORNER.spef``
     - parasitics of the block's own nets
     - ``*DESIGN``
   * - ``hsp_compact.gds``
     - layout, macros included
     - top cell, and its fill cell ``hsp_compact_DEF_FILL``
   * - ``hsp_compact.v``
     - final netlist with the stitched scan chains
     - module name
   * - ``hsp_compact.def``
     - final placement and routing
     - ``DESIGN``

Instance, net and pin names inside the views are those of the layout. ``make compact-views-checks`` runs the checks of section Timing models on the renamed files (the repeated build, the hand-off SDCs against the project SDCs on the renamed netlist, the models in a wrapper that instantiates ``hsp_compact``, and the SRAM estimate), and ``make compact-views-checks-selftest`` fails on the same bad inputs as for ``hsp``. The figures are in ns:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Worst setup slack of the functional mode at ss_100C_1v60, project and hand-off SDC
     - +1.218 under both SDCs
   * - Largest difference between a model and the block, over the corners
     - +0.0016 (setup) and -0.0052 (clock-to-output), within 5.2 ps
   * - Reset recovery arcs at ss_100C_1v60, optimistic by (``rst_n``, ``ring_rst_n``)
     - 2.97 and 1.43
   * - Figures that change with the SRAM at its typical derates
     - none

Register map
------------

The register map is that of ``hsp`` with one difference in the libraries (*HSP interface and behaviour*, section Compact derivative). Each library stores 8 words a set, ``k = 0..7`` of each set ``s``. The words ``16 s + k`` with ``k >= 8`` are not stored. Their addresses have bit 3 set (0x1008 to 0x100F, 0x1018 to 0x101F and so on in ``HLIB``, and the same in ``FLIB``). A write to such a word is accepted with the usual status byte and timing and changes nothing, and a read returns 0. The derivative is built at 16 taps, whose bursts read only words ``k < 8``, so its filtering and retune are those of ``hsp`` with the same stored words.

The ``ID`` register is shared, and reads 0x48530110 in both blocks. Software can therefore tell the blocks apart only by writing a nonzero value to a library word with ``k >= 8`` and reading it back. The derivative returns 0, and ``hsp`` returns the value written. The write is harmless in both, because at 16 taps no burst reads that word.

Placing the derivative
----------------------

The outline is 2,420 x 1,210 um. The pins keep the main block's edges, layers and order along each edge, but stand at other places. The west and east groups are in the middle of the band between the macro rows, and the south groups come up the two gaps of the south macro row.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
     - Span
   * - west
     - ``rf_*``
     - met3
     - y 561.34 to 645.66 um (pin centres)
   * - east
     - ``iq_*``, ``ds_*``
     - met3
     - y 571.54 to 636.82 um
   * - south
     - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, scan chains 0 to 6
     - met2
     - x 694.83 to 720.59 um
   * - south
     - ``ring_*``, scan chain 7
     - met2
     - x 1,407.83 to 1,433.59 um

The exact positions are those of ``hsp_compact.lef``. Every pin touches the outline on its track, so the copies' origins follow the same rule as those of ``hsp`` (0.46 um in x, 0.68 um in y), and each copy needs the same strips and channel.

The supply straps run on met5 from the west edge to the east edge at the main block's width and pitch, and the chip's grid must join each of them at both ends with the same share of the drop (1% for the block and 1% for the chip's grid).

.. list-table::
   :header-rows: 1

   * - Supply
     - Straps
     - First strap centre
     - Last strap centre
   * - ``VGND``
     - 44
     - 13.78 um
     - 1,198.86 um
   * - ``VPWR``
     - 43
     - 27.56 um
     - 1,185.08 um

The models give the earliest and the latest arrival of ``clk`` at the registers at the slow corner as 2.868 and 3.068 ns, with a ``clkbuf_4`` at the pin. The resets are bounded to 12.5 ns.

Integration check of the derivative
-----------------------------------

``make compact-integration-check`` builds the test top of section Integration check from the derivative's views (``build/compact/handoff/`` by default, or ``INTEGRATION_VIEWS=views``) and times it at 80 MHz alone. The copies, strips, channel, drivers, loads and budgets are those of ``hsp``, and the outline and pins are read from ``hsp_compact.lef``. ``make compact-integration-check-selftest`` passes only when the check fails on the same bad inputs as for ``hsp``.

.. list-table::
   :header-rows: 1

   * - Check, views of release 1.5
     - ss_100C_1v60
     - ff_n40C_1v95
   * - Worst setup at a budget
     - +3.746 ns (``ds_data``)
     - +5.149 ns (``ds_data``)
   * - Worst hold at a budget
     - +0.424 ns (``rf_data[4]``)
     - +0.024 ns (``rf_data[4]``)
   * - Ring link setup and hold, worst
     - +28.021 and +4.751 ns
     - +36.076 and +1.521 ns
   * - Scan pins with a timed setup and hold check (shift)
     - 128 of 128
     - 128 of 128
   * - Worst scan budget setup and hold (shift)
     - +18.225 ns (``scan_out``) and +0.490 ns (``scan_in``)
     - +20.530 ns (``scan_out``) and +0.098 ns (``scan_in[2]``)
   * - Scan link setup and hold, worst (shift)
     - +31.694 and +3.892 ns
     - +37.100 and +1.305 ns
   * - Slew and load violations of the top
     - 0
     - 0
   * - Nets over the antenna ratio after routing
     - 0, with 25 diodes
     -
   * - Linked inputs behind their repeater
     - 51 of 51, at most 39.2 um away
     -
   * - Pins on track, router violations, pins and ports reached
     - 432 of 432, 0, 1,311 of 1,311
     -

In capture (run 026) all 48 checks at the test inputs are timed at each corner. Setup and recovery come first in each cell, then hold and removal, in ns:

.. list-table::
   :header-rows: 1

   * - Pin
     - Clock
     - Checks
     - ss_100C_1v60
     - ff_n40C_1v95
   * - ``scan_en``
     - ``clk``
     - setup, hold
     - +13.774, +1.490
     - +18.945, +0.488
   * - ``scan_en``
     - ``ring_clk``
     - setup, hold
     - +12.818, +3.214
     - +18.671, +1.056
   * - ``rst_n``
     - ``clk``
     - recovery, removal
     - +14.581, **-0.099**
     - +19.278, **-0.045**
   * - ``rst_n``
     - ``ring_clk``
     - setup, hold
     - +16.370, +2.416
     - +19.826, +0.773
   * - ``ring_rst_n``
     - ``clk``
     - setup, hold
     - +18.288, +1.833
     - +20.585, +0.555
   * - ``ring_rst_n``
     - ``ring_clk``
     - recovery, removal
     - +18.062, **-0.177**
     - +20.375, **-0.110**

Both resets miss their removal at every copy, as the derivative's own removal does (section Capture), by more at the pins for the reasons given for ``hsp``. With the shared inputs the functional and shift budgets stay within 2 ps of the table above, and the router adds 27 diodes.

On the views of release 1.4, with direct links and no rows in the top (run 020), the worst setup was +3.747 and +5.149 ns, worst hold +0.412 and +0.026 ns (``rf_data[4]``), ring links +28.372 and +36.191 ns of setup and +3.813 and +1.235 ns of hold, at ss and ff.

On the views of release 1.5 the worst hold at ff is at ``rf_data[4]`` of a copy, +0.024 ns against +0.202 ns for the main block's worst pin (on those of release 1.6, +0.023 ns at ``rf_data[10]`` against +0.069 ns at the main block's ``ring_in_valid``), and its cause lies in the derivative's floorplan. The top's driver, wire, slew and inner arrival are nearly the same for both blocks (inner early arrival 1.028 against 1.023 ns at ff), and the difference is the models' hold arc at the pin, 0.944 ns for the derivative against 0.723 ns for the main block at ff.

- The derivative's west edge faces the line buffer's macros, so the port buffers of ``rf_*`` stand at the west end of the band, about 600 um inside (``rf_data[4]``'s ``buf_1`` at x = 601.7 um). The pin drives that wire itself, and its load is 92 fF against the main block's 5.6 fF.
- In the main block the port buffers stand beside the pins, and the layout's hold repair made 16 of them delay cells (``dlygate4sd3_1``). The derivative's layout has none, so its data reaches the first registers about a delay cell's time earlier, and the model asks for that much more hold.

The derivative meets its own hold budget at every input in sign-off and the test top's at every pin, so this is no fault of the block and the layout stays as released. A chip that adds hold margin at the blocks' inputs should count on the derivative's figure.

Port note from IHP SG13G2
=========================

The RTL is shared between the kits, and only the wrappers in ``rtl/sky130/`` and ``rtl/ihp/`` differ. The IHP reference build ends at synthesis, while the sky130 build is the final layout of run 008 (2575.84 x 1317.92 um), whose cells release 1.1 keeps. The counts below are taken from the IHP reference netlist and from the final netlist of that layout, and the clock networks were traced from the ``clk`` and ``ring_clk`` ports through buffers, inverters and clock gates to the register clock pins. Five more ``clkbuf_8`` cells in the sky130 netlist drive data nets and are not counted.

.. list-table::
   :header-rows: 1

   * - Function
     - IHP SG13G2
     - sky130hd
   * - RAM macro (``hsp_ram_1024x32``)
     - ``RM_IHPSG13_1P_1024x32_c2_bm_bist``, one per wrapper (4), BIST tied off, ``A_DLY`` high
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``, two per wrapper selected by address bit 9 (8), port 1 held deselected
   * - Clock gate (``hsp_clock_gate``)
     - ``sg13g2_slgcp_1`` (43 in release 1.1, 77 in release 1.2, whose wrappers gate the macro and the read register)
     - ``sky130_fd_sc_hd__sdlclkp_2`` in the wrapper. The layout of run 008 copies and sizes the gates to ``sdlclkp_1`` (12), ``sdlclkp_2`` (19) and ``sdlclkp_4`` (69), and that of release 1.2 (run 014) to ``sdlclkp_1`` (34), ``sdlclkp_2`` (22) and ``sdlclkp_4`` (47). In both kits the test enable is ``scan_en`` from release 1.1 on
   * - Synchronizer flops (``hsp_sync``, 4 instances, 8 flops)
     - ``sg13g2_dfrbpq_1``
     - ``sky130_fd_sc_hd__sdfrtp_1``, the scan flop swapped in after the floorplan
   * - Reset-synchronizer flops (``hsp_reset_sync``, 2 instances, 4 flops)
     - ``sg13g2_dfrbpq_1``
     - ``sky130_fd_sc_hd__sdfrtp_1``
   * - Reset-synchronizer test bypass
     - ``sg13g2_mux2_1``, ``sg13g2_mux2_2``
     - ``sky130_fd_sc_hd__mux2_2``
   * - Clock buffers
     - none, since the build has no clock tree
     - ``sky130_fd_sc_hd__clkbuf_16`` (205) and ``clkbuf_8`` (328)
   * - Clock inverters
     - none
     - none

Read data is registered in the wrapper on both kits and is available one cycle after the address edge. On sky130 the macro drives its data after the falling edge, so the read register captures half a cycle after the macro's output. The IHP build's 5,950 registers are all ``sg13g2_dfrbpq_1`` but one ``sg13g2_dfrbpq_2``, and the sky130 layout's are scan flops throughout.

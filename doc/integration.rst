=====================
HSP integration notes
=====================

The chip holds four copies of ``hsp``, one per receive line. Each copy is a hard block with RF entering on its west edge, the I/Q stream and estimates leaving on its east edge, and its clocks, resets, register ring and scan pins on its south edge. These notes give what the chip team needs to place the copies, feed them and time them. The ports, the ring's frames and the registers are specified in *HSP interface and behaviour*, and the floorplan is derived in *HSP design plan*.

Release 1.3: two speed grades
=============================

Release 1.3 is one layout signed off at two speed grades: the 80 MHz block (``clk`` at 12.5 ns, configuration ``signoff/hsp.toml``) and the 100 MHz grade (``clk`` at 10.0 ns, ``signoff/hsp_100.toml``). It is a drop-in for release 1.2: the outline, pins, pin order, macro places and power grid are those of releases 1.1 and 1.2, held by the ``frozen`` check in both configurations, and the function, ring, register map and every cycle at the ports are unchanged. ``ring_clk`` and the scan shift clock stay at 25 MHz, and the port budgets stay in ns (5.0 ns at ``rf_*``, 6.25 ns at ``iq_*`` and ``ds_*``, 18 ns on the ring, from the registers' mean clock arrival), so at 100 MHz they take a larger share of the cycle. The layout is built at 10.0 ns, so a chip at 80 MHz gets the same block with more slack. The chip picks the grade by its own clock: the constraints of each grade are in the hand-off SDCs named after its configuration (``hsp_*`` at 12.5 ns, ``hsp_100_*`` at 10.0 ns), and the timing models serve both, because their arcs do not depend on the period (a model at ss written from the 12.5 ns constraints equalled the one from the 10.0 ns constraints but for its first line, run 016). The resets are bounded to one ``clk`` period of the grade. The integration check places the four copies and times them at both grades: on the views of release 1.3 the worst port-budget setup is +3.973 ns at 80 MHz and +1.473 ns at 100 MHz (``iq_data`` at ss), and the worst hold +0.113 ns at ff at both; the models stay within 7.4 ps of the block's own timing at every corner, and the reset recovery arcs are again optimistic, by 1.28 ns (``ring_rst_n``) and 2.98 ns (``rst_n``) at ss (``make views-checks`` and ``make integration-check`` on the views of commit ce77601).

Release 1.2
===========

Release 1.2 is a new layout on the outline, macro places, pins and power grid of release 1.1, so the chip's floorplan does not change. Its abstract equals release 1.1's in its size, its pins with their shapes and layers, and its obstructions. The sign-off command's ``frozen`` check holds ports, pins, pin order and outline to those of release 1.1, and a comparison of the two LEF files finds them equal but for their antenna lines. The pins' antenna values follow the new routing (for example ``ANTENNAPARTIALMETALAREA`` on met4 of the first pin, 43.81 in 1.1 and 52.55 in 1.2), so the chip must run its antenna check again with the new abstract. The timing models are rebuilt and stay within 6.2 ps of the block's own timing at every corner. The block now draws 35.97 mW at tt over the workload's line pairs, against 61.85 mW for release 1.1 over the same window, and the static drop inside it is 0.176%.

Views
=====

``make handoff`` writes every view of ``hsp`` from the final layout into ``build/handoff/``, and ``make views`` copies the abstract and the three timing models into ``views/``, where they are committed. The abstract and the models are what the chip reads, and the rest is for timing and sign-off at the chip level. Each sign-off run proves the committed files equal to the ones just built, and two builds from the same layout give the same bytes in every file (``make views-repeat``).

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
   * - ``hsp_func_CORNER.sdc``, ``hsp_shift_CORNER.sdc``
     - constraints of each mode at the 80 MHz grade (``clk`` at 12.5 ns), with the port delays resolved to numbers from the clock edge at the block's clock port
     - each
   * - ``hsp_100_func_CORNER.sdc``, ``hsp_100_shift_CORNER.sdc``
     - the same at the 100 MHz grade (``clk`` at 10.0 ns in the functional mode; crossings and resets bounded to 10.0 ns in both)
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
- The reset bound. The block bounds ``rst_n`` and ``ring_rst_n`` by ``set_max_delay -ignore_clock_latency``. A model gives each reset a recovery arc against its clock instead, which credits the clock's insertion delay. The model is therefore optimistic by about that delay (2.82 ns for ``rst_n`` and 1.43 ns for ``ring_rst_n`` at ss, 1.03 and 0.49 ns at ff). These two rows are printed and not held to the tolerance, and the top must bound both resets itself.
- Scan shift. In the functional mode ``scan_en``, ``test_mode`` and ``scan_in`` are held at 0 and ``scan_out`` is constant, so these ports have no arcs. Shift is timed on the netlist with the shift SDCs.
- Exceptions between ``clk`` and ``ring_clk``. The writer leaves them out, which touches no port path here, because every crossing lies inside the block.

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

The ring passes every byte through each copy with one ``ring_clk`` cycle of latency, and each copy is addressed by its hop count. A copy's ``ring_out_*`` may drive the next copy's ``ring_in_*`` directly, and the link is then timed by the models on both sides.

Figures at the slow and fast corners that involve the SRAM macros, such as the arrival at their clock pins inside the insertion delay, rest on the derate of their typical-only view and are estimates.

Integration check
=================

``make integration-check`` builds a test top from the views and checks that a chip can reach and time the block. The views' folder is ``INTEGRATION_VIEWS`` (default ``build/handoff``). Every size and pin is read from the abstract, so the check follows a new outline without edits.

- Four copies stand in one column, unturned, with a 40 um strip on the west and east and a 50 um channel under each copy.
- Each west and east pin faces a top port at the die's edge on the same track. Each south input is driven by a cell right under it in the channel, of the type that the block's SDC names as its driver, and that cell is fed from a port. The ring runs from copy 0 to copy 3, each copy's ring output driving the next copy's ring input.
- The router routes every net on met1 to met4.
- The top is timed with the models at ss_100C_1v60 and ff_n40C_1v95, with parasitics extracted from the routed top. Clocks, test pins, drivers, loads and the port budgets are read from the block's functional SDC and set at each copy's pins. Each budget is counted from the earliest or the latest inner arrival, whichever makes its check harder, because the models do not give the mean.

It passes when every copy pin lies on its track, the router leaves no violation, every copy pin and every port is reached by its net, both supplies have met5 straps across the block, and every budgeted pin of every copy is timed and meets its setup and hold budget at both corners. ``make integration-check-selftest`` passes only when the check fails on an abstract with ``rf_valid`` moved 0.17 um off its track, and on a slow model whose ``rf_valid`` setup grew by 8 ns.

The check passed on the released views of release 1.2 (run 014: 432 pins on track, 940 reached, no router violation, worst port-budget setup +3.347 ns at ss and hold +0.185 ns at ff, ring links at least +1.039 ns of hold at ff), of release 1.1 (run 011) and of release 1.0 (run 008, 2575.84 x 1317.92 um), and before them on those of run 007 and of the 2930.2 x 1156.0 um layout of run 005. The figures below are the same for the views of runs 008 and 011.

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

The thinnest hold is at ``ring_in_data[0]`` of copy 3 at the fast corner. Its wire from copy 2 is over 2 mm long and brings a slow slew (1.29 ns on the views of run 007), at which the model asks for a longer hold. The earliest inner arrival can be that of an SRAM clock pin, so the margins at both corners rest on the SRAM derate too and are estimates.

The check leaves out the following.

- Antenna ratios of the top's nets are not judged. In the test top the router left three of the long ring links over the antenna ratio, since there are no rows beside them for diodes. A chip that chains the copies directly should put a repeater on each ring link, which also shortens the slew above.
- The scan budgets belong to shift mode, and the models are written for the functional mode only, so scan timing at the copies' pins is not checked.
- The chip's clock tree, power grid and drop are not built. The clocks reach the copies through the feed cells alone.

Compact derivative
==================

The compact derivative is the same design built with the define ``HSP_COMPACT`` for a lower-cost chip, with six SRAM macros on a smaller outline (*HSP design plan*, section Compact derivative). It is signed off at the 80 MHz grade alone, with ``clk`` at 12.5 ns (configuration ``signoff/hsp_compact.toml``), and has no 100 MHz grade. Its ports, clocks, resets, modes, ring frames, drivers, loads and port budgets are those of ``hsp``, so the sections above hold for it except where this section says otherwise.

Cell name and views
-------------------

The chip places the derivative as the cell ``hsp_compact``. Its layout keeps the top ``hsp``, because the testbench and the sign-off runs instantiate that name, and ``make compact-handoff`` renames the top in every view that it writes into ``build/compact/handoff/``. A chip that binds the main block's views to an ``hsp_compact`` instance, or the derivative's views to an ``hsp`` instance, therefore finds no cell of that name when it links, instead of being built or timed with the wrong block. ``make compact-views`` copies the abstract and the three timing models into ``views/``.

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
   * - ``hsp_compact_func_CORNER.sdc``, ``hsp_compact_shift_CORNER.sdc``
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

``make compact-integration-check`` builds the test top of section Integration check from the derivative's views (``build/compact/handoff/`` by default, or ``INTEGRATION_VIEWS=views``) and times it at 80 MHz alone. The copies, strips, channel, drivers, loads and budgets are those of ``hsp``, and the outline and pins are read from ``hsp_compact.lef``. ``make compact-integration-check-selftest`` passes only when the check fails on the same two bad inputs as for ``hsp``.

.. list-table::
   :header-rows: 1

   * - Check
     - ss_100C_1v60
     - ff_n40C_1v95
   * - Worst setup at a budget
     - +3.747
     - +5.149
   * - Worst hold at a budget
     - +0.412
     - +0.026 (``rf_data[4]``)
   * - Ring link setup, worst
     - +28.372
     - +36.191
   * - Ring link hold, worst
     - +3.813
     - +1.235
   * - Pins on track
     - 432 of 432
     -
   * - Router violations
     - 0
     -
   * - Pins and ports reached by their nets
     - 940 of 940
     -

The figures are those of the views of commit 342a768 (``make compact-views-checks`` and ``make compact-integration-check``, run 020). The worst hold at ff, +0.026 ns at ``rf_data[4]`` of a copy, is thinner than the main block's +0.113 ns, and its cause inside the block was not traced. A chip that adds hold margin at the block's inputs should count on the derivative's figure.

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

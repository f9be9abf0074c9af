=======================================
Run 011: sign-off of the metal-only ECO
=======================================

Release 1.1 takes the clock gates' test enable from ``scan_en`` (finding F11). ``make signoff SIGNOFF_FLAGS=--record`` on commit 18ffde4, from an empty layout folder on 8 threads, synthesized the 1.1 RTL, rebuilt the release 1.0 layout from ``release/1.0/hsp.v.gz`` (``make start``), ran the metal-only ECO on its routed database (``make eco-final``), built the hand-off views and ran the full sign-off and the own checks with their self-tests. It took 17.9 minutes. ``signoff/excerpts/run-011.txt`` holds the verdict lines, the main figures and the own checks.

::

    PASS  frozen       9 of 9 items passed, 198 s
    PASS  equiv        6 of 6 items passed, 117 s
    PASS  rtl          7 of 7 items passed, 730 s
    PASS  drc          3 of 3 items passed, 901 s
    SIGNOFF PASS hsp: 31 passed; not applicable: levels, faults, record

The ECO was right first time, so no other attempt was made.

Start
=====

``make start`` runs the unchanged flow on the release 1.0 netlist in ``build/start``. Its DEF, database, netlist and SPEF are byte-identical to those of release run 009, and its GDS is equal to run 009's in every shape, as KLayout's layout comparison found, and differs only in its time stamps. A checkout of commit eeb9e44 rebuilt by its own ``make synth final`` gave the same DEF, netlist and SPEF again, so release 1.0 stays buildable at its commit.

ECO
===

The stage walked the ``test_mode`` network (30 nets, 100 gate test enables, 10 other loads: the two reset bypass muxes and the eight scan output gates) and moved 50 pins. 46 were gates' ``SCE`` pins on nets that also reach the other loads, and 4 were buffer inputs whose buffers drive gates alone (5, 1, 16 and 32 gates). Each went to the nearest ``scan_en`` net of the same polarity, 3.0 to 58.4 um from its nearest pin. No cell became idle. From the stage's report::

    test_mode network: 30 nets, 100 gate test enables, 10 other loads
    pins to move: 50, carrying 100 gate test enables
    nets routed again: 46 (net1922 net1933 ... net4272)
    router markers: 0, antenna violations: 0
    touched nets: worst slew 0.750 ns (net2167), limit 1.5 ns
    whole block, both corners: 0 slew and 0 capacitance violations

The router's first pass left 5 markers (3 met1 spacing and 2 shorts, on met1 and met4) and its second none. To clear them it moved six nets that the ECO had not touched (``_00720_``, ``_06153_``, ``_06168_``, ``_18734_``, ``_20799_``, ``_21271_``). Global routing found 4 antenna violations on the new wires and mended them with layer jumpers, and the antenna check after detailed routing found none.

Frozen figures
==============

``frozen`` compared the ECO layout with the start's DEF and kept ports, placement, clock tree, base layers, pins, pin order, outline, met5 and via4. Cells added, removed, resized and moved: 0, 0, 0, 0. Nets rerouted: 53, which are the 46 touched nets, the six neighbours and the metal fill. A frozen-only run on the same build with every layer held gave the nets changed on each layer. Its configuration, not committed, was a copy of ``signoff/hsp.toml`` in ``build/layers/`` whose ``layers`` list names all eleven routing and cut layers, run with ``--only frozen``:

========= ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====
Layer     li1   mcon  met1  via   met2  via2  met3  via3  met4  via4  met5
========= ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====
Changes   42    42    51    49    51    32    33    10    11    0     0
========= ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====

The li1 and mcon changes are the pads and cuts of the router's pin-access vias at the moved pins and at the pins where a touched net's route was taken off. The metal fill changed near the new wires, and the report names such changes on met3 and met4.

Figures against release 1.0
===========================

``runs/signoff.csv`` was renewed. Every recorded figure but these five is unchanged from run 008, and all lie well inside the record check's 2%:

========================= ============== ============== ================
Figure                    1.0 (run 008)  1.1 (run 011)  Change
========================= ============== ============== ================
synthesized cells         36,386         36,193         -193 (-0.5%)
setup slack at ss         +0.451007 ns   +0.451009 ns   +0.002 ps
hold slack at ff          +0.120048 ns   +0.120091 ns   +0.04 ps
wire length               1,840,150 um   1,839,226 um   -924 um (-0.05%)
power at workload         56.394 mW      56.395 mW      +0.0015 mW
========================= ============== ============== ================

The synthesized cells are the 1.1 netlist that ``equiv`` compares, since the layout keeps the 1.0 cells (39,331 placed). The ECO shortened the wiring, because the gates' enables now come from ``scan_en`` nets a few microns away instead of the long ``test_mode`` branches. Among the own checks the latest register's clock arrival moved from 3.166 to 3.165 ns and the SRAM hold margin from +0.2269 to +0.2268 ns, and the rest read as in run 008. Branch coverage fell from 100% to 99.67%, because the hold branch of the configuration registers (``rtl/hsp_regs.sv``, an edge of the open gate with no write) is now reached only with ``scan_en`` at 1, which the bench keeps at 0 outside its bad inputs.

The timing models of the hand-off views changed by at most 14 ps at ss (6.5 ps at tt, 3.6 ps at ff) and were renewed in ``views/``, and the LEF is byte-identical to 1.0's.

Pending row
===========

The project's ``tool:`` row was tried again with signoff 1.6d: a copy of the SDCs that scales the SRAM's hold checks by the fast ratio (``set_timing_derate -early 0.61 -cell_check`` at the fast role) still fails the sdc check in both modes with "the derate helps, by 39%", so the row stays and the own SRAM hold check still stands in.

=======================================
Run 026: capture at the copies' pins
=======================================

Capture mode (``constraints/hsp_capture.sdc``) times ``scan_en`` and both resets from each clock. This run builds capture models of both blocks from the released layouts of release 1.5 and times capture in the test top. The layouts, netlists, abstracts and the functional and shift views stay as released. ``make handoff`` and ``make compact-handoff`` wrote them byte for byte again, and ``make views-repeat`` gave the same bytes in every file, the capture models included.

Capture models
==============

The model writer gives every check at an input as a setup or hold arc, so the first models gave ``rst_n`` and ``ring_rst_n`` setup and hold arcs only. We timed the block in capture at ss and ff and listed the kinds of check found from each test input against each clock. ``scan_en`` meets 5,661 registers and clock gates on ``clk`` and 154 on ``ring_clk``. ``rst_n`` resets 1,408 flops on ``clk`` and reaches 34 data inputs there and the in-reset flag's synchronizer on ``ring_clk``. ``ring_rst_n`` resets 57 flops on ``ring_clk`` and reaches the synchronizer on ``clk``. The hand-off now renames a reset's arcs against the clock of its flops to recovery and removal. ``make views-model-check`` then passed for both blocks:

::

    capture ss_100C_1v60  test input by clock, setup          6    +0.0000  scan_en ring_clk
    capture ss_100C_1v60  test input by clock, hold           6    +0.0000  rst_n clk
      rst_n       clk       recovery,setup/hold,removal  recovery removal   recovery/removal
      ring_rst_n  ring_clk  recovery/removal             recovery removal   recovery/removal
    PASS model

Its self-test failed on both new bad inputs as it should:

::

    FAIL arcs: capture ss_100C_1v60 scan_en has no setup arc on ring_clk
    FAIL arcs: capture ss_100C_1v60 rst_n has no recovery arc on clk

``make views-sdc-check`` passed in all three modes at both grades. The block's own worst hold in capture is negative on both layouts, at a reset's removal (-0.0186 ns at ff at ``ring_rst_n`` of ``hsp``, -0.1018 ns at ss at ``rst_n`` of ``hsp_compact``, under the project SDC).

Test top
========

The first top fed ``scan_en``, ``test_mode`` and both resets through one chain of ``buf_4`` taps, each driving the next tap and the channel wire to its copy. The ss session found 8 slew and 2 load violations, up to 1.75 ns at ``u_scan_en_1_near/A`` and 0.39 pF on ``u_scan_en_tap_1/X``. A drop cell beside each tap now drives the channel wire, and the electrical check passes at both corners.

Capture fails at the resets' removal. All 48 checks are timed at each corner, and the other 44 (``hsp``) and 40 (``hsp_compact``) meet their budgets (integration notes, section Integration check):

::

    PASS capture_pins: ss_100C_1v60 capture 48 of 48 checks timed at the test inputs of 4 copies
    FAIL capture_budget: ss_100C_1v60 capture removal at u_hsp3/ring_rst_n against ring_clk misses by 0.239 ns (budget 0.0 ns)
    FAIL capture_budget: ff_n40C_1v95 capture removal at u_hsp3/ring_rst_n against ring_clk misses by 0.126 ns (budget 0.0 ns)

=============================== ================== ================== ==================
Worst removal, ns               ``hsp`` ss and ff  ``hsp_compact`` ss ``hsp_compact`` ff
=============================== ================== ================== ==================
``rst_n`` on ``clk``            +0.367, +0.110     -0.099             -0.045
``ring_rst_n`` on ``ring_clk``  -0.239, -0.126     -0.177             -0.110
=============================== ================== ================== ==================

The path at copy 0 of ``hsp`` at ss shows why the copies' pins are harder than the block's own figure (+0.063 ns with the ``buf_2`` driver of its SDC):

::

                         1.055    1.471 ^ input external delay
                0.546    0.000    1.471 ^ u_hsp0/ring_rst_n (hsp)
                         0.050    0.510   clock uncertainty
                         1.198    1.708   library removal time
                                 -0.237   slack (VIOLATED)

The block's SDC places the budget at the driver's input, and credits its 0.344 ns into the pin's 65 fF. The top places it at the pin.

The self-test (``make integration-check-selftest`` and its compact form) failed on all eight bad inputs, the two new ones naming pin and clock at every copy with 4 of 8 checks timed. The functional and shift figures stay within 2 ps of run 023. ``make integration-check`` stops at its first grade, so the 100 MHz grade was run on its own (``INTEGRATION_GRADES=hsp_100:10.0``), and its capture figures equal the 80 MHz grade's.

Not checked
===========

The sign-off command was not run. CI's ``ci-integration`` will fail on the committed capture models until views of a layout that meets the removal budget at the copies' pins replace them.

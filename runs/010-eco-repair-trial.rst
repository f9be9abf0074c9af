==========================================
Run 010: the ECO stage's repair path
==========================================

On every layout so far the ECO stage of ``make final`` (``flow/eco.tcl``) found nothing to repair, so its repair path had never run. ``make eco-trial`` runs it once on a routed database with real violations: the routed database of release 1.0 (``5_2_route.odb`` of the start, before the fillers), with the flow's constraints copied and the core clock set to 11.9 ns, 0.6 ns shorter. Slacks below are the stage's own, on its extraction at both corners. The trials ran on commit d0be6d7 with the stage's changes not yet committed, and the second trial's stage is that of commit d93a183. The released constraints keep 12.5 ns, and on the release layout the stage still takes its other path and changes nothing.

First trial
===========

The stage held every placed cell in place (``LOCKED``) before the repair, so that only new cells would move. The repair could then size almost nothing, and bought the slack with buffers::

    [INFO RSZ-0040] Inserted 1239 buffers.
    [INFO RSZ-0051] Resized 2 instances: 2 up, 0 up match, 0 down, 0 VT
    [WARNING RSZ-0062] Unable to repair all setup violations.
    eco: after: setup_ns -0.044 hold_ns 0.133 setup_endpoints 3 hold_endpoints 0 slew 0 capacitance 0 fanout 0
    eco: result: violations remain, router markers 0

The repair's own estimate ended at +0.012 ns, and the routed and extracted result lost 0.056 ns of that. The stage then ended without an error although three endpoints still failed, and it did not check antennas after its route, although global routing had reported four antenna violations and put in jumpers.

Fixes
=====

- Cells stay free during the repair, and only the cells that it left unchanged are held while the new and resized ones are legalized.
- The setup margin is 0.1 ns, to cover the 0.056 ns that the new wires lost once routed.
- The stage checks antennas after its route, and fails on remaining setup, hold, slew or capacitance violations, on antenna violations and on router markers.

Second trial
============

::

    before: setup_ns -0.447 hold_ns 0.131 setup_endpoints 57 hold_endpoints 0 slew 0 capacitance 0 fanout 0
    changed: 1 cells added, 0 removed, 220 resized, 0 moved by legalization, 801 nets routed again
    antenna violations: 0
    after: setup_ns 0.081 hold_ns 0.133 setup_endpoints 0 hold_endpoints 0 slew 0 capacitance 0 fanout 0
    result: clean, router markers 0

================================ ============== ============== ==============
At 11.9 ns                       Before         First trial    Second trial
================================ ============== ============== ==============
Setup slack at ss                -0.447 ns      -0.044 ns      +0.081 ns
Failing setup endpoints          57             3              0
Hold slack at ff                 +0.131 ns      +0.133 ns      +0.133 ns
Cells added / resized            (none)         1,240 / 0      1 / 220
Nets routed again                (none)         2,137          801
Router markers, antennas         0              0, not checked 0, 0
met5 signal wire                 0 um           0 um           0 um
================================ ============== ============== ==============

The repair's log counts 222 resized cells and the stage finds 220 with a new master at the end. The difference was not traced. The repaired trial was not taken on to fill, GDS or the sign-off command, whose constraints are at 12.5 ns, so its slacks are the stage's alone.

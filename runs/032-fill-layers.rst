=========================================
Run 032: the fill on the kit's fill layers
=========================================

Run 032 builds both layouts in a clean clone of commit 4ae0409 with the stream-out map of ``flow/platform.tcl`` changed as commit 81aa145 then committed it (finding F73), with an empty build folder and 8 threads (``make synth final`` for each block, one after the other), and checks the new GDS. It ran from 00:22 after run 031 had ended, beside CI.

The change: the map gives ``met1.FILL`` to ``met5.FILL`` the kit's fill layers ``36/28``, ``41/28``, ``34/28``, ``51/28`` and ``59/28`` instead of ``68/28`` to ``72/28``, and turns off the streaming of the DEF's placement blockages, which had gone to ``14/0``. The platform script fails if the map has no placement blockage setting to turn off.

Results
=======

- Both blocks' final DEFs and netlists are byte-identical to those of run 031 (``cmp``): the change reaches the GDS alone.
- ``flow/check_gds_layers.py`` against the kit's layer table (429 layers): both new GDS pass, 56 layers with shapes each; run 031's GDS fail on the six layers of F73.
- The sign-off command's ``drc`` check with Magic turned off (a copy of ``signoff/hsp.toml`` and of ``signoff/hsp_compact.toml`` that differs only in ``magic = false``, ``--only drc``, in the build folder): 3 of 3 items pass on both layouts, ``gds/wires`` and ``gds/cells`` with no difference, KLayout's deck "ran 236 KLayout rules, density" with no marker (760 and 770 s). The density bound now counts the fill.
- ``make check-magic-tiles`` (Magic's full rules on 91 tiles, with the fill now read): no marker on the main block.
- Own checks on the new main layout with the files of commit 81aa145: ``make check-gds-layers check-gds-layers-selftest check-magic-tiles-selftest`` passed. The tiled check's tile-line case had to change: with the fill read, its met1 line 0.10 um wide met fill squares and gave ``met1.2`` and ``met1.6`` markers as well, so the case now removes the fill within 3 um of the line (55 shapes); Magic then splits the line's width error into two rectangles (at y 5.23 um), so the test holds every marker to one tile and no longer asks for exactly one marker. Both markers are counted in one tile; a log with one marker in two tiles fails the new test (run by hand). The new unread-layer case fails on boxes on ``14/0`` and ``68/28`` as it should.
- ``make compact-check-gds-layers compact-check-magic-tiles``: the derivative's GDS passes the layer check, and Magic's full rules find no marker in its 91 tiles.

Not run: the sign-off command's own Magic run on the new GDS, and a full ``make signoff``. The layouts of this run are therefore not signed off; the next ``make signoff`` (about four hours, at the start of a session) judges them.

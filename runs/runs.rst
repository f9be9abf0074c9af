====
Runs
====

Each row is a layout that was signed off in full. Slacks are sign-off's, the worst over both
modes and corners (setup at ss, hold at ff). Overflow is the router's final count of tracks over
the adjusted capacity, and DRC counts the router's markers and the kit deck's markers.

===== ========== ========== ========== ========= ===== ========= ========== ========= ============
Run   Date       Commit     Stage      WNS (ns)  TNS   Hold (ns) Overflow   DRC       Area (um2)
===== ========== ========== ========== ========= ===== ========= ========== ========= ============
000   2026-12-22 fa54817    placement  +0.82     0     n/a       n/a        n/a       400,101
001   2026-12-22 fa54817*   sign-off   +0.399    0     +0.136    5          0 / 0     413,943
002   2026-12-22 d81f5b1*   sign-off   +0.929    0     +0.135    not kept   0 / 0     420,159
003   2026-12-22 059a142*   sign-off   +0.448    0     +0.135    15         0 / 0     415,756
004   2026-12-23 cc7f292*   sign-off   +0.448    0     +0.135    15         0 / 0     415,756
005   2026-12-23 2bcb09d    sign-off   +0.448    0     +0.135    15         0 / 0     415,756
===== ========== ========== ========== ========= ===== ========= ========== ========= ============

\* The commit checked out, with the flow changes of the run not yet committed. The run's record
says what they were.


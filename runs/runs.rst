====
Runs
====

Each row is a layout that was signed off in full, except run 006, whose trials of the 2:1 floorplan were judged at global routing (its row gives the trial that went on), and run 010, a trial of the ECO stage's repair at a period of 11.9 ns, judged by the stage's own timing. Runs 011 and 012 are release 1.1, the metal-only ECO of the 1.0 layout, run 013 measures it over the line pairs and holds the trials of release 1.2, runs 014 and 015 are release 1.2, run 016 measures and trials the 100 MHz grade, runs 017 and 018 are release 1.3, whose rows give the 100 MHz grade's setup slack (+2.328 ns at 80 MHz), run 019 holds the compact derivative's outline trials and first sign-off, run 020 its sign-off in the working folder, runs 021 and 022 are release 1.4, whose rows give the main block at 100 MHz and the derivative in turn, run 023 holds release 1.5's benches, shift models and test top on the layouts of release 1.4 and has no layout row, runs 024 and 025 are release 1.5, rows as for release 1.4, run 026 holds release 1.6's capture mode, the ECO of the reset synchronizers and the current-density check, and run 027 Magic's rules and the layouts built again without ``and2_0``, both with rows from their record runs (every check but the decks), run 028 is release 1.6, rows as for release 1.4, whose deck column reads open because the sign-off command's Magic run ends in its time-out (KLayout's deck: 0 markers), run 029 holds release 1.7's clock trunk with rows from its record runs (every check but the decks) and the measurement of the sign-off command's Magic run, and run 030 is release 1.7, rows as for release 1.6. Runs 034 and 035 are the first layouts of the ring crossing's mends, rows as for release 1.6; their Magic runs were stopped after an hour below 80% read, and run 034's own current-density check and mutants failed (its record). Rows marked compact are the derivative (``hsp_compact``, at 80 MHz). Slacks are sign-off's, the worst over both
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
006   2026-12-23 4d80d07    global rt  +0.49     0     n/a       5          n/a       n/a
007   2026-12-23 1a69d5c*   sign-off   +0.435    0     +0.124    4          0 / 0     414,700
008   2026-12-23 70e0968*   sign-off   +0.451    0     +0.120    1          0 / 0     414,555
009   2026-12-23 eeb9e44    release    +0.451    0     +0.120    1          0 / 0     414,555
010   2026-12-23 d0be6d7*   ECO trial  +0.081    0     +0.133    n/a        0 / n/a   n/a
011   2026-12-23 18ffde4    sign-off   +0.451    0     +0.120    1          0 / 0     414,555
012   2026-12-23 0ebe098    release    +0.451    0     +0.120    1          0 / 0     414,555
013   2026-12-23 7df5f82*   trials     +0.591    0     +0.051    0 to 3     n/a       n/a
014   2026-12-23 226311f    sign-off   +0.679    0     +0.114    0          0 / 0     415,741
015   2026-12-23 dd7500a    release    +0.679    0     +0.114    0          0 / 0     415,741
016   2026-12-23 a230eb0*   trials     +0.227    0     +0.070    0 to 4     0 / n/a   n/a
017   2026-12-23 ce77601    sign-off   +0.466    0     +0.131    0          0 / 0     417,357
018   2026-12-23 ce77601    release    +0.466    0     +0.131    0          0 / 0     417,357
019   2026-12-23 cd200ba    compact    +0.940    0     +0.113    0          0 / 0     393,150
020   2026-12-23 e9995cf*   compact    +1.341    0     +0.122    0          0 / 0     399,630
021   2026-12-23 f6fa7b3    sign-off   +0.466    0     +0.131    0          0 / 0     417,357
021   2026-12-23 f6fa7b3    compact    +1.341    0     +0.122    0          0 / 0     399,630
022   2026-12-24 f6fa7b3    release    +0.466    0     +0.131    0          0 / 0     417,357
022   2026-12-24 f6fa7b3    compact    +1.341    0     +0.122    0          0 / 0     399,630
024   2026-12-24 2f487ac    sign-off   +0.466    0     +0.131    0          0 / 0     417,357
024   2026-12-24 2f487ac    compact    +1.341    0     +0.122    0          0 / 0     399,630
025   2026-12-24 2f487ac    release    +0.466    0     +0.131    0          0 / 0     417,357
025   2026-12-24 2f487ac    compact    +1.341    0     +0.122    0          0 / 0     399,630
026   2026-12-24 dbc445f    record     +0.466    0     +0.131    0          0 / n/a   417,377
026   2026-12-24 dbc445f    compact    +1.341    0     +0.122    0          0 / n/a   399,650
027   2026-12-24 6dc56b6*   record     +0.628    0     +0.111    0          0 / n/a   412,840
027   2026-12-24 6dc56b6*   compact    +0.814    0     +0.126    0          0 / n/a   392,020
028   2026-12-24 151fe51    sign-off   +0.628    0     +0.111    0          0 / open  412,840
028   2026-12-24 151fe51    compact    +0.814    0     +0.126    0          0 / open  392,020
029   2026-12-24 3c3c15d    record     +0.339    0     +0.094    0          0 / n/a   404,455
029   2026-12-24 3c3c15d    compact    +0.896    0     +0.122    0          0 / n/a   397,596
030   2026-12-24 ae1cda8    sign-off   +0.339    0     +0.094    0          0 / open  404,455
030   2026-12-24 ae1cda8    compact    +0.896    0     +0.122    0          0 / open  397,596
031   2026-12-24 a14c2e5    sign-off   +0.339    0     +0.094    0          0 / 0     404,455
031   2026-12-24 a14c2e5    compact    +0.896    0     +0.122    0          0 / 0     397,596
032   2026-12-25 4ae0409*   final      n/a       n/a   n/a       0          0 / n/a   404,455
032   2026-12-25 4ae0409*   compact    n/a       n/a   n/a       0          0 / n/a   397,596
033   2026-12-25 f714329    rel. bars  +0.339    0     +0.094    0          0 / open  404,455
033   2026-12-25 f714329    compact    +0.896    0     +0.122    0          0 / open  397,596
034   2026-12-25 bc5cbf3    sign-off   +0.318    0     +0.123    0          0 / open  408,921
034   2026-12-25 bc5cbf3    compact    +1.145    0     +0.106    0          0 / open  402,547
035   2026-12-25 010344c    sign-off   +0.318    0     +0.122    0          0 / open  409,135
035   2026-12-25 010344c    compact    +1.145    0     +0.106    0          0 / open  402,682
===== ========== ========== ========== ========= ===== ========= ========== ========= ============

\* The commit checked out, with changes of the run not yet committed. The run's record says what
they were.


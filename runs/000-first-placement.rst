=============================
Run 000: first placement
=============================

The first synthesis at the plan's 24 taps gave 46,737 cells, 28% over the plan's estimate of 36,400. The filter slices came out at about 970 cells each with their coefficient registers, against some 750 in the estimate, and the kept registers add about 5%. ``TAPS`` was therefore set to 16, which gives 36,349 cells, the setting nearest 37,000 placed cells (plan, section Sizing).

The flow was then taken through global placement on the designed floorplan at 12.5 ns, with scan flops swapped after the floorplan and the eight chains stitched after placement. The timing check of the placed design at ss, with scan flops, clock gates, 5% OCV and 375 ps of setup uncertainty in the constraints, read::

    worst slack max 0.80
    tns max 0.00

Our bound for this stage was a worst setup slack no worse than -0.63 ns (5% of the period), so no RTL change was needed for timing. The synthesis estimate had shown -3.49 ns on the autocorrelator's accumulate at 24 taps, by ideal clocks and unbuffered fan-out. The layout's repair of those nets left no such path.

======================= ============== ==============
Figure                  commit fa54817 commit 0ebcbce
======================= ============== ==============
worst slack, global     +0.82 ns       +0.80 ns
worst slack, detailed   not run        +0.74 ns
TNS                     0              0
utilization, band       46.0%          46.1%
scan flops on chains    5,954          5,954
======================= ============== ==============

The placement takes about 15 s. Only ss was timed at this stage. Hold, the fast corner and the SRAM's slow derate came with the tree in runs 001 to 003.

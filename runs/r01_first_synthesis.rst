R01 First synthesis and the choice of depth
===========================================

The first complete strip was synthesized with ``flow/synth/synth.tcl`` at the
planned depth of 16 and then at 10, the smallest legal depth. The RTL was
the first strip version (committed in a6baaa8; the depth-16 run used the same
files with the package at 16).

================  ==========  =========  ===============
depth             cells       flops      cell area um2
================  ==========  =========  ===============
16                67,480      4,804      483,844
10                42,256      4,385      321,776
================  ==========  =========  ===============

By module at depth 16 the accumulate stage held 35,300 cells, the merge stage
17,000, the run finder 8,000 and the close queue 3,100. The accumulate and
merge stages grow with the square of the depth. The locked size bar for the
strip is 1.5 times 32,000, so only depth 10 fits, and the package was set to
10. The top followed with 40 group accumulators.

Not checked here: timing, which the next two records cover.

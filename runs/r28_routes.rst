R28: detailed routes to the end, the top's layout and sign-off
==============================================================

R28 takes R27's databases (486e9b7 netlists and flow, strip square at 38%,
top at a placement density of 0.40 with the strip's routing reserves)
through detailed routing without a bound on the router's passes, and the
top through finish, GDS and sign-off. Both levels' first detailed routes
ended clean. No RTL, constraint or placement
changed.

Continuing a routed strip
-------------------------

R27's strip route had been bounded at eleven passes and ended at 1,100
violations, in the north-west corner. Three ways to go on from that
routed design were tried on copies:

::

  run                                               passes   violations after each pass
  detailed_route again (4 threads)                  5        1,100 1,100 1,100 976 913
  detailed_route again (7 threads)                  4        889 889 889 877 (stopped)
  4,265 cells under markers padded 2 sites,         1        62,917 (stopped)
    legalized, incremental global route
  the same without the global route                 1        44,815 (stopped)

The router continues from a routed design, but every run starts its
schedule of passes again, and the early passes gain little. Moving the
cells under the markers unroutes their nets (4,949) and the first pass
then reroutes most of the corner. The route stage was therefore run again
from R27's global route with the router's full schedule (up to 64
passes), which repeats R27's first eleven passes exactly and goes on.

An antenna repair on the routed strip (one iteration, 30% margin) found
1,908 nets, inserted 5,389 diodes, moved 92 cells and unrouted only the
1,908 repaired nets.

The strip's route with the full schedule (8 threads, beside the top's
route and sign-off):

::

  passes 0-10:  80,547 49,582 47,024 18,248 8,931 5,989 4,376 3,538 2,753
                2,325 1,100 (R27's eleven passes, repeated exactly)
  passes 11-42: 658 399 354 319 288 190 189 85 47 32 31 31 29 29 29 29
                9 7 4 4 4 3 3 3 3 3 3 1 1 1 1 0
  3 h 56 min, 5.28 m of wire

The north-west corner, where the global route had ended with 4,033
overflow, routed clean in the end: the later passes of the schedule did
what R27's bound and the reruns on the routed design could not. The
antenna check then found 1,120 nets (1,503 pins), and the repair's five
iterations inserted 5,380, 750, 346, 142 and 18 diodes (6,636). The route
after the repair was still running when this record was written, so the
strip's layout, views and sign-off in the README are still R27's.

The top's detailed route
------------------------

From R27's second top global route (density 0.40, reserves 0.5, 0.3 and
0.1 on met1 to met3), 7 threads, full schedule:

::

  passes 0-16: 73,278 35,912 32,886 9,872 3,654 1,732 1,111 888 731 608
               250 139 55 26 23 23 0
  83 minutes, 6.06 m of wire (met1 1.88, met2 1.79, met3 1.67, met4 0.50,
  met5 0.22 m), 715,224 vias

The first route ended clean. The antenna check then found 243 nets (271
pins); the repair's five iterations inserted 1,305, 94, 87, 97 and 64
diodes, and the route after it started from the routed design:

::

  passes after the repair: 33,677 13,312 11,481 4,331 2,449 1,956 1,486
               1,259 1,110 786 298 240 195 109 99 48 42 42 27 25 25
               1 1 1 1 1 1 0
  93 minutes, 6.02 m of wire

  5_route: 0 routing violations, 44 antenna violations (10 at global route)

Both routes ran on 7 threads beside the strip's route on 8. The top's
route after the repair did not start from the global routes: its first
pass reported 33,677 violations, against 73,278 for the first route, and
it took 28 passes where the first took 17.

Finish, GDS and checks of the top
---------------------------------

The finish stage, the two one-corner extractions and the GDS merge took
five minutes (``6_final.gds`` 299 MB, every LEF cell matched, the four
strips from R27's eleven-pass strip GDS). Utilization 67% of the core
with the strips and SRAMs counted.

::

  6_final slow: setup -2.677 ns (TNS -3195.2), hold -1.677 ns (TNS -542.1)
  6_final fast: setup 4.325 ns, hold -0.666 ns (TNS -311.3)

The worst setup paths run from ``u_join.u_groups.job_valid`` into the
group accumulators (``acc``). The hold misses come from strip outputs
into the north band (``u_strip1/slice_hold`` to ``slice_valid``), from
the ``row_tot`` ports into the north band's capture registers, and from
``clk_core`` counters into the AXI read data on ``clk_ctrl``: the top's
tree was balanced to the strip's tree-stage views, and its north band
capture registers sit far apart in insertion delay.

The scan shift simulation passed on the routed netlists of both levels
(``make scan-sim-top`` with the strip's and the top's ``6_final.odb``):
12 chains, 5,111 bits each, longest chain 5,047, 71 s to compile and
724 s to simulate; the strip alone, 2 chains of 2,710 in 34 s.

Flat timing and own measurements on the routed levels
-----------------------------------------------------

``make -k measure MEASURE_DIR=build/measure_r28`` on the top's R28
``6_final`` and the strip's R27 ``6_final`` (netlists and one-corner SPEF
of both levels, the strip's at each instance):

::

  worst slack (ns)  mode   setup slow  hold slow  setup fast  hold fast
  clk_core          func   -4.537      -1.368      4.325      -0.507
  clk_ctrl          func    4.839      -1.219      6.269      -0.568
  clk_ctrl_out      func   11.572       1.328     13.331       0.428
  clk_rd            func    1.660       0.343      4.474       0.098
  clk_ctrl          shift  22.851      -5.291     20.934      -2.219

  strip ports (worst of four)  budget  top uses  setup slow  hold fast
  slice_* in                   6.667   6.105     3.863       0.128
  slice_hold out               8.000   10.734    0.029      -0.113
  clo_* out                    8.000   5.960     5.267       0.041
  link_* out                   8.000   5.342     5.935       0.069
  rst_core_n in                6.667   9.798    -1.773       2.637

  utilization: strip 41.1% of its core (663,621 um2 in 84,826 instances),
  north band 36.2%, join band 21.8%
  clock skew between communicating registers: 3.243 ns slow, 1.212 ns fast
  (against 0.4 ns)
  IR drop (estimates): strip 0.021%, top 0.036% of 1.8 V

Flat, the strip's outputs into the north band hold at the slow corner
(``slice_hold`` +0.029 ns setup, -0.113 ns hold fast), where the strip's
Liberty views read -1.690 ns: the views were written from the routed strip
but the top's tree was built against the tree-stage views. The worst flat
setup is inside the strips (-4.537 ns, the strip's own miss), and the
worst flat hold is inside the north band (``capture_hit`` to
``capture_tot``, -1.368 ns), between capture registers that the top's
tree clocks up to 2.1 ns apart.

Sign-off of the top
-------------------

``signoff run signoff/clu_top.toml --out build/signoff_r28_top -j 8`` at
9d79a37's parent (34e6baf, pending rows of R26) on this layout, with the
strip's R27 views and GDS, took 65 minutes, most of it in DRC:

::

  SIGNOFF FAIL clu_top (not signed off): 17 passed; failed: gatesim,
  equiv, rtl, macros, routing; open: antenna, drc, lvs, slack, clocks,
  electrical, levels, goals, record

The five failed checks failed only on their pending rows ("nothing fails
under the pending row"): equivalence, gate simulation and the RTL
comparison now pass on the routed top, with the tree stage's fix for the
shape tables' second clock (4f3a2f6); the routing check passes on the
clean route, and the strip's LEF matches its layout. Those five rows were
removed, and the five checks run again with ``--only`` passed
(``build/signoff_r28_top_recheck``), so with the current rows the run
reads SIGNOFF OPEN with 22 checks passed. Against R26:

::

  check       R26 (one-pass route)               R28
  routing     236,262 router violations          clean
  lvs         1,472 shorts                       the top's own layout clean;
                                                 the strip inside not shown clean
  drc         26,972 m1.2, 13,558 m2.2, ...      334, all inside the strip
  antenna     31 nets                            44 nets
  slew, slow  1,160 pins                         1,498 pins (worst 4.35 ns at a diode)
  setup       -2.670 ns                          -2.709 ns (join accumulators)
  hold        -1.811 ns                          -1.690 ns func, -5.291 ns shift
  port skew   1.403 ns slow                      2.126 ns slow

Bench, coverage, mutants, crossings, power, IR drop, grid, placement,
parasitics, corners, constraints, SDC and exceptions passed.

The top's clock tree, read again
--------------------------------

The tree stage was run again on copies of R27's placed top (3_place.odb),
once as committed and once with ``-balance_levels``, against the routed
strip's views; both were stopped after the tree was built. Both gave the
same tree as R27: 5.729 ns of setup skew in ``clk_core`` (R27 with the
tree-stage views: 5.667 ns), from ``u_north_band.capture_valid`` at
9.232 ns of latency to the north band's clock gates at 3.903 ns. So the
strip views do not cause the skew. The tree builder's log shows where it
comes from: it splits ``clk_core`` into a tree for its "macro" sinks, 134
of them (the 129 ``sdlclkp_4`` clock gates, the four strips and one
more), clustered "in groups of up to 4 and with maximum cluster diameter
of 2567.7 um", and a separate tree for the 4,288 registers, built as an
H-tree of 496 clusters of up to 20 sinks within 50 um. The gated branches
and the strips hang on a tree whose clusters span half the die. Bounding the macro clusters made it worse, stopped after the tree again:

::

  macro clusters                 clk_core setup skew   worst pair
  default (4 within 2,567.7 um)  5.729 ns              capture_valid 9.232 ns, gate 3.903 ns
  10 within 50 um                7.153 ns              u_strip2/clk_core 8.270 ns (+2.332 inside), gate 3.538 ns
  4 within 200 um                7.700 ns              u_strip2/clk_core 8.547 ns (+2.332 inside), gate 3.248 ns

The strips' clock pins come 8.3 to 8.5 ns after the root, and the
register tree is built to meet them, while the clock gates of the north
band stay near 3.5 ns. The next top tree has to bring the strips' pins
and the gated branches together (a trunk of its own to the four strips,
or the gates balanced as registers), judged at the tree stage by the
skew between the north band's capture registers.

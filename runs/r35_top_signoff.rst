R35: the R34 top finished and signed off as routed, its route continued
=======================================================================

R34 left the top of the R31 RTL (synthesized netlist of R32, 52,989
cells) routed on its new floorplan by a detailed route bounded at twelve
passes: ``5_route.odb`` with 1,553 routing violations and 451 antenna
nets, in a scratch build beside R34's strip (R33's layout with the
antenna round ``5_5_eco``). R35 takes that database through the finish
stage, GDS and the full sign-off, runs the project's own checks on it
(scan shift simulation, flat timing, measurements), continues the
detailed route, and tries one placement change for the crowded tiles. No
RTL changed. The runs used scratch worktrees of ee3e996 (the flow of
6bb9ad1 with records after it) with R34's strip products; thread counts
are given with each run.

Finish and GDS of R34's layout
------------------------------

The finish stage on the bounded route's ``5_route.odb`` (4 threads; no
ECO round): 451 antenna nets; setup -9.903 ns slow (TNS -9,150.6 ns),
4.140 ns fast; hold -1.693 ns slow (TNS -137.8 ns), -0.655 ns fast. The
GDS merge with the kit's cells, the SRAMs and R34's strip GDS wrote
329 MB.

The worst setup path runs from the link queue's ``head_west_hit``
register through ``place51308`` (``buf_12``), whose net ``net51308``
carries 1.372 pF, and ``_39379_`` (``nand2_2``) takes 8.8 ns behind it.
Read in ``6_final.odb``: the net has two sinks at x 2,493 to 2,508 um,
y 795 to 804 um, and its driver sits at x 3,389 um, y 792 um, 890 um
away, but its wire is 7.51 mm long; the global route already gave it
guides spanning about 10 mm, round the tiles above the record buffer's
gap that overflowed. The clock nets to the north band are long by plan:
``clkbuf_3_6_0_clk_core`` (3.27 mm, 0.676 pF) and
``delaybuf_12_clk_core`` (3.19 mm, 0.741 pF) run from the join band at
y 1,145 um to the north band's leaf buffers at y 2,580 to 2,620 um.

Sign-off of R34's layout
------------------------

Full run with ``--record`` (``signoff run signoff/clu_top.toml
--record -j 4``, 69 minutes, working tree of ee3e996 with the scratch
build's products): ``SIGNOFF FAIL clu_top``, 20 checks passed; failed:
size, routing, drc, lvs; open: antenna, slack, clocks, electrical,
levels, goals.

=================  ===================================================  =====================================
check              R35 (R34's layout, no ECO round)                     R30 (after round 5_6, RTL of a23843d)
=================  ===================================================  =====================================
size               52,972 cells against 49,500 (fail)                   48,482 (pass)
routing            met1 733 spacing and 553 shorts, met2 85 and 124,    pass
                   7 mcon and 1 via cut spacing, 3 others; 248 shorts
drc                m1.2 550, ct.2 7, m1.1 8, m1.7 6 and others          pass
lvs                100 shorts between nets (the router's); the strip    pass
                   inside not judged (below)
antenna            451 nets (worst 1,231.32 on met3)                    164 nets
setup, slow        -10.237 ns (2,022 of 31,889 endpoints)               -4.385 ns
setup, typical     -1.001 ns (619)
hold               -1.519 ns slow, -1.171 ns typical, -0.668 ns fast    met slow, -0.043 ns typical,
                   (north band skid to capture scan inputs)             -0.012 ns fast
pulse width        -0.859 ns at ``capture_tot[483]``
port skew          2.322 ns slow, 1.376 ns typical, 0.787 ns fast       1.310 ns slow
clock slew, typ.   369 pins over 150 ps, worst 2,758 ps                 86 pins, worst 228 ps
slew, slow         915 pins, worst 15.3 ns; 10 capacitance misses       1,405 pins, 18
wire               6.957 m                                              6.060 m
power              103.6 mW                                             176.0 mW
=================  ===================================================  =====================================

Passed: lock, design, structure, equivalence, coverage, placement, bench,
gate simulation, power, grid, crossings, parasitics, corners, IR drop,
exceptions, constrained, sdc, rtl, macros and mutants (survivor 93, the
control survivor ``clo_ready`` never reset, as before).

The size check fails for the first time: the R31 RTL's top has 52,972
cells where the specification allows 49,500 (1.5 times the plan's
33,000). The routing, DRC and LVS failures are the unfinished route's.
Each now has a row in ``signoff/pending`` with its figure, and the other
top rows carry this run's figures.

The LVS check also reported ``inside/clu_strip: nothing shows that this
macro is clean``, and the levels check that no run of the strip's has
judged its GDS: the top's run looks for the strip's own run under
``build/signoff/clu_strip``, and the strip's R34 run stood elsewhere in
its scratch build. ``make signoff`` had the same fault (it ran the strip
with ``--out build/signoff_full/clu_strip``); it now runs the strip into
``build/signoff/clu_strip``.

Scan shift simulation on the routed netlists
--------------------------------------------

``make scan-sim`` on R34's strip (``6_final.odb`` after the antenna
round) and this top's ``6_final.odb``, the chains of their ``3_1_gpl``
reports: the strip's 2 chains returned their 2,814 bits each (longest
chain 2,750; compile 11 s, simulation 48 s), and the top's 12 chains
with its four strips returned 5,121 bits each (longest 5,057; compile 69
s, simulation 716 s). Both pass.

Flat timing and measurements
----------------------------

``make measure`` on the same two layouts (2 threads): flat timing fails
(5 of 32 worst slacks negative), utilization passes, clock skew fails,
IR drop passes (estimates).

::

  clock      mode  corner  setup ns  hold ns
  clk_core   func  slow    -9.903    -1.588
  clk_ctrl   func  slow     2.205     0.430
  clk_rd     func  slow     0.545     0.664

  strip ports, worst of the four (ns)
  port        dir     budget  top uses  margin  setup slow  hold fast
  clo_*       output  8.000   5.686     2.314   4.590       0.487
  clo_ready   input   6.667   3.121     3.545   8.461       0.540
  link_*      output  8.000   8.505     -0.505  1.910       0.245
  rst_core_n  input   6.667   8.343     -1.677  -0.015      1.680
  scan_*      input   6.667   9.559     -2.893  2.078       0.380
  slice_*     input   6.667   5.073     1.594   4.446       -0.207
  slice_hold  output  8.000   16.676    -8.676  -7.094      0.821

  utilization  strip 36.3% of its core; north band 35.0%; join band 20.5%
  clock skew   between communicating registers 3.011 ns slow, 1.076 ns fast
  IR drop      strip 0.015% VPWR, 0.013% VGND; top 0.016% VPWR (estimates)

``slice_hold`` uses 16.7 ns of its 8 ns budget: the path from
``u_strip3/slice_hold`` to the north band's gate copies, whose repair
buffers cross the band (R34 record). The slice inputs' flat hold is
-0.330 ns slow and -0.207 ns fast (R30: -0.836 and -0.431 ns).

The route continued
-------------------

``ROUTE_CONTINUE=1`` with ``DROUTE_END_ITER=10`` (8 threads, 41
minutes) on the bounded route's database. The router takes a database
with routing as incremental and runs its passes 0 to 2 in a mode that
reroutes only unrouted nets, then repairs from pass 3 with its early
passes' settings:

::

  pass   0-2    3      4      5      6      7      8      9      10
         1,554  1,515  1,488  1,454  1,437  1,401  1,311  1,296  1,120

Three to eight minutes a pass, where the first route's passes 12 to 14
took half an hour each for 1,275, 1,120 and 996.

A placement trial, not kept
---------------------------

The placer's routability mode (``-routability_driven`` beside
``-timing_driven``, its default estimate, density 0.40) on the kept
floorplan, against R34's strip views (3 threads):

::

  stage          result (R34's kept placement)
  global place   -3.657 ns; six routability rounds (area inflated
                 9.33% in the first), which ended at a weighted
                 congestion of 1.106 short of the target and reverted
                 to the least congested snapshot
  place          -0.747 ns (-0.352); estimate 956,383 track units,
                 22.5% (879,605, 20.7%)
  tree           slow alone -4.452 ns, hold 0.054 ns; fast alone hold
                 0.050 ns
  global route   overflow 702 (504): met3 297, met4 378, met5 26;
                 25.5% of the tracks (23.9%); setup -10.042 ns on the
                 global routes

It spread the whole top, with 9% more wire, and the overflow rose; not
kept.

A second trial meant to lower the density in the crowded tiles alone
padded the 2,591 cells that R34's global placement had put in x 2,550 to
2,950, y 450 to 850 um by one site on each side
(``set_placement_padding -instances`` before ``global_placement``, 4
threads). The global placement came out with the same utilization in
those tiles (within two points of R34's, 35% to 48% in 100 um tiles),
so the padding did not reach the global placer, and the trial was
stopped before detailed placement. A local density for the global placer
needs another means (its own padding options apply to every cell).

The top's size in synthesis
---------------------------

The size check's miss (52,972 cells against 49,500) was tried against
the synthesis alone, on the same RTL (scratch worktree, the ABC script
replaced for the trial):

::

  ABC script                                          cells (without buffers, ties)
  flow's: dc2, &dch -f, &nf -D 13333                  52,980
  &nf -a (area-oriented mapping)                      52,980, the identical netlist
  balance, rewrite and refactor rounds before &dch    53,311

15,341 of the cells are flops. The mapping gives nothing back, so the
miss needs an RTL change: R31's timing changes added about 4,500 cells
(48,482 before them).

Clock nets from met2: the top's overflow gone
---------------------------------------------

The global route's congestion report on R34's tree database lists its
overflowing edges in the column x 2,600 to 2,800 um, y 400 to 800 um,
nearly all horizontal, and among the nets through them the group
accumulators' gated clock nets (``clknet_*_leaf_u_join.u_groups.g_acc``,
106 entries) and registers (49), beside placement buffers' nets. Clock
nets were held to met3 to met5, so every leaf net of the accumulators'
gate copies climbed to met3, the layer that carried 285 of the 504
overflow. The global route stage alone, on R34's ``4_cts.odb`` with
R34's strip views (4 threads each, scratch builds), with the clock nets'
lowest layer set three ways:

::

  lowest clock layer  overflow (met1/met2/met3/met4/met5)   usage   wire      clk_core setup on the global routes
  met3 (R34)          504 (29/9/285/157/24)                  23.9%   9.232 m   -9.482 ns
  met1                94 (33/15/36/5/5)                      23.9%   9.242 m   -9.090 ns
  met2                0                                      23.7%   9.215 m   -6.963 ns

The met3 run repeats R34's figures exactly with the newer strip views.
With met2 the route ends with no overflow for the first time on the R31
RTL's top, and the flow now routes the top's clock nets from met2
(``flow/clu_top/setup.tcl``). The tree stage reads the same setting, so a
rebuild's tree may differ slightly from the one these routes used. The
setup figure on the global routes is the stage's own, with both corners
loaded (its worst, -7.236 ns, is an AXI output against
``clk_ctrl_out``, where the fast corner's view takes the slow delays
when both corners are loaded).

The detailed route on that global route started at 05:29 (10 threads,
bounded at 14 passes, ``DROUTE_END_ITER=13``, scratch build), after the
route stage's antenna repair on the global routes. Its passes to 07:25,
beside R34's on the overflowing global route:

::

  pass       0        1       2       3       4       5       6       7      8
  met2       117,277  84,480  79,935  33,188  18,825  13,254  10,150  8,451  6,167
  R34, met3  113,815  78,899  74,532  28,067  14,861  9,807   7,826   6,350  5,360

The route without overflow trails R34's by about a pass. Its markers
after pass 4 (16,914) sit in the same tiles as R34's (x 2,600 to 2,900,
y 500 to 800 um) and are met1 shorts and spacing first (7,821 and 5,410),
then met2 (1,936 and 1,180): what stalls the detailed router there is
the pin access of the crowded accumulator block on met1, which the
global route's capacity does not show. The route was still running when
this record was written; its database, when it ends, is for the next
runs.

The flow's hold round on the continued route
--------------------------------------------

Round ``5_3_eco`` (hold at both corners, as ``make top-eco`` runs it
first; 11 threads, scratch build of 33c7a18, clock nets from met3) on
the continued route (1,120 violations), after the finish stage's
extraction of it:

::

  5_3_eco (hold; slow fast): 1439 cells new or resized (0 diodes), 18014
  nets rerouted, 748 routing violations, antenna nets 451 before and 509
  after

  passes: 64,965 27,364 22,890 11,503 7,374 5,575 4,442 3,741 3,308
          2,903 1,704 1,258 1,058 855 748

3 h 40 min. The finish stage on it (4 threads): setup -9.923 ns slow
(TNS -9,158.0 ns), 4.140 ns fast; hold 0.141 ns slow and 0.035 ns fast,
met at both corners (-1.693 and -0.655 ns before). Its reroute tore up
18,014 nets round the changed cells and the join engine's tag registers,
and the detailed route that follows also went on repairing the old
violations: 748 after fifteen passes, against 1,120 before the round.
This database (met3 clock layers) was not signed off in this run.

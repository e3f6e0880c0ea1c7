R27: a square strip, congestion relief and the top around it
=============================================================

R27 starts from the netlist with the run finder's carried-group reset
(a23843d, 44,947 cells, 5,419 flops, 386,324 um2) and the flow of 486e9b7.

The outline
-----------

R25's tree database was routed globally again with the reserves that suit
the detailed router (0.5, 0.3, 0.1 and 0.1 on met1 to met4, three overflow
iterations):

::

  met1  66.98%  overflow  3,698
  met2  85.16%  overflow 13,158
  met3  68.68%  overflow  5,505
  met4  75.65%  overflow  6,715
  total 74.40%  overflow 29,076

The vertical layers (met2, met4) carry most of the overflow while the
horizontal ones have room: the slice pins are on the north edge, the
outputs on the south edge, and every stage in between passes its buses
down the strip. The overflow sits in two blocks, the run finder's link
matrix feeding the merge stage, and the accumulate stage's occupancy and
record registers. Placements of the same netlist on other outlines (full
table in the flow document, strip floorplan) gave:

::

  outline        density  usage   overflow  placed setup
  1.5:1 at 40%   0.45     74.4%    29,076   -1.119 ns (R24)
  1.2:1 at 36%   0.45     62.0%    17,426   -1.107 ns
  1:1 at 38%     0.45     61.7%     8,655   -1.460 ns
  1:1 at 38%     0.41     64.1%     7,554   -1.481 ns

The square outline at 38% and a density of 0.41 is kept: die 1,280.64 x
1,283.84 um (1.644 mm2). With it the tree stage read -2.081 ns (TNS
-733.1) with hold met at both corners, but the global route's 50 overflow
iterations ended at 9,870 with 74.9% of the tracks (demand up from 639,384
to 747,008 by the detours), and -11.063 ns on its parasitics. That run
was stopped.

Congestion relief
-----------------

The placer's routability mode lowered the overflow on the tall outline
(29,076 to 17,785 with timing, 8,244 without), but it raised its target
density to 0.60 and 0.57 to make room for the inflated cells, and cost
1.8 to 4 ns of placed setup. Per-instance padding is not read by the
global placer (a west half padded by four sites did not move). A partial
placement blockage is: one of 20% over a 300 um square cut its cells from
35,772 to 6,937 um2.

The global placement stage therefore estimates congestion after its
timing-driven pass and blocks part of every crowded 50 um tile for a
second, wirelength-driven pass (flow document, placement). On the first
R27 placement this took the placement estimate from 7,554 to 2,582. In
the committed flow:

::

  3_1_gpl: 187 tiles of 50 um relieved
  3_place: 37% utilization, setup -1.929 ns, hold -0.364 ns
  3_place estimate: 69.15% of the tracks, overflow 3,393
  4_cts:  slow setup -3.415 ns (TNS -1266.5), hold 0.252 ns;
          fast setup 4.141 ns, hold 0.051 ns; 823 tree buffers, 40%
  5_1_grt (50 overflow iterations): 74.72%, overflow 4,033
          (met1 599, met2 1,217, met3 1,282, met4 935)
  5_1_grt before repair: setup -7.095 ns, hold -0.187 ns

The overflow left is in the north-west corner (x 0 to 400 um, y 1,000 um
up), where the skid's slot registers and the run finder's slot and link
outputs sit under the slice pins. The relief costs placed slack (-1.481 to
-1.929 ns) and slack after the tree (-2.081 to -3.415 ns).

The top
-------

The top's floorplan script took the new strip without change: die
5,203.52 x 2,502.40 um, strips at y 1,077.12 um. Its first pass used the
strip abstract and views of the strip's tree stage (the abstract now blocks
met1 to met4 over the whole strip at every stage, so it is the same file
from placement to the routed strip).

::

  density 0.47: 3_place setup -0.885 ns (the join engine), hold -0.005 ns
  4_cts: slow setup -2.170 ns (TNS -3260.5), hold 0.210 ns;
         fast hold 0.047 ns; 2,119 tree buffers
  5_1_grt: no overflow (17.2% of the tracks); slow -4.948 ns, fast -1.240 ns
  detailed route: 114,219, 79,576 and 76,731 violations after three passes

The detailed route did not converge and was stopped. After the tree the
join logic between the shape tables was at up to 73% in its densest
100 um tiles, against the placement density of 0.47, and R26's violations
were in the same place. The second pass places the top at 0.40.

Second top pass, at a density of 0.40:

::

  3_place: setup -1.061 ns, hold -1.031 ns (before the tree)
  4_cts:   slow setup -1.886 ns (TNS -2395.8), hold 0.046 ns;
           fast setup 0.221 ns, hold 0.045 ns; 2,128 tree buffers
  5_1_grt: no overflow; slow -3.784 ns (TNS -5129.1), fast -0.297 ns

The lower density cost 0.18 ns of placed slack and gained 0.28 ns after the
tree. The top's worst paths after the tree are in the join engine
(``head_core`` of link queue 0 to the engine's tags). On the global routes
the fast corner also misses setup, on paths from ``clk_ctrl`` registers
(``ratio_lo``) into the lanes: ``clk_ctrl`` leaves the divider through the
clock mux ``u_ctrl_mux``, which drives 31 loads with a 1.99 ns slew at the
slow corner.

Detailed routes
---------------

The strip's detailed route started from R27's global route (5_1_grt.odb,
8 threads, iterations bounded at 8 with ``DROUTE_END_ITER=8``). Violations
after each pass:

::

  pass       0       1       2       3      4      5      6      7      8
  strip  80,547  49,582  47,024  18,248  8,931  5,989  4,376  3,538  2,753

against R25's 201,422 after its first pass on the tall outline with met1
at 0.25. The route converges, but more slowly from the fourth pass on.
After the ninth pass 2,753 were left (1,305 met1 and 458 met2 shorts, 769
met1 and 179 met2 spacing), with 5.28 m of wire (met1 1.46 m, met2 1.75 m,
met3 1.27 m, met4 0.80 m). The antenna repair then found 28 nets and left
7, and the detailed route that follows it did not continue from the routed
design: it stood at 152,012 violations after its first pass, and was
stopped. The route stage now repairs antennas only on a route that ended
clean, and writes ``5_2_route.odb`` after the first detailed route.

The route was then run again from the same global route with this stage
(14 threads, bounded at eleven passes). The first nine passes repeated the
figures above exactly, and the last two gave 2,325 and 1,100:

::

  5_route: 1100 routing violations, 1123 antenna violations (1301 at global route)
  met1: 561 shorts, 361 spacing; met2: 103 shorts, 73 spacing; mcon: 2 cut spacing
  5.28 m of wire

Almost all of the 1,100 lie in the strip's north-west corner (x 0 to
400 um, y 600 to 1,200 um), where the global route ended with its
overflow. The rest of the strip routed clean. The corner holds the skid's
slot registers and the run finder's slot and link outputs under the slice
pins, and it is the next thing to relieve. The antennas were not repaired,
because the route did not end clean.

The top's detailed route was tried on R27's second tree database (density
0.40) with two sets of reserves, 6 threads:

::

  reserves met1-met3     usage   passes 0, 1, 2
  0.30, 0, 0             17.2%   102,882 (0.47: 114,219, 79,576, 76,731)
  0.5, 0.3, 0.1          23.4%    73,278, 35,912

With the strip's reserves the second pass halved the violations, where
met1 at 0.30 had stalled. The run was stopped after two passes to give the
strip's route the cores.

The strip's reserves are now the top's as well.

Finish and sign-off of the strip
--------------------------------

The finish stage, the GDS merge and the views ran on this route as
committed (``6_final.gds`` 107 MB, every LEF cell matched). The abstract
written from ``6_final.odb`` is byte for byte the one written from the tree
stage.

::

  6_final slow: setup -4.537 ns (TNS -1989.1), hold 0.161 ns
  6_final fast: setup 3.987 ns, hold 0.016 ns
  views: clock tree path 1.68 to 2.33 ns slow, 0.62 to 0.88 ns fast

``signoff run signoff/clu_strip.toml -j 8`` at 2b0d9f5 on this layout ended
``SIGNOFF OPEN clu_strip (not signed off): 20 passed; open: routing,
antenna, drc, lvs, slack, clocks, electrical, record``. Against R25's
layout: DRC 334 errors (274 m1.2, 45 m2.2) instead of about 25,000, LVS 92
shorts instead of 695, 19 slew and 3 capacitance misses instead of 1,967 and
381, hold met, setup -4.569 ns instead of -9.937 ns. Bench, gate
simulation, equivalence, the RTL comparison, coverage, mutants, crossings,
power and IR drop passed. Every miss has its R27 figure in
``signoff/pending``.

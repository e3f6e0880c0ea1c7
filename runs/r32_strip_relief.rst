R32: the strip's congestion, relief rounds and a 34% outline
============================================================

R31's strip (RTL of 428470b) placed at -0.827 ns, but its global route
after the tree ended at 77.4% of the tracks with an overflow of 11,158
in the north-west corner, which the detailed router would have to clear
(R27's 4,033 took 43 passes and almost four hours). R32 reads where that
overflow comes from and changes the strip's outline and its congestion
relief, and then the strip's synthesis. No RTL changed.

Where the overflow came from
----------------------------

The cells of R31's global-route database were counted by 100 um tile,
together with the fan-in cones of the run finder's registered outputs
(``get_fanin -only_cells`` on the D pins of ``find_link``,
``find_shared``, ``find_slot`` and ``find_carry``). The crowded corner
(x 0 to 400 um, y 900 to 1,300 um) held 5,859 cells at about 23% of its
area, only 237 of them flops: it is the run finder's link logic, the
OR over 32 columns of each of the 256 links, whose 7,277-cell fan-in
cone lies at x 0 to 500 um under the slice pins. The cells there are not
dense; their wires are.

The placement stage's estimate after the first, timing-driven pass put
the crowded tiles in the north middle (x 400 to 600 um). The relief then
blocked those tiles for its wirelength-driven second pass, and the link
logic moved west into the corner, where the edges keep it from spreading.
The relief's blockages were removed after that single pass.

Relief rounds
-------------

A scratch copy of the global placement stage ran the same timing-driven
pass and then several relief rounds, each a global route (five overflow
iterations), blockages on the crowded 50 um tiles and a wirelength-driven
pass, keeping the blockages of the earlier rounds. Estimates on the
unlegalized placement after each round, on R31's floorplan (38%):

::

  round                 0        1        2       3       4       5       6
  usage               66.0%    74.2%    75.8%   76.3%   76.6%   76.3%   77.0%
  overflow           24,888   14,455    8,998   5,684   5,506   4,403   4,869

Round 1 is the committed flow's single relief. Blocking each crowded tile
and its eight neighbours (ten points less density on the neighbours) gave
15,270 and 6,174 after two rounds. With three kept rounds the placement
stage (``place.tcl`` of 1f9d662) read 72.5% and 2,173 but setup
-2.022 ns, in the hold and allocation paths from ``find_fresh`` to the
skid's ``read_slot`` under the north edge.

A timing-driven pass on the blockages would keep the placer's net
weights. It ran once (estimate 11,672 after one round), and failed in
both later tries: the legaliser stopped with a floating-point exception
inside the resizer's virtual repair (``rsz::RepairDesign::repairDesign``
from ``gpl::TimingBase::executeTimingDriven``), which is the fault R27
met, and a pass after the estimate's global route stopped with RSZ-0074
(a global route to one pin of two). The relief passes stay
wirelength-driven.

Outline
-------

The estimate's usage after relief sat at 74 to 77% of the tracks on the
38% outline, so more area was tried next to more rounds. All from the
R31 netlist, with the committed placement stage:

::

  outline  relief rounds  3_place WNS  estimate usage  overflow
  38%      1 (R31)        -0.827 ns    70.9%           8,062
  38%      2              -1.409 ns    72.6%           3,818
  38%      3              -2.022 ns    72.5%           2,173
  34%      1              -1.212 ns    65.7%           4,969
  34%      2              -0.781 ns    65.6%           1,753

The 34% outline with two rounds is kept: core 1,352.40 x 1,360.00 um, die
1,363.44 x 1,370.88 um (1.869 mm2, 12% more than R31's), 33% placed. Its
placed families beyond the bar are the merge loop into ``acc_own``
(-0.781 ns, 114 endpoints) and ``own_state`` (-0.746 ns, 110) and the
run finder's links (-0.695 ns, 35); the accumulate loop into
``live_record`` is at -0.232 ns and the free ranking at -0.495 ns.

The tree and the global route
-----------------------------

``cts.tcl`` (6 threads): setup -1.137 ns at the slow corner (TNS -63.7 ns)
against R31's -1.370 ns (TNS -202.8 ns), hold 0.227 ns slow and 0.050 ns
fast, 818 tree buffers, 36% utilization.

``global_route.tcl`` (8 threads, 50 overflow iterations): 71.4% of the
tracks and a total overflow of 2,204 (met1 321, met2 762, met3 665, met4
456) against R31's 77.4% and 11,158 and R27's 74.7% and 4,033. What is
left lies in the north-west corner (x 0 to 300 um, y 1,000 to 1,200 um),
about 1,700 of it. Setup on the global routes before repair read
-9.068 ns: the worst path from the skid's ``read_slot`` into
``find_link`` crosses one net of 0.497 pF with a single load
(an ``a221oi_4`` with a 7.9 ns slew), a detour through the corner. The
stage's repair (57 minutes, most of it in the buffered pass) ended at:

::

  5_1_grt: overflow 2,204; slow setup -3.550 ns (TNS -765.2 ns), hold
           0.053 ns; fast setup 4.020 ns, hold 0.050 ns; 1,450 antenna
           violations on the global routes
  R31:     overflow 11,158; slow setup -6.076 ns (TNS -2,938.8 ns), hold
           0.089 ns; fast hold -0.015 ns; 1,360 antenna violations

Antenna repair on the global routes
-----------------------------------

The strip's detailed routes of R28 and R29 left 1,120 and 1,126 antenna
nets, and a repair on the routed design cost another route. A repair on
R31's global routes (``repair_antennas`` with five iterations, a 30%
ratio margin and ``-allow_congestion``, two threads) took 190 s: 1,360
nets with violations became one, with 7,054 diodes and 895 jumpers. The
route stage now runs it ahead of the detailed route (fbadd0a). On R32's
global route it inserted 8,344 diodes and 949 jumpers in five iterations
and left one net of 1,450.

The top on the 34% strip
------------------------

The strip's abstract and its three timing views were written from the
tree stage (``ABSTRACT_SOURCE=4_cts``, one corner a session; clock tree
paths 2.46 to 3.63 ns at the slow corner), and the top was floorplanned,
placed and given its tree against them (5 threads, flow of fbadd0a):

::

  2_floorplan  die 5,534.72 x 2,589.44 um (R31 5,240.32 x 2,513.28 um)
  3_place      setup -0.458 ns, hold -1.082 ns (before the tree), 67%;
               estimate 25.4% of the tracks, overflow 9
               worst: the join engine's tags into link queue 3's count
  4_cts        clk_core setup -2.668 ns (a lane's ratio path into
               another lane's high sum), hold 0.063 ns slow and 0.044 ns
               fast, 2,659 tree buffers; the AXI inputs read -7.5 ns
               against clk_ctrl_out with both corners loaded, as in R29

Placed families beyond -0.2 ns: link queue counts (-0.458 ns, 5
endpoints), the engine's item count (-0.405 ns, 7), link queue heads
(-0.386 ns, 66), ``east_old`` (-0.298 ns, 6) and the engine's tags
(-0.269 ns, 68). The top meets the placed bar on the strip it now holds.

The first detailed route
------------------------

The route stage (8 threads) started from this global route at 09:03. Its
first pass ended with 120,606 violations (R28's strip: 80,547) and the
second was at 108,369 when the run was stopped at 09:35 for the netlist
below.

Barring a222oi_1
----------------

The worst placed paths of the 34% strip pass three or four ``a222oi_1``
cells at 0.6 to 0.9 ns each, with repair buffers after them: the cell has
no stronger size, so the resizer can only isolate its load. The mapped
strip holds 2,616 of them. Synthesized again with the cell barred from
ABC (``-dont_use sky130_fd_sc_hd__a222oi_1``), the strip took 47,482
cells and 397,132 um2 (1.1% more), and its outline grew to a die of
1,372.64 x 1,381.76 um. With the flow of 598e1b2 (4 and 2 threads):

::

  3_place  setup -0.530 ns, hold -0.410 ns, 32%
           estimate 60.5% of the tracks, overflow 41 (1,753 with a222oi_1)
  4_cts    slow setup -0.734 ns (TNS -24.9 ns), hold 0.175 ns;
           fast hold 0.050 ns; 826 tree buffers

Placed families beyond -0.2 ns: ``find_valid`` (-0.530 ns, one endpoint),
the skid's ``read_slot`` (-0.359 ns), ``acc_own`` and ``own_state``
(-0.313 and -0.310 ns, ten each), ``owned_state``, the free ranking and
the carry count (-0.23 to -0.21 ns). The strip meets the placed bar, and
the link logic that crowded the north-west corner no longer overflows in
the estimate.

The global route stage (8 threads) then ended with no overflow at 62.6%
of the tracks (met1 69.3%, met2 70.3%, met3 55.3%, met4 53.5%), against
2,204 at 71.4% with ``a222oi_1``. Setup on the global routes read
-3.100 ns before repair and -2.070 ns after it (TNS -699.9 ns), hold
0.157 ns slow and 0.040 ns fast, and 1,273 antenna violations, which the
route stage's repair took to two nets (33 minutes for the stage).

The top was synthesized with the same bar (54,269 cells, 1,532,223 um2)
and placed against this strip's tree views: -0.740 ns, in the group
accumulators (``u_groups.free``, ``result`` and ``empty``, and
``joined_record``, from the engine's ``rename_from``), against -0.458 ns
for the top with ``a222oi_1`` on the strip before. The bar is therefore
kept for the strip alone. The top's netlist without it (52,989 cells, as
in R31) placed against the same views:

::

  2_floorplan  die 5,571.52 x 2,600.32 um
  3_place      setup -0.229 ns, hold -1.197 ns (before the tree), 67%;
               estimate 23.5% of the tracks, no overflow
               worst: the engine's item count and close tags, the group
               accumulators' staged word, link queue heads (-0.23 to
               -0.20 ns)

Both levels now meet the placed bar of -0.67 ns: the strip at -0.530 ns
and the top at -0.229 ns.

A second synthesis of the strip with the committed script gave the same
cells and connections as the netlist placed here, but wrote 359 of the
``buf_4`` cells that synthesis inserts on assigned nets in another order
in the netlist file; whether that order changes the placement has not
been checked.

Routing the strip without a222oi_1, and the top
-----------------------------------------------

The strip's route stage (8 threads, flow of 880f104) started at 10:21:
the antenna repair on the global routes left two nets of 1,273, and the
detailed router's passes read

::

  93,216 63,797 60,469 16,352 5,464 2,902 1,621 1,146 983 691 372
  210 197 110

violations after passes 0 to 13 (12:45), against R28's 80,547 to 1,100
in passes 0 to 10 and 658 and 399 after them. The route was still
running when this record was written, and its result is not part of it.

The top (52,989 cells, against the strip's tree views, 6 threads) took
its tree and global route beside it:

::

  4_cts    clk_core setup -2.898 ns (strip 3 into a north-band skid gate
           copy), hold 0.082 ns slow and 0.048 ns fast, 2,667 tree
           buffers; the AXI inputs read -7.25 ns against clk_ctrl_out
           with both corners loaded, as in R29
  5_1_grt  28.1% of the tracks, total overflow 3,067 (met1 792, met2 396,
           met3 1,075, met4 646, met5 158), at most 104 in a 100 um tile,
           in the middle of the join band and round the record buffer
           (x 2,300 to 2,700 um, y 0 to 800 um)

R27 and R29's tops routed globally without overflow at 23% of the tracks.
The first R32 top (on the strip with ``a222oi_1``) ended at 3,246 in the
same place. The tree database holds the low half of the record buffer at
x 2,072.76 to 2,755.86 um, y 67.26 to 483.80 um, and 40,285 um2 of the
group accumulators (``u_join.u_groups``) and 82,238 um2 of flat top
cells between x 2,200 and 2,800 um below y 900 um, so the crowded tiles
lie over the macro and above it; the cause has not been read further.
The stage's antenna repair on these global routes (without
``-allow_congestion``) inserted 4,376 diodes in its first iteration and
was rerouting 3,718 nets at 12:30; it had not ended when this record was
written.

Also tried
----------

The strip was synthesized again with ABC's delay target at 9,000 ps
instead of the clock period: the netlist came out the same (45,920
cells, 392,799 um2), so ABC's own delay view of the logic is already
below 9 ns and the target does not bind.

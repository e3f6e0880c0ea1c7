R37: the full-rate repairs laid out
===================================

R37 lays out the RTL repairs for full row rate within the depth (the
strip's hold rules, the arbiter's lane index and the control clock at
power-up) with the rebudgeted strip ports and the SRAM derates. The builds
were made from clean build folders on a rebuilt machine, the strip on 7 or
8 threads. Baseline for the strip on this machine: the RTL of 5b6bd6d with
the old constraints synthesized to 47,482 cells and placed at -1.013 ns
(4 threads), where R32 had read -0.530 ns on its machine.

Strip placement, three RTL variants
-----------------------------------

The first form of the strip repair counted the row's exact closes, took
the exact position of every entry that the row takes, and credited the
close queue's next send. It fixed the rates but placed at -3.234 ns
(5,994 endpoints before repair):

::

   find_carry[3]$_DFF_PN0_/Q       0.798
   ... closing ranks, positions, taken entries, conflict ...
   _61991_/Y (a21oi_4)            14.091
   _62000_/X (mux2_2)             15.480   u_skid.read_slot[1]/D
   slack                          -3.234

The positions come from the closing entries' prefix counts, which the old
rules kept out of the hold. The second form took a free entry by its free
rank, which comes from registers, and every closing entry when the row has
more new groups than free entries: -2.815 ns, now from ``find_fresh``
through the count of new groups and a per-entry AND-OR into the hold.
The third form, which is kept, builds for every count of new groups a
vector from the registers, as the old rules did, so the late count meets
it in one AND-OR.

============================  ========  ==========  ======
strip, placed                 cells     setup ns    util
============================  ========  ==========  ======
5b6bd6d, old constraints      47,482    -1.013      32%
first form                    48,063    -3.234      32%
second form                   not kept  -2.815      32%
third form (kept)             47,910    -1.442      32%
============================  ========  ==========  ======

The third form's worst paths run from the close queue's overflow
selection (``u_queue.left_overflow``) through the queue's choice of the
record it sends next into the hold (-1.442 ns), and from ``scan_en``,
whose rebudgeted share of 75% leaves 3.3 ns for a net of 5,500 scan
enables (-1.424 ns). The placed bar of the specification (within
-0.67 ns) is missed by 0.77 ns. The reset input at its new 65% share
misses recovery by 0.476 ns before the tree, where the clock latency is
not yet counted. Global route estimate after placement: 61.1% of the
tracks, 78 overflow.

The strip after its tree (8 threads): -3.357 ns slow (TNS -10,348 ns,
mostly the scan enable paths that the flow times), 0.971 ns fast, hold
met (0.266 ns slow, 0.047 ns fast), 822 tree buffers, 35% utilization.
The worst path runs from ``u_queue.left_overflow`` into the run finder's
clock gate copies, which the tree clocks 1.7 ns before the queue's
registers. The strip was not routed: its timing is far from met.

A fourth form, not kept, registered the close queue's next selections one
cycle ahead (80 more flops, 49,113 cells) with assertions that compared
them with the old combinational forms on every cycle of the unit benches
(all passed, and the same cycle counts). It placed at -3.069 ns, with the
worst path now inside the merge stage (``find_carry`` into
``find_valid``), so the queue's selection is not the only depth left in
the hold.

The top on the kept strip's tree views
--------------------------------------

Synthesized top 53,287 cells (53,278 without buffers and ties, against
49,500), 15,345 flops; die 5,534.72 x 2,665.60 um (the strip's outline
follows its area, 1,363.44 x 1,370.88 um). Placed (7 threads) at
-0.473 ns, through the shape-table read of ``u_shape1`` into lane 2,
with the SRAM derate of 2.35 (an estimate); global route estimate 20.5%
of the tracks, no overflow. After the tree: -6.538 ns slow, -5.601 ns
fast, hold met (0.066 and 0.044 ns), 2,630 tree buffers. Global route
after the tree: no overflow, -7.123 ns slow, -6.083 ns fast, 1,447
antenna nets. The tree's figures were not read further in this run.

Checks on these databases
-------------------------

``make check-floorplan-top-bad`` moves ``u_strip3`` 10 um east in a copy
of the top's floorplan, and the check rejects it: ``FAIL top-strips
u_strip3 is 30.24 um east of its neighbour`` (at most 25 um). ``make
reset-arcs`` on the placed netlists (placement parasitics): every path
from a clear in one domain into another meets setup and hold at both
corners, and within ``clk_core`` the reset tree and the logic behind it
read -8.185 ns slow; shift mode has no such path. The same script with a
limit of 100 ns (``tests/cases/measure_bad``) fails as it must. The SRAM
margins stand in ``doc/flow.rst`` (Platform and corners).

Not run: the detailed routes, the ECO rounds, the finish stage and
sign-off of either level, flat timing and the measurements on routed
layouts, and the boundary merge's repairs for full row rate (the close tags and the
rename cycle after a union).

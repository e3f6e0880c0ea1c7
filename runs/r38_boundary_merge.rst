R38: full row rate at the boundary merge
=========================================

R38 repairs the two boundary-merge cases of the full-rate work (a grouped
entry that closes again before its earlier record has arrived, and a row
with one union taking three cycles) and places the top with the new RTL on
R37's strip tree views. The strip's RTL is unchanged.

Cause and repair
----------------

Each strip entry had one close tag, kept until that entry's record had
been taken, so a grouped entry that closed again while its previous record
was still on its way from the strip stopped the engine (``collide``). Joined
pairs every second row ran at 67%, one joined cluster closed by every row
at 34%. The engine now keeps two close tags per entry, and only a third
grouped close of an entry before its first record has been taken holds the
row.

A grouped merge inside a strip left the one-cycle path, and every union
was followed by a rename cycle without a row, so a row with one union took
three cycles (75% with one such row in six). The one-cycle path now takes
the lowest grouped merge of every strip and one union. The union reaches
the stored tags at the next edge while the next row is applied, and the
link queues give the merge target of every reference (``*_into``), so the
moved group is read without a second cycle.

With those two mended, the record path was the limit. The group
accumulators took one strip record per cycle through a round-robin grant,
and a joined cluster closed by every row brings two. Every strip now has a
stage register, and the accumulators take every staged record of one group
in a cycle. In a first form this was one cycle from the stage
registers to the accumulator, with six operands (the group, the dropped
group of a union and four staged records). It met the bench but placed at
-8.298 ns in the top, through a loop from the lead pick to the 40
accumulators and back over about 650 um:

::

   u_join.u_groups.waited[0]/Q        0.800
   ... lead pick, take, six-operand compares, wire buffers ...
   u_join.u_groups.result[49]/D      20.739
   slack                             -8.298

The kept form splits it in two stages. The first picks the group and sums
its staged records, from registers only. The second reads the group, adds
the sum (and the dropped group of a union) and writes it back. Only the
second stage touches the accumulators, so a group picked in two following
cycles needs no forwarding. A group is complete when the engine's check,
the staged records and a waiting union job all leave it free, and the
joined queue has three places so that the second stage never waits. This
costs one cycle of joined latency.

Results
-------

``tests/run_bench.sh`` passes 14 of 14 runs. ``full_rate`` reads 100% row
rate and 100% record rate at depths 10 and 16 on every one of its 18
workloads (R37: 33.9% to 80.5% on the boundary workloads). The workload
run measures latency 14 cycles direct and 21 joined (26 before). The
boundary merge's unit bench passes 41 of 41 runs, its directed patterns at
100% at both depths. The four-state checks pass on the new top netlist (4
records, 5 accesses, 0 unknown; 18 records with hits in the first rows),
and the failing case still fails. ``make signoff-design`` passed lock,
design, bench and coverage on the RTL with the synthesis cuts described
below (the bench and coverage see the same RTL).

=============================  ========  =========  =============
clu_join, project synthesis    cells     flops      slack, no wires
=============================  ========  =========  =============
R37 RTL                        30,115    8,227      +0.175
one-stage accumulators         38,349    8,986      -2.966
two-stage accumulators (kept)  38,086    9,039      -0.304
=============================  ========  =========  =============

The slack column is OpenSTA at the slow corner on the synthesized netlist
after repair_design and repair_timing with near-zero wire load, a script
outside the flow. It varied by more than 2 ns between netlists of the same
RTL with different synthesis cuts: ``(* keep *)`` on five commit nets of
the engine took the one-stage form from -2.966 to -0.425 ns there, but
the two placed tops, with and without the cuts, read -3.250 and -3.065 ns,
so the cuts were dropped.

=============================  ========  ==============  ===========
top, placed (R37 strip views)  cells     setup ns        GR estimate
=============================  ========  ==============  ===========
R37                            53,287    -0.473          20.5%, 0
one-stage, engine cuts         60,803    -8.298          not read
two-stage, engine cuts         60,729    -3.250          0
two-stage (kept)               60,220    -3.065          22.7%, 0
=============================  ========  ==============  ===========

The top ran on 4 or 6 threads with ``ABSTRACT_SOURCE=4_cts`` on R37's
strip. Placed hold reads -0.991 ns, as in R37, before the tree. The kept
top's worst path is the engine's commit: a link queue head's merge target
selects a stored tag (mux4, 1.3 ns), the union test and ``need_extra``
follow, and ``full_commit`` fans out to every stored tag, link queue head
and close tag:

::

   u_join.g_link[1].u_link.head_core[3]/Q    0.838
   _45220_/X (mux4_2)                         2.185
   _45260_/X (or4_4)                          5.254
   ... union tests, need_extra, full_commit ...
   _58522_/Y (nor2b_2, fanout 7)             14.055
   u_join.u_engine.stored_tag[247]/D         15.249
   slack                                     -3.065

Cost: 6,933 cells on the top (60,211 without buffers and ties, against
53,278). Synthesized alone, the engine grew from 13,368 to 18,352 cells
(a second close tag and a merge-target tag per entry), the accumulators
from 7,827 to 9,966, and each link queue from 1,390 to 1,696.

Not done
--------

The top's timing is 2.6 ns worse than R37's at placement, and neither level
was laid out past placement on this RTL. The strip's placed miss of R37
stands. The engine path above would be shortened by a one-hot merge
target registered in the link queue heads, which has not been tried.

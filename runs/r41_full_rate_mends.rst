R41: the last full-rate mends, placed
=====================================

R41 mends the five causes that still held rows within the depth, one in
the strip and four in the boundary merge, and places both levels once on
the result. Every workload of the bench's ``full_rate`` run now takes every
row at depths 10 and 16. The mends cost many cells, and the top's placed
timing is much worse. Neither level went past placement (the strip past
its tree), so no layout of this RTL is routed or signed off.

Causes and mends
----------------

The strip kept a closed entry's record in the entry's own register and one
shadow copy. An entry taken again while two of its records waited held the
row. The close queue now writes the records of a row's closes into a ring
of 16 places in the accumulate cycle, place ``tail`` plus the record's rank
among the row's closes, and sends from the ring. The shadow copies and
their hold rule are gone, so the room rule is the only record-count hold.

The boundary merge had four ticket items a strip, one a row with closes,
and two close tags per entry. It now keeps one item for every record not
yet taken, in ``OPEN_DEPTH`` banks that hold the close queue's 16 and the
capture's 8 records (30 places at depth 10, 32 at 16), with the item data
written whenever the strip's head has closes and only the pointers waiting
for the commit. Six spare groups are held and three free groups wait in
candidate registers that join the spares in any cycle that starts with
three or fewer.

A union used to block the next row's union for a cycle, and a strip could
take only one merged-away entry with a group on the one-cycle path. The
group accumulators now hold two union jobs. Every stored tag carries two
flags, taken from registers, that say whether it names the dropped or the
kept group of the pending rename, and every group compare counts those two
as one. A strip's merge targets and the entries merged into them form
classes whose groups are compared from the stored tags, so a row leaves
the one-cycle path only when it needs a second union.

Tests
-----

=========================  ===============  ==========
workload                   before (d10)     R41
=========================  ===============  ==========
strip_requeue_five         83.5             100
strip_requeue_four         90.9             100
items_strip1_fortieth      93.0             100
items_strip0_twentieth     87.0             100
items_frames_replace       91.3             100
union_after_union_fourth   80.2             100
union_after_union_eighth   89.0             100
grouped_merges             83.5             100
boundaries_twice_eighth    89.0             100
boundaries_twice_twelfth   92.3             100
pair_closes_strip1 to 3    90.9, 90.9, 92.3 100
=========================  ===============  ==========

The figures are the row rate in percent; depth 16 gives 100 for each on
R41. ``tests/cases/full_rate/misses.txt`` lists nothing, and the miss
check's bad inputs are now made from a passing workload's lines. The
twelve bench runs pass, with joined records at 18 cycles (21 before) and
direct ones at 14. The boundary merge's bench has 51 runs (41 before),
with back-to-back unions whose second names a group of the first, several
grouped merges in one strip, slow-lane runs that fill the second job place,
and checks on the item store and the spare groups; each new check was seen
to fail on a damaged copy of the RTL. The strip bench checks that record k
goes to ring place k modulo 16 and that no place is written while its
record waits, and ``make strip-bench-bad`` has a damaged tail
(``ring_tail.diff``) that it must reject. That check reads the queue's
write vector, which the flattened netlists of the sign-off mutant runs do
not keep, so only the project's scripts build it.

Sign-off's function checks on this RTL: top lock, design, bench (16 of
16), coverage (4 of 4) and mutants (26 of 30, 17 of 20) pass; strip bench
(15 of 15) and mutants (28 of 30, 19 of 20) pass. The top's new survivors
are 4 (the pending rename of a ticket item held off), 8 (a ring place's
last column), 91 (the spare-count term of ``full_commit`` held true) and
100 (the second job place's select). None of them has a test yet.

Cost
----

=====================================  ========  ========
synthesized cells                      before    R41
=====================================  ========  ========
strip                                  47,910    52,593
strip close queue alone                3,974     10,001
top (strips as black boxes)            60,220    73,855
=====================================  ========  ========

The close queue's cells are its write selection, 16 places from 10
entries of 50 bits. Four other forms of the queue were synthesized alone:
records packed by rank and then rotated (10,241), the occupancy mask kept
in the ring with the bounds found at the send (11,488), and the packed and
direct forms with binary selects (12,616 and 14,713). On ``clu_join``
alone, with a scratch synthesis at the typical corner, the item store and
spare groups cost about 5,300 cells and the union mend about 7,400.

Placement
---------

Both levels were placed on 8 threads, the strip first, then its tree and
views, then the top on those views. R39's RTL was placed on the same
machine first, for a baseline.

=========================  ============  ============  =================
figure                     R39 RTL       R41           
=========================  ============  ============  =================
strip placed               -2.035 ns     -2.106 ns     both from ``rst_core_n``
strip after the tree       -3.799 ns     -3.523 ns     hold 0.049, 0.050 ns
strip route estimate       46 (61.2%)    505 (64.7%)   overflow, usage
strip die                  1,363.44 x    1,427.84 x    um
                           1,370.88      1,436.16
top placed                 -2.997 ns     -7.498 ns
top route estimate         0 (22.8%)     0 (28.6%)     overflow, usage
=========================  ============  ============  =================

The top's worst path on R41 starts at ``u_join.u_engine.rename_to[2]``,
goes through the rename compares of the stored tags, the merge classes,
``need_extra`` and ``full_commit``, and ends in the ticket item count
``item_count[4]``:

::

   u_join.u_engine.rename_to[2]/Q          start
   ... xnor2, o2111ai, a2111oi (rename compare)
   ... about 40 cells, a quarter of them buffers
   _102873_/Y (xnor2_2)                    item_count[4]/D
   slack                                   -7.498

On R39's RTL the worst path ran from a link queue head through the engine
into a link queue's count (-2.997 ns), as in R39 and R40. The union mend
put the rename compare in front of every decision of the commit, which
the synthesis of ``clu_join`` alone had already shown (worst arrival 8.86
to 12.70 ns at the typical corner, without wires).

Not done
--------

The commit path was not restructured, and neither level was routed, so the
layout of the full-rate repairs and its sign-off are still to be made. The
last finished layouts are the strip of R34 and the top of R35. The top's
tree, the strip's global route after its tree and the new mutant survivors
were not looked at further.

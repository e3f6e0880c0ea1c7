R39: the boundary merge's commit path
=====================================

R39 rebuilds the strip and the top of R38 on a new machine, takes the top
through its clock tree and global route, places four RTL forms of the
boundary merge that aim at the commit path of R38, and lays a shallower
strip hold out to its tree. None of the forms is kept. The strip's RTL is
R37's.

Rebuilt on this machine
-----------------------

The strip (8 threads) places at -1.671 ns and reads -3.562 ns slow after
its tree (TNS -11,595 ns), 0.828 ns fast, hold 0.172 ns slow and 0.048 ns
fast, with 814 tree buffers (R37 on its machine: -1.442 and -3.357 ns). Its
global route estimate after placement uses 61.3% of the tracks with 90
overflow (R37: 78).
The worst path is R37's: ``u_queue.left_overflow`` through the close
queue's send select and the hold rules into ``u_accumulate.u_group_gate``,
14.7 ns of logic, whose gate the tree clocks 1.5 ns before the launching
register.

On the strip's tree views the top of R38's RTL places (6 threads) at
-2.839 ns (R38: -3.065 ns), through the completion check of the group
accumulators:

::

   u_join.u_engine.rename_from[4]/Q         0.932
   place72903/X (buf_6, end of the fanout)   3.566
   ... renamed tag, compare with check_gid, 120-way OR ...
   _58333_/Y (inv_2)                        13.247
   u_join.u_groups.result[83]/D (mux2_1)    15.278
   slack                                    -2.839

After the tree the top reads -6.132 ns slow (TNS -6,979 ns) and
-5.436 ns fast, hold 0.063 ns slow and 0.047 ns fast, with 2,697 tree
buffers. The worst paths are R36's: the north band's skid registers,
clocked 9.3 ns after the source, into the clock gates of the skid slots,
clocked at 7.1 ns.
The global route after the tree ends with no overflow (24.9% of the
tracks) and reads -8.084 ns slow (TNS -10,360 ns), -5.917 ns fast, and
1,644 antenna nets. Its worst hold path, -15.092 ns fast, runs from the
AXI register ``s_axi_bresp[0]`` to its output against ``clk_ctrl_out``,
whose network reads 23.3 ns there (11.8 ns to the AXI registers). The
tree stage read hold 0.047 ns fast, so the control clock's nets change
between the two stages. This was not examined further.

Four forms of the boundary merge
--------------------------------

Each form was placed once on the same strip views and floorplan, on 6
threads. The patches against the RTL of c31f30d are in ``runs/r39/``.

``join_target_hot.patch`` gives every merge target to the engine as a
one-hot word registered in the link queue heads, compares the stored
groups of every entry pair of a strip from the tag registers, and tests
a boundary union against every strip's merge pair before the strip's
union selects one. The union test becomes an AND-OR of flops and these
compares, in place of a decoder and a ``mux4``.

``join_late_rename.patch`` adds to it a completion check that compares
the stored tags with the checked group and with the dropped group side
by side (the pending rename only selects between the two results), a
joined queue that takes the second stage's sum in every cycle and moves
its pointer on completion, and the pending rename applied to each
component's final group instead of to every entry's tag.

``join_reference_select.patch`` keeps the rename on the tags, keeps the
split completion check and the joined queue's write, and reads each
boundary reference through one select vector chosen from the head's masks
and the valid bits.

The fourth form is R38's RTL with the split completion check and the
joined queue's write alone (``join_completion.patch``).

=============================  ========  ===========  ===============
top, placed                    cells     setup ns     TNS ns
=============================  ========  ===========  ===============
R38 RTL (c31f30d)              60,220    -2.839       -4,008
join_target_hot                61,988    -2.536       -4,857
join_late_rename               61,588    -3.124       -4,731
join_reference_select          62,510    -4.471       -7,125
join_completion                60,680    -3.349       -4,097
=============================  ========  ===========  ===============

TNS is the endpoint TNS that the repair stage prints last. On
``join_target_hot`` the worst paths moved to the commit, from the stored
tags through a reference pick, the union tests and ``full_commit`` into
the link queues' counts, and from ``rename_from`` through the renamed
tags into the stored tags (-2.536 ns). Its gain of 0.3 ns is no larger
than the difference between the two placements of R38's RTL on two
machines and two builds of the strip (-3.065 and -2.839 ns), its TNS is
worse, and it costs 1,768 cells, so it was not kept. The late rename put a compare and a
4-input OR after the boundary chain (-3.124 ns). The single select
vector put the valid test in series with the pick, which had run beside
it (-4.471 ns). With the split completion check and the joined queue's
write alone, the completion path left the worst list and the commit of
R38's record came back, through the ``mux4`` that selects a merge
target's tag and on into the link queues' counts (-3.349 ns). The four
forms and R38's RTL place between -2.5 and -3.4 ns, the worst path moving
between the commit and the completion check, so no form's change shows
above the spread between placements.

Two repair settings were tried on ``join_target_hot`` (4 threads):
``-max_passes 100 -repair_tns 0`` stopped after 100 moves at -3.076 ns,
and ``-max_passes 50`` gave -2.750 ns, against -2.536 ns with the flow's
ten passes. The flow keeps ten.

A shallower strip hold, not kept
--------------------------------

``strip_hold.patch`` shortens the strip's worst path of this machine. The
close queue forms the first record of every head it can have next from
registers and selects among them late, with ``line_done``, the entry turn
and the first record of the line after the head registered. The overflow
test takes the continuing count registered in the first cycle of a
spilling row (it can only overflow in the second), every hold rule is
formed for each count of new groups and the count selects among them in
one AND-OR at the end, and ``clo_ready`` selects between the two finished
holds. The group gate and the copy gate open on ``find_valid`` rather
than on ``apply``, since the registers behind them are only read in the
cycle after an applied row. Two cases of ``tests/cases/strip_bad`` are
regenerated for the new context lines, with the same damage.

=========================  ================  ================  ========
strip, slow corner         cells             placed ns         tree ns
=========================  ================  ================  ========
RTL of c31f30d             47,910            -1.671            -3.562
three intermediate forms   47,768 to 47,932  -1.502 to -2.034  not run
``strip_hold.patch``       48,292            -1.764            -2.759
=========================  ================  ================  ========

After the tree the group and copy gates leave the worst list, which now
starts at the run finder's gate copies (-2.72 ns) and the merge state's
gate (-1.82 ns). Both gates need the hold. Placed, the worst paths are
the strip's two loops (the accumulate stage's ``live_record`` and the
merge stage's ``find_carry`` into ``acc_own``, about -1.1 to -1.7 ns,
mostly buffers and wire) and the ``scan_en`` paths of the flow's
constraints. The patch passes the strip's unit bench at depths 10 and 16,
``tests/run_bench.sh`` (14 of 14), ``make bench-full-rate``, ``make
strip-bench-bad`` and a lockstep comparison with the RTL of c31f30d (a
bench outside the project, over 20 runs, every strip output and the hold
compared each cycle, no difference). The strip's sign-off fails on
mutants with it: 25 of 30 caught against 26. A mutant of the new overflow
selection (``sent_overflow``, bit 5 of the lowest-bit form) survives, and
the bench has no case with two overflow slots waiting while a spilling
row is in its second cycle with ``clo_ready`` high. The strip bench's
overflow rows, added after this run (``doc/verification.rst``, the strip
bench), kill that mutant on a copy of the patched RTL. With them the
patched strip's draw (``signoff run signoff/clu_strip.toml --only
lock,design,bench,mutants``) passes: 26 of 30 and 19 of 20, with the four
survivors of the present RTL's draw. The four-state checks were not run
on it.

Where the time goes
-------------------

In the placed top of ``join_target_hot`` the named cells of the engine
lie between x = 2,068 and 3,563 um, the link queues between 1,626 and
3,899 um, and the group accumulators between 1,866 and 4,296 um: each
link queue sits by its strip. Every row's commit reads all four queue
heads and returns to all four, about 2 mm, and repair and wire buffers
make up about a third of the worst paths' delay. The placed miss of the
commit (2.5 to 2.8 ns in every form) is not one gate or compare. It
would need the queue heads beside the engine or a commit split over two
cycles, and neither was tried.

Not run
-------

Detailed routes, ECO rounds, finish and sign-off of either level, and the
bench on the forms' netlists. The forms passed the boundary merge's unit
bench (41 of 41 runs) and, except ``join_target_hot``, the top bench (14
of 14 runs).

R42: the strip's placed timing, a banked record ring and tests for five survivors
==================================================================================

R42 rebuilt R41's RTL on a new machine, changed the strip for its placed
timing and its record ring's cost, added bench rows for five surviving
mutants, and tried a split of the boundary merge's commit path that is
kept as a patch. Neither level was routed.

Baseline on this machine
------------------------

R41's RTL rebuilt on 8 threads gives the same figures as in R41: strip
placed -2.106 ns, -3.523 ns after its tree (hold 0.050 ns), route
estimate 505 overflow (64.74% of the tracks); top placed -7.498 ns on
those views with no route estimate overflow (28.57%). The runs repeat
exactly at a fixed thread count.

R41's record named ``rst_core_n`` as the start of the strip's worst
placed path. The path starts at ``scan_en``, which the flow leaves free
and which took the scan ports' 75% share in the flow's mode, into the
ring places' scan enable pins; ``rst_core_n`` recovery read +0.417 ns.

Strip changes
-------------

- Record ring in banks: place q lies in bank q mod ``OPEN_DEPTH`` at level
  q / ``OPEN_DEPTH``, so the closes of one row fall in different banks and
  each bank takes one close a row from a ``OPEN_DEPTH``-way select (the
  boundary merge's ticket items use the same layout). The first and last
  columns are formed once for each entry instead of once for each place.
  The ring has 20 places at depth 10 and 16 at 16.
- Reset retiming: a flop that ``rst_core_n`` clears and that sets on the
  next edge drives the strip's reset pins, so the reset tree has a whole
  period. ``slice_hold``'s register keeps the port's reset, so the ports
  behave as before; in shift mode ``scan_en`` holds the retimed reset
  inactive.
- The flow's mode gives ``scan_en`` the default half period as input
  delay; the sign-off modes keep the scan share, where case analysis holds
  ``scan_en``.
- The close queue registers its lowest overflow slot and last-slot flag,
  and forms the next head's lowest slot with a prefix network.
- The accumulate stage's map, owner copy and group data load with every row
  on ``find_valid``; only the loop state and the run finder wait for the
  row to be applied, so the clock gates on the apply signal have fewer
  copies.

Each change keeps the strip's behaviour cycle for cycle: a lockstep bench
(``tests/unit/strip/lockstep.sh``) runs the working strip RTL and that of
a reference commit side by side and compares every output in every cycle;
it passes against 1f70d78 at depths 10 and 16, with 35 random resets over
150,000 cycles, and fails when ``slice_hold`` takes the retimed reset.

Strip figures
-------------

The strip was built on 8 threads through its tree and views from the RTL
of b677d22 (the changes above less the two below) and, for comparison,
with two more changes (RTL of 0e92fbe), each kept cycle for cycle by the
lockstep bench: the close queue's lowest overflow slot and last-slot flag
registered, and the accumulate stage's map, owner copy and group data
loaded with every row, so that fewer registers wait behind the clock
gate on the applied row. They made the strip worse and are not kept.

==============================  ============  ============  ============
figure                          R41 RTL       b677d22       0e92fbe
==============================  ============  ============  ============
cells (buffers, ties in)        52,593        51,018        50,985
flops                           5,465         5,676         5,702
placed                          -2.106 ns     -0.647 ns     -1.362 ns
after the tree, slow            -3.523 ns     -2.370 ns     -3.838 ns
hold after the tree, slow/fast  0.050 ns      0.260/0.050   0.262/0.050
route estimate overflow         505 (64.74%)  867 (61.66%)  1,414 (62.88%)
die (um)                        1,427.84 x    1,409.44 x    not read
                                1,436.16      1,414.40
==============================  ============  ============  ============

The placed strip of b677d22 meets the specification's -0.67 ns; its worst
placed path runs from the close queue's count ``u_queue.left_count`` into
the skid's read slot. After the tree the worst paths run from the run
finder's carry registers (``find_carry``), which sit behind one copy of
the run finder's clock gate, into other copies of that gate
(``u_find.u_gate.u_cell_clone20`` and others, a clock-gating check): the
registers' clock arrives at 4.41 ns and the gate copies' at 2.50 ns, so
the enable has about 1.9 ns less than a period. The route estimate uses
fewer tracks than R41's but overflows more, and was not looked at further.


Bench rows for surviving mutants
--------------------------------

Sign-off's mutant draw on R41's RTL (top, 28 minutes on 4 threads) left
survivors 4, 5, 8, 20, 91, 92 and 100. New directed rows in the bench:

- merge run: nine single-pixel closes a block in every strip at four column
  offsets, so the ring's banks meet many last columns (survivor 8 in the
  banked ring's form; R41's form, a search of entry 6 at one ring place,
  needs a narrower stimulus that is not in this tree);
- join run: a grouped west-edge fragment merged into an ungrouped lower
  entry while a diagonal pair crosses the boundary (5), and a union that
  drops the group of a close whose record still waits, moved over every
  ticket item place (4);
- live run: union jobs and new groups held behind the arbiter during a
  readout reset, so both job places fill and rows wait for spare groups
  (91, 100).

Each mutant is kept as a diff in ``tests/cases/bench_bad`` and ``make
bench-bad`` (in CI) requires its run to fail on the patched copy. Survivor
8's diff is written for the banked ring, since R41's per-place bounds no
longer exist; the merge run rejects it. Survivors 20 (the arbiter), 92 (``clo_ready`` never reset)
and the strip's 17, 28 and 93 have no new test.

Sign-off's function checks on b677d22 (``make ci`` on a clean clone,
17 checks pass in 2,549 s on a machine shared with an 8-thread layout
run): top bench 16 of 16, coverage 100% of 1,697 lines and 564 branches,
mutants 29 of 30 and 18 of 20 (survivors 20, the arbiter's grant; 92,
``clo_ready`` never reset; 110, ``staged_gid[s] == drop_gid`` held true in
the group accumulators' job match); strip bench 15 of 15, mutants 27 of 30
and 20 of 20 (survivors 18, a room bit of the overflow fit; 22, a bit of
a group's last column in the accumulate stage; 30, a node of the fresh
count). None of these six has a test. The twelve bench runs and both
``full_rate`` runs pass (32 of 32 workloads at depths 10 and 16), with
joined records at 18 cycles and direct ones at 14, as before.


Commit path of the boundary merge (not kept)
--------------------------------------------

A split of the commit decision was written and kept cycle for cycle with
R41's boundary merge: the link queues' ring pointers and counts follow the
engine's take a cycle late, so the take loads only the head registers
(through their clock gates); the spare groups' held count, shown count and
list are formed with and without the take, and the commit selects; each
strip's stored tags and ticket items compare against their own copy of the
rename registers; the merge union's pair is picked by a tree of two-way
selects and the one-union test compares renamed groups; and tags, union
pair and commit are formed for both values of ``need_extra``, which selects
last. On it the twelve bench runs, ``full_rate`` at both depths (32 of 32
each, the same rate and latency lines as R41's RTL) and the boundary
merge's 51 runs (the same lines) pass, and a scratch lockstep bench that
drives it beside R41's ``clu_join`` found no mismatch in 67 runs at depths
10 and 16 and flagged a damaged copy. Sign-off's coverage and mutant draws
were not run on it.

Its timing was read only on ``clu_join`` alone, synthesized with the
project's script and buffered without wires at the slow corner, by two
scratch scripts: with plain repair it read -4.60 ns (R41's RTL -10.69 ns,
R39's -4.49 ns), and with high-fanout nets buffered by gain first -0.90 ns
(R41 -1.81 ns, R39 +0.08 ns, and R39's RTL placed at -2.997 ns on the
top). The same logic read -4.12 and -0.40 ns after a change that synthesis
ignores, so these figures are rough. The worst path now runs from the
stored tags through the group compares, merge classes, strip pair and
one-union test into ``need_extra`` (about 12 ns), and then into the
commit's loads (about 500 register bits). Placed on the top (8 threads, on the
strip tree views of b677d22; 73,321 cells against 73,855), it read
-15.377 ns after global placement and -9.533 ns placed, against R41's
-10.618 and -7.498 ns: the worst path now starts at a strip's copy of the
rename registers (``u_engine.tag_to``) and ends in a ticket item bank's
write level. So the split is not in the RTL;
``runs/r42/join_commit_split.patch`` applies to 1f70d78 and to this RTL. Its bench rows for survivors 4 and 91 patch lines that it
moves, so ``tests/cases/bench_bad`` needs new diffs with it.

Not done
--------

- The top's commit path: the top still places at -7.498 ns.
- The strip's clock-gate enables after the tree (-2.370 ns) and its route
  estimate overflow.
- Neither level was routed, so no layout of the full-rate RTL exists and
  neither level is signed off on it.
- The strip bench's lockstep check is a tool for RTL changes and is not in
  CI.


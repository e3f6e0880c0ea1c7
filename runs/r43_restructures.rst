R43: timing restructures that keep function, and the strip laid out on them
============================================================================

R43 rebuilt 97a2dd1 on a new machine, found the cause of the strip's worst
paths after its tree and of part of the top's commit path in how
synthesis built a few counts and lowest-bit selects, rewrote those in
forms that keep every register and every next-state function, and laid
the strip out on the result (RTL of 83160fb).

Baseline on this machine
------------------------

97a2dd1's RTL (the RTL of b677d22) on 8 threads: strip placed -0.959 ns,
-3.243 ns after its tree (TNS -1,622.9 ns; R42 read -0.647 and -2.370 ns
for the same RTL on another machine), route estimate 438 overflow at
61.20% of the tracks. Top (4 threads for placement, on those strip views)
-13.530 ns after global placement.

Causes
------

- Strip, after the tree: 1,040 ring-record endpoints at up to -2.8 ns and
  every clock gate on the merge stage's hold (``u_find``, ``u_state_gate``,
  ``u_group_gate``, ``u_copy_gate``, -2.1 to -3.2 ns). Both ran from the
  accumulate stage's ``acc_close`` through the close queue's push count
  (an adder tree of xor3 and maj3 cells). The hold's path used the count
  only to ask whether a pushed line has ring records
  (``send_overflow_next``), which is true exactly when the row has a
  close. The ring path also passed a chain of 14 rebuffer cells of fanout
  one (2.2 ns) that the buffered repair pass after the tree had strung.
- Strip, once that was out: four or4 cells in series (4.3 ns) from
  ``left_overflow`` into the same gates. ``left_overflow & (~left_overflow
  + 1)``, the lowest waiting overflow slot, became a carry chain of one
  gate per bit.
- Top, global placement: the worst path runs from the rename registers
  through the group compares and merge classes into ``full_commit`` at
  about 21 ns, and then through a ripple of maj3 cells (4.6 ns) into the
  ticket item counts, ``item_count + (full_commit ? close_count : 0) -
  take``.

Changes (83160fb)
-----------------

- Close queue: ``left_empty_next`` is formed beside ``left_count_next``
  from the pushed row's close bits, the next line's stored count or the
  head's count against ``send_ring``; ``send_overflow_next`` reads it.
- ``clu_pkg::lowest_one``: the lowest set bit of up to 16 bits, each bit
  kept unless an OR of the bits below it is set. The close queue's two
  lowest-slot selects and the boundary merge engine's seven lowest-bit
  selects use it.
- Boundary merge: the ticket item counts, the spare groups' held and
  shown counts (one per value of ``spare_take``) and the link queues'
  counts are formed for each outcome, and the commit, take or pop selects.

Each changed module was proven equal to its form at 97a2dd1 by
``tests/equiv/prove.sh``: close queue 5,496, engine 8,704, spare groups
5,321 and link queue 911 equivalence points, none unproven. The proof
rejects ``tests/cases/equiv_bad/link_queue_pop.diff``. The strip lockstep
bench against 97a2dd1 passed at depth 10 (150,000 cycles, 35 resets, 918
overflow records) and at depth 16 (150,000 cycles, 28 resets; that
stream makes no overflow records at depth 16), and the strip's unit bench
passes at both depths. The twelve bench
runs and ``full_rate`` at depths 10 and 16 pass (14 of 14, the same rate
and latency lines), and the boundary merge's 51 runs pass.

Strip figures
-------------

==============================  ============  ============  ============
figure                          97a2dd1       first change  83160fb
==============================  ============  ============  ============
cells (buffers, ties in)        51,018        50,931        50,953
placed                          -0.959 ns     -0.802 ns     -0.403 ns
after the tree, slow            -3.243 ns     -2.708 ns     -1.479 ns
TNS after the tree              -1,622.9 ns   -217.8 ns     -81.6 ns
hold after the tree, slow/fast  0.258/0.050   0.191/0.050   0.222/0.050
==============================  ============  ============  ============

The first change is the close queue's ``left_empty_next`` alone (8
threads); 83160fb adds ``lowest_one`` (6 threads from synthesis on).

After the tree on 83160fb the worst path runs from ``u_queue.left_overflow``,
an ungated register that the tree clocks at 4.19 ns to match the gated
registers, through the slot selects, ``send_overflow_next`` and the merge
stage's hold into the accumulate stage's group gate copies, which the tree
clocks at 2.17 ns.

Global route of 83160fb (6 threads): 202 overflow at 65.44% of the tracks
(3 and 6 at most on an edge). On the router's parasitics the strip read
-7.161 ns before repair, from a 0.519 pF net of an and3_1 that the
placement estimate had seen short; the stage's repair took it to -2.237
ns, and after the stage's last incremental route it reads -4.383 ns (TNS
-592.0 ns; hold 0.054 ns slow, 0.034 ns fast), with 1,183 antenna
violations on the global routes. The worst path is the one after the
tree, and about 2.9 ns of it is the enable net to the run finder's gate
copies, which lie all over the die (a 0.922 pF stage). The detailed
route was started on 10 threads at 22:42 and had not ended when this
record was written.

Tree trials on the placed strip (not kept)
------------------------------------------

- Gate copies of at most 16 sinks (RTL of 97a2dd1, 308 copies against
  109): -3.918 ns after the buffered repair, against -3.243 ns with 40.
  The enable then reaches more copies spread over the die.
- Gate copies of at most 12 sinks with no tree below them
  (``-clk_nets clk_core``): -13.855 ns before repair, stopped.
- Removing the rebuffer chains after the buffered pass (51 cells) read
  -4.074 ns before its sizing pass; stopped with the trial above.
- ``-no_insertion_delay`` on 83160fb: -1.626 ns (TNS -107.7 ns) against
  -1.479 ns. The ungated registers then sit at the gates' level, and the
  worst path moves to gated registers (``find_carry``, 4.22 ns) into
  ungated ones (the free-entry ranking, 2.83 ns).

Top figures
-----------

97a2dd1's top on this machine (global placement on 6 threads, -13.530 ns;
placement on 4 threads) placed at -9.335 ns (hold -1.177 ns); 83160fb's
(both on 4 threads, -15.503 ns after global placement) at -10.902 ns. The
two global placements differ, so the difference between them is not the
RTL's; R42 placed R41's RTL at -7.498 ns on another machine. In R43's
placement the boundary merge's cells lie more scattered than in R42's
(``doc/layout_top_placed.png``), and the worst path crosses seven wire
buffers (1.6 ns) between the merge classes and ``need_extra``. The route
estimate of 83160fb's placement stops with GRT-0228: an edge's usage
reads 65,535 against a limit of 3,200 in one row of tiles at y 900 um, x
1,100 to 1,700 um, as in the gain-buffering trial below.

Gain buffering before the placed repair (``repair_design -pre_placement
-buffer_gain 4``, on 97a2dd1's top after global placement, 4 threads)
added 3,738 and 5,706 buffers and placed at -9.401 ns, and the route
estimate then failed on congestion (GRT-0228). It is not kept.

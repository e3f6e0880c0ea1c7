R40: link queue heads, the strip's record ring and the control clock's hold
=========================================================================

R40 tried three RTL forms of the link queue heads aimed at the top's
commit path, re-read R39's control clock hold figure with one corner
loaded, and tried two full-rate mends (a record ring in the strip and a
larger ticket store with more spare groups in the boundary merge). None of
them landed. Their patches and the branches they were on were lost with the
machine before they were committed, so this record keeps only the figures.

Link queue heads
----------------

Each form was placed on 4 threads against R39's strip tree views and
floorplan, on one machine.

================================================  ========  ==========  ===========
top, placed                                       cells     setup ns    TNS ns
================================================  ========  ==========  ===========
R39 baseline (RTL of c31f30d)                     60,220    -2.839      -4,008
next-row register beside each head                62,692    -3.862      -7,901
same, with an early slot count, the spare count   62,856    -2.761      -4,468
per take and per-strip merge-pair compares
two front registers and a head pointer            61,033    -3.684
================================================  ========  ==========  ===========

The first form moved the worst path to the link queues' counts. The
second was back at R39's figure, its worst path from ``stored_tag``
through about 12.2 ns of the engine's logic to ``full_commit``, and then
about 2.8 ns of buffer tree to the head registers of link queue 3. The
third spent its slack on the head-side select at the start of the path.
So the heads are not the cause. The engine needs about 12 ns of logic to
decide ``full_commit``, and that signal then drives over 1,000 loads. A
commit over two cycles, or moving the late selects into the next cycle,
is what is left to try.

Control clock hold on R39's global routes
-----------------------------------------

R39 read hold -15.092 ns at the fast corner on its global routes with both
corners loaded, from ``s_axi_bresp[0]`` to its output. With the fast
corner alone loaded (a session that reads 5_1_grt.odb with the fast
Liberty only) the same database reads hold
-0.270 ns, from ``scan_in[10]`` into ``u_join.u_groups.acc``, and setup
3.434 ns at that corner. With two corners loaded ``clk_ctrl`` took the slow
latency, so the -15.092 ns figure was not real.

Strip record ring
-----------------

A ring of 16 record places, written in the accumulate cycle with the
records of the row's closes in record order, replaced the per-entry shadow
copies and their hold rule. ``strip_requeue_five`` and
``strip_requeue_four`` of the bench's ``full_rate`` run then took every
row at depths 10 and 16, and ``pair_closes_strip1`` to ``3`` no longer
showed the strip's hold.

=======================  =========  ======  ===========  ====================
strip                    cells      flops   placed ns    global route est.
=======================  =========  ======  ===========  ====================
R39 RTL, same machine    47,910     5,482   -2.292       60.8%, 130 overflow
record ring              53,915     5,015   -2.056       65.1%, 1,531 overflow
=======================  =========  ======  ===========  ====================

The ring's cells are the write selection from every entry into every
place. It exceeds the specification's 48,000 cells, and its outline would
have grown to 1,418.64 x 1,425.28 um for the same utilization.

Ticket store and spare groups
-----------------------------

A ticket store of 24 items a strip (the close queue's 16 and the capture's
8), one item for each untaken record in place of the two close tags per
entry, and six spare groups refilled up to three a cycle, took
``items_*`` and ``boundaries_twice_*`` off the list of misses at both
depths, with the twelve bench runs and the boundary merge's bench passing.
It cost 6,334 cells on ``clu_join`` alone (35,673 to 42,007 in a typical
corner synthesis). Its top placement finished, but its figures were not
read before the machine was lost.

Not done
--------

The union right after a union and two grouped merges in one strip were not
mended. No level was routed.

Meltwater-CLU verification
==========================

We check the design at the ports of ``clu_top`` only. A reference model,
written from the specification, is fed the rows that the design accepted and
predicts every cluster record and counter. The testbench drives the row port,
the readout port and the AXI4-Lite port the way the chip's neighbours will,
and compares what comes out of ``rd_data`` and the registers with the model.
Nothing inside the design is observed, so the same bench runs on the RTL and
on the gate-level netlist.

Reference model
---------------

The model (package ``clu_model_pkg``) follows each strip's open-cluster table
exactly. For every row it forms the window groups, matches them against the
open fragments, merges the fragments that share a group, closes the ones that
nothing continues, and hands entries to the new fragments west to east. A new
fragment that finds no entry becomes a one-row overflow record. The number of
entries on offer is the number free at the start of the row plus those that
close in it, plus those merged away when ``OPEN_DEPTH`` is below 16. The
depth is taken from ``clu_pkg``.

Fragments are nodes of a union-find structure. A merge inside a strip and a
boundary pair (east edge of strip k against west edge of strip k+1, in the
same row and, for adjacent rows, diagonally between this row and the previous
one) both unite nodes. Only pixels owned by an entry take part, so an overflow
fragment never joins. A group is emitted when its last open fragment closes,
with the joined flag set when it spans more than one strip. The record fields
follow the specification's table, and the shape and ratio check is a method
of the configuration object, so the bench can evaluate one record under
several configurations.

A quick example: two pixels at (row 5, column 31) and (row 6, column 32) give
one joined record with ``first_col`` 31, ``width_m1`` 1 and ``length_m1`` 1,
emitted with the row that closes both fragments (row 7 if it is empty).

Testbench
---------

The bench ``clu_tb`` instantiates the design once, as ``dut``. It generates
``clk_core`` from ``+period_ns`` (13.333 ns by default) and ``clk_rd`` at
12.5 ns with a 3.1 ns start offset, so the two stay asynchronous. The AXI
master runs on ``ctrl_clk_o``. Every input changes 1 ns after the clock edge
of its domain. Row and readout outputs are sampled at the edge. The AXI
outputs are sampled 2 ns after the edge of ``ctrl_clk_o``, because that clock
leaves the design after the slave's own clock and its edge can arrive after
the slave's registers have changed.

============  =============================================================
part          behaviour
============  =============================================================
periphery     sends queued rows and idle gaps. If ``row_stall`` is first
              high in cycle n it still sends in n+1 and n+2 if it has rows,
              then waits while the stall lasts. Each sent row goes to the
              model with the cycle it was on the port.
readout       ``rd_ready`` always high, random with a set duty, in long
              random bursts, or low. Each transfer is matched against the
              expected records. A record held on ``rd_data`` must not change.
AXI master    one transaction at a time through a server process, with
              random delays on ``bready`` and ``rready``, and a 400-cycle
              limit on every handshake
scoreboard    the expected records form a multiset, since lanes may deliver
              in any order. Every read record must match one expected record,
              which is then used up, so losses and duplicates both fail.
AXI monitor   samples where the master samples and follows every handshake
              cycle by cycle (see Port checks)
watchdog      fails the run after 20,000 ``clk_core`` cycles without a row,
              record, AXI response or phase check, or at 400,000 cycles
============  =============================================================

At the end of every phase the bench sends an empty adjacent row, which closes
every open cluster, waits until the readout has been quiet for 300 cycles and
then reads the counters. ``ROWS``, ``CLOSED`` and ``OVERFLOWS`` must equal the
model, ``KEPT`` and ``REJECTED`` must equal it wherever the configuration is
unambiguous, ``KEPT`` plus ``REJECTED`` must equal ``CLOSED``, and ``DROPPED``,
``SPLITS`` and ``BUF_LEVEL`` must read 0. While no reset has cut the stream,
``KEPT`` must also equal the number of records read. ``CONTROL``,
``RATIO_LO``, ``RATIO_HI`` and ``BUF_THRESHOLD`` must read what the bench last
wrote, or the reset values after a control reset. ``STATUS.stall`` and
``row_stall`` must both be low, and the unused ``STATUS`` bits must read 0.
After this check the expected records that were not read are dropped, so a
record that turns up later fails.

Port checks
~~~~~~~~~~~

Every output is judged in every cycle in which the specification defines it.

=================  ==========================================================
output             check
=================  ==========================================================
``row_stall``      high from the fifth cycle of a core reset, low by the sixth
                   edge after its release, never X. It must stay low in every
                   cycle of the windows in which nothing can queue (clusters
                   sent one at a time, one record per row from one strip,
                   isolated pixels at full rate) and once the design is idle.
                   With the readout stopped it must follow ``BUF_LEVEL``
                   against ``BUF_THRESHOLD`` exactly (see the stall run).
``rd_valid``       low from the fifth ``clk_rd`` cycle of a readout reset,
                   never X, and never high unless a record whose closing row
                   was on the port at least 8 cycles earlier is still
                   expected. The fastest path in the specification is 12
                   cycles to the buffer write.
``rd_data``        must match an expected record at each transfer, must not
                   change while ``rd_valid`` is high and ``rd_ready`` low, and
                   is never X with ``rd_valid`` high. A buffer that was filled
                   with the readout stopped must empty at one record per
                   ``clk_rd`` cycle.
AXI ready          ``awready`` and ``wready`` always equal. Each ready is
                   high only for a request that is valid and only while no
                   other transaction is open, a read is never accepted while
                   a write is valid, and all three are low from the fifth
                   ``clk_ctrl`` cycle of a control reset.
AXI response       ``bvalid`` and ``rvalid`` only after their own accepted
                   request, held with ``bresp``, ``rresp`` and ``rdata``
                   unchanged until taken, low after the handshake, never X,
                   never the reserved response 2'b01, low in control reset.
``ctrl_clk_o``     high for one ``clk_core`` period and low for one, except
                   one low phase of two periods right after a control reset
                   is asserted. For control resets asserted 1 ns after a
                   core edge, the first rise at least 8 cycles later must
                   fall on the same parity of core cycles every time, since
                   the divider clear fixes the phase (reset run).
registers          as listed above at every phase end, and in the stall, axi
                   and reset runs as described in the runs table
=================  ==========================================================

``scan_out`` is not checked, because the specification gives it no meaning
outside shift mode.

Configuration changes
~~~~~~~~~~~~~~~~~~~~~

The bench keeps a history of configurations. A change opens a new entry when
its AXI write is issued and closes the old one 16 cycles after the response,
since the core sees the registers through a crossing. A record is accepted
when it is kept, with the right angle, under any configuration in force
between the cycle its cluster closed and the cycle it was read. A record that
was not read is accepted when some configuration of that span rejects it. The
shape tables are undefined after power-up, so the bench writes every word that
it lets the design read, and reports a bench error otherwise.

Resets
~~~~~~

No output is judged before the power-on reset has acted. All three resets are
held low for 20 ``clk_core`` cycles at the start, and the checks begin two
cycles after the core reset rises. The design's own assertions are switched
off for those 20 cycles too (``$assertoff``). From a random initial state
they otherwise fire on the first edge, before the reset synchronizers have
asserted anything.

After a core reset every record that was still expected becomes optional and
the model restarts empty, because the design may or may not have delivered
those records. The traffic after the release is checked exactly. After a
readout reset the records whose cluster closed before the reset plus 4 cycles
are optional. A record that closes later reaches the arbiter at least 16
cycles after the reset arrived, when the write side already holds it back, so
it must be delivered. A read record is matched to a required record before
an optional one, so an old record read late cannot hide a missing new one.

During a core reset ``row_stall`` must be high (from the fifth cycle on), and
during a readout reset ``rd_valid`` must be low (from the fifth ``clk_rd``
cycle on).

Runs
----

Each run is one line of ``tests/cases/runs.txt``. The sign-off tool appends
``+period_ns=13.333``. ``tests/run_bench.sh`` builds the bench with Verilator
in ``build/tb/obj`` (or in ``BENCH_BUILD``) and runs every line, or the runs
named on its command line. A line with ``+open_depth=N`` runs on a second
bench, built in a folder of its own from a copy of ``clu_pkg`` with that
depth. It prints one line per run with the figures, the
latency breakdown under the workload run, and a final ``N passed, N
failed``.

==============  ===========================================================
run             covers
==============  ===========================================================
workload        clusters sent one at a time for the latency figure (see
                Figures), then a row in every cycle for 2,200 rows with one
                new cluster per row up to 4 by 4 pixels and ``rd_ready``
                high. It fails when the sustained part does not close one
                cluster per row within 2 percent. Prints the three figures,
                the direct, joined and contended latencies, and the cycles
                in which ``row_stall`` was high and held the periphery.
merge           one bar per entry (``OPEN_DEPTH`` bars) joined by one full
                row in each strip, odd columns 1 to 31 plus column 32 closed
                and reused in one row by a frame jump (the eastmost ones
                overflow, so column 31 must not join column 32), U shapes
                whose arms meet, eight nested arches chained through seven
                groups in one row, arches that split and join again, dense
                random fill at 30 and 45 percent
join            same-row and both diagonal pairs at every boundary, a join
                across a row gap, a non-join two columns apart, a line over
                all four strips, a snake crossing all boundaries, hooks that
                join through a fragment closing in the same row, fragments
                at the west edge of strips 1 to 3 joined on the last two
                entries (fragments further east take the others first), and
                a boundary join while strip 0 holds behind 15 closes every
                two rows with ``rd_ready`` low
live            16, 17 and 18 live joined groups (the pattern of the test
                plan at each boundary), held for 6 to 40 rows, repeated with
                ``rd_ready`` low and in bursts. Every group must come out
                whole with split 0.
frames          row gaps inside clusters, full tables in every strip across
                the wrap from 1023 to 0, overflow with 16 new fragments per
                strip for four rows, merged-away entries handed to new
                fragments in the same row with the last one overflowing next
                to column 32, a joined fragment closing alone while the
                overflow records of one to three rows of its strip are still
                queued (each strip alone, then all four with the lanes
                contending), forward and backward jumps and a repeated row
                number, every entry closing and reallocated in one row,
                dense fill, random traffic across a wrap
stall           one strip closing one record per row for 1,200 rows, where
                ``row_stall`` must stay low in every cycle. Then 11 and 14
                records buffered against a threshold of 12 with the readout
                stopped, where ``row_stall`` and ``STATUS.stall`` must be low
                and then high, and the buffer must empty at one record per
                ``clk_rd`` cycle. Then ``BUF_THRESHOLD`` at 24 with
                ``rd_ready`` low then 20 percent, a full buffer (threshold
                1023, ``BUF_LEVEL`` must read 512) with the arbiter and skid
                holding, 16 closes per strip every two rows, many unions per
                row at the boundaries (link queues), and 200 rows of an
                isolated pixel alternating between columns 4 and 20, again
                with ``row_stall`` low throughout
shape           128 shape words written and read back, ratio window 40 to
                700 with the shape check on, 24 rewrites of words in use
                while clusters flow with table reads between them, a table
                write without ``wstrb[0]``, ratio limits 1023/1023 and 0/0,
                the shape check switched off while traffic flows, then
                blocks of ToT 14 and 15 in every strip and across every
                boundary (sums from 2,048 to saturation) against
                ``RATIO_LO`` of 4 to 6 and ``RATIO_HI`` of 4 to 7, where the
                products lie a little above 256 times 30, the largest
                charge term
axi             reset values, unused bits, byte strobes (each byte lane of
                ``CONTROL``, ``RATIO_LO``, ``RATIO_HI`` and
                ``BUF_THRESHOLD`` written alone with the inverse of the
                register as data), writes to read-only
                registers, DECERR on unmapped addresses, a write and a read
                of one address issued together, rows sent against
                ``row_stall`` (``ROWS`` growth plus ``DROPPED`` must equal
                the rows sent), ``STATUS.dropped`` and its w1c, w1c of
                ``overflow``, ``STATUS.core_reset`` and ``STATUS.stall`` in
                core reset, counters cleared and configuration kept by the
                core reset
reset           core, readout and control reset each alone in traffic at
                the minimum length of 16 cycles, an access in the first cycle
                after each release, ready low throughout a control reset with
                requests waiting and ``CONTROL`` cleared by it, table reads
                and writes issued 0 to 5 cycles before the core reset (must
                end with SLVERR or OKAY), table writes at every core cycle
                of that window, table accesses inside the core reset
                (SLVERR), register access in core reset (OKAY), four control
                resets released with ``ctrl_clk_o`` high and low, each
                followed by a read that must be accepted within 7
                ``clk_ctrl`` cycles of the release, for the phase of
                ``ctrl_clk_o`` after the clear, and 12 cycles of
                ``test_mode`` with every reset held, in which ``ctrl_clk_o``
                must follow ``clk_core`` and the outputs keep their reset
                values
reset_transfer  a record in flight and the core reset, the readout reset,
                or all three resets asserted 6 to 25 cycles after its closing
                row, with the phase against the clock edge stepped by a
                quarter cycle, covering the buffer write, the pointer
                crossing, the read register load and the transfer
reset_random    Verilator random initial state, then all three resets
                together six times in traffic, released together or in
                staggered order
soak            random traffic with idle gaps, ``rd_ready`` random and in
                bursts, ratio changes while records flow, dense fill
full_rate       32 workloads in consecutive cycles with ``rd_ready`` high
                and reset configuration, of 600 rows each, or 800 for a
                pattern of 40 rows: joined pairs on a boundary every
                second and third row, a 3-pixel run on columns 62 to 64,
                one joined cluster closed by every row on the three
                boundaries in turn, pairs on all boundaries every third
                and fourth row, a full line every fourth row, a row with
                one union every sixth (also one strip further east),
                fourth and third row, two clusters of strip 0 every second
                row (also with one pair in five left out), five clusters
                of strip 1 in six rows, a table one short of full and full
                with a new frame every 30th row, and a full table with one
                cluster replaced every second and fourth row. Then come
                six single pixels of strip 0 whose first entry is closed
                and taken again twice while five records wait, every tenth
                row (``strip_requeue_five``, also five pixels in strip 1,
                ``strip_requeue_four``, and four every eighth row,
                ``strip_requeue_three``), ten two-row clusters of strip 1
                whose west five close together and east five one a row
                later, every 40th row (``items_strip1_fortieth``, also in
                strip 0 every 20th row, ``items_strip0_twentieth``), ten
                clusters of strip 2 (twelve at depth 16) closed by a new
                frame every 40 rows with one replaced every second row
                (``items_frames_replace``), pairs on all boundaries
                followed by a union in strip 1 and one in strip 2 in the
                next two rows, every fourth and eighth row
                (``union_after_union_fourth`` and
                ``union_after_union_eighth``), two grouped fragments of
                strip 1 and a third joined to strip 2 merged by one run
                every tenth row (``grouped_merges``), pairs on all
                boundaries in two rows two apart, every eighth and twelfth
                row (``boundaries_twice_eighth`` and
                ``boundaries_twice_twelfth``), and five closes in strip 1
                followed by six joined pairs on boundary 0|1, each closed
                by the next row, every 20th row (``pair_closes_strip1``,
                also on boundary 1|2, ``pair_closes_strip2``, and on 2|3
                every 24th row, ``pair_closes_strip3``). Each prints its
                row rate and its record rate against the rate that a
                design taking every row would give, and a result line. It
                fails on any cycle in which ``row_stall`` holds the
                periphery or on a record rate more than one point below
                that. Also run at a depth of 16 (``+open_depth=16``, a
                second build of the bench)
==============  ===========================================================

Every run uses its own seed (``+seed=N``). The clocks are at their nominal
periods in every run and every reset is asserted low.

Full-rate misses
~~~~~~~~~~~~~~~~

On the present RTL every ``full_rate`` workload takes every row at both
depths, so ``tests/cases/full_rate/misses.txt`` lists no miss. A workload
that holds rows on a later RTL goes on that list, one line with the depth,
the workload and the reason, until it is mended.

The ``full_rate`` runs stand outside the sign-off lists, which take twelve
runs, so CI runs them at both depths by ``make bench-full-rate``. It reads
the result line of every workload from the two logs and passes only when
the failing workloads of each depth are exactly the listed ones, and a
listed miss may fail only on its two rate errors (``row_stall`` held the
periphery, and the record rate below the offered rate), so a miss that also
loses or changes a record is caught. A listed
miss that passes fails the check, so the list has to be kept true. So does
a listed workload that did not run, a log that ends before its run's result
line or lacks a workload, errors outside the workloads and a line of the
list that cannot be parsed. ``make bench-full-rate-bad`` builds bad inputs
from the same logs and the first passing workload at depth 10: a log in
which that workload holds a row but the list does not name it, a list that
names it though it passes, a line that has no reason, the log at depth 16
cut short, and a log in which it fails on a record error while the list
names it as a miss. Each of these must be rejected with its own message.

Figures
-------

``row_rate_pct`` counts the rows sent in the sustained part of the workload
run over the cycles in which the periphery had a row to send. Idle cycles
that the stimulus itself asks for do not count, and the sustained part has
none. ``record_rate_pct`` is the number of records read in that part minus
one, over the ``clk_core`` cycles between the first and the last transfer,
rounded. The sustained part starts one cluster in every row, and since
every record is kept under the reset configuration it closes one kept
cluster per row on average, as the definition in the specification
(Measured figures) requires. The arbiter writes one record per cycle, so
this workload runs the buffer write at full load and queues can build up in
bursts.

``latency_max_cycles`` is taken over the clusters sent one at a time, never
over the sustained part. Each cluster is followed by its closing row and
then by idle cycles until its record has been read, and ``row_stall`` must
stay low all along. Each record counts from the cycle in which its closing
row was on the port to the first ``clk_core`` edge with the record on
``rd_data`` and ``rd_valid`` high, minus 3. A record that is presented and
taken within one ``clk_rd`` cycle can fall between two ``clk_core`` edges,
and then counts to the edge after its transfer. The clusters are:

- in every strip a single pixel, a 2 by 2 square, a 3-row diagonal, a hook,
  and single pixels in the strip's first and last columns, which touch a
  boundary without joining
- at every boundary a same-row pair, both diagonal pairs and a 4-column
  bridge
- over all four strips a 128-pixel line, a 2-row line from column 20 to 110,
  and a 4-row snake whose last row unites the three boundary groups

About half of them close with an empty adjacent row and the rest with a
jump in row number. The run prints the direct and joined maxima separately,
and the largest latency of the sustained part for information only. Every
record of these clusters above 16 cycles is listed in the log.

Measured figures
~~~~~~~~~~~~~~~~

Measured on the tree of commit ``1249d44`` (the restructured strip). The
plain Verilator build, as the sign-off tool makes it, takes about two
minutes and under 1 GB. Every run passes, also under ``signoff run --only
bench`` (run R05).

==============  ======  ========  =====================================
run             result  time (s)  figures
==============  ======  ========  =====================================
workload        pass    2.2       row rate 100, record rate 100,
                                  latency 26 (direct 14, joined 26,
                                  contended 26)
merge           pass    1.3
join            pass    1.7
live            pass    1.2
frames          pass    1.3
stall           pass    8.2
shape           pass    1.9
axi             pass    1.2
reset           pass    2.9
reset_transfer  pass    6.1
reset_random    pass    3.0
soak            pass    2.7
==============  ======  ========  =====================================

The twelve runs took about 34 s together on a busy machine. With the first
version of the strip they took 7.4 s and gave the same figures. The
difference is the simulation speed of the strip, since the previous bench
needs the same 7.4 s for the stall run on the restructured strip. Over
seeds 1 to 8 of the workload the figures do not change, and the contended
latency lies between 25 and 37 cycles.

With the bench extended for coverage and mutants (see Coverage and Mutant
survivors), ``tests/run_bench.sh`` on the tree of ``c67f158`` passes all
twelve runs in 7.4 s together on a lightly loaded machine, with the same
figures (row rate 100, record rate 100, latency 26, direct 14, joined 26,
contended 26). The longest runs are stall (1.8 s) and reset_transfer
(1.1 s). On ``90e754b`` the same runs took 11.2 s.

On the RTL of R38 the joined maximum is 21 cycles, against 14 for a direct
record. A joined record passes its ticket, the member stage register and
the group accumulators' two stages after its strip, which is more than the
two extra cycles that the specification (Pipeline) gives a join. Before
R38 it was 26 cycles, from the snake, whose last row needed two unions of
existing groups.

In the sustained part ``row_stall`` is high for a few cycles in some seeds
(it holds the periphery in 2 of 2,202 cycles with seeds 1, 3 and 8, and in
3 with seed 4). This is neither traffic beyond the depth envelope nor the boundary merge.
We cut the seed 3 stream down to strip 3 alone and found the same 4-cycle
stall with at most three open fragments and at most two records per row,
no joined cluster, and the arbiter idle because every record was rejected.
It depends on the parity of the number of records that strip 3 had
emitted before. A short sequence reproduces it (columns of strip 3, one
row per line, starting a new frame).

=====  ===============
row    hits
=====  ===============
791    107, 114, 118
792    106, 107, 108
793    none
794    102, 103
795    123
796    104, 105, 123
797    none
=====  ===============

With an even number of earlier strip 3 records, ``row_stall`` rises about
11 cycles after row 792 and stays high for 4 cycles. Leaving out column
114 or 118 removes it. The specification names no stall source that holds
here, so this points at strip 3 or the capture queue under it. The row
rate still rounds to 100.

Coverage
--------

Line and branch coverage comes from ``signoff run signoff/clu_top.toml
--only coverage``, over all twelve runs together, and must reach 90 percent
of each. The three points that the earlier bench left open are now handled
as follows.

- The SLVERR answer to a table write that the core reset meets while the
  slave waits for the core side (``clu_axi_slave``) is reached by the table
  writes at every core cycle of the window in the reset run.
- The bypass of the reset synchronizers (``clu_reset_sync``) is reached by
  the 12 cycles of ``test_mode`` in the reset run.
- The third group at one boundary in the row engine (``clu_join_engine``,
  ``local_third``) is excluded in ``signoff/clu_top.toml`` with its reason.
  Every active reference of one side of a boundary names the same entry,
  because a pixel in the edge column in two adjacent rows belongs to one
  fragment and the previous-row owner is given as its merge target. At most
  two groups can therefore meet at a boundary in one row.

=============================  ======================  =====================
tree and bench                 lines                   branches
=============================  ======================  =====================
``6c38b28``, earlier bench     99.84 % (1257 of 1259)  99.37 % (472 of 475)
``6c38b28``, present bench     100 % (1257 of 1257)    100 % (473 of 473)
``286d098``, present bench     100 % (1289 of 1289)    100 % (488 of 488)
=============================  ======================  =====================

The two lines of the excluded branch are left out of the counts. From
commit ``77eac47`` on, the merge stage works on owned group sets, and the
counts follow the rewritten strip files, which are reached in full. The
trees of ``90e754b``, ``1154d91``, ``c67f158``, ``f3976c2`` and
``6181a64`` also gave 100 percent of both.

Mutant survivors
----------------

The first sign-off draw of mutants (run R05, tree of ``1249d44``) left six
survivors, 4 of 30 over all modules and 2 of 20 in control logic, which is
within both bars. Four of them are now caught. Each was first applied by
hand to a copy of the RTL of ``6c38b28`` (the join candidate also to one
of ``1154d91``) and built with the bench in Verilator, and the run named
below fails on it while every run passes without it.

.. list-table::
   :header-rows: 1

   * - place
     - mutant
     - caught by
   * - ``clu_strip_merge.sv:213``
     - ``spill[83]`` stuck at 0
     - not addressed, since the merge stage has been rewritten since
       (commits ``458ef5d`` and ``77eac47``) and the ``spill`` matrix no
       longer exists
   * - ``clu_carry_save.sv:12``
     - bit 13 of a lane product's partial sum stuck at 0
     - shape run. A strip 0 block with a sum above 2,047 against
       ``RATIO_LO`` 4 has a low product 8,192 too small, so a record that
       must be rejected is kept.
   * - ``clu_join.sv:174``
     - ``!overflow[s]`` stuck at 1 in the join candidate
     - frames run. An overflow record at the head of its capture queue
       while the ticket of a joined close of the same strip is ready is
       added into that group, which comes out with the wrong sum and width.
       The run closes a joined fragment alone in every strip while the
       overflow records of one or three rows are still queued.
   * - ``clu_clock_reset.sv:42``
     - the control-reset edge detect stuck at 0
     - reset run. Without the clear the divider keeps its phase, so the
       four control resets see ``ctrl_clk_o`` rise on alternating parities.
   * - ``clu_join_engine.sv:466``
     - ``record_hit`` inverted in the close tag
     - join run. A joined close on entry 9 of strip 3 keeps its close tag
       after its record is taken, so its group is never emitted. With the
       present strip such a close comes early in the run, and the run also
       places one there on purpose.
   * - ``clu_join_capture.sv:106``
     - ``clo_ready`` never reset
     - not caught, and no test at the ports can catch it. Without the
       reset the register is computed during the reset from a count and a
       history that are held at 0, so it reads 1 instead of 0 up to the
       first edge after the release. The strip registers ``clo_ready``
       in a flop that the same reset holds at 0, and it has no record to
       send for at least five cycles after the release. The extra ready
       bit leaves the history within three cycles. The reset,
       reset_random and workload runs pass with it.

A sign-off draw on the tree of ``6181a64`` with the present bench
(``signoff run signoff/clu_top.toml --only mutants -j 3``) catches 29 of 30
mutants over all modules and 19 of 20 in control logic, against bars of 26
and 14. Of the five survivors above that are still in the RTL, the four
with a test are caught there by the runs named, and ``clo_ready`` survives
again. The draw in the strip files follows their new text. Its other
survivor is the term ``active[k] && window[c]`` inverted in the group
members of strip 1 (``clu_strip_run_finder.sv:207``), which has not been
looked at yet. The draw on ``f3976c2`` gave the same result. Draws on the
earlier strips gave 28 of 30 (``90e754b``) and 29 of 30 (``c67f158``),
with 19 of 20 in control logic, and their other strip
survivors (the skid's ``hold`` never reset, and a bit of the active group
count in the merge stage) are no longer drawn. On ``1154d91`` an earlier
form of the frames stimulus, in which the joined fragment closed together
with the others, let the ``clu_join.sv:174`` mutant survive, because the
lowest closing entry was not the joined one, so its ticket came after the
overflow records had passed.

The strip's own draw (``designs/clu_strip.json``, all 30 mutants in the
strip files, tested in place as ``u_strip0`` through the top's bench) first
ran in the full sign-off of R25's layout at 4f3a2f6. It caught 21 of 30
(70%, against 85%), with one more proved equivalent, and the control draw
passed. The survivors needed rows that the random fills rarely make in strip
0, such as a row that spills into merged-away entries followed by a row in
which only the last reused entry continues. For each one we worked out from
the specification which rows make the faulty term change an output, and
added them. The numbers are those of the draw.

.. list-table::
   :header-rows: 1

   * - number, place
     - mutant
     - caught by
   * - 1, ``clu_strip_merge.sv:246``
     - ``new_below[14]`` stuck at 1
     - merge run. Seven entries merge while six new runs take the
       merged-away entries 1 to 6, and in the next row only entry 6
       continues. The merge stage ranks it at position 14 from its copy of
       the previous row's merged-away entries, and the fault allocates it
       again, so its record comes out wrong.
   * - 11, ``clu_strip_run_finder.sv:240``
     - a constant bit inverted in the link from group 15 of the previous row
       to group 4
     - merge run. For every k from 0 to 11 a run from column 2k to column 23
       continues one fragment while single pixels in columns 25 to 31 close.
       With k = 4 the fault links the pixel in column 31 into the run, which
       takes in its ToT.
   * - 16, ``clu_strip_run_finder.sv:268``
     - bit 4 of the last column of group 5 stuck at 0
     - merge run. With all ten entries continuing, a row adds three new
       runs, the first from column 10 to 16. It overflows, and the fault
       gives its record a wrong width.
   * - 17, ``clu_strip_accumulate.sv:69``
     - bit 4 of the last column of group 11 stuck at 1
     - not caught, and no input can catch it. Group 11 starts in column 22
       or 23, so this bit is 1 whenever the register has been loaded, and
       nothing reads the register before the first row is applied. The
       equivalence proof did not finish within its time.
   * - 19, ``clu_strip_merge.sv:526``
     - bit 4 of ``CLOSE_DEPTH - taken`` stuck at 1 in the room
     - strip bench. The fault adds 16 to the room, so rows are still applied
       when the close queue is full. The records stay correct and leave in
       order, so only the number waiting shows it. The bench fills the queue
       with ``clo_ready`` low and fails when more than ``CLOSE_DEPTH``
       records have been formed (closes and overflows of each link word)
       and not yet sent.
   * - 25, ``clu_strip_close_queue.sv:202``
     - bit 5 of ``done_overflow`` stuck at 0
     - merge run, the row of mutant 16. Its overflow records in slots 5, 14
       and 15 share one line, and the fault sends the record of slot 5 again
       without end.
   * - 26, ``clu_strip_merge.sv:258``
     - ``rank[63]`` stuck at 1 in the take of entry 4 for group 3
     - merge run. Five entries merge and four new runs take entries 1 to 4.
       In the next row entry 4 continues alone next to a new run in columns
       6 and 7, entry 4 is ranked at position 12, and the fault gives it
       that run as well.
   * - 28, ``clu_strip_prefix_count.sv:35``
     - a term of the count of new groups stuck at 1
     - strip bench. When group 3 is new and group 2 is not, the count reads
       both n and n - 1, so a spilling row with four new runs reserves room
       for 7 records instead of 4 and the next row waits a cycle. The bench
       sends such a row and then a row in which all ten fragments continue.
       That row meets no hold rule of the specification, so its link word
       must follow in the next cycle.
   * - 30, ``clu_strip_merge.sv:258``
     - bit 1 of ``position[e] & rank[k]`` stuck at 0 for entry 0 and group 7
     - merge run. With one free entry and entry 0 closing, the second new run
       of the row, in columns 14 and 15, takes entry 0. The fault allocates
       entry 0 without it.
   * - 91 (control), ``clu_strip_skid.sv:92``
     - ``hold`` never reset
     - not addressed. The hold is recomputed from the empty skid at the
       first edge after the release, so it can only differ during the reset
       and in the first cycle after it. The control draw is within its bar.

The strip's draw on the RTL of R31 first caught 24 of 30 (80%, against
85%). Four survivors were in the new logic: three in the run finder's marks
for the long-chain rule and one in the ranking of closing entries. The
strip bench now models the rule (the groups of a row that each hold hits of
two or more groups of the previous row, three or more hold the row) and
fails on any row under the rule that is applied in the cycle after the row
before it, and on a marked row that comes later than the rule allows.
Directed rows make each faulty term change the cadence or a record:

.. list-table::
   :header-rows: 1

   * - mutant
     - rows (columns with hits)
     - what the fault does
   * - 9, ``clu_strip_run_finder.sv:98``, a ``slot_found`` term of the
       ``west_hit`` scan inverted
     - {9}, then {8,10,14,16,20,22}, then {9,15,21}
     - columns 8 and 10 are one group through column 9 of the row above;
       the fault marks column 10 as a new group, so the last row counts
       three shared groups and waits a cycle it must not
   * - 10, ``clu_strip_run_finder.sv:98``, a ``west_hit`` bit inverted
     - {17}, then {15,18,20,22,25,27}, then {16,17,21,26}
     - the fault loses the mark on column 18, so the last row counts two
       shared groups and is applied at once
   * - 11, ``clu_strip_run_finder.sv:267``, ``window`` inverted in the
       join column
     - {14,16,20,22,25,27}, then {15,21,26}; and {13,16,20,22,25,27},
       then {13,16,21,26}
     - column 15 bridges 14 and 16, and the fault drops that mark; in the
       second block it marks the lone run at column 16, so a row is held
       that must not be
   * - 29, ``clu_strip_prefix_count.sv:35``, a term of the closing rank
       count
     - {0,2,...,18}, then {6,...,18}, a drain, a frame jump, 13 runs
       {0,2,...,24}, an empty row
     - entries 0 to 2 are free and 3 to 9 close; the fault gives entry 5 a
       second rank, so it also takes the 13th run and its record spans
       columns 10 to 24 (also added at the end of the top's merge run)

Mutant 29 is not where its label puts it: in the netlist the fault is on
level 1, node 4, count 9 of the closing count. Hand-made copies of the four
mutants are in ``tests/cases/strip_bad`` (``west_hit_segment.diff``,
``west_hit_inverted.diff``, ``join_window.diff``,
``close_rank_count.diff``), and ``make strip-bench-bad`` rejects each. The
draw then caught 28 of 30 (93.3%) and 19 of 20 in control logic. Through
the top's bench alone it catches 24 of 30 (80%), below the bar: mutant 9
changes only when a row is applied, which the top's bench does not time,
and 10 and 11 would need rows whose chain of merges is longer than two
links. The survivors are 16 and the known 18 (and 92 in control logic).
Mutant 16 makes a row with 13 new groups fit with six free entries and
seven places of room. We argue that no input reaches it at depth 10:
such a row always spills and so waits a cycle, and with every free entry
taken, the second and third hold rules and the 13 busy overflow slots
already hold the row whenever free entries and room fall short of 13. The
draw's equivalence proof did not finish on it.

The top's draw on the RTL of R31 (CI at ``428470b``) caught 29 of 30 and
18 of 20 in control logic, within both bars. Two of its survivors were new,
and each now has stimulus at the end of its run, after the run's random
traffic, which stays as it was:

.. list-table::
   :header-rows: 1

   * - mutant
     - caught by
   * - ``clu_strip.sv:244``, ``acc_overflow[15]`` stuck at 0 in the push
       of strip 3's close queue
     - frames run. From an empty table, rows with hits in local columns
       1, 5, 9, 13 and 17, then 0, 2, ..., 28 (five U shapes and five
       single pixels fill the ten entries), then 0, 2, ..., 30 (16 groups).
       The ten entries continue 15 groups and nothing closes, so the row's
       only record is the overflow in slot 15, which the fault never
       pushes. Strip 3 alone first, then all four strips.
   * - ``clu_join_engine.sv:251``, the pairwise compare of two boundary
       bases inverted (control draw)
     - join run. Chains over strips 0 to 2, 1 to 3 and 0 to 3: a pair at
       each end boundary forms two groups, then only the outer edge pixels
       continue, so the middle fragments close, then a new run spans the
       middle strips. Only the chain link can unite the two end groups, and
       the fault suppresses it, so the cluster leaves as two records. Each
       chain is also sent with one group at both ends.

With them the draw (``signoff run signoff/clu_top.toml --only
lock,design,bench,mutants``) catches 30 of 30 and 19 of 20. The control
survivor is ``clo_ready`` never reset, as before.

The rows of the merge run are built in strip 0 from an empty table, with a
ToT of 1 to 15 on every pixel so that a record that takes in a wrong pixel
changes its sum. The strip bench (``tests/unit/strip/strip_tb.sv``) is also
an extra bench of the strip's sign-off, with two runs of 2,000 random rows
(seeds 1 and 2) after the same allocation rows, the spilling rows and a
phase with ``clo_ready`` low. Its two new checks are shown to fail by
``tests/unit/strip/bad_rtl.sh`` on the damaged merge stages in
``tests/cases/strip_bad``. With ``queue_room.diff`` 17 records wait (since
R31 it moves the room's thermometer code 16 places up, as mutant 19 moved
the room), and
with ``spill_reserve.diff`` the row after a spilling row is applied two
cycles after it. A run of the top's bench now also stops after 200 errors,
because the fault of mutant 25 repeats a record forever and would otherwise
keep the watchdog quiet up to its 400,000-cycle limit.

On the working tree of ``a23843d`` with these changes, ``signoff run
signoff/clu_strip.toml --only bench,mutants -j 4`` passes the bench check
(15 of 15 items, with the twelve runs and the two strip bench runs) and
catches 29 of 30 mutants
(97%, against 85%) and 19 of 20 in control logic, with the same draw as
before and one more proved equivalent. The top's bench alone catches 27 of
30 (90%), which is what binds at a release. The mutants check still reads
FAIL, only because the pending row for this miss now covers nothing and
must be removed from ``signoff/pending``. On the same tree ``signoff run
signoff/clu_top.toml --only bench,mutants -j 4`` passes both checks, with
30 of 30 mutants and 19 of 20 in control logic (the survivor is the capture
queue's ``clo_ready`` above). ``tests/run_bench.sh`` passes the twelve runs
in 9.5 s together on that tree, and a strip bench run of 2,000 rows takes
about 0.1 s.

R39's shallower strip hold (``runs/r39/strip_hold.patch``, not landed)
left one mutant of its own alive: bit 5 of the lowest-bit form that picks
the next overflow slot to send, so that the strip's draw caught 25 of 30.
The strip bench now has a directed phase for it. At depth 10 a row of
single pixels in columns 12 to 30 fills the table, the next row adds six
new runs in columns 0 to 10 that all overflow into slots 0 to 5, and the
row after it starts runs in slots 1 and 5 again, so it must wait until the
record of slot 5 has gone. The phase runs once with ``clo_ready`` high and
once at 50%. A copy of the patched RTL with that bit flipped fails it (an
assertion of the patched close queue, or the bench's record check with
assertions off), and so does the same flip in the present RTL's
``send_overflow_next``. Both copies pass the bench without the phase. At
depths 11 to 15 these rows cannot reach slot 5 and are only checked
against the model. The flipped copies were built outside the tree.

The draws on the RTL of R38 (``make signoff-design`` on the working tree
of ``bcce23e`` with the phase above) pass both levels' bars but leave
survivors without a test, which are open. At the top (27 of 30, 19 of 20
in control logic): 4, ``clu_strip_merge.sv:640``, bit 8 of
``~send_entry_next`` stuck at 0 in the busy rule of strip 2; 5,
``clu_join_link_queue.sv:303``, a target bit inverted in the compare
that finds the entries merged into an edge owner (R38's repair); 20,
``clu_arbiter.sv:33``, the grant condition stuck at 0; and in control
logic 92, the capture queue's ``clo_ready`` never reset. In the strip
(26 of 30, 19 of 20, and 23 of 30 through the top's bench alone): 16 and
18 as before, 24, ``clu_strip_merge.sv:286``, a rank bit stuck at 1 in
the take, and 26, ``clu_strip_prefix_count.sv:35``, a node of the fresh
count stuck at 1; and 91, the skid's ``hold`` never reset.

The draw on the RTL of R41 (top, 26 of 30 and 17 of 20) left survivors
4, 5, 8, 20, 91, 92 and 100. Directed rows now catch five of them, each
shown by its mutant applied to a copy of the RTL, kept as a diff in
``tests/cases/bench_bad`` and rejected by its run in ``make bench-bad``
(CI):

=========  ===========================================  ======  =================================
survivor   mutant                                       run     rows
=========  ===========================================  ======  =================================
4          a ticket item misses the pending rename      join    a union that drops the group of a
                                                                close whose record still waits,
                                                                moved over every item place
5          a target bit inverted where the link queue   join    a grouped west-edge fragment merged
           finds the entries merged into an edge owner          into an ungrouped lower entry, with
                                                                a diagonal pair across the boundary
8          a ring place's last column                   merge   nine closes a block at four column
                                                                offsets, so the banks meet many
                                                                last columns (the diff is written
                                                                for the banked ring)
91         ``new_count <= spare_count`` held true in    live    new groups and union jobs held
           ``full_commit``                                      behind the arbiter during a readout
                                                                reset, so rows wait for spares
100        the second job place's dropped group         live    the same, with both job places full
=========  ===========================================  ======  =================================

Survivors 20 (the arbiter's grant), 92 (``clo_ready`` never reset) and
the strip's 17, 28 and 93 have no catching test.

A byte gate of the configuration registers on the wrong strobe is caught
by the axi run's single-lane writes, since a byte that follows the wrong
strobe either keeps its value or takes the inverted data. The case
``ratio_lo_strobe.diff`` (``RATIO_LO``'s low byte written on strobe 1
instead of 0) is rejected by the axi run in ``make bench-bad``, with
its first error on the write of byte 0 alone.

The strip's shadow-copy hold rule, which an earlier note named as the
likely cause of a short ``row_stall`` in some seeds of the sustained
workload, no longer exists. The bench's own seed of the workload run holds
the periphery in 0 of 2,200 cycles; other seeds have not been run on the
present RTL.

Four-state simulation
---------------------

The bench above runs in Verilator, which has no unknown values. A short
four-state check shows that no control output of the top is X or Z after
reset: ``row_stall``, ``rd_valid``, ``s_axi_awready``, ``s_axi_wready``,
``s_axi_bvalid``, ``s_axi_arready``, ``s_axi_rvalid`` and ``ctrl_clk_o``.
Icarus Verilog 13 does not read the RTL (it rejects a member select on a
function result in ``clu_join_engine``), so the check simulates the
synthesized netlists of the top and the strip with the kit's functional
cell models and the SRAM models of ``model/sram``. The flops get a unit
delay, so that a flop behind a latch clock gate still sees the old data of
a flop on the ungated clock.

The testbench (``tests/fourstate``) applies a power-on reset: all three
resets are low from time zero for 20 core cycles, with both clocks running
at their nominal periods under it. Eight core cycles after the release,
when the specification's control reset has ended, it sends one empty row
and five rows with four clusters, one of them joined across the first
boundary, with ``rd_ready`` high, and makes five AXI accesses
(``CONTROL``, ``RATIO_LO``, ``ROWS``, a table word and an unmapped
address). Every control output is checked at every core edge for 400
cycles from then on, and ``ctrl_clk_o`` at the falling edges as well.
A run passes with no unknown value, all four records read and all five
accesses answered. ``make fourstate`` runs it, and ``make fourstate-bad``
runs it with the control reset left out (``SKIP_CTRL_RESET``), where the
AXI outputs and ``ctrl_clk_o`` stay unknown and the check must fail.

On the tree of ``6c7d608`` with the control clock change of the next
commit (strip netlist of 48,063 cells, top netlist of 53,287), ``make
fourstate`` passes with 4 records read, 5 accesses answered and 0 unknown,
``make fourstate-first-rows`` passes with 18 records, and ``make
fourstate-bad`` fails as it must, with the AXI outputs unknown from the
release on.

Before that change, a reset held low from time zero left ``ctrl_clk_o``
and with it the whole control domain unknown to the end of the run. The
divider's only clear was the edge of the synchronized control reset
against its own delayed copy, and both flops started unknown. The clear
now follows the release, which the core side synchronizes with a reset
synchronizer of its own, and the control domain's synchronizer is held
until it has seen two rising edges of the cleared clock. ``RESET_LATE``
asserts the resets four cycles after time zero instead, as the bench did
before.

``make fourstate-first-rows`` sends two adjacent rows with 14 clusters
over all four strips (``tests/cases/fourstate/first_rows_adjacent.hex``),
three of them across boundaries, and five new groups in strip 3's first
row. It failed on the strip frozen at a14be98, with ``row_stall`` unknown
from cycle 44, because the run finder's carried groups had no reset, and
passes since they have one.

The arbiter (``clu_arbiter``) once selected its lane with a signed 2-bit
index, so that lanes 2 and 3 read bits -2 and -1 of the request vector,
which are X. The project's synthesis and Verilator resolve that X to a
value, so neither the netlists nor the bench showed it. ``make
fourstate-arbiter`` simulates the arbiter's RTL alone in Icarus with one
request on each lane in turn and checks the grant, and ``make
fourstate-arbiter-bad`` applies the signed index to a copy
(``tests/cases/fourstate/arbiter_signed_index.diff``) and must fail. Both
run in CI.

Other benches
-------------

- The scan shift simulation (``make scan-sim``, under ``tests/scan``) shifts
  a stream through each of the twelve chains of the placed netlists, the
  strips as their own netlists inside the top, and fails on any chain that
  does not return it after its length. ``make scan-sim-bad`` cuts one chain
  in a copy of the strip netlist and must fail. It ran on the R07 strip and
  R08 top netlists, and on R27's tree databases (strip chains of 2,709 and
  2,710 flops, the longest top chain 5,047 with the strips' chains inside;
  strip 37 s, top 757 s of simulation), and on the routed netlists of
  R28's top and R27's strip (``6_final.odb``: strip 34 s, top 724 s of
  simulation, every chain returned its stream).
- The boundary merge's unit bench (``tests/unit/join/run.sh``, ``make
  join-unit`` in CI) runs random row streams against its own model with
  every record checked, and directed patterns that must take every row:
  joined pairs on each boundary every second row and on one every third,
  a full line and pairs on all boundaries every fourth row, all
  boundaries every third row, one joined cluster rotating over the
  boundaries, one union every sixth, fourth and third row, unions in two
  rows back to back whose second names a group of the first (``chain``),
  and several merged-away entries with groups in one strip (``grouped``
  and ``grouped_free``), at depths 10 and 16. Two more runs a depth hold
  the joined queue with slow lanes, so that a second union job waits
  behind the first. Its checks include the ticket item store (no bank
  written while live, no take without a live item, the count against the
  live bits) and the spare groups (spares and candidates distinct, free of
  sums and of open or live references). All 51 runs pass on the RTL of
  R41.
- The strip's unit bench (``tests/unit/strip/run.sh``) runs the strip alone
  against its own model for 20,000 random rows at depths 10 and 16, and the
  sum tree's bench (``tests/unit/sum_tree/run.sh``) checks 200,000 random
  saturating sums and must fail against a wrong reference. Both ran at
  f740597.
- The strip lockstep bench (``tests/unit/strip/lockstep.sh REF [depth]``)
  runs the working strip RTL beside the strip RTL of a reference commit
  under random rows, readout stalls and core resets, and fails on the
  first cycle in which any output differs. It is a tool for changes meant
  to keep the strip cycle for cycle, and is not in CI.
- The module proof (``tests/equiv/prove.sh REF MODULE...``) shows with
  Yosys's equivalence passes that a module of the working tree has the
  same registers, matched by name, and the same next-state and output
  functions as the module at a reference commit, with the clock gates as
  black boxes on both sides. It is a tool for restructures that must not
  change function, and is not in CI. ``tests/cases/equiv_bad/run_bad.sh
  REF`` applies each damaged copy in that folder and requires the proof to
  fail on it.

Not covered
-----------

- Depths other than the one set in ``clu_pkg``, apart from the
  ``full_rate`` run at 16 and the strip's unit bench at 10 and 16. The
  sign-off tool's bench does not override parameters.
- Scan and test mode, apart from the 12 cycles of ``test_mode`` in the
  reset run. ``scan_en`` is held low throughout.
- A row offered in the very first cycle in which ``row_stall`` is low after
  a reset. The periphery only reacts to ``row_stall`` one cycle late.
- The exact cycle of ``row_stall`` in traffic. The skid depth and the room
  that a close queue is sure to have are not specified, so the bench only
  checks the cases listed under Port checks and that no row is dropped.
- ``STATUS.stall`` cycle by cycle. It crosses to the control clock, so it is
  compared with ``row_stall`` only where that is steady.
- The exact ``BUF_LEVEL`` with records held on the read side. The write side
  no longer counts records that the read side has taken out of the memory
  (two with the readout stopped), so the bench accepts a level up to two
  below the records buffered and checks ``row_stall`` against the level it
  reads back.
- ``BUF_THRESHOLD`` between 513 and 1023 beyond the full-buffer case, in
  which the level can never reach it.
- ``scan_out``, outside shift mode.
- The exact cycle at which ``rd_valid`` may rise after a readout reset.
- Clock periods away from nominal.

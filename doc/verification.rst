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
                   is asserted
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
named on its command line. It prints one line per run with the figures, the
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
                join through a fragment closing in the same row, and a
                boundary join while strip 0 holds behind 15 closes every two
                rows with ``rd_ready`` low
live            16, 17 and 18 live joined groups (the pattern of the test
                plan at each boundary), held for 6 to 40 rows, repeated with
                ``rd_ready`` low and in bursts. Every group must come out
                whole with split 0.
frames          row gaps inside clusters, full tables in every strip across
                the wrap from 1023 to 0, overflow with 16 new fragments per
                strip for four rows, merged-away entries handed to new
                fragments in the same row with the last one overflowing next
                to column 32, forward and backward jumps and a repeated row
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
                the shape check switched off while traffic flows
axi             reset values, unused bits, byte strobes, writes to read-only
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
                end with SLVERR or OKAY), table accesses inside the core
                reset (SLVERR), register access in core reset (OKAY)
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
==============  ===========================================================

Every run uses its own seed (``+seed=N``). The clocks are at their nominal
periods in every run and every reset is asserted low.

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

The twelve runs take about 34 s together on a busy machine. With the first
version of the strip they took 7.4 s and gave the same figures. The
difference is the simulation speed of the strip, since the previous bench
needs the same 7.4 s for the stall run on the restructured strip. Over
seeds 1 to 8 of the workload the figures do not change, and the contended
latency lies between 25 and 37 cycles.

The joined maximum of 26 cycles comes from the snake, whose last row needs
two unions of existing groups, which the boundary merge does over several
cycles. The specification allows this but gives no bound. Joins that need
no such union measure at most 17 cycles across one boundary (the same-row
pairs) and 18 to 19 over all four strips, against 14 for a direct record.
Even allowing one cycle for the phase of the readout clock, that is more
than the two extra cycles that the specification (Pipeline) gives a join.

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

Mutant survivors
----------------

The first sign-off draw of mutants (run R05, tree of ``1249d44``) left six
survivors, 4 of 30 over all modules and 2 of 20 in control logic, which is
within both bars. Each still needs a better test, not a design change.

.. list-table::
   :header-rows: 1

   * - place
     - mutant
     - test that would catch it
   * - ``clu_strip_merge.sv:213``
     - ``spill[83]`` stuck at 0
     - a row whose merged-away spill reaches the upper entries
   * - ``clu_carry_save.sv:12``
     - bit 13 of a lane product's partial sum stuck at 0
     - ratio registers and sums that drive the top product bits
   * - ``clu_join.sv:174``
     - ``!overflow[s]`` stuck at 1 in the join candidate
     - an overflow fragment on a boundary column with an open neighbour
   * - ``clu_clock_reset.sv:42``
     - the control-reset edge detect stuck at 0
     - a control reset with the phase of ``ctrl_clk_o`` checked from a
       random start
   * - ``clu_join_engine.sv:466``
     - ``record_hit`` inverted in the close tag
     - a grouped close on a reused entry of strip 3
   * - ``clu_join_capture.sv:106``
     - ``clo_ready`` never reset
     - records sent in the first cycles after a core reset from a random
       start

The short ``row_stall`` seen in some seeds of the sustained workload (see
Measured figures) is consistent with the strip's second hold rule, which
holds a row while an entry's shadow record is still waiting. This has not
been traced inside the strip.

Not covered
-----------

- Depths other than the one set in ``clu_pkg``. The bench does not override
  parameters, so at a depth of 16 the overflow cases would only check that
  ``OVERFLOWS`` stays 0.
- Scan and test mode. ``scan_en`` and ``test_mode`` are held low.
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

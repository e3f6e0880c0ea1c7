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
watchdog      fails the run after 20,000 ``clk_core`` cycles without a row,
              record, AXI response or phase check, or at 400,000 cycles
============  =============================================================

At the end of every phase the bench sends an empty adjacent row, which closes
every open cluster, waits until the readout has been quiet for 300 cycles and
then reads the counters. ``ROWS``, ``CLOSED`` and ``OVERFLOWS`` must equal the
model, ``KEPT`` and ``REJECTED`` must equal it wherever the configuration is
unambiguous, ``KEPT`` plus ``REJECTED`` must equal ``CLOSED``, and ``DROPPED``,
``SPLITS`` and ``BUF_LEVEL`` must read 0. While no reset has cut the stream,
``KEPT`` must also equal the number of records read.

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
cycles after the core reset rises.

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
in ``build/tb/obj`` and runs every line (or the runs named on its command
line), printing one line per run and a final ``N passed, N failed``.

==============  ===========================================================
run             covers
==============  ===========================================================
workload        a row in every cycle for 2,200 rows, about one new cluster
                per row up to 4 by 4 pixels, ``rd_ready`` high. Prints the
                three figures and the cycles in which ``row_stall`` held a
                row.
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
stall           one strip closing one record per row for 1,200 rows at full
                rate, ``BUF_THRESHOLD`` at 24 with ``rd_ready`` low then 20
                percent, a full buffer (threshold 1023) with the arbiter and
                skid holding, 16 closes per strip every two rows, many unions
                per row at the boundaries (link queues), then 200 rows of an
                isolated pixel alternating between columns 4 and 20 at full
                rate
shape           128 shape words written and read back, ratio window 40 to
                700 with the shape check on, 24 rewrites of words in use
                while clusters flow with table reads between them, a table
                write without ``wstrb[0]``, ratio limits 1023/1023 and 0/0,
                the shape check switched off while traffic flows
axi             reset values, unused bits, byte strobes, writes to read-only
                registers, DECERR on unmapped addresses, a write and a read
                of one address issued together, a dropped row (periphery
                ignoring ``row_stall``) setting ``STATUS.dropped``, w1c of
                ``dropped`` and ``overflow``, ``STATUS.core_reset`` in core
                reset, counters cleared by the core reset
reset           core, readout and control reset each alone in traffic at
                the minimum length of 16 cycles, an access in the first cycle
                after each release, ready low throughout a control reset with
                requests waiting, table reads and writes issued 0 to 5 cycles
                before the core reset (must end with SLVERR or OKAY), table
                accesses inside the core reset (SLVERR), register access in
                core reset (OKAY)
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

``row_rate_pct`` counts the rows sent in the workload window over the cycles
in which the periphery had a row to send. ``record_rate_pct`` is the number
of records read in the window minus one, over the ``clk_core`` cycles between
the first and the last transfer, rounded. ``latency_max_cycles`` is the
largest number of cycles from the cycle in which the closing row was on the
port to the first ``clk_core`` edge at which the record is on ``rd_data``
with ``rd_valid`` high, over the workload window.

Not covered
-----------

- Depths other than the one set in ``clu_pkg``. The bench does not override
  parameters, so at a depth of 16 the overflow cases would only check that
  ``OVERFLOWS`` stays 0.
- Scan and test mode. ``scan_en`` and ``test_mode`` are held low.
- A row offered in the very first cycle in which ``row_stall`` is low after
  a reset. The periphery only reacts to ``row_stall`` one cycle late.
- The exact cycle at which ``rd_valid`` may rise after a readout reset.
- Clock periods away from nominal.

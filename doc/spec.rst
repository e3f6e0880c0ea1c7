Meltwater-CLU specification
===========================

Meltwater-CLU finds pixel clusters in the row stream of a hybrid pixel
module. The matrix periphery delivers one 128-pixel row per 13.333 ns
cycle of ``clk_core``. Each pixel carries a hit bit and a 4-bit time over
threshold (ToT). We register each row in a thin band along the north edge,
hand a 32-column slice to each of four identical strip partitions
(``u_strip0`` to ``u_strip3``, west to east), and let each strip grow
clusters in its own open-cluster table. The top joins clusters that cross
strip boundaries, checks each cluster's shape and charge ratio, and writes
kept 64-bit records into a 512-record dual-clock buffer that the readout
aggregator drains at 80 MHz on ``clk_rd``.

This document is the specification that the RTL, the reference model and
the testbench are written from. Port and register tables are in the
interface description (Meltwater-CLU interface). The design review table is
in Meltwater-CLU design review.

Clusters
--------

Pixels are joined by 8-connectivity. Two hit pixels belong to one cluster
when they are in the same row in neighbouring columns, or in adjacent rows
with columns that differ by at most one.

Rows are adjacent when the second row's number is the first row's number
plus one, with no wrap. Row 0 after row 1023 is therefore not adjacent and
starts a new frame, and so does any other jump in row number. A cycle with
``row_valid`` low carries no row and changes nothing, so rows 7 and 8
separated by idle cycles are still adjacent. When a row is not adjacent to
the previous row, every open cluster closes before the row is applied.

A cluster is open while the latest row continues it. It closes in the first
row that does not touch it, or in the first row that is not adjacent. The
record of a cluster is emitted after it closes.

Fragments
~~~~~~~~~

Each strip tracks the clusters of its own 32 columns. The part of a cluster
that a strip tracks is a fragment. The top joins fragments that touch across
a strip boundary into one cluster record, with the joined flag set. A
cluster that never touches a boundary is a single fragment and its record
passes straight through.

Open-cluster table and overflow
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each strip holds at most ``OPEN_DEPTH`` open fragments. The depth is legal
from 10 to 16 and is set to 10, which brings the strip nearest its planned
size (see Size and depth below). The new fragments of a row are ranked west
to east by their westmost pixel. They take entries in that order from,
first, the entries that are free at the start of the row, then the entries
that close in the row, and then, below a depth of 16, the entries that are
merged away in the row. In a row that is not adjacent, the entries of the
clusters that it closes count as entries that close in that row. A new
fragment that finds no entry is closed at once as a one-row record with the
overflow flag set. Its pixels are not lost. In the next row its
continuation is a new fragment again, which takes an entry if one is free.

Overflow fragments never take part in a join. A fragment of the next strip
that touches one is joined without it, and the two records are emitted
apart. This can only happen beyond the depth envelope.

A row never overflows while the open fragments of a strip stay within the
depth. Let S be the fragments that continue, M the entries merged away and
N the new fragments of a row. Every entry that is not a survivor is free at
the start, closes or is merged away, so S + N open fragments after the row
fit exactly when N is at most ``OPEN_DEPTH`` minus S, which is the number of
entries that the rule offers. At a depth of 16 the merged-away entries are
not needed. The continuing fragments and the new fragments each own at
least one pixel of a 2 by 32 window in which no two of these pixels touch,
so together with M they number at most 16, and the free and closing entries
alone suffice.

A row never overflows within the depth, but below a depth of 16 a row that
needs merged-away entries takes two cycles (see Strip partition). A row can
produce at most 16
records. When it allocates all it can, its records are its closes C plus
N minus the entries offered, which is at most N, and otherwise its records
are its closes, at most ``OPEN_DEPTH``. Both are at most 16.

Record fields
~~~~~~~~~~~~~

For a cluster with pixels P, with matrix columns 0 to 127:

============  ==================================================================
field         value
============  ==================================================================
first_row     row number of the earliest row of the cluster
first_col     smallest column of any pixel
width_m1      largest column minus smallest column
length_m1     last row number minus first row number
sum           sum of ToT over all pixels, saturated at 4095
q_first       ToT of the pixel with the smallest column in the first row
q_last        ToT of the pixel with the largest column in the last row
angle         bits 6:0 of the shape word, or 0 while the shape check is off
split         always 0 in this design (see Boundary merge)
overflow      1 for a one-row overflow record, and for a joined cluster that
              holds one (never, since overflow fragments do not join)
joined        1 when the record combines fragments of more than one strip
============  ==================================================================

A hit pixel with a ToT of 0 still belongs to its cluster and adds 0 to the
sum. A pixel whose hit bit is 0 is ignored, whatever its ToT.

The 64-bit record on ``rd_data`` is laid out as follows.

=========  ==========  =====
bits       field       width
=========  ==========  =====
63:54      first_row   10
53:47      first_col   7
46:40      width_m1    7
39:30      length_m1   10
29:18      sum         12
17:14      q_first     4
13:10      q_last      4
9:3        angle       7
2          split       1
1          overflow    1
0          joined      1
=========  ==========  =====

Shape and ratio check
~~~~~~~~~~~~~~~~~~~~~

Every cluster record is checked before it is written. Clusters of strips 0
and 1 use shape table 0, and those of strips 2 and 3 use shape table 1. A
joined cluster uses the table of its westmost member's strip. The table
address is ``{first_row[9:5], min(length, 32) - 1}``, where length is
``length_m1 + 1``. Bit 7 of the word allows the length in that row region,
and bits 6:0 are the angle code.

The charge check keeps a cluster when

    ``ratio_lo * sum <= 256 * (q_first + q_last) <= ratio_hi * sum``

with the saturated 12-bit sum and the 10-bit ratio registers. A record is
kept when the ratio check passes and, while ``CONTROL.shape_enable`` is 1,
bit 7 of its shape word is 1. While ``shape_enable`` is 0 the table is not
consulted, the allow bit counts as 1 and the angle is 0. The reset values
(``shape_enable`` 0, ``ratio_lo`` 0, ``ratio_hi`` 1023) keep every cluster,
so the datapath runs before any configuration.

Every closed cluster record counts in ``CLOSED``. Each kept one counts in
``KEPT`` and each dropped one in ``REJECTED``. One-row overflow records count
in ``OVERFLOWS`` as well as in ``CLOSED``.

Pipeline
--------

The table gives the nominal cycle of each stage for a record of a cluster
that touches no boundary, with empty queues. Cycle 0 is the cycle in which
the closing row is on the row port.

=====  ========================================  =================
cycle  stage                                      where
=====  ========================================  =================
0      row on the pins, captured at the edge     north band
1      slice register to the strips               north band
2      slice skid                                 strip
3      run finder                                 strip
4      merge and close                            strip
5      accumulate, record formed                  strip
6      ``clo_*`` output register                  strip
7      capture queue                              top, under strip
8      boundary merge or pass-through             top, centre
9      table address, SRAM read                   lane
10     shape word and ratio products registered   lane
11     keep decision                              lane
12     arbiter grant, buffer write                centre
=====  ========================================  =================

A joined cluster is emitted by the boundary merge when its last member
record arrives, which adds at most two cycles.

North band
----------

The north band registers ``row_valid``, ``row_number``, ``row_hit`` and
``row_tot`` at the pins in every cycle. A row then waits in a skid until all
four strips can take it, and the same row is presented to all four strips
in one cycle on ``slice_*``. Strip ``k`` receives columns ``32k`` to
``32k+31``, column ``32k`` as its local column 0.

``row_stall`` is registered. The periphery samples it one cycle late and
launches one more row, so if ``row_stall`` is first high in cycle n, rows can
still arrive in cycles n, n+1 and n+2. No row arrives from cycle n+3 on
while ``row_stall`` stays high. The skid is deep enough that no row is lost
when the periphery keeps to this rule. A row that arrives when the skid is
full is dropped, counted in ``DROPPED``, and sets the sticky status bit
``STATUS.dropped``.

``row_stall`` is high while the core is in reset, and whenever any of these
holds: the skid is too full to take three more rows, ``BUF_LEVEL`` is at
least ``BUF_THRESHOLD``, or the number of rows issued to the
strips but not yet retired by the boundary merge has reached
``LINK_DEPTH``. Strip holds, full close queues and full lanes reach it
through the skid.

Strip partition
---------------

A strip contains five stages.

The strip's flops leave reset one cycle after ``rst_core_n`` rises, through
a retiming flop that the port clears at once, so the strip's reset tree has
a whole period. Only ``slice_hold``'s register takes the port's reset, and
since the top presents a row only after sampling ``slice_hold`` low, no row
reaches a strip in that cycle. In shift mode ``scan_en`` holds the retimed
reset inactive.

1. Slice skid. Three entries in a ring, so that ``slice_hold`` can be a
   registered output. The top presents a row only in a cycle in which it
   sampled ``slice_hold`` low in every strip in the cycle before, and the
   strip takes every row presented. With the hold registered and the top
   answering a cycle later, two rows can still arrive behind a held head,
   which is why two entries would not do.
2. Run finder. It does all work that depends on hit bits alone. It takes
   the adjacency that the skid decided when the row arrived (rows leave the
   skid in order), forms the window (this row ORed with the previous row when
   adjacent, this row alone otherwise), and cuts it into window groups. The
   runs of the window are exactly the two-row connected groups, since any
   two neighbouring window columns hold pixels that touch. For each group it
   pre-computes the current row's ToT sum, leftmost and rightmost hit and
   their ToT values. It also links the groups of the previous row to those
   of this row: group j of the previous row links to group k of this row
   when one of j's hits in the previous row lies in k. Only adjacent rows
   link. For example, a previous-row group with hits in columns 4 and 9
   (joined through the row before it) links to two groups of this row when
   this row has hits in columns 3 and 10 only.
3. Merge and close. Each entry keeps the set of previous-row groups that
   its fragment owns. An entry touches a group of the current row when one
   of its groups links to it, which is the same as its previous-row columns
   meeting the group, so the loop never handles column masks. Every entry
   is matched against every group that holds a hit of the current row,
   entries that share such a group merge through a
   full transitive closure, entries that
   no group continues close, and the remaining groups become new fragments
   that take entries by the rule above. The merged fragment keeps the
   lowest-numbered entry of its class, and the others are merged away.
   Owned group sets and the free list are updated in this cycle, since the
   next row needs them. The column masks that the accumulate stage needs
   are formed from the registered sets one cycle later. Within each kind (free, closing, merged away) entries are
   taken in ascending order.
4. Accumulate. One cycle later, the merge map of the row is applied to the
   sums, the column occupancy mask, the first row and the end pixels. The
   records of the entries that closed in the row are formed in this cycle
   in entry order, with the first and last columns taken from each
   occupancy mask, followed by the row's overflow records from west to
   east.
5. Close queue. Up to ``CLOSE_DEPTH`` (16) records wait at every depth.
   The records of closing entries are written in the accumulate cycle into
   a ring of record places, starting at the ring's tail, so the entries
   can be taken again in the same row. The ring holds ``OPEN_DEPTH`` banks
   of ``ceil(16 / OPEN_DEPTH)`` places (20 places at depth 10, 16 at 16);
   place q lies in bank q mod ``OPEN_DEPTH``, so the closes of one row fall
   in different banks and each bank takes at most one close a row. Overflow records wait in one slot
   per overflow position. A line per row holds its number of ring records,
   its overflow slots and its row numbers, and the records leave on
   ``clo_*`` in order, one per cycle.

The merge stage holds a row (and every stage before it) when any of the
following holds. Let C be the row's closes, N its new fragments, ``free``
the entries not in use, K the entries that the row continues, and R the
room, which is 16 less the records waiting and a bound on those of the row
in the accumulate stage, and never below 0. That bound is the row's closes,
or for a row that overflows its new fragments beyond the free entries. The
new fragments are the run finder's groups that hold no hit of the previous
row, which is exact while every fragment of the previous row has an entry.

- C is larger than R, or the row overflows and N is larger than ``free``
  plus R. No record can find the queue full, and an empty queue always
  passes.
- A row overflows and one of its new fragments has an overflow slot that
  holds a record which the close queue does not send in the accumulate
  cycle.
- Below a depth of 16, a row that may need merged-away entries (N plus K
  exceeds the depth) waits exactly one cycle while the merged-away entries
  are registered, and is applied in the next cycle.
- A row that follows a row with overflow records waits one cycle while its
  new fragments are found from the entries and registered.
- Three or more groups of the row each hold hits of two or more groups of
  the previous row. The closure squares the entry relation once in a
  cycle, which reaches every class member along chains of up to 2 links.
  Each link of a shortest chain is a different group of the row that two
  entries touch, and since entries own different groups of the previous
  row, that group holds hits of two of them. A row with at most two such
  groups therefore has no longer chain. The run finder marks such groups
  from the hit columns and registers the marks with the row, so the count
  needs neither the entry matrices nor the links. The row waits one cycle,
  and its second cycle squares the registered relation twice more, which
  reaches 8 links. The longest shortest chain that 32 columns allow has 8 links,
  since it passes distinct groups of at least three columns each, one gap
  apart.

The last three rules are deviations from the plan, which asks that no row
take a second cycle within the depth. Ranking the merged-away entries after
the closure, and a second squaring, did not fit in the loop budget. The
first of them affects only rows that come close to a full table, and the
last one only rows in which three groups each join groups of the previous
row. The first two rules hold a row only while the close queue is nearly
full, or beyond the depth while an overflow slot that the row needs still
holds a record. They count the row's own closes and overflow records, so a
full or nearly full table costs no cycle.

The ring has a place for every record that can wait, and the first rule
keeps at most 16 waiting, so a place is never written while its record
waits. Which entries are taken again does not matter. For example, entry 0
can close and be taken again twice while five records of other entries
wait ahead of its first record. Its two records take the next two ring
places, and no row waits.

Loop budgets
~~~~~~~~~~~~

Two loops in the strip must close in one cycle, because the next row reads
their result. The merge-and-close loop updates the owned group sets, valid
bits and the free list, and the accumulate loop updates sums, bounding columns, first row
and end pixels. Each has the same budget at the slow corner
(ss_100C_1v60):

=====================================  ==========
item                                   ns
=====================================  ==========
period                                 13.333
setup uncertainty                      -0.4
5% late derate on the rest             -0.62
clock to output (scan flop, ss)        -0.7
setup of a scan flop (ss)              -0.5
left for cells and wires               11.1
=====================================  ==========

The plan keeps 11.0 ns of Liberty cell delay for either loop and lets wires
come out of that margin. The clock-to-output and setup figures are the
slow-corner Liberty values of ``sky130_fd_sc_hd__sdfxtp_1`` at a moderate
load.

Strip port timing
~~~~~~~~~~~~~~~~~

Every strip port is registered inside the strip.

``clo_ready`` is a registered output of the top that means room for one
more record beyond every record that the top has already allowed. The top's
capture queue holds ``CAPTURE_DEPTH`` (8) records. The top counts the
records that it may still receive from the ready values of the last three
cycles, and keeps ``clo_ready`` high while the queue has room for those and
one more. With immediate draining this gives one record per cycle from one
strip.

The ``link_*`` word of a strip is registered and appears once for every row
that the strip applies, two cycles after the merge stage takes the row. It
is formed in the accumulate cycle from the registered merge map, so that
the edge owners and merge targets stay out of the merge loop. It carries
everything the top needs to follow fragments across boundaries.

====================  =====  =====================================================
signal                width  meaning
====================  =====  =====================================================
link_valid            1      a row was applied
link_row              10     its row number
link_adjacent         1      the row is adjacent to the strip's previous row
link_west_hit         1      local column 0 is hit and owned by an entry
link_west_entry       4      that entry
link_west_prev        1      adjacent, and local column 0 of the previous row was
                             owned by an entry
link_west_prev_entry  4      the entry that now holds that fragment (its merge
                             target, or itself when it continues or closes)
link_east_hit         1      local column 31, as for the west edge
link_east_entry       4
link_east_prev        1
link_east_prev_entry  4
link_merged           D      entries merged away in this row
link_target           4D     merge target of each merged entry (entry e at bits
                             4e+3:4e)
link_alloc            D      entries that took a new fragment in this row
link_closed           D      entries that closed in this row
link_overflows        5      one-row overflow records of this row
====================  =====  =====================================================

D is ``OPEN_DEPTH``. An entry can be closed or merged away and allocated
again in the same row. Then the closed or merged-away fragment is the old
one and the allocation is the new one. The records of the row leave on
``clo_*`` in the order stated for the accumulate stage.

Boundary merge
--------------

The top holds the ``link_*`` words of each strip in a queue of
``LINK_DEPTH`` (8) rows. Since all four strips apply the same rows, the
boundary merge takes row r when all four queues have it at their head, and
applies the row's events in this order:

1. Merges inside each strip. A merged-away entry's group passes to its
   target, and two groups that meet in one target become one.
2. Boundary pairs. At the boundary between strips k and k+1 the pairs are
   (east edge of k, west edge of k+1) in this row, and, for an adjacent row,
   (east edge of k in the previous row, west edge of k+1 in this row) and
   (east edge of k in this row, west edge of k+1 in the previous row). Each
   pair joins the groups of its two entries, forming a new group if neither
   has one.
3. Closes. A closed entry that belongs to a group leaves the group's open
   members and joins its pending records. Every close queues a ticket item
   for the strip, in record order, which carries the group number when the
   entry belongs to a group.
4. Allocations. An entry allocated in this row starts without a group,
   unless a pair of step 2 named it as a current-row owner.

Each strip has a stage register for the records of its grouped members.
The group accumulators work in two stages. In every cycle the first stage
picks one group and sums every staged record of that group, so the members
of a group that close in one row are taken together, whichever strips they
come from. The group is picked by the westernmost staged record that has
already waited a cycle, or else by the westernmost staged record, and a
union job goes ahead of both. In the next cycle the second stage adds that
sum into the group's accumulator. A record arriving on ``clo_*`` is matched
to its ticket by order. A group is emitted as one record, through a joined
queue of three places, when it has no open member, no pending record and no
staged record. A record of a fragment that never joined passes straight
through.

There are ``JOIN_GROUPS`` (4 x ``OPEN_DEPTH``) group accumulators. Every
group has at least one open member or a pending record, and an open entry
belongs to at most one group, so at most 4D - 2 groups hold open members
when a row needs a new one. The boundary merge waits when no accumulator is
free, and the one that frees next holds only pending records, which arrive
without waiting for the boundary merge. A group is therefore never split,
and the split flag and the ``SPLITS`` counter stay 0.

The boundary merge applies a row in one cycle when its merges inside the
strips and its boundary pairs need at most one union of existing groups,
however many merged-away entries carry a group. For example, a run that
merges three fragments of a strip, two of them in group A and one in group
B, needs one union. A row that needs more unions takes extra cycles, each of
which moves at most one merged-away entry with a group per strip and applies
at most one union.

A union is queued as a job for the group accumulators, which have two job
places. The stored group numbers are renamed in the cycle after the union,
and a row applied in that cycle already counts the two groups as one, so
rows with one union each can follow each other in every cycle. The first
stage takes the oldest job, together with the staged records of both its
groups, as soon as the joined queue has room. A row with a union waits only
while both job places are taken.

A strip's ticket items stay until their records are taken. They are held
in ``OPEN_DEPTH`` banks of ``ceil((CLOSE_DEPTH + CAPTURE_DEPTH) / OPEN_DEPTH)``
places (30 places at a depth of 10 and 32 at 16), and consecutive items go
to consecutive banks, so the closes of one row never share a bank. Since
there is a place for every record that the strip's close queue and its
capture queue can hold, the closes of a row never hold it, even when an
entry closes again and again while its earlier records wait.

A row takes at most three new groups, one for each boundary. The group
accumulators keep six spare groups, and the three lowest free groups wait
in candidate registers. The candidates join the spares in every cycle that
starts with three or fewer spares, so a row can take three new groups in
every cycle as long as free groups remain.

Rows queue in the link queues while the boundary merge waits, and
``row_stall`` rises only when ``LINK_DEPTH`` rows are outstanding.

Lanes and arbiter
-----------------

Each of the four lanes takes the records of its strip, or the joined records
whose westmost member is in its strip, one per cycle. Lanes 0 and 1 read
shape table 0 through ports 0 and 1, and lanes 2 and 3 read table 1 the same
way. A lane registers the table address, reads the macro, registers the
shape word and the ratio products, and decides. The arbiter takes one kept
record per cycle from the lanes, round robin, and writes it into the record
buffer. A rejected record leaves its lane without using the arbiter.

Records of one lane reach the buffer in the order in which they entered the
lane. The order between lanes is free.

Shape table access
~~~~~~~~~~~~~~~~~~

An AXI access to table t takes port 0 of its macro for one cycle. Both lanes
of that table wait in that cycle, because the macro gives no defined read
data when one port writes the address that the other reads. A lane that
reads the word in any later cycle sees the new value. An AXI table read
returns bits 7:0 of the word in ``rdata[7:0]``, with the upper bits 0.

Record buffer
-------------

The buffer is a dual-clock FIFO of 512 records in ``u_buf_lo`` (bits 31:0)
and ``u_buf_hi`` (bits 63:32). It follows the scheme of the cited reference
designs (Gray-coded read and write pointers, each passed through a two-flop
synchronizer to the other domain, a programmable-full threshold on the write
side and a first-word-fall-through register on the read side).
``rd_valid`` and ``rd_data`` come from that register, and a transfer takes
place in every ``clk_rd`` cycle in which both ``rd_valid`` and ``rd_ready``
are high. The write-side level, as the write side sees it, is readable in
``BUF_LEVEL``. It counts the records in the buffer memory. Up to two more
wait on the read side, in the output register and the skid entry behind
it, so a buffer whose readout has stopped holds up to 514 records. When
``BUF_LEVEL`` reaches ``BUF_THRESHOLD``, ``row_stall`` rises, and at 512
the arbiter waits.

Control interface
-----------------

The AXI4-Lite slave runs on ``clk_ctrl`` (``clk_core`` divided by two) and
is forwarded on ``ctrl_clk_o``, from which the master is clocked. It serves
one transaction at a time. When a write (address and data) and a read are
both pending, the write is served first, so a read of the same address
returns the new value. Unmapped addresses answer DECERR. Writes to read-only
registers are ignored and answer OKAY.

Table accesses are held on the control side until the core side has served
them. While the core is in reset, which the slave sees through a
synchronous flag, a table access is answered with SLVERR, and one already
accepted when the core reset arrives completes with SLVERR.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
   * - ``clk_core``
     - port
     - 13.333 ns
   * - ``clk_ctrl``
     - ``clk_core`` divided by two, at the clock wrapper's output after the
       divider flop
     - 26.666 ns
   * - ``clk_ctrl_out``
     - ``clk_ctrl`` forwarded on ``ctrl_clk_o``
     - 26.666 ns
   * - ``clk_rd``
     - port, asynchronous to the others
     - 12.5 ns

In shift mode (``test_mode`` and ``scan_en`` high) the tester drives
``clk_core`` and ``clk_rd`` at 40 ns, and the clock wrapper passes
``clk_core`` in place of ``clk_ctrl``.

Each domain has its own reset port, asserted low. Both assertion and
release pass a two-flop synchronizer in the domain's own clock, so every
flop is cleared on a clock edge of its own domain and nothing that another
running domain samples changes between its edges. In test mode the
synchronizers are bypassed.

The divider runs through both resets. When the core side sees a
synchronized ``rst_ctrl_n`` release, a single ``clk_core`` cycle of clear
sets it to a known state, which can only lengthen one low phase of
``clk_ctrl``. The control domain's own synchronizer is held in reset until
it has sampled the reset on two rising edges of the cleared clock, so that
after a power-on reset, when the divider's state is unknown until the
clear, the control domain is still cleared by a known clock.

.. list-table::
   :header-rows: 1

   * - reset alone
     - effect
   * - ``rst_core_n``
     - Clears the north band, strips, boundary merge, lanes, arbiter,
       counters and the buffer's write side, and empties the buffer on both
       sides. ``row_stall`` is high. Register accesses still work, and table
       accesses answer SLVERR.
   * - ``rst_ctrl_n``
     - Clears the AXI slave and every register to its reset value.
       ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` are low. The
       core keeps running with the reset values.
   * - ``rst_rd_n``
     - Clears the read side and empties the buffer on both sides.
       ``rd_valid`` is low. While the write side is held empty the arbiter
       waits, so no record is lost silently.

Every reset must be held low for at least 16 ``clk_core`` cycles
(213.3 ns), which is at least 8 ``clk_ctrl`` cycles and 17 ``clk_rd`` cycles.
This covers the two synchronizer stages of the reset's own domain, the two
stages through which the buffer's other side sees it, and the flush of
every pipeline and handshake that it clears.

After ``rst_core_n`` rises, ``row_stall`` falls within 4 ``clk_core``
cycles, and a row offered in the first cycle in which it is low is taken.
After ``rst_ctrl_n`` rises, the ready signals rise within 7 ``clk_ctrl``
cycles. After ``rst_rd_n`` rises, ``rd_valid`` stays low until a record has
been written.

Measured figures
----------------

The testbench measures three figures at the ports.

``row_rate_pct`` is the number of rows accepted, divided by the number of
cycles of the workload window in which the periphery model wanted to send,
in percent. It is 100 when ``row_stall`` never stops the periphery.

``record_rate_pct`` is measured on a workload that closes one kept cluster
for every row. It is the number of records read on ``rd_data`` minus one,
divided by the ``clk_core`` cycles between the first and the last of them,
in percent and rounded to the nearest integer, with ``rd_ready`` held high.

``latency_max_cycles`` is measured without contention, on clusters sent one
at a time (direct ones and joins across each boundary) with ``rd_ready``
held high. For each record the bench counts the ``clk_core`` cycles from the
cycle in which the row that closes the cluster is on the row port to the
first ``clk_core`` edge at which the record is on ``rd_data`` with
``rd_valid`` high, and subtracts 3. The requirement counts to the write into
the buffer, and the bench can only see the record after the read side has
taken it. That takes at least 3 ``clk_core`` cycles (two ``clk_rd``
synchronizer stages, the memory read and the output register, 4 ``clk_rd``
cycles or 50 ns), so subtracting 3 never makes the figure look better than
the write. The figure is the largest such count.

Size and depth
--------------

The open-table depth is the sizing parameter of the strip. The first
synthesis of the first strip gave 67,480 cells at a depth of 16 and 42,256
at a depth of 10, with the project's synthesis script. Every term of the
merge and accumulate stages grows with the square of the depth, so the
depth that brings the strip nearest its planned size is the smallest legal
one, 10. The boundary merge's group accumulators follow the depth (40 at a
depth of 10). The strip is still well above the 16,000 cells of the
original estimate, because the full closure, the per-entry sums over class
members and group terms, and the one-hot owner matrices are all needed for
a one-cycle loop. The run records give the counts of each later version.

Outline at RTL freeze
---------------------

The RTL is frozen at a14be98. Its strip synthesizes to 385,785 um2 of
cells with 5,419 flops, and the scan twins add 33,906 um2. The strip
outline is derived from that netlist by the floorplan script.

Two RTL changes came after the freeze. The first, for a failing
four-state test, gave the run finder's carried groups (``out_carry``) a
reset, and the strip then synthesized to 386,324 um2 (44,947 cells, 5,419
flops). The second, for the placed timing reports (run R31), changed the
merge stage's closure and hold, the run finder's registered marks and
carry count, and the close queue's head registers. The strip then
synthesized to 392,799 um2 (45,920 cells, 5,500 flops). From R32 the
synthesis bars ``a222oi_1``, and the strip synthesizes to 397,132 um2
(47,482 cells, 5,500 flops); the scan twins add 34,414 um2, and the
floorplan script derives this outline from it:

=============================  ===============================
figure                         value
=============================  ===============================
strip die                      1,372.64 x 1,381.76 um
strip die area                 1.897 mm2
strip core                     1,361.60 x 1,370.88 um
utilization after placement    32% (R32)
utilization after the tree     34% (R32)
utilization after routing      36% (R33, with diodes and port buffers)
top die                        5,571.52 x 2,676.48 um (R34; R32 2,600.32 um high)
=============================  ===============================

R31 derived a square outline at 38% from the netlist with ``a222oi_1``
(1,289.84 x 1,294.72 um), whose global route after the tree ended at
77.4% of the tracks with 11,158 overflow in the north-west corner, over
the run finder's link logic. R32 sized the strip for 34% and gave the
placement two congestion relief rounds (global route 71.4% and 2,204),
and then barred ``a222oi_1`` from mapping, after which the global route
ended at 62.6% with no overflow (see the run record of R32). R33 routed
that strip clean in 23 passes (see the run record of R33).

The plan sizes the strip 1.5 times taller than wide for 50% after the
tree. At that size (829.84 x 1,240.32 um, 57% after the tree) the strip
did not route: its global routes stopped at 114% and 116% of the tracks,
and on the same database the smallest layer reserves still needed 91%,
with met2 over its tracks across the middle of the strip. At 40% on the
same aspect (1,023.04 x 1,534.08 um, R24 and R25) the vertical layers still
overflowed while the horizontal ones had room, because the strip's wires
run mostly from its north edge to its south edge. The outline is therefore
square and sized for 38% after the tree, and from R32 for 34%. This is a
deviation from the plan in both aspect and utilization, and it makes the
top die about 2.7 times the planned width.

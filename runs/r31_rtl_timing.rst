R31: RTL changes for placed timing
==================================

R30's sign-off left setup at -4.317 ns in the strip and -4.385 ns at the
top, and the placed figures of R27 (strip -1.929 ns, top -1.061 ns) missed
the specification's bar of -0.67 ns. R30's timing study measured RTL
changes for the worst families on unplaced netlists. R31 takes them into
the RTL and places both levels with the flow of 4663005, so the changes
are judged on placed slack. The RTL freeze of a14be98 allows a change for
a report, and these reports are the reason.

Changes
-------

Strip, merge stage (``clu_strip_merge.sv``). The closure squares the entry
relation once in an apply cycle instead of twice. A row waits one cycle
when three or more of its groups each hold hits of two or more groups of
the previous row, counted from the run finder's registered links, so the
owner sets no longer reach the hold. The held row's second cycle squares
the registered relation twice more and ORs it into the row's own
squaring, which reaches 8 links. The count of exact new groups that the
hold uses on a held row is registered with the copy. The specification's
hold rules and the review table's R4 line give the new rule.

Top, link queues and join engine (``clu_join_link_queue.sv``,
``clu_join_engine.sv``). A slot gate opens on ``link_valid`` and the write
pointer, and only the pointer waits for the engine's pop. The head gate
opens whenever a word is on offer, and the pop selects on the data side.
The engine's item gates open on closes, room and the write pointer. No
cycle at the ports changes.

Placed results
--------------

Each version was synthesized and placed with the committed flow (strip:
``make place``, 5 threads; top: ``make top-place``, 4 threads, against
R30's routed strip views, since the strip's interface timing does not
change with these edits).

::

  version                         cells    flops  area um2  placed WNS  overflow
  strip R27 (a23843d)             44,947   5,419  386,324   -1.929 ns   3,393
  strip, one squaring (kept)      45,967   5,436  390,368   -1.625 ns   2,624
  strip, hold rule at five groups 45,544   5,436  not read  -2.028 ns   not read
  strip, one squaring, no or4     45,992   5,436  390,869   -1.959 ns   2,367
  top R27                         48,481  15,311            -1.061 ns
  top, link gates (kept)          49,147  15,311 1,497,136  -0.772 ns   0

The third row is R30's other candidate, which keeps two squarings
and holds rows with five such groups. It takes the owner sets off the hold
as well, but leaves the merge loop where it was, and its worst endpoints
are the owner sets (-1.91 ns, 160 endpoints). The fourth keeps the kept
version and bars the ``or4`` cells from technology mapping, since the worst
path spends 3.5 ns in three of them (1.1 to 1.27 ns each at this corner).
ABC then built slower logic elsewhere, and it is not kept.

Endpoint families of the kept strip, worst slack and endpoint count:

::

  -1.620     1 find_valid/D
  -1.620     3 u_skid.read_slot[]/D
  -1.310     9 find_carry[]/D
  -1.130     5 clo_data[]/D
  -1.090     9 u_merge.u_free_rank (count registers)
  -1.040     2 u_skid.count[]/D
  -1.030     1 slice_hold/D
  -1.020     1 u_merge.all_owned/D
  -0.930    35 acc_own[]/D
  -0.920    34 u_merge.own_state[]/D
  -0.790     9 u_merge.owned_state[]/D
  -0.770    12 find_link[]/D
  -0.490     1 u_find.u_gate.u_cell/GATE

The merge loop (``own_state``, ``acc_own``) moved from -1.91 to -0.93 ns
and the run finder's gate from the worst path to -0.49 ns. The worst path
now runs from ``find_link`` through the long-chain count into the hold,
and from the merge stage to the skid under the north-edge pins, where
``read_slot`` and ``find_valid`` take the run finder's load. The top's
worst path is the join engine's tag update from a link queue's head
(``head_core`` into ``u_join.u_engine.tag``, -0.772 ns, five endpoints
beyond -0.67 ns).

Join engine and group accumulators
----------------------------------

The top's next changes keep every cycle at the ports as well, and take the
engine's first decisions off its late selects:

- Each link queue forms the engine's head flags from the word on its way
  into the head and keeps them in registers of their own: the edge hit
  bits, whether an edge owner closed or merged away, the four shared-entry
  terms of a chain link, and whether any entry closes.
- The engine compares every pair of boundary references before the base
  picks, which then only select the result, and makes the union test of a
  grouped merge for every entry against its own target, so that the
  lowest merge selects one result.
- The dropped group is decoded to one-hot before the commit's selects, and
  the group accumulators select their stored word from both registered
  one-hot words in parallel, with the operation choosing one late.

Simulation assertions in the engine compare each early form with the
direct one in every cycle. On unplaced netlists (three mappings, median,
as in R30's study) the link queue heads went from 11.52 to 10.04 ns of
arrival, the group state from 11.93 to 9.71 ns and the accumulators from
10.22 to 9.45 ns, for 1.9% more top area. Placed with the same flow and
views as above:

::

  top, link gates                 49,147  15,311 1,497,136  -0.772 ns
  top, with these changes         52,989  15,341 1,525,841  -0.682 ns

The top's worst path is now a lane's ``out_valid`` into the data pins of
the record buffer's SRAM (``u_buf_hi``, two endpoints), through a chain of
twenty ``clkbuf_1`` that the resizer put on the long net (5 ns); the
engine's tags follow at -0.354 ns. The placed top holds 702 ``clkbuf_1``
and 306 ``clkbuf_2`` from the resizer's long-wire repair.

Flow changes
------------

The strip's setup repair at placement sized first (ten passes) and then
buffered in three passes, and the sizing alone moved the worst slack only
from -5.27 to -5.09 ns. The same global placement of the kept strip,
repaired again with more buffered passes:

::

  buffered passes   placed WNS   buffers inserted
  3                 -1.625 ns    217
  10                -1.357 ns    301
  30                -1.325 ns    242

Ten passes are kept at both levels (the top had six). No chain of the kind
R09 saw appeared.

The top's long-wire repair used the weakest buffers: the placed top held
702 ``clkbuf_1`` and 306 ``clkbuf_2`` named ``wire*``, and a chain of
twenty of them made the worst path above. With both cells barred from
the resizer (the clock tree names its own), the same top placed at
-0.727 ns, with the lane path gone and the join's link counts and tags
worst (-0.727 and -0.654 ns). Placements of one netlist move by 0.3 ns
with such changes: the kept strip with the same bar placed at -1.882 ns
against -1.625 ns, with the same families in another order.

With the ten passes as well, the top (RTL of fcaad57, R30's strip views)
placed at -0.085 ns, within the bar, with three endpoints below zero: the
engine's tags from a link queue head (-0.085 ns) and two link queue counts
from the tags (-0.029 and -0.020 ns). Its repair ended at -0.120 ns
before the last legalization.

The stage stamps did not cover the shared setup scripts, so a change in
``flow/common/platform.tcl`` redid the top's floorplan and then stopped,
because the floorplan came out unchanged. The stamps of every later stage
now list those scripts.

Strip hold, carry, close queue and allocation
---------------------------------------------

The kept strip's families beyond the bar were then measured on unplaced
netlists in the same way, and four exact changes took them in:

- The run finder marks the groups of a row that hold hits of two or more
  groups of the previous row and registers the marks with the row
  (``find_shared``). Two neighbouring previous-row hits in one group of the
  row belong to different groups exactly when the east one was the first
  hit of its own group with a hit of the row west of it, which a second
  segmented scan beside the slot scan tells. The long-chain rule is then a
  count of three over 16 registered bits, and ``find_link`` leaves the hold.
  The room test compares the free entries and the room with the new groups
  as two thermometer codes instead of adding them, and the conflict on busy
  free entries is formed from registers.
- A group of the previous row carries on exactly when a hit of this row
  lies on one of its hits or one column beside one, so ``carry`` is one
  AND-OR after the skid's select, and the run finder registers the one-hot
  count of the carried groups.
- The close queue keeps the head line's unsent entries and overflow slots
  in registers of their own, reloaded when a line leaves, so the record
  select starts from a register instead of the line store's read mux.
- Allocation compares positions with the hold's count of new groups, which
  is taken before the ``all_owned`` select.

Assertions compare each new term with the old one in every cycle
(``shared_exact``, ``carry_count_exact``, the existing ``carry_link`` and
``hold_exact``), and ``head_left`` holds the close queue's head registers
to the head line. The thermometer room test and the busy vector have no
assertion of their own. The port traces of the 12 bench runs are those of
the version before. The strip bench's damaged room (``queue_room.diff``)
now moves the thermometer code up by 16 places and is still rejected (17
records wait).

Unplaced medians went from 10.66 to 9.59 ns for the hold, 9.73 to 6.23 ns
for ``find_carry``, 10.55 to 7.29 ns for ``clo_data`` and 11.71 to 9.94 ns
for ``valid``. Placed with the flow of 1e28309:

::

  version                         cells    flops  area um2  placed WNS  overflow
  strip, one squaring             45,967   5,436  390,368   -1.625 ns   2,624
  strip, these changes           45,920   5,500  392,799   -0.827 ns   8,062

Endpoint families now beyond -0.3 ns:

::

  -0.830    35 live_record[]/D        accumulate loop (carry-save tree)
  -0.820     8 find_link[]/D
  -0.810     4 u_merge valid (free rank count)
  -0.760    25 acc_own[]/D
  -0.750    21 u_merge.own_state[]/D
  -0.650     2 u_merge.owned_state[]/D
  -0.620     1 acc_alloc[]/D
  -0.550     3 u_skid.read_slot[]/D
  -0.480     1 find_carry_count[]/D

Four families lie within 0.1 ns of each other, so no single change reaches
the bar. The placement estimate's overflow rose from 2,624 to 8,062 (70.9%
of the tracks against 66.9%), and the relief blocked 219 tiles against 171.
The new registers and scans are in the run finder, whose outputs sat in
R27's crowded north-west corner, but where the new overflow lies has not
been read. The global route after the tree will tell whether the strip
still routes.

The strip's clock tree stage (``make cts``, 6 threads) then read -1.370 ns
at the slow corner (TNS -202.8 ns) with hold met at both corners (0.260 ns
slow, 0.050 ns fast), 823 tree buffers and 39% utilization, against
-2.865 ns for the one-squaring strip alone and -3.415 ns in R27. Its
global route (``make global_route``, 50 overflow iterations) did not
confirm the strip's routability: it ended at 77.4% of the tracks with a
total overflow of 11,158 (met1 2,164, met2 3,629, met3 3,202, met4
2,163) over 128 tiles of 100 um, against 72.1% and 3,096 over 61 tiles for
the one-squaring strip and 74.7% and 4,033 in R27. In all three the
overflow sits in the north-west corner (x 0 to 400 um, y 900 to 1,300 um)
under the slice pins, where the skid and the run finder lie, and here it
is about twice as deep there and spreads further. Slack on the global
routes read -9.113 ns before repair (-10.222 ns for the one-squaring
strip) and -6.076 ns after it (TNS -2,938.8 ns), with hold 0.089 ns slow
and -0.015 ns fast and 1,360 antenna violations on the global routes.

The top against the new strip
-----------------------------

The new strip's outline grew with its netlist (1,289.84 x 1,294.72 um), and
the top's die with it (5,240.32 x 2,513.28 um). The strip's abstract and
its three timing views were written from its tree stage (``make
ABSTRACT_SOURCE=4_cts abstract``, one corner a session; clock tree paths
2.33 to 3.44 ns slow, 0.83 to 1.22 ns fast), and the top was floorplanned
and placed against them (``make ABSTRACT_SOURCE=4_cts top-place``, 5
threads):

::

  3_1_gpl  setup -5.957 ns before repair
  3_place  setup -0.057 ns, hold -0.984 ns (before the tree), 67%
           worst: head_core of link queue 2 into the engine's tags,
           four endpoints below zero

The top meets the placed bar on the strip it will hold. Views written from
the strip's placement instead (``ABSTRACT_SOURCE=3_place``) give the strip's
unbuffered clock network 5.56 ns of insertion delay at the slow corner,
and a top placed against them read -0.468 ns; the tree stage is the
earliest source that gives the top the right interface timing.

The top's stamps after its floorplan did not cover the strip's views, and
the floorplan comes out the same with new strip timing, so a new view
reached only the floorplan. The later stages' stamps now list the views.

Checks
------

``tests/run_bench.sh`` passes all 12 runs with the same figures (row
rate 100%, record rate 100%, latency 26 cycles) for each version, and the
join changes leave every port trace of the 12 runs and every line of the
join unit test's 15 runs as they were. ``make signoff-design`` (lock,
design, bench, coverage and mutants at both levels) passed on the one-squaring
strip with the link gates and on the join changes. On the strip's second
set of changes the strip's draw first caught 24 of 30 (80%, against 85%),
with four survivors in the new logic. The strip bench now models the
long-chain rule and times every row against it, with directed rows for
each survivor (``doc/verification.rst``, mutant survivors), and the draw
(``signoff run signoff/clu_strip.toml --only lock,design,bench,mutants``)
then caught 28 of 30 and 19 of 20 in control logic. Through the top's
bench alone it catches 24 of 30. The top's draw in CI at 428470b caught
29 of 30 and 18 of 20, with two new survivors (an overflow record alone in
strip 3's last overflow slot, and the engine's pairwise base compare);
rows for both in the frames and join runs took it to 30 of 30 and 19 of
20.

Not done in this record: the clock tree, routing and sign-off of the new
RTL. The routed layouts and sign-off figures in the README remain R30's,
on the RTL of a23843d.

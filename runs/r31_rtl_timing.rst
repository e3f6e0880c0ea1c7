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

Checks
------

``tests/run_bench.sh`` passes all 12 runs with the same figures (row
rate 100%, record rate 100%, latency 26 cycles) for each version, and the
join changes leave every port trace of the 12 runs and every line of the
join unit test's 15 runs as they were. ``make signoff-design`` (lock,
design, bench, coverage and mutants at both levels) passes on each kept
version.

Not done in this record: the clock tree, routing and sign-off of the new
RTL. The routed layouts and sign-off figures in the README remain R30's,
on the RTL of a23843d.

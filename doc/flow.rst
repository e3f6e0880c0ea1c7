Meltwater-CLU implementation flow
=================================

The flow is a set of plain Tcl scripts for Yosys and OpenROAD, driven by
the Makefile at the root of the repository. Every stage runs in its own
tool session from the root, reads the previous stage's database from
``build/<block>`` and writes its own, so a stage can be rerun alone. The
strip (``clu_strip``) is hardened once and placed four times by the top
(``clu_top``), whose stages live in ``flow/clu_top`` and share the
platform setup described here.

Running the flow
----------------

A stage is started by its make target, and make runs the earlier stages
that are out of date. For example, ``make place`` synthesizes the strip,
builds its floorplan and places it. ``THREADS`` (default 8) sets the
OpenROAD thread count.

A stage is redone when the content of its inputs changes, not their dates.
Each stage depends on a stamp under ``build/stamps`` that holds the
checksums of its inputs and is rewritten only when one of them differs, so
touching a script, or a stage that rebuilds its database unchanged, redoes
nothing after it.

=====================  ==================================  =====================
target                 what it does                        writes
=====================  ==================================  =====================
``platform``           run-time SRAM views                 ``build/platform``
``synth``              strip synthesis                     ``1_synth.v``
``top-synth``          top synthesis, strip as black box   ``build/clu_top``
``floorplan``          outline, pins, taps, power grid     ``2_floorplan.odb``
``global_place``       timing-driven global placement      ``3_1_gpl.odb``
``place``              repair and detailed placement       ``3_place.odb``
``cts``                clock tree and timing repair        ``4_cts.odb``
``global_route``       global routing, repair on its RC    ``5_1_grt.odb``
``route``              detailed routing                    ``5_route.odb``
``strip-eco``          ports, slew, hold, antennas         ``5_5_eco.odb``
``top-eco``            the top's four ECO rounds           ``5_6_eco.odb``
``finish``             fill, parasitics, GDS               ``6_final.odb/gds``
``abstract``           LEF and one Liberty view a corner   ``clu_strip.lef/lib``
``check-floorplan``    floorplan and scan targets          log only
``early-strip``        sign-off's early run on the strip   ``build/signoff``
``early-top``          sign-off's early run on the top     ``build/signoff``
``ci``                 everything that CI runs             
=====================  ==================================  =====================

Every stage is the command
``openroad -exit -no_init -threads $THREADS flow/<block>/<stage>.tcl``
with ``BLOCK``, ``BUILD_DIR`` and ``THREADS`` in the environment, and its
log goes to ``build/<block>/logs``. Reports go to ``build/<block>/reports``.

Platform and corners
--------------------

``flow/common/platform.tcl`` names the kit's views (``::tech_lef``,
``::cell_lef``, ``::lib(ss|tt|ff)``, ``::sram_lef(NAME)``,
``::sram_lib(NAME)``) and holds the procedures that read them. The flow
repairs at two corners, slow (ss_100C_1v60 with max RC) and fast
(ff_n40C_1v95 with min RC). The typical corner (tt_025C_1v80, nominal RC)
is used for the typical timing view only.

Layer RC comes from the kit's OpenRCX rules (the ``*.calibre`` sets, one
per RC corner). For each routing layer we take a minimum-width wire with
one free track on each side, between wires on the layers above and below,
which is close to the typical environment in a dense block. At the slow
corner this gives 0.217 fF/um on met1 against 0.172 fF/um in the
platform's stock setting. The rules carry no via resistance, so the
platform's via values stay.

The SRAM views are used through run-time copies in ``build/platform``,
made by ``make platform``. The Liberty copy has no 0.04 ns slew limit on
the address and mask pins, because no driver meets it at the slow corner
and repair would stop on it. The LEF copy has ``ANTENNAGATEAREA 0.06`` on
every input pin, so that antenna repair protects the nets into the
macro. The same gate area is added to the input pins of the strip's
abstract LEF.

The SRAM macros have a typical Liberty view only (TT, 1.8 V, 25 C), and
the flow reads it into every corner, so every figure through an SRAM (the
shape-table read, the buffer write and the buffer's 80 MHz read) is an
estimate. The top's constraints scale the SRAM cells' delays by 2.35 late
and 0.60 early, where the other cells take 1.05 and 0.95. The factors
stand for the macros' periphery (decoders, sense amplifiers and output
latches), which is built from the same devices as the kit's cells, and
come from the kit's own flop. The clock-to-output delay of
``sky130_fd_sc_hd__dfxtp_1`` over the middle of its slew and load table
is 2.10 to 2.34 times its typical value at ss_100C_1v60, and 0.61 to 0.67
times at ff_n40C_1v95 (inverters, buffers and NAND gates range from 1.65
to 2.49 at the slow corner). The factors are those bounds rounded
outwards. The kit's other OpenRAM macro of the same family has slow and
fast views, but they are analytical and differ from its typical view by
about 10% only, with a 100 C view 13 times slower, so they were not used.
The macros' own setup and hold times are not scaled.

With these factors the placed top of R37 (placement parasitics, both
corners loaded) has the following margins through the macros. They are
estimates, like every figure through an SRAM.

============================================  ========  =======
paths                                         setup ns  hold ns
============================================  ========  =======
shape-table read into a lane (``u_shape1``)   -0.473    7.459
shape-table read into a lane (``u_shape0``)   1.854     7.391
into the shape tables (address, select)       3.366     0.316
into the buffer halves (write)                3.076     0.287
buffer read at 80 MHz (``clk_rd``)            1.817     6.550
============================================  ========  =======

The shape-table read into lane 2 is the top's worst placed path.

Synthesis
---------

``flow/synth/synth.tcl`` serves both levels. It reads the package first
and then the rest of the RTL with ``read_slang``, flattens the design and
maps it with one delay-driven ABC run against the core clock period of
13.333 ns, with no adder map. The ABC script (``dc2``, ``&dch -f``,
``&nf``) replaces Yosys's stock delay script, which took most of the
strip's synthesis time. Buses are split
and every flop is named after its output net before flop mapping, so
that the equivalence and crossing checks find registers by their RTL
names. Flops map to plain kit flops without enable, because the scan
swap later turns each one into its scan twin and an enable flop would
become the slow ``sedfxtp``. For the top, ``clu_strip`` is a black box.

ABC may not use ``a222oi_1``. The cell has no stronger size, so the
resizer can only buffer after it, and R32's strip placed with three or
four of them on its worst paths at 0.6 to 0.9 ns each (2,616 in the
strip). Mapped without it, the strip had 1.1% more cell area (47,482
cells, 397,132 um2) and placed at -0.530 ns against -0.781 ns, with a
placement estimate of 41 overflow at 60.5% of the tracks against 1,753
at 65.6%. A delay target of 9 ns instead of the clock period left the
netlist unchanged: ABC's own view of the logic is already within it.

The cell count (``reports/synth_cells.txt``) gives the total, the
buffers and ties, and the count without them, which is what the size
check compares with the planned 32,000 cells.

Strip floorplan
---------------

The outline is derived from the synthesized netlist each time the
floorplan runs. We start from the cell area and add what the later steps
bring:

* every flop becomes its scan twin (``dfxtp_1`` at 20.02 um2 becomes
  ``sdfxtp_1`` at 26.28 um2, for example),
* the clock tree and repair add 38% of the logic, which is what they
  added in R23 (from 419,700 um2 with scan twins to 577,600 um2 after
  the tree),
* the taps take 0.46 um of every 28 um of row, or 1.6% of the core.

The core area is then the planned cell area divided by the 34% target
less the tap share, and the core is square. The width is rounded up to
9.20 um (10 met4 pitches) and the height to 10.88 um (four rows). The die
adds 5.52 um (12 sites) on the left and right and 5.44 um (two rows) at the
top and bottom for pin access.

The plan asks for a strip 1.5 times taller than wide at 50% after the tree.
We size it square at 34% (38% until R31), because the strip did not route
either way. R19
and R23 reached 57 to 58% after the tree on a die of 829.84 by 1,240.32 um,
and their global routes stopped on overflow at 114% and 116% of the tracks.
On R23's tree database the lowest layer reserves we tried (0.30, 0.20, 0.10
and 0.10 on met1 to met4) still needed 91% of the tracks, with met2 over
100% across the middle of the strip, so no reserve setting would have saved
the outline. R24 and R25 then used the tall outline at 40% (1,023.04 by
1,534.08 um). With reserves that suit the detailed router (0.5, 0.3, 0.1 and
0.1) its placement still overflowed by 29,076 on the vertical layers (met2
at 85%, met4 at 76%) while met1 and met3 had room (67% and 69%), and the
detailed route left 201,422 violations. The strip's wires mostly run from
the slice pins on the north edge through the run finder, merge and
accumulate stages to the outputs on the south edge, and the vertical layers
have fewer tracks than the horizontal ones (met2 and met4 at 0.46 and 0.92
um pitch against 0.34 and 0.68 on met1 and met3). The square outline
shortens those wires. The merge and accumulate stages carry column-wide
buses to every entry, and the wire length is what sets the area.

Three outlines were placed from the same netlist and compared on the
placement stage's congestion estimate (reserves 0.5, 0.3, 0.1 and 0.1, five
overflow iterations):

======================  ===========  ==========  ===========  ==========
outline                 density      usage       overflow     setup (ns)
======================  ===========  ==========  ===========  ==========
1.5:1 at 40% (R25)      0.45         74.4%       29,076       -1.119
1.2:1 at 36%            0.45         62.0%       17,426       -1.107
1.2:1 at 36%            0.39         62.8%        7,421       -2.056
1:1 at 38%              0.45         61.7%        8,655       -1.460
1:1 at 38% (R27)        0.41         64.1%        7,554       -1.481
1:1 at 38% (R31)        0.41         70.9%        8,062       -0.827
1:1 at 34% (R32)        0.37         65.6%        1,753       -0.781
1:1 at 34%, see below   0.37         60.5%           41       -0.530
======================  ===========  ==========  ===========  ==========

The first row is R25's tree database routed with these reserves and three
overflow iterations, next to R24's placed slack. At a
density well above the utilization the placer packed the cells into a block
in the middle of the core and left its edges empty, so the density is set
a little above the utilization. Placement with the placer's routability
mode lowered the overflow on the tall outline (17,785 with timing, 8,244
without), but it raised the target density to make room for the inflated
cells and lost 1.8 to 4 ns of setup, so it is not used.

For the netlist with the carried-group reset (R27, a23843d) the cells take
386,324 um2 with 5,419 flops. The scan twins add 33,906 um2, and tree and
repair bring the total to 579,918 um2. At 38% less the tap share that
needs 1,595,060 um2, which rounds to a core of 1,269.60 by 1,272.96 um (a
die of 1,280.64 by 1,283.84 um, 1.644 mm2) at a planned utilization of
37.5%. The R31 netlist (392,799 um2, 5,500 flops, scan twins 34,414
um2) at 34% needs 1,822,023 um2, a core of 1,352.40 by 1,360.00 um and a
die of 1,363.44 by 1,370.88 um (1.869 mm2), planned at 33.7%. On that
netlist the 38% outline's global route after the tree ended at 77.4% of
the tracks and 11,158 overflow (R31), and the 34% outline's at 71.4% and
2,204 (R32); the last two rows above are the placement estimates after
the relief rounds of their runs (one and two), and the last row is the
strip synthesized without ``a222oi_1`` (see Synthesis), whose outline
comes to a die of 1,372.64 by 1,381.76 um. The numbers of each run are in
``reports/2_floorplan.outline.txt``.

The pins are placed as follows.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - placement
   * - ``slice_hit``, ``slice_tot``
     - north
     - one group per column, column 0 at the west end
   * - ``slice_valid``, ``slice_row``, ``slice_hold``
     - north
     - by the pin placer
   * - ``clk_core``, ``rst_core_n``
     - south
     - at the centre, 3.68 um apart
   * - ``clo_*``, ``link_*``
     - south
     - by the pin placer, after a first placement
   * - ``scan_*``
     - south
     - by the pin placer

Column c is a group of five pins (``slice_hit[c]`` and
``slice_tot[4c+3:4c]``) centred on the column's share of the core width,
on met2 at four tracks apart. The other pins go on met2 along the north
and south edges. The power grid has met1 rails and met4 straps (1.6 um
wide, 27.14 um pitch), and the met4 straps are the block's VPWR and VGND
pins, which the top joins from met5. Signals route on met1 to met4, the
clock on met3 and met4.

Placement
---------

Global placement first places the cells coarsely without the pins, then
places the pins that are not fixed, and then runs timing-driven global
placement at a density of 0.37, a little above the utilization so that
the cells spread over the whole core. ``GPL_TIMING_DRIVEN=0`` leaves out the
timing-driven part, which CI does because it judges constraints and the
floorplan rather than slack.

The merge stage's closure and owner logic and the run finder's links have
more wires per cell than the rest of the strip, and at the target density
they crowd a few hundred micrometres in the upper west of the core. After
the timing-driven pass the stage therefore estimates congestion with a
global route (five overflow iterations, the routing stage's reserves), and
puts a partial placement blockage over every 50 um tile with an overflow of
10 or more. A tile keeps 100% of its area less a quarter of its overflow,
between 65% and 90%. A wirelength-driven pass from the same placement then
spreads those cells. This is one round; the stage runs two, and the second
keeps the first round's blockages, so that the crowded logic spreads where
it is instead of moving whole into a corner. The blockages are removed
before the scan chains are stitched (``reports/3_1_gpl.relief_1.txt`` and
``relief_2.txt`` list the tiles). The relief passes run without timing:
the virtual repair of a timing-driven pass stopped in the legaliser on the
blockages (a floating-point exception, in R27 and again in R32), and once
with RSZ-0074 after the estimate's global route. On R27's first placement
one round took the placement stage's congestion estimate from 7,554 to
2,582 (68.5% of the tracks), and the placed slack from -1.481 to
-2.757 ns. On R31's netlist one round moved the run finder's link logic
from the north middle into the north-west corner, and the global route
after the tree ended at 11,158; with two rounds and the 34% outline the
estimate read 1,753 and the global route 2,204 (run R32).

The placement stage fans out the tie cells, repairs slew and capacitance,
legalizes, repairs setup and checks the supplies. The setup repair sizes
first and then buffers, ten passes each (the top buffers in one repair of
ten passes). With three buffered passes R31's strip placed at -1.625 ns,
with ten at -1.357 ns from the same global placement, and thirty gained
0.03 ns more. The resizer may not use ``clkbuf_1`` and ``clkbuf_2`` at any
stage: it took them for long data wires, and R31's top held 702 and 306 of
them, one chain of twenty adding 5 ns to a lane's path into the record
buffer. The clock tree names its own buffers (``clkbuf_4`` to
``clkbuf_16``).

A stage's stamp also covers the shared scripts that its session reads
(``flow/common/platform.tcl`` and the level's setup), so that a change
there redoes the stage even when the database before it is unchanged.

The placement stage also runs a global route as a
congestion estimate, with the routing stage's layer adjustments (0.5, 0.3,
0.1 and 0.1 on met1 to met4), which are never given to the placer.

Clock tree
----------

The strip's tree is built from ``clk_core`` with ``clkbuf_4``, ``clkbuf_8``
and ``clkbuf_16``, a ``clkbuf_16`` at the root and sink clustering. It has
no non-default rules: the double spacing on the trunk costs met2 that the
strip does not have, and on this kit it has stopped later repair with
ODB-0445 and global routing with GRT-0183. The clock gates' own trees are
built first, and the tree builder then balances each gate against the
plain registers.

Before the tree, every clock gate with more than 40 flops is split by
location (``flow/common/clock_gate_clone.tcl``). The flops are cut into
clusters of at most 40 by recursive bisection across the wider side, the
original gate keeps the cluster nearest to it, and each other cluster
gets a copy of the gate at its centre, on the original's clock, enable
and scan-enable nets. A gate with hundreds of spread flops otherwise gets
a four-level tree of its own, and the balancing then clocks it about
2.4 ns before the registers that launch its enable. On R23's placement
the split added 97 copies to the 60 gates and moved the worst setup
slack after the tree from -2.655 to -1.890 ns, with the gates still about
1.5 ns early. ``reports/4_cts.clock_gates.txt`` lists each gate.

Once the tree stands, the stage sets ``::clock_tree_built`` and reads the
SDC again. The clocks are then propagated, and the port budgets count
from the registers' mean clock arrival. Slew and capacitance are repaired
first, then setup at both corners as at placement (sizing first, then a
short buffered pass), then hold with a margin of 0.05 ns.

The top's tree stage first gives every port a buffer of its own
(``buffer_ports``; clock inputs and ``test_mode``, which is under case
analysis, are left out), since synthesis's port buffers leave nets that
still reach logic where the design reads its own outputs, and then splits
its clock gates by location as the strip does. The tree builder puts every
clock gate on a "macro" tree and builds each gate's flops a tree of their
own below it; with R28's gates of up to 650 flops the gated flops came
3.7 ns after their gate, and the builder delayed the registers' tree to
9.5 ns to match while the gates themselves sat at 3.9 ns. With copies of
at most 40 flops the gated and ungated flops' mean latencies lie within
0.6 ns of each other (run R29).

The top treats its macros in two ways. The SRAMs' clock pins are taken
off before the tree is built, because as sinks they were clocked about
1.5 ns ahead of the top's flops. Afterwards each one joins the leaf net of
the nearest register of its own clock. The strips stay sinks, and the
tree builder balances them against their insertion delay, which it reads
from the ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of
their timing views. Taking them off the tree did not shorten the
registers' tree (9.5 ns without copies, R29's trials).

Hold at the top needs one session for each corner. With both corners
loaded, the divided clock ``clk_ctrl`` gets the slow corner's latency up to
its divider at the fast corner as well, so paths into ``clk_ctrl`` and out
to ``ctrl_clk_o`` showed hold misses of 8 ns that neither corner has on its
own. The stage therefore runs three times. The first session builds the
tree and repairs setup and hold at both corners with the hold paths of
``clk_ctrl`` and ``clk_ctrl_out`` left out (a false path for this session
only, never in the SDC). Then ``HOLD_CORNER=fast`` and ``HOLD_CORNER=slow``
each open the database with that corner alone and repair the hold that is
left, which is the ``clk_ctrl`` paths. A first trial repaired every hold
path in the fast session alone, and its delay cells on shared branches
cost 1.2 ns of slow setup.

Routing
-------

Global routing comes first. The strip's global route may end with a
little overflow left, which the detailed router clears (R24 ended at 71%
of the tracks with a total overflow of 2,431, at most seven tracks on one
edge, after 50 overflow iterations). The overflow is written in the stage
summary. The stage writes ``reports/5_1_grt.congestion.txt``, with the router's
table of resources and usage for each layer and the overflow summed over
100 um tiles (the 20 worst), and the router's own list of congested
edges in ``5_1_grt.congestion.rpt``. The placement stage writes the same
report as its congestion estimate, where overflow is allowed.

The strip's global router sees reduced capacity on its layers (0.5, 0.3,
0.1 and 0.1 on met1 to met4). These settings are read only from the
placement stage's estimate on, because the placer would read them too.
With the earlier 0.25, 0.10, 0.05 and 0.05 the router put 1.5 m of the
strip's 5.3 m of wire on met1 (R25), and the detailed router's first pass
left 97,606 met1 shorts there, so met1 now keeps half its tracks for pin
access.

The top uses the strip's reserves on met1 to met3 and none on met4 and
met5. Without any reserve the R08 trial routed globally at about 15% of the
tracks, but the detailed router then had 124,589 violations after its
first pass, 95,458 of them on met1, which carried 1.6 m of the 3.8 m of
wire. With 0.30 on met1 alone R27's first pass left 114,219 violations at
a placement density of 0.47 and 102,882 at 0.40, and the first stalled at
76,731 after three passes. With the strip's reserves the same tree database
routed globally without overflow at 23% of the tracks and the first pass
left 73,278. On the narrower die of R26, 0.45 on met1 had pushed nets
across the SRAMs, and the strip's set had stopped the router with GRT-0229
(a usage counter wrapped to 65535, a router defect). The detailed router
keeps its passes in memory and writes nothing before it ends, so a route
that may outlast its session is bounded with ``DROUTE_END_ITER``, which
writes ``5_route.odb`` with its violations, and is then continued from it
with ``ROUTE_CONTINUE=1`` (see Detailed-route rounds).

Clock nets route on met2 to met5 at the top and met3 to met4 in the
strip. At the top they start at met2, because with met3 as their lowest
layer the group accumulators' gated leaf nets crowd met3 in the column
above the record buffer's gap. On R34's tree database the global route then
overflowed by 504 (285 on met3), and with met2 allowed the same database
routed globally with no overflow (with met1 allowed, 94; R35).

Global and detailed routing are separate stages (``5_1_grt.odb`` and
``5_route.odb``), so that a detailed route can start again from the saved
global route. Before the global route the stage repairs slew and
capacitance once more on placement estimates, since the hold buffers are
new, and legalizes. In the strip the global-route stage then repairs slew,
capacitance, setup and hold on global-route parasitics, legalizes, and
routes the touched nets again incrementally, because placement estimates
missed the detours of the crowded middle by several nanoseconds (R25: -2.408
ns after the tree, -9.836 ns on the global routes). At the top this repair
was tried and dropped: every new buffer rerouted its net at once, so
repair_design had not ended after 10 minutes, and detailed placement in
incremental routing mode stopped with a segmentation fault. The slew margin
is 20%. A margin of 50%, which would leave room for the antenna diodes
(they have broken the slew limit at a top on this kit with 30%), had not
ended after 8 minutes at the top. At both levels the route stage repairs
antennas on the global routes before the detailed route (five iterations,
30% ratio margin, congestion allowed in its reroute; fbadd0a). The top's
global route stage repaired them itself before, without allowing
congestion, and on R32's overflowing top that repair was still rerouting
3,718 nets after an hour, so it was left to the route stage (fcb75f7).
The detailed router works on met1 to met4
in the strip and met1 to met5 at the top. The route stage ends with the
first clean detailed route and lists its antennas. Repairs after it run as
ECO rounds (see ECO rounds on the routed design).

Detailed-route rounds
~~~~~~~~~~~~~~~~~~~~~

The detailed router continues from a routed design. Run again on R27's
routed strip (1,100 violations), its first pass kept the 1,100 and worked
only where they were, in 74 s on 4 threads. But each run starts the
router's schedule of passes again, and its first passes, which rip up
little, gained almost nothing: 1,100, 1,100, 1,100, 976 and 913 after five
passes, then 889, 889, 889 and 877 in a third run (R28). Moving cells
undoes this: with the 4,265 cells under the markers padded by two sites
and legalized (4,949 nets unrouted), the first pass ended at 62,917
violations with an incremental global route in the same session and at
44,815 without it, near a fresh route's 80,547. So the route stage runs
the router once, with its full schedule of up to 64 passes, and writes
``5_route.odb`` after it. R27's bound of eleven passes had stopped the
strip's route at 1,100 violations while it still halved the count; with
the full schedule the same global route routed clean after 43 passes
(R28), the last 20 of them on fewer than 30 violations.

A bounded route is continued with ``ROUTE_CONTINUE=1``. The stage then
reads ``5_route.odb``, skips the antenna repair on the global routes, and
the router reroutes only the unrouted nets in its passes 0 to 2 and
repairs with its early passes' settings from pass 3 on. On R34's top,
bounded at twelve passes with 1,553 violations, the continuation reached
1,120 after eleven passes of three to eight minutes each (R35).

An antenna repair on a routed design unroutes only the nets it repairs.
On R27's routed strip one iteration at a 30% margin found 1,908 nets,
inserted 5,389 diodes, moved 92 cells and left the other 60,704 nets
wired. At the top (R28) the first route ended clean after 17 passes, and
the repair's five iterations inserted 1,647 diodes on 243 nets; the route
after it (full schedule again) started from that routed design.

Each stage prints a summary line and writes it to
``reports/<stage>.summary.txt``: slack at each corner, overflow, routing
violations (counted in ``5_route.drc.rpt``) and antenna violations.

ECO rounds on the routed design
-------------------------------

Both levels take their last repairs as ECOs on the routed database, in
rounds of one OpenROAD session each (``flow/<block>/eco.tcl``, with the
procedures in ``flow/common/eco.tcl``). Before a round, the finish stage
runs on its source database and extracts it one corner a session. The
round reads those parasitics before the SDC, because the port budgets
count from the register nearest the mean clock arrival, and that register
is chosen when the SDC is read. It then records every cell, makes its
edits inside an incremental global route, legalizes only the new and
resized cells with a site of padding each side (every other cell locked),
destroys the wires of every net on a cell within 3 um of a changed one
(a clock net only where a changed cell sits on it),
ends the incremental global route and runs the detailed router, which
leaves the other wires as they are. A router error stops the round with
the pin it names. A second route in the same session, after such a stop,
started over on the whole design (R29, 85,646 violations after one
pass). The cells within 3 um are found by 20 um tiles, since a plain
search took more than 10 minutes for 3,291 changed cells in the strip.

=========  ==============  ================  ===============================
level      round           corners           steps
=========  ==============  ================  ===============================
strip      ``5_3_eco``     slow, fast        port buffers, slew, hold
strip      ``5_4_eco``     slow, fast        slew, hold
strip      ``5_5_eco``     slow, fast        antennas
top        ``5_3_eco``     slow, fast        hold, ``clk_ctrl`` aside
top        ``5_4_eco``     fast              antennas, ``clk_ctrl`` hold
top        ``5_5_eco``     slow, fast        antennas, slew, hold
top        ``5_6_eco``     slow, fast        slew, hold
=========  ==============  ================  ===============================

With both corners loaded, a divided clock gets the slow corner's latency
up to its divider at the fast corner too, so the two-corner rounds leave
the hold paths of ``clk_ctrl`` and ``clk_ctrl_out`` aside, and ``5_4_eco``
repairs them with the fast corner alone, leaving out the paths from
``clk_core`` to ``clk_core``. A fast-only repair of every path had broken
slow setup by 1.2 ns in the tree stage. A round judges the slew of a net
it creates without wires, since the net has no parasitics yet. The
strip's output buffers sit at the south edge, far from their drivers, so
its second round repairs slew again on the first round's extraction. At
the top, ``5_5_eco`` put a ``clkbuf_1`` on a long net to the record
buffer's SRAM, whose routed net then carried 937 fF (17.3 ns of slew and
-7.746 ns of setup in R30, an estimate since the path ends at the SRAM),
and ``5_6_eco`` repairs slew again on its extraction. Antennas are
repaired with diodes beside the gates on the routed wires (one
iteration, 10% ratio margin), every other cell held in place by the
repair itself. The
rounds allow congestion in the incremental route and stop after five
rounds of it, because with the default 50 the maze routing had not ended
after 25 minutes on R29's routed strip, whose global route kept an
overflow in its north-west corner (R30).

The strip's antennas are left to a round of their own, the last one. On
R29's route a repair of every antenna net inserted 3,066 diodes for
1,120 nets, and the reroute round them started at 100,133 violations and
was at 37,942 after two passes (R30), as slow as a new route of the
strip. The route stage repairs antennas on the global routes before
the detailed route (R33's strip: 1,273 nets to 2 there, 248 after the
detailed route, 267 after the first round's reroute). With that few,
the third round, ``5_5_eco``, repairs antennas alone: on R33's strip it
put 501 diodes on the 267 nets and rerouted 5,582 nets, clean after 31
passes (57,325 violations after the first, 1 h 33 min on 4 threads),
and left 60 nets over a ratio; setup after it reads -0.651 ns at the slow
corner against -0.661 ns before (R34).

The strip's ``eco.tcl`` has a setup step, which no round runs. In R33's
first round it took the round's own reading from -0.659 ns to
-0.299 ns, but the 4,036 nets rerouted round its 438 new and resized
cells came back with detours, and the extracted strip read -3.512 ns (a
0.223 pF net with 3.7 ns of slew on the worst path). In a later round it
stopped with RSZ-0074 (a net's global route reaching one pin of two),
since the earlier round's cells had been legalized after its guides were
written.

One limit of the rounds stands open: the slew repair judges the nets it
makes without wires, so a round can leave a weak buffer on a long net
(R30's 5_5 and 5_6 did, once each); the new nets need placement estimates
before the repair, with the extracted parasitics kept for the rest. The
rounds leave the clock nets of the cells round a change alone, because
rerouting them moved the top's latest capture register by 0.17 ns in
R30.

The router stopped twice on a pin that had lost its access point
(DRT-1231, the top's ``u_join.u_engine.tag[39]`` in R29 and ``tag[11]``
in R30), so the top's rounds reroute the nets round every tag register
(``TOP_ECO_EXTRA_PREFIXES``).
Figures of each round are in the R29 and R30 run records.

Finishing and views
-------------------

The finish stage fills the rows with ``fill_1`` to ``fill_8``, checks the
placement and the supplies, and writes ``6_final.odb``, the DEF and the
netlist (the top also its SDC). Then each corner gets a session of its
own (``REPORT_CORNER=slow`` and ``fast``), which extracts parasitics with
the kit's rules (max RC for slow, min RC for fast) into
``6_final_<corner>.spef``, reads them back and writes the corner's timing
to ``reports/6_final.<corner>.timing.txt``. One corner a session matches
sign-off, and at the top it is needed for ``clk_ctrl``. Extraction drops
the router's patches, so no database is written after it.

The GDS is made by KLayout from the DEF. The technology file lists its
LEFs relative to the DEF's folder, so it is written next to the DEF. The
top's GDS takes the cells', the SRAMs' and the strip's GDS, and the strip's
layout appears at all four sites.

The top reads the strip through an abstract LEF and one Liberty view per
corner, written by ``make abstract``. The abstract blocks met1 to met4 over
the whole strip and gets ``ANTENNAGATEAREA 0.06`` on every input pin, as
the SRAM copies do. Each view is written in a session that loads that
corner alone, because with several corners loaded every view gets the
slow clock-to-output. The SDC leaves the clock port without a driving
cell for a view, since ``write_timing_model`` would add that cell's delay
to every arc. The log line of each view gives the clock tree path that
the top's tree builder will read. ``ABSTRACT_SOURCE=4_cts`` writes the
views from the strip's clock tree database, so that the top can start
before the strip is routed.

Scan
----

Every flop is a scan flop, and each level stitches its own chains. The
strip has two chains (``scan_in[1:0]`` to ``scan_out[1:0]``). The top
has four of its own, three on ``clk_core`` (``scan_in[10:8]``) and one
on ``clk_rd`` (``scan_in[11]``), and passes ``scan_in[7:0]`` and
``scan_out[7:0]`` to the strips, two bits a strip.

The floorplan stage swaps each kit flop for its scan twin (``dfxtp`` for
``sdfxtp``, ``dfrtp`` for ``sdfrtp``, ``dfstp`` for ``sdfstp``) after
checking that the twin has ``SCD`` and ``SCE`` in both the LEF and the
Liberty. The twin keeps the flop's name and connections. ``SCE`` goes to
``scan_en``, and ``SCD`` to the flop's own output until the chains are
stitched, because an open ``SCD`` would be an unconstrained endpoint.
``scan_en`` then gets a tree of ``buf_4`` with at most 32 loads each,
grouped by register name (170 buffers in the strip, 499 in the top). On
the bare net, with some 15,000 loads at the top, the timing-driven
placer's repair was still on its first step after eight minutes, so
that run was stopped.

The chains are stitched right after global placement, from the placed
locations (``flow/common/scan.tcl``). Each flop's clock is traced back
through buffers, clock gates and the clock mux, on the input that
``test_mode`` selects, to a port, which is the clock it shifts on. The
flops of each clock are split west to east into as many groups of equal
size as that clock has chains. A chain runs north through the west half
of its group in rows of alternating direction and comes back south
through the east half, so it starts and ends near the scan ports on the
south edge.

Three rules keep a chain safe to shift:

* A chain holds flops of one clock only.
* The ``clk_ctrl`` flops shift on ``clk_core`` through the clock mux, but
  from their own branch of the tree. They go after the ``clk_core`` flops
  of their chain, behind one lockup latch (``dlxtn_1``), which is open
  while the clock of the last ``clk_core`` flop is low. The next flop
  then samples a bit that was launched half a cycle earlier, which
  covers any skew between the two branches.
* A chain never ends on the first stage of a synchronizer (``clu_sync``,
  ``clu_reset_sync``), which may be metastable after capture. Such a
  flop is moved away from the end of the chain.

The tie and the buffer that held each ``scan_out`` low are removed, and
the last flop drives the port. We do not use OpenROAD's
``execute_dft_plan``, because it adds no lockup latch and can end a
chain on a synchronizer. ``reports/3_1_gpl.scan_chains.txt`` lists each
chain with its clock, length, lockup latches, Manhattan wire length and
first and last flop.

The ``clk_rd`` chain holds only the read side of the record buffer and
cannot be balanced with the others without crossing clocks. On the
layouts of R34 the strip's longest chain holds 2,750 flops and the top's
5,057 (R35), so loading a pattern takes 202 us at 40 ns.
``check_floorplan`` traces these chains from ``scan_in`` to
``scan_out``, through lockup latches and any buffer that repair adds,
and fails a chain that ends elsewhere, mixes clocks, changes clock
branch without a lockup latch or ends on a synchronizer's first stage,
as well as any flop off the chains and chains of one clock that differ
by more than 1%.

Shift simulation
~~~~~~~~~~~~~~~~

``make scan-sim`` writes a netlist from each level's database with
``write_verilog`` and simulates it in shift mode with Icarus Verilog and
the kit's Verilog models (``FUNCTIONAL``, unit delay on the flops):
``test_mode`` and ``scan_en`` high, every reset high, and one 40 ns
clock on ``clk_core`` and ``clk_rd``. The testbench
(``tests/scan/scan_tb.sv``) shifts a pseudo-random stream, 64 bits
longer than the longest chain, into every chain at once and fails any
chain whose ``scan_out`` does not return the stream exactly after the
chain's length from the stitch report. ``scan-sim-strip`` runs the
strip alone. ``scan-sim-top`` runs the top with the strip netlist in
each of the four strips and the SRAM models of ``model/sram``, so all
twelve chains are shifted through the top's ports. The databases are
``SCAN_STRIP_ODB`` and ``SCAN_TOP_ODB`` (``3_1_gpl.odb`` of each level
by default, and the routed ones for sign-off), and the stitch report is
read from the ``reports`` folder next to them.

The stream changes on one bit in 64 on average. Every flop follows it,
and the event count sets the run time. With a change on every other bit
the strip alone took 174 s instead of 12 to 18 s. The testbench fails a
chain whose stream has fewer than 16 changes, because such a stream
would hide a chain of the wrong length.

The routed netlists pass, so the chains survive the clock tree, the
repair buffers, routing and, in the strip, the ECO rounds (R35, on R34's
strip after its antenna round and R34's top as routed):

==================================  ======  =====  =======  ==========  ======
run                                 chains  bits   compile  simulation  result
==================================  ======  =====  =======  ==========  ======
strip, ``6_final.odb``              2       2,814  11 s     48 s        pass
top with strips, ``6_final.odb``    12      5,121  69 s     716 s       pass
==================================  ======  =====  =======  ==========  ======

Most of the top's time goes into the clock edges of every flop over each
shifted bit, so a quieter stream would not shorten it much.

Two targets show the checks failing. ``make scan-sim-bad`` ties the
thousandth ``SCD`` pin of the strip netlist low in a copy and passes
only when the simulation reports one failing chain. ``make
check-scan-bad`` damages a copy of the stitched strip (a chain cut after
100 flops, a flop behind an added clock mux, a flop clocked from
``rst_core_n`` and a last flop renamed as a synchronizer's first stage)
and passes only when ``check_floorplan`` reports each of them. CI runs
``check-scan-bad``.

Sign-off times both levels in shift mode as well as in the functional
mode, and the constraints of both modes time chain 11 (``scan_in[11]``
and ``scan_out[11]``) against ``clk_rd``, the clock it shifts on.

Constraints
-----------

``constraints/clu_strip.sdc`` has three modes, chosen by
``SIGNOFF_MODE``. In func (the default) ``clk_core`` has a period of
13.333 ns and ``scan_en`` is held low. In shift the period is 40 ns and
``scan_en`` is held high. The flow uses the mode flow, which is func with
``scan_en`` free, so that repair sees the shift paths for hold. In the
flow mode ``scan_en`` takes the default half period as its input delay,
not the scan ports' share: the flat timing holds ``scan_en`` by case
analysis in both sign-off modes, so the share was measured on
``scan_in``, and at that share the R41 strip placed at -2.106 ns on the
scan enable net alone.

The top takes 50% of the period on strip inputs and 60% on outputs, so
inputs have 6.667 ns of input delay and outputs 8.0 ns of output delay
at 13.333 ns, with 0 as the minimum. ``rst_core_n`` is the top's
synchronized reset and is timed like any other input. Every input is
driven by ``buf_4`` and every output drives 10 fF. Uncertainty is 0.4 ns
for setup and 0.05 ns for hold, and the derates are 5% early and late on
cells and nets.

The top has one file a mode. In ``constraints/clu_top_shift.sdc``
``test_mode`` and ``scan_en`` are held high, so ``clk_ctrl`` is ``clk_core``
through the test mux and every scan flop takes SCD. The kit's views carry
the D checks of the scan flops without a condition on SCE, so functional
paths from ``clk_core`` registers into the control side's D pins were held
to hold in this mode (-5.291 ns into the AXI read data, R28). Hold from
``clk_core`` into the D pins of the scan flops on ``clk_ctrl`` is cut there,
and only there: the scan paths into SCD, which cross between the two
clocks in the chains, and the ports keep every check (R29).

Checks
------

A stage stops on an SDC line that names nothing, on an unconstrained
endpoint (``check_setup``), on an illegal macro and on a supply pin that
reaches no supply net. ``scripts/check_floorplan.tcl`` holds the placed
strip, and the top's floorplan when ``TOP_ODB`` names it, to the
floorplan targets: the flow settings, the outline ratio, utilization
with scan twins, keep-outs, pin edges and column order, the clock and
reset at the south centre, pin and routing layers, macro placement and
orientation at the top, and the scan chains. On a database before
placement, whose chains are not stitched, it notes that no chain was
traced, and it fails a placed database whose chains reach no flop.
``make check-floorplan-bad`` damages a copy of the floorplan (a column
out of order, the clock on the north edge, a met5 strap and a stray
blockage) and passes only when the check rejects it for each of these.

Flat timing and own measurements
--------------------------------

``signoff`` times each level on its own, and the top sees the strips
through their Liberty views. A path that crosses a strip boundary is
therefore not timed in one piece, and neither the strip's port budgets
nor the clock skew between the levels are checked against each other. We cover
this with a flat timing run and three measurements of our own. Each
prints ``PASS`` or ``FAIL`` against its target, names every estimate on
an ``ESTIMATE:`` line, and exits non-zero on a failure or when it cannot
measure (a missing file, a missing report line).

=======================  ======================================  ==========================================
target                   reads                                   reports, and the target
=======================  ======================================  ==========================================
``flat-timing``          both levels' ``<stage>.v`` and          worst setup and hold slack per clock,
                         ``<stage>_<corner>.spef``, the top's    mode and corner, and the strip port
                         SDC of the mode                         budgets; no negative worst slack
``measure-utilization``  the strip's and the top's databases     strip cells over the core (at most 65%),
                                                                 north and join band cells over their rows
                                                                 (at most 60%)
``measure-skew``         as ``flat-timing``, functional mode     clock latency at the port registers of
                                                                 every strip and of the top registers they
                                                                 talk to; skew at most 0.4 ns
``measure-ir``           both databases, typical Liberty         worst static drop on VPWR and VGND; 1%
                                                                 of 1.8 V in the strip, 2% in the top
=======================  ======================================  ==========================================

``make measure`` runs all four and fails if any fails. ``make signoff``
(outside CI) waits for the GDS of both levels, runs ``signoff run`` on the
strip, with its output in ``build/signoff/clu_strip``, where the top's
run reads the strip's verdict for its levels check and for the LVS of the
strip inside, and then on the top, with its output in
``build/signoff_full/clu_top``, and then ``make measure``. The inputs are the
routed databases by default and are set by make variables:
``FLAT_TOP_DIR`` and ``FLAT_STRIP_DIR`` (folders with the netlist and
the parasitics), ``FLAT_STAGE`` (``6_final``), ``MEASURE_STRIP_ODB`` and
``MEASURE_TOP_ODB``. ``make measure-placed`` writes netlists and
placement-estimated parasitics from both ``3_place.odb`` databases
(``scripts/measure_export.tcl``) and measures those. ``make signoff`` has
not run end to end from a clean checkout. The latest sign-off runs (R34
for the strip, R35 for the top) and R35's ``make measure`` ran as
separate steps.

Flat timing
~~~~~~~~~~~

``scripts/flat_timing.tcl`` runs in ``sta``, one mode and one corner a
session: func and shift at slow (ss_100C_1v60) and fast (ff_n40C_1v95),
with the SRAM views that the flow reads (typical only and derated, see
Platform and corners). The top's netlist and the
strip's netlist are linked with no Liberty for ``clu_strip``, so the four
strip instances are netlists. The top's SPEF is read as it is and the
strip's SPEF once for each instance with ``read_spef -path u_stripK``.
sta joins the two halves of a boundary net at the strip pin, so the load
on the driver of ``clo_valid`` in ``u_strip1``, for example, is the
strip's wire plus the top's. The
mode is chosen as in sign-off: ``SIGNOFF_MODE=func`` with
``clu_top_func.sdc``, or ``clu_top_shift.sdc``. Clocks are ideal before
the clock tree (a ``FLAT_STAGE`` before ``4_cts``) and propagated after
it. ``scripts/measure_flat_table.tcl`` gathers the four sessions into
``flat_timing.txt`` and ``flat_timing.rst``.

The budget table groups the strip ports (``slice_*``, ``slice_hold``,
``clo_*``, ``clo_ready``, ``link_*``, ``rst_core_n``, ``scan_*``) and
gives, as the worst of the four instances, the budget that
``clu_strip.sdc`` sets for the top (50% of the period on inputs, 60% on
outputs, and the rebudgeted ports below), the share of it that the top takes, what is left, and the flat slack of
the paths through the port. For an input the top's share is the latest
arrival at the strip's first pins behind the port. For an output it is
the period, less the setup uncertainty, less the required time at the
top's first pins. Both count from the mean clock latency of the strip's
port registers (0 with ideal clocks), as the strip's budgets do, and
both include the short wire on the strip's side of its pin.

Strip port rebudget
~~~~~~~~~~~~~~~~~~~

The first budgets gave the top 50% of the period on every strip input and
60% on every output. The flat timing of R35's routed layouts found four
port groups where the top used more. Their new shares, in the
``port_shares`` line of ``clu_strip.sdc`` and in the strip's sign-off
configuration, take the top's figure with some margin where the strip
can still close, and ``scripts/flat_timing.tcl`` reads the same line.

============  =========  ==============  ===================  ============
port          direction  top share       R35, top uses (ns)   strip keeps
                         before / after  of the old budget    after (ns)
============  =========  ==============  ===================  ============
slice_hold    output     60% / 78%       16.676 of 8.000      2.933
link_*        output     60% / 66%       8.505 of 8.000       4.533
rst_core_n    input      50% / 65%       8.343 of 6.667       4.667
scan_*        input      50% / 75%       9.559 of 6.667       3.333
============  =========  ==============  ===================  ============

``slice_hold`` is registered in the strip, and R35's 16.7 ns came from a
detoured net at the top, which placed at 10.1 ns. The after column of the
flat table needs the flat timing of the new routed layouts, which has not
run (see the README's open items). On R37's placed strip the 75% share of
``scan_*`` leaves too little for the scan enable's spread to 5,500 flops
(-1.424 ns), and the reset's 65% misses recovery by 0.476 ns before the
clock tree.

Measurements
~~~~~~~~~~~~

Utilization counts standard cells without fill and decaps. The strip is
measured once from its database, since the four instances are the same.
The band rectangles come from the placed macros, as the floorplan script
derives them: the north band runs from the strips' top edge to the top
of the core, the join band from the top edge of the highest SRAM below
the strips to the strips' bottom edge. The free area of a band is the
area of the rows inside it, which the halos have already cut, and a cell
belongs to the band that holds its centre.

The skew measurement takes every path through every strip pin, at both
corners. The worst path to each endpoint names a launching and a
capturing register, and their clock latencies are the target clock
delays that sta reports for each of them as a capturing register. The
0.4 ns limit is the setup uncertainty of both levels' constraints,
because the strip's port budgets count from its registers' mean latency
and leave no other room for skew across the boundary.

The IR drop runs ``analyze_power_grid`` on each level with the voltage
sources on the grid's top layer (the strip's met4 pins, the top's met5
straps). Power comes from the typical corner with the functional
constraints, placement parasitics and sta's default activity, because
the flow sets none. Each SRAM draws 4 mA (7.2 mW), and at the top each
strip instance draws the power that the strip's own run found, so the
strip runs first.

``make measure-bad`` shows each script failing once on the inputs under
``tests/cases/measure_bad``: a flat netlist pair without the top's SPEF,
session data with a negative slack for the table, and limits of 0 for
utilization, skew and IR drop (``limits.env``), with the top's IR run
also missing the strip's power. ``expected.txt`` holds the line that
each run must print.

Figures on the routed layouts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make measure`` on R34's strip (after its antenna round) and R34's top
as routed (bounded route, no ECO round), 2 threads, gave the figures
below (R35). Flat timing fails (5 of 32 worst slacks negative),
utilization passes, clock skew fails, and IR drop passes as an estimate
(default activity, placement parasitics, on the routed grids).

=====================================  ==============================  ============
figure                                 routed layouts (R35)            target
=====================================  ==============================  ============
worst setup, ``clk_core``, func slow   -9.903 ns                       0
worst hold, ``clk_core``, func slow    -1.588 ns                       0
``clk_ctrl``, setup and hold, slow     2.205 ns and 0.430 ns           0
``clk_rd``, setup and hold, slow       0.545 ns and 0.664 ns           0
                                       (estimates, SRAM views)
``slice_*`` hold, slow and fast        -0.330 ns, -0.207 ns            0
``slice_hold``, top's share            16.676 ns, flat slack -7.094    8.0 ns
strip utilization                      36.3%                           65%
north band, join band                  35.0%, 20.5%                    60%
clock skew, slow and fast              3.011 ns, 1.076 ns              0.4 ns
IR drop strip, VPWR and VGND           0.015%, 0.013% (estimates)      1%
IR drop top, VPWR                      0.016% (estimate)               2%
=====================================  ==============================  ============

The worst setup slack equals the top's own at its finish stage (R35),
whose worst path runs from the link queue's ``head_west_hit`` register
through a two-sink net that the global route took 7.5 mm round the
crowded tiles above the record buffer's gap (890 um between its pins).
``slice_hold`` uses 16.7 ns of its 8 ns budget on the path from
``u_strip3/slice_hold`` to the north band's gate copies, whose repair
buffers cross the band. The slice inputs' hold misses
appear only in the flat timing, since the top's sign-off times the
strips through their views.

The functional rows of the budget table (ns, slow setup and fast hold,
R35) are below. The shift rows have the same shares against budgets of
20 and 24 ns, except that ``rst_core_n`` is held inactive there, and
both modes are in ``flat_timing.rst`` next to the sessions' reports.

==============  ======  ==========  ========  ======  ==========  =========
port            dir     budget      top uses  margin  setup slow  hold fast
==============  ======  ==========  ========  ======  ==========  =========
``slice_*``     input   6.667       5.073     1.594   4.446       -0.207
``slice_hold``  output  8.000       16.676    -8.676  -7.094      0.821
``clo_*``       output  8.000       5.686     2.314   4.590       0.487
``clo_ready``   input   6.667       3.121     3.545   8.461       0.540
``link_*``      output  8.000       8.505     -0.505  1.910       0.245
``rst_core_n``  input   6.667       8.343     -1.677  -0.015      1.680
``scan_*``      input   6.667       9.559     -2.893  2.078       0.380
==============  ======  ==========  ========  ======  ==========  =========

CI
--

``.ci/run`` installs make and Tcl when they are missing and then runs
``make ci``, which runs its checks four at a time and places without
timing. It checks that both design files list every RTL file and every
bench run of ``tests/cases/runs.txt``, validates both sign-off
configurations, and runs sign-off's lock, design, bench, coverage and
mutant checks on the top and its lock, design, bench and mutant checks
on the strip. It then synthesizes both levels, runs the strip through
global placement with its scan chains, runs the floorplan check and its
failing cases for the floorplan, the chains and the clock gate split,
rejects damaged strip RTL with the strip bench's own checks, runs
sign-off's early checks on the globally placed strip and on the top's
netlist, and runs the four-state check with its failing case and its
first-rows case. On a
clean clone its 11 checks pass in 985 s (``.ci/run`` at 3a39e88).

Latest runs
-----------

The run records under ``runs/`` hold the history of each stage. The
latest layouts are R34's strip and R34's top, which R35 finished as
routed and signed off.

=====  ===============================================  =================================
level  stage and run                                    result
=====  ===============================================  =================================
strip  placement (R32)                                  -0.530 ns
strip  global route after the tree (R32)                62.6% of the tracks, no overflow
strip  detailed route (R33)                             0 violations after 23 passes
strip  antenna round ``5_5_eco`` (R34)                  60 antenna nets, 0 violations
strip  sign-off (R34)                                   ``SIGNOFF OPEN``, 23 checks
                                                        passed, setup -0.662 ns
top    placement (R34)                                  -0.352 ns
top    global route, clock nets from met2 (R35)         23.7% of the tracks, no overflow
top    detailed route, bounded (R34), continued (R35)   1,553 violations at twelve
                                                        passes, 1,120 after eleven more
top    sign-off of R34's route as it stood (R35)        ``SIGNOFF FAIL``, 20 checks
                                                        passed, setup -10.237 ns
=====  ===============================================  =================================

The top's size (52,972 cells against 49,500) needs an RTL change, and
its route on the met2 clock layers has not been carried through to a
signed-off layout.

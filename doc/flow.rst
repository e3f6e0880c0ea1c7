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
``route``              global and detailed routing         ``5_route.odb``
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

Synthesis
---------

``flow/synth/synth.tcl`` serves both levels. It reads the package first
and then the rest of the RTL with ``read_slang``, flattens the design and
maps it with one delay-driven ABC run against the core clock period of
13.333 ns, with no adder map. Buses are split
and every flop is named after its output net before flop mapping, so
that the equivalence and crossing checks find registers by their RTL
names. Flops map to plain kit flops without enable, because the scan
swap later turns each one into its scan twin and an enable flop would
become the slow ``sedfxtp``. For the top, ``clu_strip`` is a black box.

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
* the clock tree and repair add 15% of the logic,
* the taps take 0.46 um of every 28 um of row, or 1.6% of the core.

The core area is then the planned cell area divided by the 50% target
less the tap share, and the core is 1.5 times taller than wide. The width
is rounded up to 9.20 um (10 met4 pitches) and the height to 10.88 um
(four rows). The die adds 5.52 um (12 sites) on the left and right and
5.44 um (two rows) at the top and bottom for pin access.

For the present strip the netlist has 483,844 um2 of cells with 4,804
flops. The scan twins add 30,055 um2, and tree and repair bring the total
to 590,984 um2. At 50% less the tap share that needs 1,222,123 um2, which
rounds to a core of 910.80 by 1,370.88 um (a die of 921.84 by
1,381.76 um) at a planned utilization of 49.0%. The numbers of each run
are in ``reports/2_floorplan.outline.txt``.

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

Placement and later stages
--------------------------

Global placement first places the cells coarsely without the pins, then
places the pins that are not fixed, and then runs timing-driven global
placement at a density of 0.6. ``GPL_TIMING_DRIVEN=0`` leaves out the
timing-driven part, which CI does because it judges constraints and the
floorplan rather than slack. The placement stage fans out the tie
cells, repairs slew and capacitance, legalizes and checks the supplies.
It also runs a global route as a congestion estimate, with the routing
stage's layer adjustments (0.60, 0.45, 0.20 and 0.15 on met1 to met4),
which are never given to the placer.

The clock tree stage builds the tree, reads the SDC again with
``::clock_tree_built`` set so that the port budgets count from the
registers' mean clock arrival, and then repairs setup and hold at both
corners. The routing stage repairs antennas and timing on global
routing, routes in detail on met1 to met4, and repairs antennas once more
if the router left any. The finish stage adds fill, writes the DEF and
netlist and extracts parasitics for both corners. The abstract LEF and
each corner's Liberty view are written in separate sessions, because
with several corners loaded every view gets the slow clock-to-output.
``ABSTRACT_SOURCE=4_cts`` gives the top early views before the strip is
routed.

Constraints
-----------

``constraints/clu_strip.sdc`` has three modes, chosen by
``SIGNOFF_MODE``. In func (the default) ``clk_core`` has a period of
13.333 ns and ``scan_en`` is held low. In shift the period is 40 ns and
``scan_en`` is held high. The flow uses the mode flow, which is func with
``scan_en`` free, so that repair sees the shift paths for hold.

The top takes 50% of the period on strip inputs and 60% on outputs, so
inputs have 6.667 ns of input delay and outputs 8.0 ns of output delay
at 13.333 ns, with 0 as the minimum. ``rst_core_n`` is the top's
synchronized reset and is timed like any other input. Every input is
driven by ``buf_4`` and every output drives 10 fF. Uncertainty is 0.4 ns
for setup and 0.05 ns for hold, and the derates are 5% early and late on
cells and nets.

Checks
------

A stage stops on an SDC line that names nothing, on an unconstrained
endpoint (``check_setup``), on an illegal macro and on a supply pin that
reaches no supply net. ``scripts/check_floorplan.tcl`` holds the placed
strip, and the top's floorplan when ``TOP_ODB`` names it, to the
floorplan targets: the flow settings, the outline ratio, utilization
with scan twins, keep-outs, pin edges and column order, the clock and
reset at the south centre, pin and routing layers, macro placement and
orientation at the top, and the scan chains. Until the chains are
stitched it says so and traces nothing. ``make check-floorplan-bad``
damages a copy of the floorplan (a column out of order, the clock on the
north edge, a met5 strap and a stray blockage) and passes only when the
check rejects it for each of these.

CI
--

``.ci/run`` installs make and Tcl when they are missing and then runs
``make ci``, which runs four jobs at a time. It checks that both design
files list every RTL file and every bench run of ``tests/cases/runs.txt``,
validates both sign-off configurations, runs sign-off's lock, design and
bench checks for the top and the lock and design checks for the strip
(whose bench is the top's), synthesizes both levels, runs the strip
through global placement without timing, runs the floorplan check and
its failing case, and runs sign-off's early checks on the globally placed
strip and on the top's netlist.

What was run
------------

The strip was run through detailed placement twice on the RTL of the
day, once with ``OPEN_DEPTH`` at 16 and once at 10, with timing-driven
global placement and 8 threads. The second run is the present one.

=============================  ==================  ==================
figure                         OPEN_DEPTH 16       OPEN_DEPTH 10
=============================  ==================  ==================
cells after synthesis          67,480              42,256
cells without buffers, ties    67,439              42,237
flops                          4,804               4,385
synthesized cell area (um2)    483,844             321,776
core (um)                      910.80 x 1,370.88   745.20 x 1,120.64
utilization at the floorplan   40%                 40%
utilization after placement    57%                 55%
worst setup slack (ns)         -24.458             -21.051
worst hold slack (ns)          -0.323              -0.324
synthesis time                 2 min 13 s          not timed
global placement time          35 min 41 s         about 8 min
=============================  ==================  ==================

Slack is at ss_100C_1v60 after detailed placement, with ideal clocks,
placement parasitics, the 5% derates and 0.4 ns of setup uncertainty.
``check_setup`` was clean in both runs, and the supplies, the legal
placement and the floorplan check passed. The worst path of the second
run goes from the run finder's slot register to the skid's data
register:

.. code-block:: text

   Startpoint: find_slot[112]$_DFF_P_
   Endpoint: u_skid.g_slot[1].data[55]$_DFF_P_
                                       33.671   data arrival time
                                      -21.051   slack (VIOLATED)

The timing-driven placer added 25% of buffer area in its first pass,
which is why the placed strip sits at 55% and not at the planned 50%.
The congestion estimate after placement overflowed (met2 at 119% of its
derated capacity, 64,810 overflowing edges in all), so the strip will
not route until the logic depth comes down. Both runs are far from the
planned 32,000 cells, and the strip's outline moves with every such
change, because it is derived from the netlist.

The first synthesis used Yosys's stock delay script for ABC, which took
15 minutes of a 17-minute run on the strip. The script now in use
(``strash; dc2; &dch -f; &nf``) gave 2.6% less area in about a minute.

For CI the strip's global placement without timing took 1 min 12 s at
67,000 cells, sign-off's early run 30 to 50 s on the strip and about 30
s on the top's netlist, and the top's synthesis 36 s. In a fresh copy of
the tree, both syntheses, the strip through global placement, the
floorplan check and its failing case and both early runs took 1 min 53 s
with two jobs of four threads (``OPEN_DEPTH`` 10). The top's bench
could not be timed, because its Verilator build was killed for lack of
memory (about 15 GB each) while other builds ran on the machine.

Not run yet: the clock tree, routing, finish, GDS and the Liberty views
from a routed strip. The abstract and the three timing views were
written from the placed strip (``ABSTRACT_SOURCE=3_place``, ideal
clocks) so that the top can start. Scan is not stitched, so the
floorplan check traces no chain.

R29: the top's clock tree with clock gate copies, port buffers, and the strip's clean route
==========================================================================================

R29 takes R27's placed top (3_place.odb, 486e9b7 netlist and placement)
through a new tree stage and R27's global route of the strip through the
detailed router again, so that the strip's first clean route is kept as a
database. No RTL or placement changed. The constraints changed in shift
mode only (functional data inputs of the scan flops, below).

The top's tree, tried on R27's placement
----------------------------------------

Each trial ran the tree stage's first half on a copy of R27's 3_place.odb
(the SRAM clock pins taken off and hung on the nearest register's leaf
after, as in the flow) and stopped after the tree, before any repair. The
clock arrivals at every register and clock gate clock pin were read at the
slow corner on placement parasitics (``get_property arrival_max_rise``,
1 or 2 threads each). Means by group, in ns:

::

  trial                         gates  ungated   north band   capture    strips' clock
                                copies  (u_join)  gated flops  registers  pins (+2.33 inside)
  e  strips off the tree         -      9.49      8.34         9.61       (off)
  f  strips off, no insertion    -      6.39      9.09         6.06       (off)
     delay
  g  copies of 40, strips off   200     7.53      7.49         8.01       (off)
  h  copies of 40, strips off,  200     6.30      7.12         6.12       (off)
     no insertion delay
  i  copies of 40, strips on    200     7.78      7.66         8.22       4.12-4.80

R28's stage, built the same way with the strips on the tree and no
copies, had clocked the north band's ``capture_valid`` at 9.232 ns and the
north band's gates at 3.903 ns, the strips' pins 8.3 to 8.5 ns after the
root when the macro clusters were bounded (R28 record). The strips do not
cause the long tree: without them (e) the registers'
tree still sits at 9.5 ns, because the tree builder puts every clock gate
on its "macro" tree, builds each gate's flops a tree of their own below
it (650 flops for each of the five skid gates of the north band, 3.7 ns
deep), and then delays the registers' tree to match. Without insertion
delays (f) nothing is balanced, and the gated flops come 2.7 ns after the
ungated ones. With the gates split into copies of at most 40 flops by
location (the strip's procedure), the gated branches are short and the
tree builder's balance holds: in trial i the gated and ungated flops'
means lie within 0.6 ns of each other, and the strips' internal clock
(pin arrival plus the views' 2.33 ns) within 0.6 to 1.3 ns ahead of the
top's registers. The capture registers' spread about their mean is 0.57 ns
in trial i against the port-skew limit of 0.5 ns.

Trial i is the flow's new tree stage (``flow/clu_top/cts.tcl``): clock
gate copies of at most 40 flops before the tree, the strips kept as sinks.

Port buffers
------------

R28's sign-off found 38 top ports whose nets reach logic with no buffer
between: synthesis puts a buffer on each port's net, but the net still
feeds logic where the design reads its own outputs (``rd_data``,
``rd_valid``) or where an input meets its first gate (AXI address and
ready inputs, ``rd_ready``, the raw resets). The tree stage now starts
with ``buffer_ports`` on inputs and outputs: 657 input and 120 output
buffers (``buf_4``) on R27's placement, then legalized.

Shift mode: the control side's functional data inputs
-----------------------------------------------------

R28's worst shift-mode hold miss (-5.291 ns, ``overflows_count[7]`` into
``s_axi_rdata[7]/D``) is a functional path: with ``scan_en`` at 1 every
scan flop's multiplexer selects SCD, but the kit's views carry the D
checks without a condition on SCE, and in this mode ``clk_ctrl`` is
``clk_core`` through the test mux. The shift constraints now cut hold from
``clk_core`` into the D pins of the scan flops on ``clk_ctrl`` (110 pins on
R28's netlist), and only there; the scan paths into SCD and the ports keep
every check. A first version that cut hold into every scan flop's D pin
failed sign-off's ``constrained`` check (696 row and scan input ports lost
their hold check) and drew a note that a false path inside one clock
needs a proof, so it was narrowed. On R28's layout and the strip's R27
views, ``signoff --only sdc,exceptions,constrained`` passes (3 checks, 138
excepted endpoints), and ``--early`` on the synthesized top passes. In an
OpenROAD session on R28's final database (slow corner, placement
parasitics) the shift-mode hold worst moved from the AXI read data to the
join's capture slots (-1.33 ns).

The top's tree stage, global and detailed route
-----------------------------------------------

The tree stage with port buffers and gate copies (flow of 2f381d7, 4
threads) split the 136 gates with 200 copies and built 2,525 tree
buffers. In the sessions with one corner loaded it reads setup -2.885 ns
(TNS -4,509.7) and hold 0.119 ns at the slow corner, and setup 4.370 ns
and hold 0.050 ns at the fast corner, against R27's -1.886 ns (TNS
-2,395.8). The worst paths are the join's link logic into the copies of
its slot gates: 12.4 ns of logic from ``head_west_current`` and a gate
clocked 2.7 ns before the register that launches its enable. The tree
stage's clock arrivals are those of trial i above: the capture registers'
mean is 8.225 ns and their latest 8.789 ns (0.564 ns above the mean, the
port-skew limit being 0.5 ns).

With both corners loaded, the stage's own summary reads -6.025 ns, on the
AXI inputs and outputs timed against ``clk_ctrl_out``, whose latency then
mixes the corners (the generated clock on ``ctrl_clk_o`` now passes the
new output buffer); with the slow corner alone those paths have 0.945 ns
and more. Repair in the two-corner session works on them in vain.

Global route (4 threads): no overflow; 19 antenna nets after the repair
on the global routes. Detailed route (4 threads, full schedule): clean
after 17 passes in 1 h 55 min, 5.98 m of wire.

::

  passes 0-16: 71,722 36,136 32,235 9,514 3,068 1,619 1,132 717 582 489
               269 77 20 14 14 14 0

The antenna check on the detailed route found 272 nets (294 pins), where
the global routes had shown 19. The repair and the route after it were
stopped after their first minute, and the layout is finished from the
first clean route (``5_2_route.odb``): R28's route after the repair had
taken 93 minutes on 7 threads, and this pass had to finish and sign off
both levels first.

The strip's first clean route, kept
-----------------------------------

R28's clean strip route was not kept: that run had been started with a
route stage that wrote no database between the first route and the
antenna repair, and the route after the repair had not ended when the
session stopped. The route stage writes ``5_2_route.odb`` after the first
route (97078c7, shared procedures of 34e6baf), and R29 ran it again from
R27's global route (route stage of 34e6baf, 11 threads). The 43 passes repeat R28's exactly, counts and all, and end
clean after 3 h 37 min, 5.28 m of wire and 651,067 vias:

::

  80,547 49,582 47,024 18,248 8,931 5,989 4,376 3,538 2,753 2,325 1,100
  658 399 354 319 288 190 189 85 47 32 31 31 29 29 29 29 9 7 4 4 4 3 3
  3 3 3 3 1 1 1 1 0

The route stage went on to its antenna repair; it was stopped there and
the strip finished from ``5_2_route.odb``, with 1,120 antenna nets left
(the second route after R28's repair of 6,636 diodes would have taken
hours more). Extracted: setup -4.535 ns (TNS -1,989.4) and hold
0.161 ns at the slow corner, setup 3.987 ns and hold 0.015 ns at the fast
corner; the GDS (107 MB) matched every LEF cell, and the abstract and
the three one-corner views were written from ``6_final.odb`` (clock tree
paths 1.683 to 2.332 ns slow, 0.625 to 0.876 ns fast).

Sign-off, flat timing and measurements on the R29 layouts
----------------------------------------------------------

Strip (``signoff run signoff/clu_strip.toml -j 4 --record``, after the
rows for routing, DRC and LVS shorts were removed from the pending list,
since a first full run found nothing under them)::

  SIGNOFF OPEN clu_strip (not signed off): 23 passed; open: antenna,
  slack, clocks, electrical

Routing, DRC and LVS pass for the first time (R27: 1,100 router
violations, 334 DRC errors, 92 shorts). Open: 1,120 antenna nets; setup
-4.568 ns (981 endpoints) from ``find_link`` into the run finder's gate
copies, hold met; port-register skew 0.731 ns slow against 0.3 ns; 19
slew and 3 capacitance misses at the slow corner and 128 ports without a
buffer. The run wrote the strip's 15 figures to ``runs/signoff.csv``.

Top (``signoff run signoff/clu_top.toml -j 6``). The run was killed by
the kernel for memory (its main process held 12 GB while the strip's run,
the hold ECO trial below and the DRC deck ran beside it), after 27 of its
checks and before DRC. Of those, 23 passed: routing, equivalence, gate
simulation, the RTL comparison, mutants, macros, crossings, the shift
constraints' checks and the top's own LVS among them. Open:

::

  check        R29                                       R28
  antenna      272 nets                                  44 nets
  slack        setup -3.066 ns (4,050 endpoints),       -2.709 ns,
               hold -1.118 ns slow, -0.407 ns fast,     -1.690 ns func,
               shift hold as func                       -5.291 ns shift
  clocks       port skew 1.266 ns slow, 0.758 ns typ;   2.126 ns, 1.316 ns;
               73 clock pins over 150 ps (228 ps)       2,935 (517 ps)
  electrical   1,623 slew, 3 capacitance, no port       1,498, 3, 38 ports
               without a buffer
  lvs          the strip inside has no SIGNOFF PASS     the same

The checks the run did not reach were run again alone
(``--only drc,levels,goals,record,frozen,rebuilt,faults``, 41 minutes,
most of it DRC): DRC found nothing on the merged GDS, the strip inside
counted as passed from its own run, and failed only because R28's
pending row for DRC no longer covered anything (the row is removed);
levels is open (the strip's run is OPEN); goals and record need the
bench's and the other checks' figures, which a run of these checks alone
does not make; frozen, rebuilt and faults have nothing to judge.

Flat timing (``make -k measure``, both levels' R29 netlists and SPEF):
``clk_core`` setup -4.535 ns slow (inside the strips), hold -1.105 ns slow
and -0.407 ns fast; ``slice_hold`` reaches the north band's gate copies
-1.822 ns late at the slow corner; the skew between communicating
registers is 3.378 ns slow and 1.190 ns fast, the worst pair being a
strip's ``slice_hold`` flop and a gate copy's enable, whose clock sits
ahead of its flops by design. Utilization: strip 41.1%, north band 36.3%,
join band 21.6%. Static IR drop estimates: 0.021% strip, 0.036% top. The
scan shift simulation passes all 12 chains of the routed netlists
(5,111 bits each).

Hold ECO on the routed top
--------------------------

``flow/clu_top/eco.tcl`` reads the routed top with both corners' extracted
parasitics, repairs hold at both corners (``clk_ctrl`` aside, as in the
tree stage), legalizes only the new and resized cells, reroutes their
nets and writes ``5_3_eco.odb``; ``FINISH_SOURCE=5_3_eco.odb`` finishes
from it. On a copy of R29's route (3 threads) the repair found 2,223
endpoints and ended at +0.050 ns. Its log's last line counts 28 buffers
and 8 resized cells, but the database it wrote holds 1,041 new cells,
1,033 of them ``dlygate4sd3_1`` (read by comparing the instances of the
two databases); legalizing them moved 3,994 um in all (33.8 um at most). Its first detailed
route stopped after ten minutes with DRT-1231 (a pin of a cell next to a
new buffer without an access point), on a net that had not been touched.
The second trial also rerouted the nets of every cell within 3 um of a
changed one (the same repair) and, on DRT-1231, the nets of
the named pin's cell, then routed again in the same session. It stopped
on the same pin (``u_join.u_engine.tag[39]`` RESET_B) after the same ten
minutes, and the route after it started over on the whole design: 85,646
violations after its first pass, against 71,722 for the top's first
route from the global routes. It was stopped. The stage now gives each
new or resized cell a site of padding on either side before legalizing,
and stops with the pin's name instead of routing again in the same
session. With padding alone the third trial stopped on the same pin.
The fourth named that cell in ``ECO_EXTRA_INSTS``, so that the nets of
every cell within 3 um of it were rerouted as well (4 threads): the
router passed it and ended clean, 30,023, 7,267, 5,544 ... 2, 0
violations, with 10,861 nets rerouted. Finished from ``5_3_eco.odb`` on
the copy, one corner a session:

::

                        R29 route          after the ECO
  hold, slow corner     -1.105 ns (TNS     -0.773 ns (TNS -29.4)
                        -596.0)
  hold, fast corner     -0.488 ns (TNS     -0.488 ns (TNS -21.7)
                        -264.6)
  setup, slow corner    -3.070 ns          -3.106 ns
  antenna nets          272                269

What is left are two kinds of path the repair did not see as failing: the
row inputs into the north band's capture registers (``row_tot`` into
``capture_tot``, -0.773 ns slow and -0.339 ns fast), whose port budgets
count from the tree's mean arrival, and ``clk_core`` counters into the
AXI read data on ``clk_ctrl`` (-0.728 ns slow, -0.391 ns fast), which the
stage leaves aside with both corners loaded and does not yet repair in a
session of one corner as the tree stage does.

The ECO layout was then adopted as the top's R29 layout: its finish
databases and SPEF were copied into the build folder, the GDS merged
again with the strip's (every LEF cell matched), and the top signed off
on it in a run of its own (``signoff run signoff/clu_top.toml -j 6``,
nothing else running beside it). Against R29's route without the ECO:

::

  check         R29 route                          with the hold ECO
  equivalence   pass                               pass
  gate sim.     pass                               pass
  slack         setup -3.066 ns; hold -1.118 ns    setup -3.102 ns; hold -0.798 ns
                slow (1,438 endpoints), -0.407 ns  slow (52), -0.569 ns typical
                fast                               (292), -0.393 ns fast (148)
  clocks        port skew 1.266 ns, 73 pins        1.260 ns, 80 pins
  antenna       272 nets                           269 nets
  electrical    1,623 slew, 3 capacitance          1,628 slew, 3 capacitance
  lvs           the strip inside not shown clean   passes (the strip counted
                                                   from its own run)

The run ended ``SIGNOFF FAIL clu_top (not signed off): 23 passed; failed:
lvs; open: antenna, slack, clocks, electrical, levels, goals, record``
(57 minutes, DRC 3,424 s of it, passing on the merged GDS with the strip
counted from its own run). The LVS check failed only on its pending row
from R28, which no longer covered anything; the row is removed, so the
same layout reads SIGNOFF OPEN with 24 checks passed. The scan shift simulation passes
all 12 chains of the ECO netlist (794 s). ``make top-eco`` runs the stage
in the flow, between the route and the finish.

R33: the R32 strip routed, extracted and signed off; the top's route
====================================================================

R32 left the strip (RTL of 428470b, ``a222oi_1`` barred, 34% outline)
globally routed without overflow and its detailed route at 110
violations after fourteen passes when the session stopped, and the top's
global route at an overflow of 3,067 in its antenna repair. R33 takes the
same databases (R32's ``5_1_grt.odb`` of the strip, ``4_cts.odb`` of the
top) through detailed routing, the ECO rounds, the finish stage, GDS and
sign-off. No RTL changed. Flow changes of this run: ec7cc7c (ECO rounds
leave the clock nets of neighbouring cells alone; the global route's tile
list only when it overflows), fcb75f7 (the top's global route stage
leaves antenna repair to the route stage) and the commit of this record
(a setup step in the strip's first ECO round).

The strip's detailed route
--------------------------

The route stage (8 threads, route stage of 598e1b2, which differs from
this commit's only in the global route's tile list) ran again from the
start. Its antenna repair on the global routes repeated R32's to the
diode: 1,273 nets to 2, with 7,803 diodes and 1,063 jumpers in five
iterations. The detailed router repeated R32's first fourteen passes
exactly (93,216 ... 110) and went on:

::

  93,216 63,797 60,469 16,352 5,464 2,902 1,621 1,146 983 691 372
  210 197 110 66 47 46 46 9 9 5 5 0

Clean after 23 passes, 1 h 36 min (7 h 31 min of CPU), 5.16 m of wire
(met1 1.64 m, met2 1.91 m, met3 1.01 m, met4 0.61 m) and 634,938 vias;
R29's route of R27's strip took 43 passes and 3 h 37 min on 11 threads.
The detailed route left 248 nets over an antenna ratio (two after the
repair on the global routes).

Extracted (OpenRCX, one corner a session): setup -0.659 ns at the slow
corner (TNS -22.9 ns), hold 0.056 ns slow and -0.019 ns fast. R30's
strip read -4.317 ns at sign-off.

ECO rounds and the finish stage
-------------------------------

First pass, the committed rounds (``ports design hold`` then ``design
hold``, 8 threads, with ec7cc7c's clock-net rule):

::

  5_3_eco  275 cells new or resized, 230 ports buffered (91 inputs, 156
           outputs less the clock and supplies), 20 hold buffers, 1,339
           nets rerouted, 0 violations; antenna nets 248 to 268
  5_4_eco  16 cells, 219 nets rerouted, 0 violations; 268 to 267
  6_final  setup -0.661 ns slow (TNS -23.4 ns), hold 0.060 ns slow and
           0.011 ns fast; 36% utilization; GDS 108.9 MB; abstract with
           177 input pins carrying antenna gate area; fast view's clock
           tree paths 0.546 to 0.807 ns

Sign-off on that layout (``signoff run signoff/clu_strip.toml --record
-j 4``, 23 min, files copied to a folder of their own):

::

  SIGNOFF FAIL clu_strip: 23 passed; failed: electrical; open: antenna,
  slack, clocks

- electrical: one pin over the slew limit at the slow corner,
  ``_73186_/B`` (an ``or2_0``) at 2.092 ns against 1.5 ns, in both modes.
  Its net (``net29428``) has one driver, the repair buffer
  ``wire29442`` (``buf_16``) 190 um north of it, and sign-off extracted
  0.586 pF on it, the load of about 3 mm of wire: the detailed route
  took it the long way round.
- slack: setup -0.672 ns (123 of 11,154 endpoints, TNS -24.78 ns), from
  the merge stage's free ranking (``u_merge.u_free_rank`` counts) into the
  run finder's clock gate copy ``u_find.u_gate.u_cell_clone7/GATE``;
  hold met.
- clocks: port-register skew 0.447 ns slow against 0.3 ns (526 of 830
  port registers), and 122 of 5,500 clock pins over 150 ps of slew at the
  typical corner (worst 401 ps at ``find_valid``).
- antenna: 267 nets over the ratio (worst 659.6 against 400 on met1).
- routing, DRC (3 of 3), LVS (8 of 8), equivalence, parasitics, power,
  IR drop, crossings, bench, coverage and mutants pass.

Setup in an ECO round
---------------------

``eco.tcl`` gained a setup step (``repair_timing -setup`` on the
extracted parasitics, ahead of hold). Two tries:

- As a third round on ``5_4_eco.odb`` (``setup hold``, 4 threads): the
  resizer stopped with RSZ-0074, the global route of net ``_37550_``
  reaching one of its two pins, since round 5_4's new cells had been
  legalized after the guides were written.
- In the first round (``ports design setup hold`` on ``5_route.odb``, 4
  threads): the resizer took the round's own reading from -0.659 ns to
  -0.299 ns (178 cells resized, 2 inserted, 23 endpoints left at the run
  finder's clock gate copies), and the round changed 438 cells and
  rerouted 4,036 nets, which took 13 passes (24,599 ... 4, 4, 0) instead
  of the committed round's few minutes. Extracted, the strip read
  -3.512 ns (TNS -779.4 ns): the worst path from the skid's
  ``read_slot[2]`` into ``find_link[17]`` crosses a rerouted
  ``a211oi_4`` net of 0.223 pF with 3.7 ns of slew. Round 5_4 then
  changed 17 cells and kept -3.512 ns.

The rerouted nets come back with detours, so the step stays out of the
rounds; the layout below is the committed rounds' again (rebuilt with 8
threads, as in the first pass).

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

  5_3_eco  275 cells new or resized: 91 input and 156 output buffers
           (230 ports had none), 20 hold buffers, slew repair; 1,339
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

The committed rounds were then run again from the route stage's database
(8 threads, ``make -o build/clu_strip/5_route.odb finish abstract``):
their summaries were the first pass's, and ``6_final.odb`` came out
byte for byte the same as the one signed off above, so the GDS, abstract
and views of the first pass stand.

The slew miss
-------------

``net29428`` has two pins, ``wire29442/X`` (a ``buf_16`` that the global
route stage's slew repair inserted, at x 1,362, y 882 um) and
``_73186_/B`` (x 1,353, y 695 um), but its wire spans x 674 to 1,360 um
and y 572 to 1,353 um: 2.9 mm (met1 0.48 mm, met2 1.18 mm, met3
1.06 mm, met4 0.20 mm), already so in ``5_route.odb``. A trial round on
``5_4_eco.odb`` in a scratch folder (``ECO_STEPS=hold``,
``ECO_EXTRA_INSTS`` naming both cells, 4 threads) destroyed and rerouted
the 32 nets round them, clean, and the net came back with the same
2.9 mm (0.59 pF; 1.90 ns of slew in OpenROAD's extraction). The resizer
judges the net by its pins, which are 190 um apart, and leaves it.

The detour is the global route's: in ``5_1_grt.odb`` the net's guide is
268 gcell boxes over x 669 to 1,359 um and y 566 to 1,352 um, about
3.4 mm for pins 197 um apart, and the detailed router follows it. The
net and its driver do not exist in ``4_cts.odb``, so they come from the
global route stage's slew repair. Counting each guide as the sum of its
boxes' widths and heights (about twice a straight route's length), 1,409
of the 62,832 guided nets have guides above five times their
half-perimeter and above 500 um, 61 above ten times; ``net29583`` (about 2.3 mm for 169 um) is
the next longest. A check of new nets' guides against their pins after
that repair, with a reroute of the outliers, is not written. The miss
stands in ``signoff/pending`` with its figure.

Sign-off of the strip
---------------------

With the pending rows of fbb3889 (antenna, slack and clocks with R33's
figures, and the slew miss), the full run on the same files:

::

  SIGNOFF OPEN clu_strip (not signed off): 23 passed; open: antenna,
  slack, clocks, electrical

(``signoff run signoff/clu_strip.toml --record -j 8``, 22 min, on the
working tree of fbb3889.) The open items read as in the first run:
antenna 267 nets, setup -0.672 ns, port skew 0.447 ns, 122 clock pins
over 150 ps at the typical corner, the one slew pin; DRC, LVS, routing,
equivalence, crossings, parasitics, IR drop, power, bench, coverage and
mutants pass

The strip's figures are recorded in ``runs/signoff.csv`` (``--record``).

The top
-------

The top's tree database of R32 (``4_cts.odb``, against the strip's tree
views) went through the global route stage again without its own antenna
repair (fcb75f7; 6 threads, 36 min) and ended where R32's did: 28.1% of
the tracks and a total overflow of 3,067 (met1 792, met2 396, met3
1,075, met4 646, met5 158). Setup on the global routes read -39.973 ns,
through a ``mux2i_4`` with 18.5 ns of delay on a 0.023 pF load: the
global routes' parasitics of a crowded net, not a path to judge.

Where the overflow comes from (read from the router's congestion markers
and the tree database):

- The record buffer's SRAMs block met1 to met3 over their whole area and
  met4 over x 116.6 to 597.8 um of their 682.5 um (the macro's LEF
  obstructions), so over each half only met5 runs east to west, and
  north to south only its 116 um and 85 um edge strips.
- The placement stage's repair put long buffered nets straight across
  the low half: 20 and more nets of 700 to 1,180 um with one load run
  from buffers at its west edge (x 1,840 to 2,050 um) to the 60 um gap
  between the two halves or beyond it, at y 280 to 540 um, inside the
  macro's height. The router takes them round it, through the 56 um
  channel under the buffer (tile x 2,300, y 0: 104 on horizontal edges)
  and over its top edge.
- The channel under the low half also carries the AXI pins, which the
  floorplan puts on the south edge under that half (x about 2,400 to
  2,700 um), with their port buffers: 27 input-buffer nets and the
  ``s_axi_rdata`` nets are among those that cross its crowded edges.
- Above the buffer (y 500 to 900 um) the group accumulators and the
  clock trees of their gate copies (each copy of at most 40 flops gets
  a tree of five buffers) raise the cells' share of the 100 um tiles from
  45% at placement to 58 to 65% after the tree.
- The placement estimate (23.5%, no overflow) already needed more wire
  than R29's routed top (931,761 against 841,906 track units); the tree
  and the stage's repairs add 19% more (1,111,220).

Two placement trials against this (scratch copies of the global
placement and placement stages, 3 threads each, flow of 7892d4e):

::

  place density 0.35   3_place -6.572 ns, estimate overflowing (stopped)
  place density 0.31   3_place -1.834 ns, estimate overflowing (stopped)
  0.40 with relief     relief rounds on an estimate that keeps 16% of
                       every layer back for the tree: 727 and 747 tiles
                       of 50 um blocked, 3_place -15.903 ns and 5,508
                       overflow in the estimate (stopped)

Spreading the join logic lengthens its wires and leaves the crossings
over the buffer as they are, so none of the three was kept. What is left
to try is in the floorplan: the AXI pins west of the buffer, the long
crossings kept out of the buffer's latitude (or the halves moved apart
or north), and more room over the buffer for met5.

The top's route stage (6 threads, flow of fcb75f7: antenna repair on the
global routes with congestion allowed, 1,682 nets before it and 6 after)
started its detailed route on the overflowing global routes:

::

  pass     0        1        2        3       4
           157,067  117,262  111,070  66,649  53,097

(pass 0 started at 15:38, pass 3 had ended by 17:25 and pass 4 by
18:07; the route was still running when this record was written)

R27's top, on a global route without overflow, left 73,278 after its
first pass and was clean after 17. The route had not ended when this
record was written; no top layout of the R31 RTL is finished or signed
off.

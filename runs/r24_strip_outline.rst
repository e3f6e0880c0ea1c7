R24 and R25: a strip outline that routes, and split clock gates
===============================================================

R24: the outline
----------------

R19 and R23 stopped in global routing at 114% and 116% of the tracks on
the 50% outline (829.84 x 1,240.32 um, 57 to 58% after the tree). Before
changing the outline we routed R23's tree database again with smaller
layer reserves, to see whether the reserves alone were the problem:

::

  reserves met1-met4        usage    met2      total overflow
  0.60 0.45 0.20 0.15       116.0%   140.1%    127,612   (R23 as run)
  0.45 0.30 0.15 0.10       102.4%   115.7%     78,373
  0.30 0.20 0.10 0.10        90.9%   101.9%     44,107

Even at the lowest setting met2 was over its tracks across the whole
middle of the strip (y 500 to 900 um, every column), so the outline
itself was short of tracks. The strip's wire (4.95 m in 60,000 nets at
R23) comes from the column-wide buses that the merge and accumulate
stages take to every entry.

R24 (eb995b9) sizes the outline for 40% after the tree, with the growth
that R23 measured from the scan netlist to the tree (38%), and places at
a density of 0.45 so that the cells spread over the core.

::

  die (um)                       1023.04 x 1534.08
  planned utilization            0.392
  3_1_gpl: 36% utilization, worst setup slack -4.162 ns
  3_place: 38% utilization, worst setup slack -1.119 ns, hold -0.388 ns
  3_place congestion estimate: 64.06% of the tracks, overflow 3,342

After the tree (R24 as committed in eb995b9, without the gate split) setup
was -2.915 ns (TNS -645.8) with hold met at both corners (0.268 ns slow,
0.050 ns fast), 794 tree buffers, 40% utilization. The worst endpoints
were again the enables of the large clock gates. Its global route with
reserves of 0.30, 0.20, 0.10 and 0.10 ended its 50 overflow iterations at
71.1% of the tracks with a total overflow of 2,431 (at most seven tracks
on one edge), and the stage stopped on GRT-0116 as it was then written.

R25: split clock gates, then routing
------------------------------------

R25 (f6d338b) starts from R24's placement. The tree stage splits every
clock gate with more than 40 flops by location (97 copies for 60 gates),
and the route stage uses reserves of 0.25, 0.10, 0.05 and 0.05 and lets
the global route end with a thin overflow.

::

  4_cts: slow setup -2.408 ns (TNS -597.1), hold 0.146 ns;
         fast setup 4.074 ns (TNS 0.0), hold 0.050 ns; 803 tree buffers
  4_cts: Design area 619104 um^2 40% utilization.
  5_1_grt: 64.22% of the tracks, total overflow 309 (met3 175, met4 131)

The split gained 0.5 ns against R24. The gates are still the worst
endpoints (``u_find.u_gate`` copies at -2.41 ns from
``u_merge.own_state``), because the tree still hangs two buffer levels
under each copy and the enable logic is a full cycle long.

R25's global route took the long way round. Its slow-corner slack on
global-route parasitics was -9.836 ns (TNS -4,107.1), against -2.408 ns
after the tree on placement estimates. The worst path runs through a
``nor3_2`` whose net, 131 um from driver to loads, has 1,980 um of global
route (566 um on met1, 704 on met2, 476 on met3, 235 on met4) and 0.33 pF,
so its slew reaches 8.4 ns. The router's 50 overflow iterations clear the
overflow by detouring nets around the crowded middle of the strip. The
same tree database routed with 5 overflow iterations ended with a total
overflow of 1,717 (61.7% of the tracks) and read -5.328 ns, so about half
of the loss comes from the detours. Timing is repaired only at the tree
stage, on placement estimates, so neither figure is repaired.

The antenna repair on the global routes then inserted 5,143 diodes, and its
incremental reroute of 4,534 nets was still in the maze router after 40
minutes on one thread. That run was stopped, and the route stage now
repairs antennas after the detailed route only. The detailed route was
started from R25's global route (``5_1_grt.odb``) with its iterations
bounded at 5, so that the pass ends with a layout. Its first pass stood at
91,003 violations at 70%.

Reserves on the 40% outline
---------------------------

R25's tree database was routed globally again with larger reserves, to see
whether met1 could be relieved without overflow (one session each, 2
threads, slack on global-route parasitics, unrepaired):

::

  reserves met1-met4     overflow iterations  usage    total overflow  slow slack
  0.25 0.10 0.05 0.05    50 (R25 as run)      64.2%       309          -9.836 ns
  0.25 0.10 0.05 0.05     5                   61.7%     1,717          -5.328 ns
  0.50 0.30 0.10 0.10    50                   83.0%    29,084          -7.090 ns
  0.50 0.30 0.10 0.10     5                   75.6%    25,223          -6.538 ns
  0.60 0.45 0.20 0.15     5                   88.6%    74,302          -5.284 ns

With the reserves that suit detailed routing on this kit the 40% outline
is still about 20% short of tracks, met2 first. The detailed route from
R25's own global route (bounded, see above) ended its first pass with
201,422 violations, 97,606 of them met1 shorts, and its second pass was at
194,422 at 60% when it was stopped. The strip needs either fewer wires,
since its column-wide buses to every entry set the demand, or a still
larger outline, and neither is done here.

R25's layout
------------

To end the pass with a layout, the detailed route was run once more from
R25's global route with a single pass (``DROUTE_END_ITER=0``) and no
antenna reroute, and the finish stage, the GDS merge and the views ran on
it as committed.

::

  detailed route, one pass: 201,422 violations (97,606 met1 shorts,
    40,881 met2 shorts, 21,921 met1 spacing), 5.31 m of wire, 1,376
    antenna nets
  6_final slow: setup -9.868 ns (TNS -3560.9), hold -0.711 ns (TNS -9.7)
  6_final fast: setup 3.580 ns (TNS 0.0), hold -0.251 ns (TNS -3.9)
  6_final: Design area 619118 um^2 40% utilization
  GDS: every LEF cell has its GDS cell, no orphan cells

The worst slow paths run from the skid's read slot to the run finder's
link registers through the nets that the global route detoured. The
extracted figures of a layout with this many shorts say little; they are
here because they are what ``signoff`` was given.

Sign-off of R25's layout
------------------------

``signoff run signoff/clu_strip.toml -j 8`` on R25's layout (4f3a2f6)
passed 18 checks and failed ten: mutants (70%, 21 of 30 of the strip's
own draw), structure (16 constant link bits), routing (77,147 shorts),
antenna (1,376 nets), DRC (15,344 m1.2, 9,806 m2.2), LVS (695 shorts),
slack (setup -9.937 ns, hold -0.470 ns), clocks (port-register skew
0.643 ns), electrical (1,967 slew misses, 134 unbuffered ports) and
record. The constant link bits are a property of the design (an entry is
only merged into a lower one) and are now listed under ``[[allow]]``. Every
other miss has a row in ``signoff/pending``, and the second run on the same
layout ended ``SIGNOFF OPEN clu_strip (not signed off): 19 passed; open:
mutants, routing, antenna, drc, lvs, slack, clocks, electrical, record``.

R04 Restructured strip, placed
==============================

The restructured strip (1249d44) was synthesized and placed with
``make place`` on 8 threads, timing-driven, with setup repair at placement.

::

  cells 48,407 (48,388 without buffers and ties), flops 5,172
  die 820.64 x 1229.44 um, planned utilization 0.496
  3_1_gpl: Design area 520139 um^2 53% utilization.
  3_1_gpl: worst setup slack -11.703 ns, worst hold slack -0.390 ns
  3_place: Design area 532160 um^2 54% utilization.
  3_place: worst setup slack -6.894 ns, worst hold slack -0.391 ns
  met2   145379   218595   150.36%   2 / 22 / 87760
  Total  508258   576351   113.40%   30 / 35 / 144803

===========================  =========  =========
figure                       R02        R04
===========================  =========  =========
synthesized cells            42,256     48,407
slack, no wires (ns)         -18.9      -2.08
placed slack (ns)            -21.05     -6.89
global route usage           96.7%      113.4%
===========================  =========  =========

The logic depth came down by 16 ns, but wires now take about 5 ns of the
loop. The merge stage's bit matrices (touch, relation, three squarings,
class-by-group incidence) connect every entry with every group, and at 54%
utilization on met1 to met4 they crowd met2 to 150% of its capacity, so
the placer spreads them and the nets get long. The size is also 388 cells
over the bar of 48,000.

Next: trim the matrices (a run-finder membership form that makes the touch
step shallow, shared terms in the incidence), and try a placement density
and layer adjustments that keep the merge stage compact. The hold figure is
before the clock tree. Not run: clock tree and routing.

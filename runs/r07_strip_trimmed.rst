R07 Trimmed strip, placed
=========================

The strip with the shared allocation match and the shallower scans
(458ef5d) was synthesized and placed with ``make place`` on 8 threads,
timing-driven, with setup repair at placement.

::

  cells 44,167 (44,148 without buffers and ties)
  die 802.24 x 1207.68 um, planned utilization 0.493
  3_1_gpl: worst setup slack -12.094 ns, worst hold slack -0.482 ns
  3_place: Design area 498303 um^2 53% utilization.
  3_place: worst setup slack -6.645 ns, worst hold slack -0.482 ns
  met2   139610   193163   138.36%   2 / 22 / 71466
  Total  488779   522103   106.82%   30 / 35 / 122096

===========================  =========  =========
figure                       R04        R07
===========================  =========  =========
synthesized cells            48,407     44,167
slack, no wires (ns)         -2.08      -1.74
placed slack (ns)            -6.894     -6.645
global route usage           113.4%     106.8%
===========================  =========  =========

The size is back under the bar of 48,000 and the congestion fell by a
sixth, but the placed slack barely moved. The worst paths now end in the
slice skid: the merge stage's hold, computed from the registered group
membership, fans out into the skid's read pointer and ``slice_hold``
(-6.645 ns), with the merge loop close behind. The hold reaches every
stage before the loop in the same cycle, and the placer spreads the
merge logic over the whole strip because of the met2 demand.

Next: register the hold and let the run finder's output register take the
held row (a second skid stage), so that the hold leaves the loop; then
judge the merge loop alone at placement. Not run: clock tree and routing.

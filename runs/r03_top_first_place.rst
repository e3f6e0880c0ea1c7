R03 First top placement
=======================

The top (3934702, setup repair at placement from a94f33f) was floorplanned
and placed against the abstract and timing views of the first placed strip
(R02), with ideal clocks.

::

  3_1_gpl: worst setup slack -3.815 ns, worst hold slack -0.026 ns
  3_place: Design area 5111529 um^2 71% utilization.
  3_place: worst setup slack -0.361 ns, worst hold slack -0.026 ns

Before setup repair the worst paths were the core reset's fanout and the
boundary merge's commit decision (link queue head to group tags). After
repair the worst path runs from ``u_join.joined_valid`` into the group
accumulators, 0.361 ns short, within the 5% (0.67 ns) that this stage
allows. The hold figure is before the clock tree.

The global route of this run was stopped after 45 minutes in its congestion
iterations, so its overflow was not recorded. It is rerun with the new
strip views.

R08 Top placed against the trimmed strip
========================================

The top (13c1a9f with the congestion estimate made non-fatal) was
floorplanned around the views of the R07 strip, written from its placed
database (``ABSTRACT_SOURCE=3_place``), and placed with setup repair, on 8
threads.

::

  die 3289.92 x 2426.24 um, strips 802.24 x 1207.68 at y 1077.12, tables at y 568.64, buffers at y 67.26
  [INFO PSM-0040] All shapes on net VPWR are connected.
  3_place: Design area 5565344 um^2 71% utilization.
  3_place: worst setup slack -0.112 ns, worst hold slack -0.026 ns
  3_place: global route estimate failed: GRT-0229

The worst path runs inside the boundary merge, from the union job's
``rename_from`` register to ``joined_lane``, and is within the 0.67 ns that
this stage allows. Paths inside the strips are not part of this figure,
since the top reads the strips through their timing views. The hold figure
is on the row inputs before the clock tree.

The global route estimate stopped with GRT-0229 (an edge usage past the
router's limit at one grid cell), as the first top run's estimate had run
for 45 minutes without ending (R03). The placed database is kept and the
failure is written to the congestion report. The cause is not traced yet,
so the top's routability is still unknown.

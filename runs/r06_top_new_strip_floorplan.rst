R06 Top floorplan with the restructured strip
=============================================

The top's floorplan was rebuilt around the views of the restructured strip
(R04, 820.64 x 1229.44 um) with ``make top-place ABSTRACT_SOURCE=3_place``
on 1249d44. The power-grid check stopped the stage.

::

  [WARNING PSM-0039] Unconnected instance TAP_TAPCELL_ROW_861_19192/VPWR at location (589.950um, 2353.106um).
  [ERROR PSM-0069] Check connectivity failed on VPWR.
  Error: floorplan.tcl, 136 PSM-0069

Every unconnected tap lies in one column at x = 589.95 um in the north
band, so a run of north-band rows there has a met1 rail segment that no
met4 strap crosses. With the first strip (756 um wide) the same script
connected every tap (R03). The segment ends have not been traced yet, so
the top has not been placed against the restructured strip, and R03
remains the latest top placement.

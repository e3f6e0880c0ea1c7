R06 Top floorplan with the restructured strip
=============================================

The top's floorplan was rebuilt around the views of the restructured strip
(R04, 820.64 x 1229.44 um) with ``make top-place ABSTRACT_SOURCE=3_place``
on 1249d44. The power-grid check stopped the stage.

::

  [WARNING PSM-0039] Unconnected instance TAP_TAPCELL_ROW_861_19192/VPWR at location (589.950um, 2353.106um).
  [ERROR PSM-0069] Check connectivity failed on VPWR.
  Error: floorplan.tcl, 136 PSM-0069

The tool lists only its first 1,000 taps, all in one column, but a check
of the whole grid showed every VPWR rail of the north band unconnected,
while VGND was whole. The strips block met4, so the north band reaches the
rest of the grid only through met4 straps in the channels between the
strips. With the regular 27.14 um pitch the VGND straps happened to fall
inside the channels and the VPWR straps on the strips' edges, where they
are cut. With the first strip (756 um wide) both fell inside by chance
(R03).

Fix: the met4 pitch is now the strip pitch divided into whole steps near
27 um (27.13 um here), and the offset puts a VGND and a VPWR strap inside
the first channel, so every channel holds a pair. The floorplan then
passed its check::

  [INFO PSM-0040] All shapes on net VPWR are connected.
  [INFO PSM-0040] All shapes on net VGND are connected.
  die 3289.92 x 2426.24 um, strips 802.24 x 1207.68 at y 1077.12

# Power grid: rails and met4 straps in the top's rows, met5 over the whole die

add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -pin_pattern {^VPB$}
add_global_connection -net VGND -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -pin_pattern {^VNB$}
add_global_connection -net VPWR -pin_pattern {^vccd1$}
add_global_connection -net VGND -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name CORE -power VPWR -ground VGND

# met5 offset
# A strap that ends up across a macro's top or bottom edge gets no vias
# there, so take the offset, on met5 tracks, that keeps the straps
# farthest from every macro edge.
set strap_width 3.2
set strap_step 27.2
set core_y [um [[$block_db getCoreArea] yMin]]
set best_offset 0.0
set best_clearance -1.0
for {set offset 0.0} {$offset < $strap_step} {set offset [expr {$offset + 3.4}]} {
  set clearance 1e9
  foreach inst [$block_db getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach edge [list [um [[$inst getBBox] yMin]] [um [[$inst getBBox] yMax]]] {
      set phase [expr {fmod($edge - $core_y - $offset, $strap_step)}]
      if {$phase < 0} { set phase [expr {$phase + $strap_step}] }
      set gap [expr {min($phase, $strap_step - $phase) - $strap_width / 2}]
      set clearance [expr {min($clearance, $gap)}]
    }
  }
  if {$clearance > $best_clearance} {
    set best_offset $offset
    set best_clearance $clearance
  }
}

# Top grid, with its block pins on met5
define_pdn_grid -name top -voltage_domains CORE -pins met5
add_pdn_stripe -grid top -layer met1 -width 0.48 -followpins
# met4 straps
# The strips block met4, so the north and join bands reach the rest of the
# grid only through straps in the channels between the strips. The pitch is
# the strip pitch divided into whole steps near 27 um (on a 10 nm grid), and the offset puts a
# VGND strap and, half a pitch east, a VPWR strap inside the first channel,
# so every channel holds one of each.
set core_x [um [[$block_db getCoreArea] xMin]]
set strip_edges {}
foreach inst [$block_db getInsts] {
  if {[[$inst getMaster] getName] ne "clu_strip"} continue
  lappend strip_edges [list [um [[$inst getBBox] xMin]] [um [[$inst getBBox] xMax]]]
}
set strip_edges [lsort -real -index 0 $strip_edges]
set strip_pitch [expr {[lindex $strip_edges 1 0] - [lindex $strip_edges 0 0]}]
set met4_pitch [expr {round(100 * $strip_pitch / round($strip_pitch / 27.14)) / 100.0}]
set channel_start [lindex $strip_edges 0 1]
set channel_width [expr {[lindex $strip_edges 1 0] - $channel_start}]
set pair_margin [expr {($channel_width - $met4_pitch / 2 - 1.6) / 2}]
set met4_offset [expr {round(100 * fmod($channel_start + $pair_margin + 0.8 - $core_x, $met4_pitch)) / 100.0}]
add_pdn_stripe -grid top -layer met4 -width 1.6 -pitch $met4_pitch -offset $met4_offset
add_pdn_stripe -grid top -layer met5 -width $strap_width -pitch [expr {2 * $strap_step}] -offset $best_offset
add_pdn_connect -grid top -layers {met1 met4}
add_pdn_connect -grid top -layers {met4 met5}

# Strips: met5 joins their met4 power pins
define_pdn_grid -name strips -macro -cells clu_strip -grid_over_boundary
add_pdn_connect -grid strips -layers {met4 met5}

# SRAMs: met5 joins the met4 sides of their rings
define_pdn_grid -name srams -macro -cells $::sram_names -halo {2 2 2 2} -grid_over_boundary
add_pdn_connect -grid srams -layers {met4 met5}

pdngen
puts [format "met5 straps at offset %.2f um, %.2f um clear of every macro edge" $best_offset $best_clearance]


# Congestion relief for the strip's global placement
#
# The merge stage's closure and owner logic is dense in wires, and where
# the placer packs it at the target density the global route overflows
# (R27: 7,554 after five overflow iterations, 4,000 of it in a dozen 50 um
# tiles). A partial blockage over each crowded tile lowers the density that
# the placer may use there, and a second placement spreads those cells.
# The blockages are removed again, so the legaliser sees none.

proc congestion_tiles {report tile_um} {
  array set tiles {}
  set handle [open $report]
  while {[gets $handle line] >= 0} {
    if {[regexp {overflow:(\d+)} $line -> count]} {
      set overflow $count
    } elseif {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\)} $line -> x y]} {
      set key "[expr {int($x / $tile_um)}] [expr {int($y / $tile_um)}]"
      if {![info exists tiles($key)]} {
        set tiles($key) 0
      }
      incr tiles($key) $overflow
    }
  }
  close $handle
  return [array get tiles]
}

# Each crowded tile keeps 100% less a quarter of its overflow, at least
# min_pct, so that the worst tiles lose about a third of their cells.
proc relieve_congestion {report summary {tile_um 50.0} {threshold 10} {min_pct 65.0} {max_pct 90.0}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set blockages {}
  set lines {}
  foreach {key overflow} [congestion_tiles $report $tile_um] {
    if {$overflow < $threshold} {
      continue
    }
    lassign $key i j
    set pct [expr {max($min_pct, min($max_pct, 100.0 - $overflow / 4.0))}]
    set x0 [expr {max([$core xMin], int($i * $tile_um * $dbu))}]
    set y0 [expr {max([$core yMin], int($j * $tile_um * $dbu))}]
    set x1 [expr {min([$core xMax], int(($i + 1) * $tile_um * $dbu))}]
    set y1 [expr {min([$core yMax], int(($j + 1) * $tile_um * $dbu))}]
    set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
    $blockage setMaxDensity $pct
    lappend blockages $blockage
    lappend lines [format "%8.1f %8.1f %6d %5.0f%%" [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] $overflow $pct]
  }
  set handle [open $summary w]
  puts $handle "tile (um)  x        y        overflow  density kept"
  puts $handle [join [lsort -real -index 0 $lines] \n]
  close $handle
  puts "congestion relief: [llength $blockages] tiles of $tile_um um with an overflow of $threshold or more"
  return $blockages
}

proc remove_relief {blockages} {
  foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
  }
}

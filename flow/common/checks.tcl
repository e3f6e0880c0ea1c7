# Checks shared by the stages of both levels

# Every supply pin on a supply net, and each supply net a sound grid
# The grid is checked without its instances before placement ("grid"),
# skipped while cells are off their rows ("pins"), and checked whole once
# they are legal ("full").
proc require_supplies_connected {scope} {
  global_connect
  set block [ord::get_db_block]
  set loose {}
  foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
      set type [[$term getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$term getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend loose "[$inst getName]/[[$term getMTerm] getName]"
      }
    }
  }
  if {[llength $loose]} {
    error "supply pins on no supply net ([llength $loose]): [lrange $loose 0 9]"
  }
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    switch $scope {
      grid { check_power_grid -net [$net getName] -floorplanning }
      full { check_power_grid -net [$net getName] }
      pins {}
      default { error "require_supplies_connected: unknown scope $scope" }
    }
  }
  puts "supplies: every supply pin is connected"
}

# Macros placed, inside the die, on the manufacturing grid, and apart
proc require_legal_macros {} {
  set block [ord::get_db_block]
  set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
  set die [$block getDieArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set name [$inst getName]
    if {![$inst isPlaced]} {
      error "macro $name is not placed"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      error "macro $name lies outside the die"
    }
    lassign [$inst getLocation] x y
    if {$grid > 0 && ($x % $grid || $y % $grid)} {
      error "macro $name is off the manufacturing grid at ($x, $y)"
    }
  }
  foreach first $macros {
    foreach second $macros {
      if {[$first getName] >= [$second getName]} continue
      set a [$first getBBox]
      set b [$second getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        error "macros [$first getName] and [$second getName] overlap"
      }
    }
  }
  puts "macros: [llength $macros] placed legally"
}

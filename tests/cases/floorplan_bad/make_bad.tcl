# Damaged copy of the strip floorplan that check_floorplan must reject

set repo_root [file normalize [file join [file dirname [info script]] .. .. ..]]
set good [expr {[info exists ::env(GOOD_ODB)] ? $::env(GOOD_ODB) : "$repo_root/build/clu_strip/2_floorplan.odb"}]
set bad [file normalize $::env(BUILD_DIR)]/bad.odb
read_db $good
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set top_um [expr {double([$die yMax]) / $dbu}]

proc pin_x {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  return [expr {double([$box xMin] + [$box xMax]) / 2 / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Column 3 moved past column 20
place_pin -pin_name {slice_hit[3]} -layer met2 -location [list [expr {[pin_x {slice_hit[20]}] + 0.46}] $top_um] \
  -pin_size {0.14 1.0} -force_to_die_boundary

# Clock on the north edge
place_pin -pin_name clk_core -layer met2 -location [list 20.01 $top_um] -pin_size {0.14 1.0} -force_to_die_boundary

# A met5 strap on the power net
set power [$block findNet VPWR]
set swire [odb::dbSWire_create $power ROUTED]
set met5 [[ord::get_db_tech] findLayer met5]
odb::dbSBox_create $swire $met5 [$die xMin] [expr {[$die yMax] / 2}] [$die xMax] [expr {[$die yMax] / 2 + 1600}] STRIPE

# A blockage the plan does not have
odb::dbBlockage_create $block [expr {20 * $dbu}] [expr {20 * $dbu}] [expr {60 * $dbu}] [expr {60 * $dbu}]

# Four of every five logic cells gone, as from a netlist that lost most
# of its logic, so that the outline is far too large for the cells
set count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sky130_fd_sc_hd__* $master] && ![string match *df* $master] \
      && ![string match *tap* $master] && ![string match *conb* $master]} {
    if {[incr count] % 5} {
      odb::dbInst_destroy $inst
    }
  }
}

write_db $bad
puts "bad floorplan written to $bad"

# clu_top clock tree, then port budgets and timing repair on the built tree
source [file join [file dirname [info script]] setup.tcl]

open_top 3_place.odb
estimate_parasitics -placement

# SRAM clock pins leave the tree builder
# Built as sinks, the SRAMs were clocked about 1.5 ns ahead of the top's
# flops at this size. They are taken off, and after the tree each one joins
# the leaf net of the nearest register of its own clock (the SRAM clock
# nets are the clock ports' own nets, named as the clocks).
set sram_clocks {}
foreach wrapper {u_shape0 u_shape1 u_buf_lo u_buf_hi} {
  set inst [macro_in $wrapper]
  foreach name {clk0 clk1} {
    set iterm [$inst findITerm $name]
    lappend sram_clocks [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
  }
}

# Strips stay sinks: their clock pins carry the strip tree's insertion
# delay from the timing views, which the tree builder balances against.
clock_tree_synthesis -root_buf sky130_fd_sc_hd__clkbuf_16 -buf_list $::clock_buffers \
  -sink_clustering_enable -balance_levels -repair_clock_nets

foreach entry $sram_clocks {
  lassign $entry iterm clock
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 1e18
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set register [[sta::sta_to_db_pin $pin] getInst]
    if {[[$register getMaster] isBlock]} continue
    lassign [$register getLocation] rx ry
    set distance [expr {abs($rx - $x) + abs($ry - $y)}]
    if {$distance < $best_distance} {
      set best $pin
      set best_distance $distance
    }
  }
  $iterm connect [[sta::sta_to_db_pin $best] getNet]
}
estimate_parasitics -placement

# Port budgets follow the tree
set ::clock_tree_built 1
read_sdc $::sdc_file
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.05
detailed_placement
check_placement -verbose -report_file_name [stage_report 4_cts.check_placement.txt]
require_supplies_connected full

estimate_parasitics -placement
report_clock_skew > [stage_report 4_cts.skew.txt]
report_stage_timing 4_cts
write_stage 4_cts.odb

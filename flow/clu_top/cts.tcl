# clu_top clock tree, then port budgets and timing repair on the built tree
source [file join [file dirname [info script]] setup.tcl]

# Hold repair of the clk_ctrl paths, one corner a session (HOLD_CORNER)
# With both corners loaded, clk_ctrl gets the slow corner's latency up to
# its divider at the fast corner as well, which showed hold misses of 8 ns
# on the paths into clk_ctrl and to ctrl_clk_o that no single corner has.
# The session with both corners therefore leaves out every hold path of
# clk_ctrl and clk_ctrl_out, and these are repaired here, one corner at a
# time, after it. A fast-only repair of every path broke slow setup by
# 1.2 ns through delay cells on shared branches.
if {[info exists ::env(HOLD_CORNER)]} {
  set corner $::env(HOLD_CORNER)
  read_top_lib [list $corner]
  read_stage 4_cts.odb
  set_platform_rc [list $corner]
  top_session_settings
  set ::clock_tree_built 1
  read_sdc $::sdc_file
  estimate_parasitics -placement

  repair_timing -hold -hold_margin 0.05
  detailed_placement
  check_placement -verbose -report_file_name [stage_report 4_cts.check_placement.txt]
  require_supplies_connected full

  estimate_parasitics -placement
  report_stage_timing 4_cts.$corner
  write_stage 4_cts.odb

  set summary [format "4_cts %s: setup %.3f ns (TNS %.1f), hold %.3f ns" $corner \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
  set handle [open [stage_report 4_cts.$corner.summary.txt] w]
  puts $handle $summary
  close $handle
  puts $summary
  exit
}

open_top 3_place.odb

# Port buffers
# Synthesis leaves a buffer on a port's net, but the net still reaches
# logic where the design reads its own output (rd_data, rd_valid) or where
# an input meets its first gate directly; sign-off found 38 such ports on
# R28. Every port gets a buffer of its own here, so that the port's net
# holds the port and one buffer. The resizer leaves out clock inputs and
# inputs under case analysis (test_mode), which need none.
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4
detailed_placement
estimate_parasitics -placement

# SRAM clock pins leave the tree builder
# Built as sinks, the SRAMs were clocked about 1.5 ns ahead of the top's
# flops at this size. They are taken off, and after the tree each one joins
# the leaf net of the nearest register that shared its net before the tree.
# Any register of the same clock is not enough: R26 hung both shape
# tables' clk1 on a leaf behind a clock gate, and the final netlist failed
# the shape test in gate simulation.
set sram_clocks {}
foreach wrapper {u_shape0 u_shape1 u_buf_lo u_buf_hi} {
  set inst [macro_in $wrapper]
  foreach name {clk0 clk1} {
    set iterm [$inst findITerm $name]
    set peers {}
    foreach peer [[$iterm getNet] getITerms] {
      set master [[$peer getInst] getMaster]
      if {$peer ne $iterm && [$peer isInputSignal] && ![$master isBlock] && [$master isSequential]} {
        lappend peers $peer
      }
    }
    if {![llength $peers]} {
      error "cts: $wrapper $name shares its clock net with no register"
    }
    lappend sram_clocks [list $iterm $peers]
    $iterm disconnect
  }
}

# Clock gate copies by location, as in the strip
# The tree builder puts every clock gate on its "macro" tree with the
# strips and builds each gate's flops a tree of their own below it. R28's
# north band gates drove 650 flops each, their gated flops came about
# 3.7 ns after the gate, and the tree builder then clocked the gates
# 5.7 ns ahead of the registers that launch their enables (R28 record:
# the top's clock tree, read again). With copies of at most 40 flops,
# tried on R27's placement and stopped after the tree, the gated flops'
# mean latency came within 0.6 ns of the ungated ones', and the strips'
# internal clock (pin and the views' 2.33 ns) 0.6 to 1.3 ns ahead of the
# top's registers (R29 record).
source $::repo_root/flow/common/clock_gate_clone.tcl
clone_clock_gates 40 [stage_report 4_cts.clock_gates.txt]
detailed_placement
estimate_parasitics -placement

# Tree
# Strips stay sinks: their clock pins carry the strip tree's insertion
# delay from the timing views, which the tree builder balances against.
# No non-default rules, as in the strip.
clock_tree_synthesis -root_buf [lindex $::clock_buffers end] -buf_list $::clock_buffers \
  -sink_clustering_enable -repair_clock_nets -apply_ndr none

foreach entry $sram_clocks {
  lassign $entry iterm peers
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 1e18
  foreach peer $peers {
    lassign [[$peer getInst] getLocation] rx ry
    set distance [expr {abs($rx - $x) + abs($ry - $y)}]
    if {$distance < $best_distance} {
      set best $peer
      set best_distance $distance
    }
  }
  $iterm connect [$best getNet]
}
detailed_placement

# Port budgets follow the tree
set ::clock_tree_built 1
read_sdc $::sdc_file
estimate_parasitics -placement
report_stage_timing 4_cts.tree
utl::redirectFileBegin [stage_report 4_cts.skew.txt]
report_clock_skew -include_internal_latency -digits 3
utl::redirectFileEnd

# Repair at the slow and fast corners, clk_ctrl hold aside
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.05
set divided [get_clocks {clk_ctrl clk_ctrl_out}]
set_false_path -hold -from $divided
set_false_path -hold -to $divided
repair_timing -hold -hold_margin 0.05
detailed_placement
check_placement -verbose -report_file_name [stage_report 4_cts.check_placement.txt]
require_supplies_connected full

estimate_parasitics -placement
report_stage_area 4_cts
report_stage_timing 4_cts
utl::redirectFileAppendBegin [stage_report 4_cts.skew.txt]
report_clock_skew -include_internal_latency -digits 3
utl::redirectFileEnd
write_stage 4_cts.odb

# Summary, one line, with clk_ctrl hold aside
set summary "4_cts:"
foreach corner {slow fast} {
  append summary [format " %s setup %.3f ns (TNS %.1f), hold %.3f ns;" $corner \
    [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
    [sta::worst_slack -min -scene $corner]]
}
append summary " [llength [get_cells -quiet {clkbuf_* delaybuf_*}]] tree buffers"
set handle [open [stage_report 4_cts.summary.txt] w]
puts $handle $summary
close $handle
puts $summary

# clu_top ECO rounds on the routed design
# Each round reads a routed database (ECO_SOURCE, by default 5_route.odb)
# with the extracted parasitics of its corners from the finish stage run on
# that database (6_final_CORNER.spef; fill cells add no nets, so the nets
# match), makes the edits that ECO_STEPS names inside an incremental global
# route, legalizes only the new and resized cells, reroutes only the nets
# that changed and those round them (flow/common/eco.tcl), and writes
# ECO_TARGET (by default 5_3_eco.odb). The finish stage then runs again from
# it (FINISH_SOURCE).
#
# Steps:
#   hold       hold at the corners loaded, clk_ctrl and clk_ctrl_out aside:
#              with both corners loaded a divided clock gets the slow
#              corner's latency up to its divider at the fast corner too
#   hold_ctrl  hold on every path but those from clk_core to clk_core, in a
#              session with one corner (ECO_CORNERS=fast), for the paths
#              that 'hold' leaves aside
#   antennas   diodes beside the gates of the nets that break an antenna
#              rule on the routed wires, with 10% margin for the reroute
#   design     slew and capacitance
#
# Rounds of R29 and R30 (flow/clu_top.mk):
#   5_3_eco  steps hold, slow and fast. R29's routed top missed hold by
#            -1.105 ns slow and -0.488 ns fast in the north band's capture
#            registers into the skid registers behind the gate copies.
#   5_4_eco  steps antennas hold_ctrl, fast alone. R29's sign-off after 5_3
#            missed hold by -0.393 ns fast from clk_core counters into the
#            AXI read data and -0.490 ns at the output s_axi_rdata[11], and
#            269 nets broke an antenna rule.
#   5_5_eco  steps antennas design hold, slow and fast, on the strip's ECO
#            views. R29's sign-off listed 1,628 pins over the slew limit at
#            the slow corner, the worst at antenna diodes.
source [file join [file dirname [info script]] setup.tcl]
source $::repo_root/flow/common/routing.tcl
source $::repo_root/flow/common/eco.tcl

set source [expr {[info exists ::env(ECO_SOURCE)] ? $::env(ECO_SOURCE) : "5_route.odb"}]
set target [expr {[info exists ::env(ECO_TARGET)] ? $::env(ECO_TARGET) : "5_3_eco.odb"}]
set corners [expr {[info exists ::env(ECO_CORNERS)] ? $::env(ECO_CORNERS) : "slow fast"}]
set steps [expr {[info exists ::env(ECO_STEPS)] ? $::env(ECO_STEPS) : "hold"}]
set stage [file rootname $target]
foreach step $steps {
  if {$step ni {hold hold_ctrl antennas design}} {
    error "eco: unknown step $step"
  }
}
if {"hold_ctrl" in $steps && [llength $corners] != 1} {
  error "eco: hold_ctrl needs a session with one corner, not $corners"
}

set ::clock_tree_built 1
read_top_lib $corners
read_stage $source
set_platform_rc $corners
top_session_settings
# Parasitics before the constraints: the port budgets count from the
# register nearest the mean clock arrival, chosen when the SDC is read.
# Chosen on no parasitics, it left the row inputs' hold at -0.773 ns
# slow after R29's round, which the round itself read as met.
eco_read_parasitics $corners $source
read_sdc $::sdc_file

set snapshot [eco_snapshot]
set antenna_nets_before [llength [eco_antenna_nets [stage_report $stage.antenna_before.rpt]]]
set before {}
foreach corner $corners {
  lappend before [format "%s setup %.3f ns, hold %.3f ns" $corner \
    [sta::worst_slack -max -scene $corner] [sta::worst_slack -min -scene $corner]]
}

global_route -start_incremental

if {"antennas" in $steps && $antenna_nets_before > 0} {
  repair_antennas $::diode_cell -iterations 1 -ratio_margin 10
}
if {"design" in $steps} {
  repair_design -slew_margin 10 -cap_margin 10
}
if {"hold" in $steps} {
  set divided [get_clocks {clk_ctrl clk_ctrl_out}]
  set_false_path -hold -from $divided
  set_false_path -hold -to $divided
  # With both corners loaded one reference register serves both, where
  # sign-off picks one a corner, hence the wider margin
  repair_timing -hold -hold_margin 0.1 -setup_margin 0.0
}
if {"hold_ctrl" in $steps} {
  # The clk_core paths are the two-corner round's; a fast-only repair of
  # every path broke slow setup by 1.2 ns in the tree stage (R29)
  set core [get_clocks clk_core]
  set_false_path -hold -from $core -to $core
  repair_timing -hold -hold_margin 0.05 -setup_margin 0.0
}

set changed [eco_changed $snapshot]
set diodes [llength [lsearch -all -inline [lmap inst $changed {[$inst getMaster] getName}] $::diode_cell]]
eco_legalize $changed [stage_report $stage.check_placement.txt]
# The round's delay cells crowd the north band's capture registers, and
# the incremental route's maze routing there had not ended after 30
# minutes (R30), so it allows the overflow after five rounds and leaves
# it to the detailed router, as the strip's route does
set rerouted [eco_reroute $changed 3 {-allow_congestion -congestion_iterations 5}]
set drc [detailed_route_num_drvs]
write_stage $target
set antenna_nets_after [llength [eco_antenna_nets [stage_report $stage.antenna.rpt]]]

set summary [format "%s (%s; %s): %d cells new or resized (%d diodes), %d nets rerouted, %d routing violations, antenna nets %d before and %d after; before (extracted): %s" \
  $stage $steps $corners [llength $changed] $diodes $rerouted $drc $antenna_nets_before $antenna_nets_after [join $before {; }]]
set handle [open [stage_report $stage.summary.txt] w]
puts $handle $summary
close $handle
puts $summary

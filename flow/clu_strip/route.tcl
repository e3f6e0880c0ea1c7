# Strip detailed routing, with antenna repair
source [file join [file dirname [info script]] setup.tcl]
source $::repo_root/flow/common/checks.tcl

open_strip 5_1_grt.odb
set global_antennas [check_antennas]

# Detailed route
# DROUTE_END_ITER bounds the router's iterations for a trial that must
# end with a layout, violations and all.
set ::droute_end_iter [expr {[info exists ::env(DROUTE_END_ITER)] ? $::env(DROUTE_END_ITER) : 64}]
# The layers come from set_routing_layers in the session settings.
proc route_in_detail {} {
  detailed_route -output_drc [stage_report 5_route.drc.rpt] -droute_end_iter $::droute_end_iter -verbose 1
}
route_in_detail
set first_drc [detailed_route_num_drvs]

# Antennas
# The detailed route after a repair does not continue from the routed
# design: in R27 the strip's first route had ended at 2,753 violations and
# the one after the repair stood at 152,012 after its first pass. The
# repair therefore runs only on a route that ended clean, and a route with
# violations left is kept as it is, its antennas listed.
if {$first_drc == 0 && [check_antennas] > 0} {
  repair_antennas $::diode_cell -iterations 5 -ratio_margin 30
  route_in_detail
}
set antennas [check_antennas -report_file [stage_report 5_route.antenna.rpt]]
# The router's own count, since its report lists at most 10,000 markers
# of each type
set drc [detailed_route_num_drvs]
write_stage 5_route.odb

# Summary, one line
set summary "5_route: $drc routing violations, $antennas antenna violations ($global_antennas at global route)"
set handle [open [stage_report 5_route.summary.txt] w]
puts $handle $summary
close $handle
puts $summary

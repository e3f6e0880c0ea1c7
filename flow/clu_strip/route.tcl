# Strip global and detailed routing, with antenna repair
source [file join [file dirname [info script]] setup.tcl]
source $::repo_root/flow/common/checks.tcl

open_strip 4_cts.odb

# Global route
source [file join [file dirname [info script]] grt_layers.tcl]
global_route -congestion_report_file [stage_report 5_route.congestion.rpt]
estimate_parasitics -global_routing

# Antennas and timing on routed estimates
repair_antennas $::diode_cell -iterations 5 -ratio_margin 30
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin $::strip(setup_margin_ns)
repair_timing -hold -hold_margin $::strip(hold_margin_ns)
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_stage_timing 5_route.global

# Detailed route
detailed_route -output_drc [stage_report 5_route.drc.rpt] \
  -bottom_routing_layer $::strip(min_layer) -top_routing_layer $::strip(max_layer) \
  -droute_end_iter 64 -verbose 0

# A second antenna pass when the router left violations
if {[check_antennas] > 0} {
  repair_antennas $::diode_cell -iterations 5 -ratio_margin 30
  detailed_route -output_drc [stage_report 5_route.drc.rpt] \
    -bottom_routing_layer $::strip(min_layer) -top_routing_layer $::strip(max_layer) \
    -droute_end_iter 64 -verbose 0
}
check_antennas -report_file [stage_report 5_route.antenna.rpt]

write_stage 5_route.odb

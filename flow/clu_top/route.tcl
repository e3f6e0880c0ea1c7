# clu_top global and detailed routing, with antenna repair
source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
open_top 4_cts.odb

source [file join [file dirname [info script]] grt_layers.tcl]
global_route -congestion_report_file [stage_report 5_1_grt.congestion.rpt]
estimate_parasitics -global_routing

# Antennas, repaired while the wires are still global
repair_antennas $::diode_cell -iterations 5 -ratio_margin 30
check_placement
repair_timing -setup -setup_margin 0.0
repair_timing -hold -hold_margin 0.02
detailed_placement
global_route -start_incremental
global_route -end_incremental -congestion_report_file [stage_report 5_1_grt.incremental.rpt]
report_stage_timing 5_1_grt

detailed_route -output_drc [stage_report 5_route.drc.rpt] \
  -bottom_routing_layer $::top(min_layer) -top_routing_layer $::top(max_layer) \
  -droute_end_iter 64 -verbose 1
check_antennas -report_file [stage_report 5_route.antenna.rpt]
write_stage 5_route.odb

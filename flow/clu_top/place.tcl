# clu_top electrical repair and detailed placement
source [file join [file dirname [info script]] setup.tcl]

open_top 3_1_gpl.odb

# Electrical repair
repair_tie_fanout -separation 0 $::tie_cell/HI
repair_tie_fanout -separation 0 $::tie_cell/LO
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20

# Legal placement
detailed_placement

# Setup repair
# Placed timing is judged after this step, so that the slack of the
# stage shows the depth of the logic rather than missing buffers.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05 -max_passes 10
detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name [stage_report 3_place.check_placement.txt]
require_legal_macros
require_supplies_connected full

estimate_parasitics -placement
report_stage_area 3_place
report_stage_timing 3_place
write_stage 3_place.odb

# Congestion estimate with the routing stage's settings
# The estimate is a report, not a gate: a failure is printed and written to
# reports/3_place.congestion.txt, and the placed database stays.
source [file join [file dirname [info script]] grt_layers.tcl]
if {[catch {route_globally 3_place -allow_congestion} message]} {
  puts "3_place: $message"
}

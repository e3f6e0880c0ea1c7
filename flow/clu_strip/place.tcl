# Strip repair and detailed placement
source [file join [file dirname [info script]] setup.tcl]
source $::repo_root/flow/common/checks.tcl

open_strip 3_1_gpl.odb

# Electrical repair
repair_tie_fanout -separation 0 $::tie_cell/HI
repair_tie_fanout -separation 0 $::tie_cell/LO
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20

# Legal placement
detailed_placement

# Setup repair
# Placed timing is judged after this step, so that the slack of the
# stage shows the depth of the logic rather than missing buffers. The
# repair only sizes, swaps pins and clones: with buffering allowed it
# strung chains of over fifty buf_2 cells on loop paths (R09).
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05 -max_passes 10 -skip_buffering
detailed_placement

# A buffered pass after the sizing, without the chains. On R31's netlist
# ten passes placed at -1.357 ns against -1.625 ns with three, and thirty
# gained 0.03 ns more.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05 -max_passes 10
detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name [stage_report 3_place.check_placement.txt]
require_legal_macros
require_supplies_connected full

estimate_parasitics -placement
require_constrained 3_place
report_stage_area 3_place
report_stage_timing 3_place
write_stage 3_place.odb

# Congestion estimate with the routing stage's layer adjustments
source [file join [file dirname [info script]] grt_layers.tcl]
utl::teeStringBegin
global_route -verbose -allow_congestion -congestion_iterations 5 -congestion_report_file [stage_report 3_place.congestion.rpt]
set text [utl::teeStringEnd]
set handle [open [stage_report 3_place.congestion.txt] w]
puts $handle $text
close $handle

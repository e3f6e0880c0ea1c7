# Strip clock tree and timing repair
source [file join [file dirname [info script]] setup.tcl]
source $::repo_root/flow/common/checks.tcl

open_strip 3_place.odb
estimate_parasitics -placement

# Tree
clock_tree_synthesis -root_buf [lindex $::clock_buffers end] -buf_list $::clock_buffers \
  -sink_clustering_enable
repair_clock_nets
detailed_placement

# Port budgets now count from the tree's mean arrival, so the SDC is read again
set ::clock_tree_built 1
read_strip_sdc
estimate_parasitics -placement
report_stage_timing 4_cts.before_repair

# Repair at the slow and fast corners
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin $::strip(setup_margin_ns) -repair_tns 100
repair_timing -hold -hold_margin $::strip(hold_margin_ns)
detailed_placement
check_placement -verbose -report_file_name [stage_report 4_cts.check_placement.txt]
require_supplies_connected full

estimate_parasitics -placement
report_stage_area 4_cts
report_stage_timing 4_cts
write_stage 4_cts.odb

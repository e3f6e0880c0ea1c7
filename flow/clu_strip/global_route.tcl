# Strip global routing and repair on its parasitics
source [file join [file dirname [info script]] setup.tcl]
source $::repo_root/flow/common/checks.tcl

open_strip 4_cts.odb

# Slew and capacitance, after the hold buffers
# On placement estimates and ahead of the global route. With global-route
# parasitics every new buffer reroutes its net at once, and at the top
# repair_design had not ended after 10 minutes, and detailed placement in
# incremental routing mode stopped with a segmentation fault. Timing is
# repaired at the clock tree stage only.
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
detailed_placement

# Global route
# R24 ended its overflow iterations at 71% of the tracks with a total
# overflow of 2,431, at most seven on one edge and spread thinly over the
# middle of the strip, so the route may end congested and the detailed
# router clears the rest. The overflow stands in the stage summary, and
# reports/5_1_grt.congestion.txt has the layer table and the worst tiles.
source [file join [file dirname [info script]] grt_layers.tcl]
route_globally 5_1_grt -allow_congestion
set handle [open [stage_report 5_1_grt.congestion.txt]]
set congestion [read $handle]
close $handle
if {![regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+ /\s*\d+ /\s*(\d+)} $congestion -> overflow]} {
  error "5_1_grt: no total overflow in the congestion report"
}

# Repair on global-route parasitics
# Placement estimates missed the detours of the crowded middle by several
# nanoseconds (R25). Each repair moves cells, so the nets it touched are
# routed again incrementally.
estimate_parasitics -global_routing
report_stage_timing 5_1_grt.before_repair
repair_design -slew_margin 20 -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::strip(setup_margin_ns) -max_passes 10 -skip_buffering
repair_timing -setup -setup_margin $::strip(setup_margin_ns) -max_passes 3
repair_timing -hold -hold_margin $::strip(hold_margin_ns)
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion

# Antennas are repaired after the detailed route only. On the global
# routes of R25 the repair inserted 5,143 diodes and its incremental
# reroute of 4,534 nets had not ended after 40 minutes on one thread.
check_placement -verbose -report_file_name [stage_report 5_1_grt.check_placement.txt]
estimate_parasitics -global_routing
report_stage_timing 5_1_grt
set global_antennas [check_antennas -report_file [stage_report 5_1_grt.antenna.rpt]]
write_stage 5_1_grt.odb

set summary "5_1_grt: overflow $overflow,"
foreach corner {slow fast} {
  append summary [format " %s setup %.3f ns (TNS %.1f), hold %.3f ns;" $corner \
    [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
    [sta::worst_slack -min -scene $corner]]
}
append summary " $global_antennas antenna violations"
set handle [open [stage_report 5_1_grt.summary.txt] w]
puts $handle $summary
close $handle
puts $summary


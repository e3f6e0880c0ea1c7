# clu_top global routing, with antenna repair
source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
open_top 4_cts.odb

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
# With the met1 reserve the router ends its overflow iterations with a thin
# overflow (1,157 on the earlier strip's databases, at most five on one
# edge), most of it nets taken across the SRAMs, so the route may end
# congested and the detailed router takes those nets around. The overflow
# stands in the stage summary, and reports/5_1_grt.congestion.txt has the
# layer table and the worst tiles.
source [file join [file dirname [info script]] grt_layers.tcl]
route_globally 5_1_grt -allow_congestion
set handle [open [stage_report 5_1_grt.congestion.txt]]
set congestion [read $handle]
close $handle
if {![regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+ /\s*\d+ /\s*(\d+)} $congestion -> overflow]} {
  error "5_1_grt: no total overflow in the congestion report"
}

# Antennas are repaired by the route stage (routing.tcl, route_stage), on
# these global routes and with -allow_congestion. A repair here as well,
# without that option, was still rerouting 3,718 nets round 4,376 new
# diodes on R32's overflowing global route after an hour, and was stopped.
estimate_parasitics -global_routing
report_stage_timing 5_1_grt
set global_antennas [check_antennas -report_file [stage_report 5_1_grt.antenna.rpt]]
write_stage 5_1_grt.odb

set summary "5_1_grt: overflow $overflow,"
foreach corner {slow fast} {
  append summary [format " %s setup %.3f ns (TNS %.1f);" $corner \
    [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner]]
}
append summary " $global_antennas antenna violations"
set handle [open [stage_report 5_1_grt.summary.txt] w]
puts $handle $summary
close $handle
puts $summary


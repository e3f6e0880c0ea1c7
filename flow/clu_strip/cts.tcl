# Strip clock tree and timing repair
source [file join [file dirname [info script]] setup.tcl]
source $::repo_root/flow/common/checks.tcl
source $::repo_root/flow/common/clock_gate_clone.tcl

open_strip 3_place.odb
estimate_parasitics -placement

# Clock gates split by location
# The tree clocks a gate with hundreds of spread flops about 2.4 ns before
# the registers that launch its enable (R23). Copies with at most 40 flops
# each sit lower in the tree.
clone_clock_gates 40 [stage_report 4_cts.clock_gates.txt]
estimate_parasitics -placement

# Tree
# Built without non-default rules. With the double spacing on the trunk,
# repair after the tree can stop with ODB-0445 and global routing with
# GRT-0183 on this kit, and the strip has no met2 to spare for it.
clock_tree_synthesis -root_buf [lindex $::clock_buffers end] -buf_list $::clock_buffers \
  -sink_clustering_enable -apply_ndr none
repair_clock_nets
detailed_placement

# Port budgets now count from the tree's mean arrival, so the SDC is read again
set ::clock_tree_built 1
read_strip_sdc
estimate_parasitics -placement
report_stage_timing 4_cts.tree
utl::redirectFileBegin [stage_report 4_cts.skew.txt]
report_clock_skew -digits 3
utl::redirectFileEnd

# Repair at the slow and fast corners
# Setup is repaired as at placement, by sizing first and then in a short
# buffered pass, since free buffering strings chains on the loop paths.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin $::strip(setup_margin_ns) -max_passes 10 -skip_buffering
repair_timing -setup -setup_margin $::strip(setup_margin_ns) -max_passes 3
repair_timing -hold -hold_margin $::strip(hold_margin_ns)
detailed_placement
check_placement -verbose -report_file_name [stage_report 4_cts.check_placement.txt]
require_supplies_connected full

estimate_parasitics -placement
report_stage_area 4_cts
report_stage_timing 4_cts
utl::redirectFileAppendBegin [stage_report 4_cts.skew.txt]
report_clock_skew -digits 3
utl::redirectFileEnd
write_stage 4_cts.odb

# Summary, one line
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

# Strip fill, parasitics, final reports and the databases for streaming
source [file join [file dirname [info script]] setup.tcl]
source $::repo_root/flow/common/checks.tcl

# Parasitics and timing of one corner (REPORT_CORNER), in a session of its own
if {[info exists ::env(REPORT_CORNER)]} {
  set corner $::env(REPORT_CORNER)
  open_strip 6_final.odb [list $corner]
  define_process_corner -ext_model_index 0 $corner
  extract_parasitics -ext_model_file $::rcx_rules_dir/rules.openrcx.sky130A.$::corner_rc($corner).calibre
  write_spef $::build_dir/6_final_$corner.spef
  read_spef -corner $corner $::build_dir/6_final_$corner.spef
  report_stage_timing 6_final.$corner
  utl::redirectFileBegin [stage_report 6_final.$corner.skew.txt]
  report_clock_skew -digits 3
  utl::redirectFileEnd

  set summary [format "6_final %s: setup %.3f ns (TNS %.1f), hold %.3f ns (TNS %.1f)" $corner \
    [sta::worst_slack -max] [sta::total_negative_slack -max] \
    [sta::worst_slack -min] [sta::total_negative_slack -min]]
  set handle [open [stage_report 6_final.$corner.summary.txt] w]
  puts $handle $summary
  close $handle
  puts $summary
  exit
}

# The routed database, or the ECO's (FINISH_SOURCE=5_3_eco.odb)
open_strip [expr {[info exists ::env(FINISH_SOURCE)] ? $::env(FINISH_SOURCE) : "5_route.odb"}]

filler_placement $::fill_cells
global_connect
check_placement -verbose -report_file_name [stage_report 6_final.check_placement.txt]
require_supplies_connected full

# Databases for streaming and for the corner sessions
write_stage 6_final.odb
write_def $::build_dir/6_final.def
write_verilog -remove_cells $::fill_cells $::build_dir/6_final.v

report_stage_area 6_final

set summary "6_final: [check_antennas -report_file [stage_report 6_final.antenna.rpt]] antenna violations"
set handle [open [stage_report 6_final.summary.txt] w]
puts $handle $summary
close $handle
puts $summary

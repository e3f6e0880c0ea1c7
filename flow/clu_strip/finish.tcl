# Strip fill, parasitics, final reports and the databases for streaming
source [file join [file dirname [info script]] setup.tcl]
source $::repo_root/flow/common/checks.tcl

open_strip 5_route.odb

filler_placement $::fill_cells
global_connect
check_placement -verbose -report_file_name [stage_report 6_final.check_placement.txt]
require_supplies_connected full
write_stage 6_final.odb
write_def $::build_dir/6_final.def
write_verilog -remove_cells $::fill_cells $::build_dir/6_final.v

# Parasitics from the kit's rules, one set per corner
foreach corner {slow fast} {
  define_process_corner -ext_model_index 0 $corner
  extract_parasitics -ext_model_file $::rcx_rules_dir/rules.openrcx.sky130A.$::corner_rc($corner).calibre
  write_spef $::build_dir/6_final_$corner.spef
  read_spef -corner $corner $::build_dir/6_final_$corner.spef
}
report_stage_area 6_final
report_stage_timing 6_final

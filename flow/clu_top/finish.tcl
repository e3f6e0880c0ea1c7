# clu_top fill, final netlist, DEF and reports
source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
open_top 5_route.odb

filler_placement $::fill_cells
global_connect
check_placement -verbose -report_file_name [stage_report 6_final.check_placement.txt]
require_supplies_connected full

write_stage 6_final.odb
write_def $::build_dir/6_final.def
write_verilog $::build_dir/6_final.v
write_sdc $::build_dir/6_final.sdc

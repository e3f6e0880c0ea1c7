# clu_top global placement, timing-driven, strips and SRAMs fixed
source [file join [file dirname [info script]] setup.tcl]

open_top 2_floorplan.odb

global_placement -timing_driven -density $::top(place_density)

estimate_parasitics -placement
report_stage_area 3_1_gpl
report_stage_timing 3_1_gpl
require_supplies_connected pins
write_stage 3_1_gpl.odb

# clu_top global placement, timing-driven, strips and SRAMs fixed
source [file join [file dirname [info script]] setup.tcl]

open_top 2_floorplan.odb

# The strip inputs slice_valid and scan_en load their nets with 0.27 and
# 0.22 pF, and the placer's virtual rebuffering stopped with RSZ-2008 on
# the first of them once the 40% strips made the die 4.17 mm wide. Those
# nets are kept out of it, and the placement stage repairs them.
set heavy_nets {}
foreach pin [get_pins {u_strip*/slice_valid u_strip*/scan_en}] {
  lappend heavy_nets [get_nets -of_objects $pin]
}
set_dont_touch $heavy_nets
global_placement -timing_driven -density $::top(place_density)
unset_dont_touch $heavy_nets

# Scan chains: three on clk_core (clk_ctrl with them), one on clk_rd
source $::repo_root/flow/common/scan.tcl
scan_stitch [list clk_core {8 9 10} clk_rd {11}] [stage_report 3_1_gpl.scan_chains.txt]

estimate_parasitics -placement
report_stage_area 3_1_gpl
report_stage_timing 3_1_gpl
require_supplies_connected pins
write_stage 3_1_gpl.odb

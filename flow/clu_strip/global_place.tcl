# Strip global placement, timing-driven
source [file join [file dirname [info script]] setup.tcl]
source $::repo_root/flow/common/checks.tcl

open_strip 2_floorplan.odb
require_constrained 3_1_gpl
suppress_message PPL 70

# Pins follow a first, coarse placement
global_placement -skip_io -skip_nesterov_place -density $::strip(place_density)
place_pins -hor_layers $::strip(pin_layer_horizontal) -ver_layers $::strip(pin_layer_vertical) \
  -min_distance 2 -min_distance_in_tracks

# CI sets GPL_TIMING_DRIVEN=0: it judges constraints and the floorplan, not
# slack, and the timing-driven run on the full strip takes over half an hour.
if {![info exists ::env(GPL_TIMING_DRIVEN)] || $::env(GPL_TIMING_DRIVEN)} {
  global_placement -timing_driven -density $::strip(place_density)
} else {
  global_placement -density $::strip(place_density)
}

# Congestion relief
# A second, wirelength-driven pass from this placement spreads the crowded
# tiles. With timing, its virtual repair stopped in the legaliser on the
# partial blockages (signal 8 in dpl::Opendp::pointOffMacro).
# The blockages of each round stay for the next. With a single round the
# run finder's link logic of R31 left its crowded tiles in the north
# middle for the north-west corner, where it could not spread; rounds
# that keep the earlier blockages spread it in place (R32: on the 38%
# outline the estimate after one round read 14,455, after two 8,998,
# after three 5,684).
set relief_rounds 2
source [file join [file dirname [info script]] grt_layers.tcl]
source [file join [file dirname [info script]] congestion_relief.tcl]
set relief {}
for {set round 1} {$round <= $relief_rounds} {incr round} {
  set congestion [stage_report 3_1_gpl.congestion_$round.rpt]
  global_route -allow_congestion -congestion_iterations 5 -congestion_report_file $congestion
  set added [relieve_congestion $congestion [stage_report 3_1_gpl.relief_$round.txt]]
  if {![llength $added]} {
    break
  }
  lappend relief {*}$added
  global_placement -skip_initial_place -density $::strip(place_density)
}
remove_relief $relief

# Scan chains
source $::repo_root/flow/common/scan.tcl
scan_stitch [list clk_core {0 1}] [stage_report 3_1_gpl.scan_chains.txt]

estimate_parasitics -placement
report_stage_area 3_1_gpl
report_stage_timing 3_1_gpl
require_supplies_connected pins
write_stage 3_1_gpl.odb

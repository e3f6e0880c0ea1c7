# Common start of every clu_top stage after synthesis

source [file join [file dirname [info script]] .. common platform.tcl]
source $::repo_root/flow/common/checks.tcl
set ::sdc_file $::repo_root/constraints/clu_top_func.sdc
set ::env(SIGNOFF_MODE) flow

# Strip views from the strip flow; STRIP_DIR points elsewhere for trials
set ::strip_dir $::repo_root/build/clu_strip
if {[info exists ::env(STRIP_DIR)]} {
  set ::strip_dir [file normalize $::env(STRIP_DIR)]
}

set ::top(min_layer) met1
set ::top(max_layer) met5
# Clock nets from met2. With met3 as their lowest layer, R34's global
# route after the tree overflowed by 504 (285 of it on met3, 157 on met4)
# in the column above the record buffer's gap, where the group
# accumulators' gate copies drive their leaf nets; the same tree database
# routed with met2 allowed for clock nets ended with no overflow (met1:
# 94), at 23.7% of the tracks (R35).
set ::top(clock_min_layer) met2
# The join logic between the shape tables placed at 0.55 in a dense block
# with free rows all round it, and met1 crowded there in the detailed
# route of the R08 trial. R26 placed at -0.171 ns with 0.55, -0.314 ns
# with 0.47 and -0.736 ns with 0.40. At 0.47 on the wider die of R27 the
# join logic reached 73% in its densest 100 um tiles after the tree, and the
# detailed route stalled (114,219, 79,576 and 76,731 violations after its
# first three passes), so the density is 0.40.
set ::top(place_density) 0.40

proc read_top_lef {} {
  read_platform_lef $::sram_names
  read_lef $::strip_dir/clu_strip.lef
}

proc read_top_lib {corners} {
  read_platform_lib $corners $::sram_names
  foreach corner $corners {
    read_liberty -corner $corner $::strip_dir/clu_strip_$corner.lib
  }
}

# Libraries, then the previous stage's database
proc open_top {stage} {
  read_top_lib {slow fast}
  read_stage $stage
  set_platform_rc {slow fast}
  top_session_settings
  read_sdc $::sdc_file
}

proc top_session_settings {} {
  set_platform_dont_use
  set_routing_layers -signal $::top(min_layer)-$::top(max_layer) \
    -clock $::top(clock_min_layer)-$::top(max_layer)
  # conb_1 next to some cells breaks npc.2, so keep one site on each side
  set_placement_padding -masters $::tie_cell -left 1 -right 1
}

# An SRAM by the wrapper that holds it (u_shape0/u_macro and so on)
proc macro_in {wrapper} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp "^${wrapper}\\\\?\[./\]u_macro\$" [$inst getName]]} {
      return $inst
    }
  }
  error "no macro inside $wrapper"
}

proc report_stage_timing {stage} {
  set file [stage_report $stage.timing.txt]
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 3 > $file
  report_checks -path_delay min -group_path_count 5 -digits 3 >> $file
  report_tns -digits 3 >> $file
  report_wns -digits 3 >> $file
  puts "$stage: worst setup slack [format %.3f [sta::worst_slack -max]] ns, worst hold slack [format %.3f [sta::worst_slack -min]] ns"
}

proc report_stage_area {stage} {
  utl::redirectStringBegin
  report_design_area
  set text [string trim [utl::redirectStringEnd]]
  set handle [open [stage_report $stage.area.txt] w]
  puts $handle $text
  close $handle
  puts "$stage: $text"
}

# Common start of every strip stage after synthesis

source [file join [file dirname [info script]] .. common platform.tcl]
source [file join [file dirname [info script]] config.tcl]
set ::sdc_file $::repo_root/constraints/clu_strip.sdc
set ::env(SIGNOFF_MODE) flow

# Libraries, then the previous stage's database
# From the clock tree on, the SDC sees propagated clocks and measures the
# port budgets from the registers' mean clock arrival.
proc open_strip {stage {corners {slow fast}}} {
  read_platform_lib $corners
  read_stage $stage
  set_platform_rc $corners
  strip_session_settings
  if {[regexp {^[4-6]_} $stage]} {
    set ::clock_tree_built 1
  }
  read_strip_sdc
}

# A constraint that names nothing stops the stage
proc read_strip_sdc {} {
  utl::teeStringBegin
  read_sdc $::sdc_file
  set text [utl::teeStringEnd]
  foreach line [split $text \n] {
    if {[regexp {\[(WARNING|ERROR) STA-\d+\]} $line]} {
      error "constraints: $line"
    }
  }
}

proc strip_session_settings {} {
  set_platform_dont_use
  set_routing_layers -signal $::strip(min_layer)-$::strip(max_layer) \
    -clock $::strip(clock_min_layer)-$::strip(max_layer)
  # conb_1 next to some cells breaks npc.2, so keep one site on each side
  set_placement_padding -masters $::tie_cell -left 1 -right 1
}

# Reports shared by the stages
proc report_stage_timing {stage} {
  set file [stage_report $stage.timing.txt]
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 3 > $file
  report_checks -path_delay min -group_path_count 5 -digits 3 >> $file
  report_tns -digits 3 >> $file
  report_wns -digits 3 >> $file
  report_worst_slack -max -digits 3 >> $file
  report_worst_slack -min -digits 3 >> $file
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

# Fail on unconstrained endpoints and on SDC names that match nothing
proc require_constrained {stage} {
  set file [stage_report $stage.check_setup.txt]
  check_setup -verbose > $file
  set handle [open $file]
  set text [string trim [read $handle]]
  close $handle
  if {$text ne ""} {
    puts $text
    error "$stage: check_setup is not clean, see $file"
  }
}

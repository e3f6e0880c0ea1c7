# Damaged copies of the placed strip that clone_clock_gates must reject
source [file join [file dirname [info script]] .. .. .. flow common platform.tcl]
source $::repo_root/flow/common/clock_gate_clone.tcl
read_platform_lef
read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set gates [lmap inst [$block getInsts] {
  if {![string match *sdlclkp* [[$inst getMaster] getName]]} continue
  set inst
}]

# no_gate removes every clock gate, no_sinks empties one gate's GCLK net
switch $::env(CASE) {
  no_gate {
    foreach inst $gates {
      odb::dbInst_destroy $inst
    }
  }
  no_sinks {
    set net [[[lindex $gates 0] findITerm GCLK] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        $iterm disconnect
      }
    }
  }
  default {
    error "unknown case '$::env(CASE)'"
  }
}

if {[catch {clone_clock_gates 32 $::build_dir/clock_gates_$::env(CASE).txt} message]} {
  puts "FAIL $::env(CASE): $message"
  exit 0
}
puts "clone_clock_gates accepted the $::env(CASE) case"
exit 1

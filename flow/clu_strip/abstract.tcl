# Strip abstract LEF for the top
source [file join [file dirname [info script]] setup.tcl]

# ABSTRACT_SOURCE lets the top start from an earlier stage
set source [expr {[info exists ::env(ABSTRACT_SOURCE)] ? $::env(ABSTRACT_SOURCE) : "6_final"}]
read_stage $source.odb
set lef $::build_dir/clu_strip.lef
write_abstract_lef -bloat_occupied_layers $lef

# The abstract carries no antenna data, so every input pin gets the same
# gate area as the SRAM copies, which lets the top's antenna repair protect
# the nets that enter the strip.
set handle [open $lef]
set text [read $handle]
close $handle
set inputs 0
set patched {}
foreach line [split $text \n] {
  lappend patched $line
  if {[regexp {^(\s*)DIRECTION INPUT ;} $line -> indent]} {
    lappend patched "${indent}ANTENNAGATEAREA 0.06 ;"
    incr inputs
  }
}
if {$inputs == 0} {
  error "abstract: no input pins in $lef"
}
set handle [open $lef w]
puts -nonewline $handle [join $patched \n]
close $handle
puts "abstract: $lef from $source.odb, $inputs input pins with antenna gate area"

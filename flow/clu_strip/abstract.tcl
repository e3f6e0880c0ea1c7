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

# Obstructions
# Before routing only met1 and met4 carry shapes, so an abstract of the
# tree stage left met2 and met3 open and the top routed over the strip
# (R26). Every layer up to the strip's top layer is blocked over the whole
# outline instead, which makes the abstract the same at every stage.
set die [[ord::get_db_block] getDieArea]
set rect [format "     RECT  %.3f %.3f %.3f %.3f ;" [expr {[$die xMin] / 1000.0}] [expr {[$die yMin] / 1000.0}] \
  [expr {[$die xMax] / 1000.0}] [expr {[$die yMax] / 1000.0}]]
set text [join $patched \n]
if {![regexp {\n  OBS\n.*?\n  END\n} $text]} {
  error "abstract: no obstruction section in $lef"
}
set obstruction "\n  OBS\n"
foreach layer {li1 met1 met2 met3 met4} {
  append obstruction "    LAYER $layer ;\n$rect\n"
}
append obstruction "  END\n"
regsub {\n  OBS\n.*?\n  END\n} $text $obstruction text
set patched [split $text \n]
set handle [open $lef w]
puts -nonewline $handle [join $patched \n]
close $handle
puts "abstract: $lef from $source.odb, $inputs input pins with antenna gate area"

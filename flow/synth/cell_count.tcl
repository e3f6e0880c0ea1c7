# Cell count from a Yosys stat report: total, buffers, ties and the rest

set file [lindex $argv 0]
set handle [open $file]
set text [read $handle]
close $handle

set total ""
set buffers 0
set ties 0
set flops 0
set area ""
foreach line [split $text \n] {
  if {[regexp {^\s+(\d+)\s+\S+\s+cells$} $line -> count]} {
    set total $count
  } elseif {[regexp {^\s+(\d+)\s+\S+\s+sky130_fd_sc_hd__(\w+)$} $line -> count cell]} {
    if {[regexp {^(clk)?buf_\d+$} $cell]} {
      incr buffers $count
    } elseif {$cell eq "conb_1"} {
      incr ties $count
    } elseif {[regexp {^s?df} $cell]} {
      incr flops $count
    }
  } elseif {[regexp {Chip area for module .*: ([0-9.]+)} $line -> value]} {
    set area $value
  }
}
if {$total eq "" || $area eq ""} {
  puts stderr "cell_count: no cell total or chip area in $file"
  exit 1
}

puts [format "%-28s %8d" "cells" $total]
puts [format "%-28s %8d" "buffers" $buffers]
puts [format "%-28s %8d" "ties" $ties]
puts [format "%-28s %8d" "cells without buffers, ties" [expr {$total - $buffers - $ties}]]
puts [format "%-28s %8d" "flops" $flops]
puts [format "%-28s %8.0f" "cell area (um2)" $area]

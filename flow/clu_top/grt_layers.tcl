# Global-route layer adjustments for the top
# The same reserves as the strip's. With no reserve the global router put
# 1.6 m of the 3.8 m of wire on met1 and the detailed router's first pass
# left 124,589 violations (R08 trial). With 0.30 on met1 alone R27's first
# pass left 102,882, and with these 73,278 on the same tree database, with
# no overflow on the wider die of the square strips (23% of the tracks).
# Applied only after placement, because the placer reads them too.
set_global_routing_layer_adjustment met1 0.5
set_global_routing_layer_adjustment met2 0.3
set_global_routing_layer_adjustment met3 0.1

# Global route with a congestion report
# Writes the router's layer table and the overflow by 100 um tile to
# reports/STAGE.congestion.txt, also when the router stops on congestion
# (GRT-0116) or fails, and then passes the router's error on.
proc route_globally {stage args} {
  set regions [stage_report $stage.congestion.rpt]
  file delete $regions
  utl::teeStringBegin
  set failed [catch {global_route -verbose -congestion_report_file $regions {*}$args} message]
  set text [utl::teeStringEnd]

  set table {}
  set inside 0
  foreach line [split $text \n] {
    if {[string match *GRT-0096* $line]} {
      set inside 1
    }
    if {$inside} {
      lappend table $line
      if {[string match Total* $line]} {
        break
      }
    }
  }
  if {![llength $table]} {
    set table [list "no congestion table from the global router: $message"]
  }

  # Overflow by tile, from the router's list of congested edges
  array set tiles {}
  if {[file exists $regions]} {
    set handle [open $regions]
    while {[gets $handle line] >= 0} {
      if {[regexp {violation type: (\w+)} $line -> direction]} {
        set direction [string tolower $direction]
      } elseif {[regexp {overflow:(\d+)} $line -> count]} {
      } elseif {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\)} $line -> x y]} {
        set key [format "%5d %5d %-10s" [expr {int($x / 100) * 100}] [expr {int($y / 100) * 100}] $direction]
        if {![info exists tiles($key)]} {
          set tiles($key) 0
        }
        incr tiles($key) $count
      }
    }
    close $handle
  }
  set hotspots {}
  foreach key [array names tiles] {
    lappend hotspots [list $key $tiles($key)]
  }
  set hotspots [lsort -integer -decreasing -index 1 $hotspots]

  # The router lists at most 10,000 congested edges in each direction, so
  # the tiles can add up to less than the table's total.
  set handle [open [stage_report $stage.congestion.txt] w]
  puts $handle [join $table \n]
  puts $handle "\nOverflow by 100 um tile (x and y of the lower left corner in um), worst 20 of [llength $hotspots]:"
  foreach entry [lrange $hotspots 0 19] {
    lassign $entry key count
    puts $handle [format "  %s  %6d" $key $count]
  }
  close $handle

  if {$failed} {
    error "$stage: global route failed, see [stage_report $stage.congestion.txt]: $message"
  }
}

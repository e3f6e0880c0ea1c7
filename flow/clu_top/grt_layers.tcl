# Global-route layer adjustments for the top
# met1 keeps 70% of its tracks. With no reserve the global router put 1.6 m
# of the 3.8 m of wire on met1, up to 43 guides in a 6.9 um cell of about
# 15 free tracks where the cells are densest, and the detailed router's
# first pass left 124,589 violations (95,458 on met1). With 0.30 it left
# 82,923 (45,313 on met1) on the same placement, which is still far from
# converging. Larger reserves leave more overflow: the strip's set stopped
# the router with GRT-0229, and 0.45 on met1 alone pushed nets across the
# SRAMs. Applied only after placement, because the placer reads them too.
set_global_routing_layer_adjustment met1 0.30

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

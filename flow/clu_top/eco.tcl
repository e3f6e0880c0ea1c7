# clu_top hold ECO on the routed design
# Reads the routed database (5_route.odb) with the extracted parasitics of
# both corners from the finish stage (6_final_slow.spef, 6_final_fast.spef;
# fill cells add no nets, so the nets match), repairs hold, legalizes only
# the new and resized cells, reroutes only the nets that changed and writes
# 5_3_eco.odb. The finish stage then runs again from it (FINISH_SOURCE).
#
# Why: the tree stage balances on placement estimates, and the routed
# tree's arrivals differ from them. R29's routed top missed hold by
# -1.105 ns at the slow corner and -0.488 ns at the fast corner, in the
# north band's capture registers into the skid registers behind the gate
# copies, with setup limited elsewhere (the join's link logic).
source [file join [file dirname [info script]] setup.tcl]
source $::repo_root/flow/common/routing.tcl

set ::clock_tree_built 1
open_top 5_route.odb
foreach corner {slow fast} {
  set spef $::build_dir/6_final_$corner.spef
  if {![file exists $spef]} {
    error "eco: $spef is missing, run the finish stage's corner sessions first"
  }
  read_spef -corner $corner $spef
}

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# Hold at both corners, with clk_ctrl's paths aside as in the tree stage
# (both corners loaded mix that clock's latencies), then clk_ctrl's own
# paths in the corner sessions below.
set hold_before_slow [sta::worst_slack -min -scene slow]
set hold_before_fast [sta::worst_slack -min -scene fast]
set setup_before [sta::worst_slack -max -scene slow]
global_route -start_incremental
set divided [get_clocks {clk_ctrl clk_ctrl_out}]
set_false_path -hold -from $divided
set_false_path -hold -to $divided
repair_timing -hold -hold_margin 0.05 -setup_margin 0.0

# Only the new and resized cells move
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
# A site of room on each side of a new or resized cell, so that it does
# not take the access of a routed neighbour's pins (the first trial stopped
# in the router on such a pin, DRT-1231)
set_placement_padding -instances [lmap inst $changed {$inst getName}] -left 1 -right 1
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![$inst isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose -report_file_name [stage_report 5_3_eco.check_placement.txt]

# Reroute the nets of the changed cells and of their neighbours
# A cell placed next to a routed one can leave a pin of the neighbour
# without an access point, and the router then stops with DRT-1231, on a
# net that was not touched (seen here on the first trial). The nets of
# every cell within 3 um of a changed one are rerouted as well.
proc eco_net_set {insts} {
  set nets {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && $net ne "" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  return $nets
}
proc eco_destroy_wires {nets} {
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne ""} {
      odb::dbWire_destroy $wire
    }
  }
}
# ECO_EXTRA_INSTS names cells whose pins the router found without an
# access point in an earlier trial; their surroundings are rerouted too.
set around $changed
if {[info exists ::env(ECO_EXTRA_INSTS)]} {
  foreach name [split [string trim $::env(ECO_EXTRA_INSTS)]] {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || $inst eq ""} {
      error "eco: ECO_EXTRA_INSTS names $name, which is not in the design"
    }
    lappend around $inst
  }
}
set margin [$block micronsToDbu 3]
set boxes {}
foreach inst $around {
  set box [$inst getBBox]
  lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
set touched {}
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x0 [$box xMin]; set y0 [$box yMin]; set x1 [$box xMax]; set y1 [$box yMax]
  foreach b $boxes {
    lassign $b bx0 by0 bx1 by1
    if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
      lappend touched $inst
      break
    }
  }
}
set nets [eco_net_set $touched]
eco_destroy_wires $nets
global_route -end_incremental
global_connect

# The router's error carries only its code, so a pin without access is
# read from the log and named in the error. A second route in the same
# session, after the first stopped, started over on the whole design
# (85,646 violations after its first pass), so there is no retry here.
utl::teeStringBegin
set failed [catch {route_in_detail} message]
set text [utl::teeStringEnd]
if {$failed} {
  if {[regexp {Pin (\S+) does not have access point} $text -> pin]} {
    error "eco: detailed route stopped, $pin has no access point ($message)"
  }
  error "eco: detailed route stopped: $message"
}
set drc [detailed_route_num_drvs]
write_stage 5_3_eco.odb

set summary [format "5_3_eco: %d cells new or resized, %d nets rerouted, %d routing violations; before: hold %.3f ns slow, %.3f ns fast, setup %.3f ns slow (extracted)" \
  [llength $changed] [dict size $nets] $drc $hold_before_slow $hold_before_fast $setup_before]
set handle [open [stage_report 5_3_eco.summary.txt] w]
puts $handle $summary
close $handle
puts $summary

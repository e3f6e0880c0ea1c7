# Clock gate copies by sink location, before the tree

# A gate whose flops are spread wide gets a deep tree of its own, and the
# tree builder then clocks the gate well before the registers that launch
# its enable. We split such a gate's flops into location clusters of at
# most max_sinks and give each cluster its own copy of the gate, placed at
# the cluster's centre and wired to the original's CLK, GATE and SCE nets.
proc clone_clock_gates {max_sinks report_file} {
  if {![string is integer -strict $max_sinks] || $max_sinks < 1} {
    error "clone_clock_gates: max_sinks must be a positive integer, not '$max_sinks'"
  }
  set block [ord::get_db_block]

  # Gates
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match *sdlclkp* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  if {[llength $gates] == 0} {
    error "clone_clock_gates: the design has no clock gate (sdlclkp)"
  }
  set gates [lsort -command clock_gate_compare_names $gates]

  set lines {}
  lappend lines [format "%-52s %-26s %6s %6s  %s" gate master sinks clones "sinks (original, copies)"]
  set total_clones 0
  foreach gate $gates {
    set gate_name [$gate getName]
    set master [$gate getMaster]
    set output [$gate findITerm GCLK]
    if {$output eq "NULL" || $output eq ""} {
      error "clone_clock_gates: $gate_name ([$master getName]) has no GCLK pin"
    }
    set net [$output getNet]
    if {$net eq "NULL" || $net eq ""} {
      error "clone_clock_gates: $gate_name has nothing on GCLK"
    }
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] ni {POWER GROUND}} {
        lappend sinks $iterm
      }
    }
    set sink_count [llength $sinks]
    if {$sink_count == 0} {
      error "clone_clock_gates: GCLK net [$net getName] of $gate_name has no sinks"
    }

    if {$sink_count <= $max_sinks} {
      lappend lines [format "%-52s %-26s %6d %6d  %s" $gate_name [$master getName] \
        $sink_count 0 $sink_count]
      continue
    }

    # Location clusters
    set points {}
    foreach iterm $sinks {
      set box [[$iterm getInst] getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] \
        [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
    }
    set cluster_count [expr {($sink_count + $max_sinks - 1) / $max_sinks}]
    set clusters [clock_gate_bisect $points $cluster_count]

    # The original gate keeps the cluster nearest to it
    lassign [$gate getLocation] gate_x gate_y
    set nearest 0
    set best_distance {}
    set index 0
    foreach cluster $clusters {
      lassign [clock_gate_centroid $cluster] x y
      set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best_distance $distance
        set nearest $index
      }
      incr index
    }

    # Copies of the gate
    set kept_count 0
    set counts {}
    set clone_number 0
    set index 0
    foreach cluster $clusters {
      if {$index == $nearest} {
        set kept_count [llength $cluster]
        incr index
        continue
      }
      incr clone_number
      set clone_name ${gate_name}_clone$clone_number
      set net_name [$net getName]_clone$clone_number
      if {[$block findInst $clone_name] ne "NULL" || [$block findNet $net_name] ne "NULL"} {
        error "clone_clock_gates: $clone_name or $net_name already exists"
      }
      set clone [odb::dbInst_create $block $master $clone_name]
      foreach iterm [$gate getITerms] {
        set pin_net [$iterm getNet]
        if {$iterm eq $output || $pin_net eq "NULL"} {
          continue
        }
        [$clone findITerm [[$iterm getMTerm] getName]] connect $pin_net
      }
      set clone_net [odb::dbNet_create $block $net_name]
      $clone_net setSigType [$net getSigType]
      [$clone findITerm GCLK] connect $clone_net
      foreach point $cluster {
        set iterm [lindex $point 2]
        $iterm disconnect
        $iterm connect $clone_net
      }

      # Centre on the cluster, detailed placement legalizes it later
      lassign [clock_gate_centroid $cluster] x y
      set x [expr {$x - [$master getWidth] / 2}]
      set y [expr {$y - [$master getHeight] / 2}]
      $clone setLocation $x $y
      $clone setPlacementStatus PLACED
      lappend counts [llength $cluster]
      incr index
    }
    incr total_clones $clone_number
    lappend lines [format "%-52s %-26s %6d %6d  %s" $gate_name [$master getName] \
      $sink_count $clone_number [join [concat $kept_count $counts] " "]]
  }

  lappend lines ""
  lappend lines "[llength $gates] clock gates, $total_clones copies added, at most $max_sinks sinks per gate"
  set handle [open $report_file w]
  puts $handle [join $lines \n]
  close $handle
  puts "clone_clock_gates: [lindex $lines end]"

  if {$total_clones > 0} {
    detailed_placement
  }
  return $total_clones
}

proc clock_gate_compare_names {first second} {
  return [string compare [$first getName] [$second getName]]
}

proc clock_gate_centroid {points} {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  set count [llength $points]
  return [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
}

# Recursive bisection across the wider side of each group. The cut is
# placed in proportion to the clusters on each side, so no cluster ends
# up larger than the caller's limit.
proc clock_gate_bisect {points count} {
  if {$count <= 1} {
    return [list $points]
  }
  set x_values [lmap point $points {lindex $point 0}]
  set y_values [lmap point $points {lindex $point 1}]
  set x_span [expr {[tcl::mathfunc::max {*}$x_values] - [tcl::mathfunc::min {*}$x_values]}]
  set y_span [expr {[tcl::mathfunc::max {*}$y_values] - [tcl::mathfunc::min {*}$y_values]}]
  set axis [expr {$x_span >= $y_span ? 0 : 1}]
  set sorted [lsort -integer -index $axis $points]

  set first_count [expr {$count / 2}]
  set cut [expr {round(double([llength $points]) * $first_count / $count)}]
  return [concat \
    [clock_gate_bisect [lrange $sorted 0 [expr {$cut - 1}]] $first_count] \
    [clock_gate_bisect [lrange $sorted $cut end] [expr {$count - $first_count}]]]
}

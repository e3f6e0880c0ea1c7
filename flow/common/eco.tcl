# ECO procedures shared by both levels
# An ECO round works on a routed database in one session: it records the
# cells as they stand, makes its edits inside an incremental global route,
# legalizes only the new and resized cells, reroutes only the nets whose
# pins changed (and those of their neighbours) and stops on any router
# error. Each level's eco.tcl says which edits it makes and why.

# Extracted parasitics of each corner loaded, from the finish stage's
# corner sessions on the ECO's source database (fill cells add no nets, so
# the nets match)
proc eco_read_parasitics {corners source} {
  foreach corner $corners {
    set spef $::build_dir/6_final_$corner.spef
    if {![file exists $spef]} {
      error "eco: $spef is missing, run the finish stage's corner sessions on $source first"
    }
    read_spef -corner $corner $spef
  }
}

# Master of every cell, to find the new and resized ones later
proc eco_snapshot {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

proc eco_changed {snapshot} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $snapshot $name] || [dict get $snapshot $name] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    }
  }
  return $changed
}

# Only the new and resized cells move. A site of room on each side of each
# keeps it from taking the access of a routed neighbour's pins (at the top
# the router stopped on such a pin, DRT-1231, before the padding).
proc eco_legalize {changed report} {
  set changed_names [dict create]
  foreach inst $changed {
    dict set changed_names [$inst getName] 1
  }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $changed_names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  if {[llength $changed]} {
    # Passed as objects: a name with brackets, listed, is read as a pattern
    set_placement_padding -instances [lmap inst $changed {sta::find_instance [$inst getName]}] -left 1 -right 1
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose -report_file_name $report
}

# Signal nets on the pins of the given cells
proc eco_net_set {insts} {
  set nets [dict create]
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

# Cells within margin_um of any of the given ones, themselves included
# The grown boxes are kept in 20 um tiles, so that each cell is compared
# only with the boxes of the tiles it touches.
proc eco_neighbours {insts margin_um} {
  set block [ord::get_db_block]
  set margin [$block micronsToDbu $margin_um]
  set tile [$block micronsToDbu 20]
  array set grid {}
  foreach inst $insts {
    set box [$inst getBBox]
    set b [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    lassign $b bx0 by0 bx1 by1
    for {set tx [expr {$bx0 / $tile}]} {$tx <= $bx1 / $tile} {incr tx} {
      for {set ty [expr {$by0 / $tile}]} {$ty <= $by1 / $tile} {incr ty} {
        lappend grid($tx,$ty) $b
      }
    }
  }
  set near {}
  foreach inst [$block getInsts] {
    if {[$inst isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set x0 [$box xMin]; set y0 [$box yMin]; set x1 [$box xMax]; set y1 [$box yMax]
    set found 0
    for {set tx [expr {$x0 / $tile}]} {$tx <= $x1 / $tile && !$found} {incr tx} {
      for {set ty [expr {$y0 / $tile}]} {$ty <= $y1 / $tile && !$found} {incr ty} {
        if {![info exists grid($tx,$ty)]} {
          continue
        }
        foreach b $grid($tx,$ty) {
          lassign $b bx0 by0 bx1 by1
          if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
            set found 1
            break
          }
        }
      }
    }
    if {$found} {
      lappend near $inst
    }
  }
  return $near
}

# Extra cells whose nets join the rerouted set: cells whose pins the
# router found without an access point in an earlier trial, named
# (ECO_EXTRA_INSTS) or by the start of their names (ECO_EXTRA_PREFIXES)
proc eco_extra_insts {} {
  set block [ord::get_db_block]
  set insts {}
  if {[info exists ::env(ECO_EXTRA_INSTS)]} {
    foreach name [split [string trim $::env(ECO_EXTRA_INSTS)]] {
      set inst [$block findInst $name]
      if {$inst eq "NULL" || $inst eq ""} {
        error "eco: ECO_EXTRA_INSTS names $name, which is not in the design"
      }
      lappend insts $inst
    }
  }
  if {[info exists ::env(ECO_EXTRA_PREFIXES)]} {
    foreach prefix [split [string trim $::env(ECO_EXTRA_PREFIXES)]] {
      set found 0
      foreach inst [$block getInsts] {
        if {[string first $prefix [$inst getName]] == 0} {
          lappend insts $inst
          incr found
        }
      }
      if {!$found} {
        error "eco: no cell name starts with $prefix (ECO_EXTRA_PREFIXES)"
      }
    }
  }
  return $insts
}

# Destroys the wires of the nets of the changed cells and of every cell
# within margin_um of one (clock nets only where a changed cell is on
# them), ends the incremental global route and routes in
# detail. A second route in the same session, after a first one stopped,
# started over on the whole design (R29, 85,646 violations after its first
# pass), so there is no retry: the router's error is named and the stage
# stops. grt_args go to the end of the incremental global route. Returns
# the number of nets rerouted.
proc eco_reroute {changed margin_um {grt_args {}}} {
  set around [concat $changed [eco_extra_insts]]
  # Clock nets are rerouted only where a changed cell sits on them: R30's
  # top rounds rerouted the clock nets of every cell near a change and
  # moved the latest capture register's clock by up to 0.17 ns.
  set own [eco_net_set $around]
  set nets $own
  dict for {name net} [eco_net_set [eco_neighbours $around $margin_um]] {
    if {[$net getSigType] ne "CLOCK" || [dict exists $own $name]} {
      dict set nets $name $net
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne ""} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental {*}$grt_args
  global_connect

  utl::teeStringBegin
  set failed [catch {route_in_detail} message]
  set text [utl::teeStringEnd]
  if {$failed} {
    if {[regexp {Pin (\S+) does not have access point} $text -> pin]} {
      error "eco: detailed route stopped, $pin has no access point ($message)"
    }
    error "eco: detailed route stopped: $message"
  }
  return [dict size $nets]
}

# Antenna violations of the routed nets, by net name, read from
# check_antennas' report; the count must match the checker's own
proc eco_antenna_nets {report} {
  set count [check_antennas -report_file $report]
  set names {}
  set handle [open $report]
  while {[gets $handle line] >= 0} {
    if {[regexp {^Net: (\S+)} $line -> name]} {
      set net $name
    } elseif {[string match *VIOLATED* $line]} {
      dict set names $net 1
    }
  }
  close $handle
  if {[dict size $names] != $count} {
    error "eco: $report lists [dict size $names] nets with violations, the checker counted $count"
  }
  return [dict keys $names]
}

# Ports that meet a cell other than a buffer or a delay cell: the ports
# that sign-off's electrical check asks a buffer for.
# Supplies and clock ports are left out. Each is named with its loads.
proc eco_unbuffered_ports {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    set name [$bterm getName]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || $name in $clock_ports} {
      continue
    }
    # Antenna diodes load no logic, so they are left out
    set loads {}
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$master getName] ne $::diode_cell} {
        lappend loads [$master getName]
      }
    }
    set buffered [expr {[llength $loads] > 0}]
    foreach load $loads {
      if {![regexp {__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)} $load]} {
        set buffered 0
      }
    }
    if {!$buffered} {
      lappend ports "$name ([join $loads {, }])"
    }
  }
  return $ports
}

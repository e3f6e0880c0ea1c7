# sky130hd views, corners and layer RC

set ::repo_root [file normalize [file join [file dirname [info script]] .. ..]]
set ::platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set ::kit_dir $::env(PDK_ROOT)/sky130A

# Block and build folders
if {![info exists ::env(BLOCK)]} {
  error "BLOCK is not set (clu_strip or clu_top)"
}
set ::block $::env(BLOCK)
if {[info exists ::env(BUILD_DIR)]} {
  set ::build_dir [file normalize $::env(BUILD_DIR)]
} else {
  set ::build_dir $::repo_root/build/$::block
}
file mkdir $::build_dir $::build_dir/reports $::build_dir/logs

# Standard cells
set ::tech_lef $::platform_dir/lef/sky130_fd_sc_hd.tlef
set ::cell_lef $::platform_dir/lef/sky130_fd_sc_hd_merged.lef
set ::cell_gds $::platform_dir/gds/sky130_fd_sc_hd.gds
set lib_dir $::kit_dir/libs.ref/sky130_fd_sc_hd/lib
set ::lib(ss) $lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
set ::lib(tt) $lib_dir/sky130_fd_sc_hd__tt_025C_1v80.lib
set ::lib(ff) $lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib

# SRAM macros
# The flow reads run-time copies made by 'make platform': the Liberty copy
# drops the 0.04 ns slew limit on address and mask pins, which no driver
# meets at the slow corner, and the LEF copy gives every input pin an
# antenna gate area, so that antenna repair protects nets into the macro.
set ::sram_names {sky130_sram_1kbyte_1rw1r_8x1024_8 sky130_sram_2kbyte_1rw1r_32x512_8}
set ::sram_view_dir $::repo_root/build/platform
foreach name $::sram_names {
  set ::sram_lef($name) $::sram_view_dir/$name.lef
  set ::sram_lib($name) $::sram_view_dir/${name}_TT_1p8V_25C.lib
  set ::sram_gds($name) $::kit_dir/libs.ref/sky130_sram_macros/gds/$name.gds
}

# Corners
# Each flow corner pairs a Liberty corner with the matching extraction
# rules: slow with max RC, fast with min RC, typical with nominal.
array set ::corner_lib {slow ss typical tt fast ff}
array set ::corner_rc {slow max typical nom fast min}
set ::rcx_rules_dir $::kit_dir/libs.tech/openlane
# The resizer buffers long data wires with the weakest buffers it may use:
# R31's top placed 702 clkbuf_1 and 306 clkbuf_2 on long nets, one chain of
# 20 of them costing 5 ns on a lane's path into the record buffer. The
# clock buffers are kept for the clock tree, which names its own.
set ::dont_use_cells {
  sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8
  sky130_fd_sc_hd__lpflow_*
  sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2
}

# Routing layers and sites
set ::site unithd
set ::tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set ::tie_cell sky130_fd_sc_hd__conb_1
set ::fill_cells {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
set ::decap_cells {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3}
set ::diode_cell sky130_fd_sc_hd__diode_2
set ::clock_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}

# Read LEF for the cells and the given macros
proc read_platform_lef {{macros {}}} {
  read_lef $::tech_lef
  read_lef $::cell_lef
  foreach name $macros {
    if {![file exists $::sram_lef($name)]} {
      error "$::sram_lef($name) is missing, run 'make platform' first"
    }
    read_lef $::sram_lef($name)
  }
}

# Read Liberty for each corner, in the order given (the first one is the
# default for reports); the SRAMs have a typical view only, read into every corner
proc read_platform_lib {corners {macros {}}} {
  define_corners {*}$corners
  foreach corner $corners {
    read_liberty -corner $corner $::lib($::corner_lib($corner))
    foreach name $macros {
      read_liberty -corner $corner $::sram_lib($name)
    }
  }
}

proc read_platform {corners {macros {}}} {
  read_platform_lef $macros
  read_platform_lib $corners $macros
}

# Layer RC from the kit's extraction rules
# Each routing layer is taken at minimum width with one free track on each
# side, between wires on the layers above and below (met5 over met4). The
# rules number their layers from li1 as Metal 1, and give resistance in
# kohm/um and capacitance in pF/um per side.
proc calibre_layer_rc {rc} {
  set file $::rcx_rules_dir/rules.openrcx.sky130A.$rc.calibre
  set handle [open $file]
  set lines [split [read $handle] \n]
  close $handle

  set layers {met1 2 0.34 0.14 met2 3 0.46 0.14 met3 4 0.68 0.30 met4 5 0.92 0.30 met5 6 3.40 1.60}
  set result {}
  foreach {layer number pitch width} $layers {
    if {$number < 6} {
      set title "Metal $number OVER [expr {$number - 1}] UNDER [expr {$number + 1}]"
    } else {
      set title "Metal $number OVER [expr {$number - 1}]"
    }
    set start [lsearch -exact $lines $title]
    if {$start < 0} {
      error "$file has no table '$title'"
    }
    set spacing [expr {2 * $pitch - $width}]
    set best {}
    for {set index [expr {$start + 2}]} {![string match END* [lindex $lines $index]]} {incr index} {
      lassign [lindex $lines $index] distance coupling fringe resistance
      if {![string is double -strict $resistance]} {
        error "$file: cannot read '[lindex $lines $index]' under '$title'"
      }
      set gap [expr {abs($distance - $spacing)}]
      if {$best eq "" || $gap < [lindex $best 0]} {
        set best [list $gap $coupling $fringe $resistance]
      }
    }
    lassign $best gap coupling fringe resistance
    lappend result $layer [expr {$resistance}] [expr {2.0 * ($coupling + $fringe)}]
  }
  return $result
}

proc set_platform_rc {corners} {
  foreach corner $corners {
    foreach {layer resistance capacitance} [calibre_layer_rc $::corner_rc($corner)] {
      set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance $capacitance
    }
    # The rules hold no via resistance, so the platform's calibrated values stay
    set_layer_rc -corner $corner -via mcon -resistance 9.249146E-3
    set_layer_rc -corner $corner -via via -resistance 4.5E-3
    set_layer_rc -corner $corner -via via2 -resistance 3.368786E-3
    set_layer_rc -corner $corner -via via3 -resistance 0.376635E-3
    set_layer_rc -corner $corner -via via4 -resistance 0.00580E-3
    set_wire_rc -corner $corner -signal -layers {met2 met3}
    set_wire_rc -corner $corner -clock -layers {met3 met4}
  }
}

# Corners for repair: slow and fast
proc define_repair_corners {{macros {}}} {
  read_platform {slow fast} $macros
}

# Database in, database out
proc read_stage {name} {
  set path $::build_dir/$name
  if {![file exists $path]} {
    error "$path is missing, run the earlier stage first"
  }
  read_db $path
}

proc write_stage {name} {
  write_db $::build_dir/$name
}

proc stage_report {name} {
  return $::build_dir/reports/$name
}

# Dont-use list as lib cells
proc set_platform_dont_use {} {
  foreach pattern $::dont_use_cells {
    set cells [get_lib_cells -quiet */$pattern]
    if {[llength $cells]} {
      set_dont_use $cells
    }
  }
}

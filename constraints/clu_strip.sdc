# clu_strip constraints, modes func (default), shift and flow

if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} else {
  set mode func
}
if {$mode ni {func shift flow}} {
  error "clu_strip.sdc: unknown mode '$mode'"
}

# clk_core
if {$mode eq "shift"} {
  set period 40.0
} else {
  set period 13.333
}
create_clock -name clk_core -period $period [get_ports clk_core]
set_clock_uncertainty -setup 0.4 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk_core]
}

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test mode
# Functional mode keeps the scan muxes on the data input and shift mode on
# the chain. The flow leaves scan_en free so that repair sees both sets of
# paths, the shift paths included for hold.
if {$mode eq "func"} {
  # Scan enable is low in functional operation
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  # Scan enable is high while the tester shifts the chains
  set_case_analysis 1 [get_ports scan_en]
}

# Drivers and loads
# A timing view is written without a driver on the clock port, because
# write_timing_model would add that cell's delay to every arc of the view.
set inputs [all_inputs -no_clocks]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X $inputs
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [get_ports clk_core]
}
set_load 0.010 [all_outputs]

# Port budgets
# The top takes half the period on the way into a strip and 60% on the
# way out. Every strip port is registered inside the strip, and
# rst_core_n is the top's synchronized reset, so it is timed like data.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]
set input_budget [expr {0.50 * $period}]
set output_budget [expr {0.60 * $period}]
set_input_delay {*}$outside -max $input_budget $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max $output_budget [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]

# Rebudget
# The ports on which the flat timing of R35's routed layouts found the top
# using more than its share take the top's figure there with some margin,
# and the strip keeps the rest of the period.
set port_shares {slice_hold output 0.78 link_* output 0.66 rst_core_n input 0.65 scan_* input 0.75}
foreach {ports direction share} $port_shares {
  foreach port [get_ports $ports] {
    if {[get_property $port direction] ne $direction} continue
    if {$direction eq "input"} {
      set_input_delay {*}$outside -max [expr {$share * $period}] $port
    } else {
      set_output_delay {*}$outside -max [expr {$share * $period}] $port
    }
  }
}

# Scan enable in the flow
# The flat timing holds scan_en by case analysis in both modes, as sign-off
# does, so the top's 9.559 ns behind the scan share was measured on
# scan_in. scan_en keeps the share in the sign-off modes, where it times
# nothing. The flow leaves it free and gives it the default half period,
# because at the scan share R41's strip placed at -2.106 ns on the scan
# enable net.
if {$mode eq "flow"} {
  set_input_delay {*}$outside -max $input_budget [get_ports scan_en]
}

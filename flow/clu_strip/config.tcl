# Strip settings, shared by the flow stages and the floorplan check

# Outline
# Square and sized for 34% after the tree, not the plan's 1.5:1 at 50%.
# At 57% after the tree the global route overflowed on every setting tried
# (R19, R23, R24), and at 40% on the tall outline met2 and met4 still
# overflowed while met1 and met3 had room (R25): the strip's wires run
# mostly north to south, and the vertical layers have fewer tracks. The
# square outline shortens them (R27). The allowance is what scan, repair
# and the tree added in R23 (419,700 to 577,600 um2). At 38% the R31
# netlist's placement estimate ended at 70.9% of the tracks with an
# overflow of 8,062 and its global route at 11,158; at 34% (R32), with
# two relief rounds, the estimate read 65.6% and 1,753.
set ::strip(utilization) 0.34
set ::strip(aspect) 1.0
set ::strip(tree_repair_allowance) 0.38
set ::strip(tap_pitch_um) 28.0
set ::strip(width_step_um) 9.20
set ::strip(height_step_um) 10.88
set ::strip(margin_x_um) 5.52
set ::strip(margin_y_um) 5.44

# Routing
set ::strip(min_layer) met1
set ::strip(max_layer) met4
set ::strip(clock_min_layer) met3
set ::strip(pin_layer_vertical) met2
set ::strip(pin_layer_horizontal) met3
set ::strip(supply_pin_layer) met4

# Pin sides
# Slice pins face the north band, every other port faces the join band.
set ::strip(north_ports) {slice_*}
set ::strip(centre_ports) {clk_core rst_core_n}
set ::strip(south_ports) {clo_* link_* scan_* clk_core rst_core_n}

# Power grid
set ::strip(power_net) VPWR
set ::strip(ground_net) VGND
set ::strip(rail_width_um) 0.48
set ::strip(strap_width_um) 1.60
set ::strip(strap_pitch_um) 27.14
set ::strip(strap_offset_um) 13.57

# Placement
# A little above the utilization, so that the cells cover the core instead
# of packing into a block in its middle
set ::strip(place_density) 0.37
set ::strip(hold_margin_ns) 0.05
set ::strip(setup_margin_ns) 0.0

# Scan
set ::strip(scan_chains) 2

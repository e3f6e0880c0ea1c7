# Strip settings, shared by the flow stages and the floorplan check

# Outline
# Sized for 40% after the tree, not the plan's 50%. At 57% after the tree
# the global route overflowed on every setting tried (R19, R23, R24), with
# met2 demand above its tracks over the whole middle of the strip. The
# allowance is what scan, repair and the tree added in R23 (419,700 to
# 577,600 um2).
set ::strip(utilization) 0.40
set ::strip(aspect) 1.5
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
set ::strip(place_density) 0.45
set ::strip(hold_margin_ns) 0.05
set ::strip(setup_margin_ns) 0.0

# Scan
set ::strip(scan_chains) 2

# Strip power grid: met1 rails, met4 straps, met4 block pins

set power $::strip(power_net)
set ground $::strip(ground_net)

add_global_connection -net $power -pin_pattern {^VPWR$} -power
add_global_connection -net $power -pin_pattern {^VPB$}
add_global_connection -net $ground -pin_pattern {^VGND$} -ground
add_global_connection -net $ground -pin_pattern {^VNB$}
global_connect

set_voltage_domain -name CORE -power $power -ground $ground
define_pdn_grid -name core_grid -voltage_domains CORE -pins $::strip(supply_pin_layer)
add_pdn_stripe -grid core_grid -layer met1 -width $::strip(rail_width_um) -followpins
add_pdn_stripe -grid core_grid -layer met4 -width $::strip(strap_width_um) \
  -pitch $::strip(strap_pitch_um) -offset $::strip(strap_offset_um)
add_pdn_connect -grid core_grid -layers {met1 met4}
pdngen

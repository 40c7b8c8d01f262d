# spx power grid

# Connect supplies
add_global_connection -net $power_net -inst_pattern {.*} -pin_pattern {^VPWR$} -power
add_global_connection -net $power_net -inst_pattern {.*} -pin_pattern {^VPB$}
add_global_connection -net $power_net -inst_pattern {.*} -pin_pattern {^vccd1$}
add_global_connection -net $ground_net -inst_pattern {.*} -pin_pattern {^VGND$} -ground
add_global_connection -net $ground_net -inst_pattern {.*} -pin_pattern {^VNB$}
add_global_connection -net $ground_net -inst_pattern {.*} -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -power $power_net -ground $ground_net

# Build the core grid
# Met1 rails, met4 straps north-south and met5 straps east-west; the met5 straps reach the west and east
# core edges, where the SoC feeds the block.
define_pdn_grid -name core -voltage_domains Core -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -pitch 5.44 -offset 0 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 27.14 -offset 13.57
add_pdn_stripe -grid core -layer met5 -width 1.6 -pitch 27.2 -offset 13.6
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# Join the SRAM supply pins
# The met5 straps run across every SRAM and land on its met4 vccd1 and vssd1 pins.
define_pdn_grid -name sram -voltage_domains Core -macro -cells $macro_masters \
  -orient {R0 MX} -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

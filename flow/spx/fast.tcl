# spx fast grade settings: 100 MHz on the updated kit, from synthesis on

# Updated kit, with the banned cells kept out of every step
source [file join [file dirname [info script]] kit.tcl]
lappend dont_use_cells {*}$banned_cells

# Floorplan
# The outline, pins and macro places are the 78 MHz block's. The utilisation that the netlist would give
# is only reported; the band is wide because the faster netlist is larger in the same outline.
set utilisation_band {0.40 0.60}

# Placement
# Port buffers go in before the timing-driven placement and their port nets are held, so that each
# port net stays beside its pin and the timing models carry its transition.
set hold_port_buffers 1

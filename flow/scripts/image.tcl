# Layout picture

set lef_dir $env(FLOW_HOME)/platforms/sky130hd/lef
read_lef $lef_dir/sky130_fd_sc_hd.tlef
read_lef $lef_dir/sky130_fd_sc_hd_merged.lef
foreach lef [glob $env(FLOW_VIEWS)/*.lef] { read_lef $lef }
read_def $env(FLOW_DEF)

# Show cells, macros and blockages without taps and fillers, and signal routes only when asked
set image [file normalize $env(FLOW_IMAGE)]
file delete $image
set options [list -display_option {Instances/Physical/* false}]
if {[info exists env(FLOW_IMAGE_ROUTES)] && $env(FLOW_IMAGE_ROUTES)} {
  lappend options -display_option {Nets/Power false} -display_option {Nets/Ground false}
} else {
  lappend options -display_option {Nets/* false}
}
save_image -width 1400 {*}$options $image
if {![file exists $image]} {
  error "image: no picture written"
}
puts "image: wrote $image"

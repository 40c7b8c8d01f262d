# Placement picture

set lef_dir $env(FLOW_HOME)/platforms/sky130hd/lef
read_lef $lef_dir/sky130_fd_sc_hd.tlef
read_lef $lef_dir/sky130_fd_sc_hd_merged.lef
foreach lef [glob $env(FLOW_VIEWS)/*.lef] { read_lef $lef }
read_def $env(FLOW_DEF)

# Show cells, macros and blockages without nets and taps
set image [file normalize $env(FLOW_IMAGE)]
file delete $image
save_image -width 1400 -display_option {Nets/* false} -display_option {Instances/Physical/* false} $image
if {![file exists $image]} {
  error "image: no picture written"
}
puts "image: wrote $image"

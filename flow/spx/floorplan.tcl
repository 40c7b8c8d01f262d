# spx floorplan

# Measure cell and macro area
set macro_area 0.0
set cell_area 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
      set master [[ord::get_db] findMaster $twin]
      set area [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
    }
    set cell_area [expr {$cell_area + $area}]
  }
}
set planned_cell_area [expr {$cell_area * $cell_growth}]

# Taps stand every 2 x tap_distance along each row, so they take a fixed share of the rows beside the macros.
set tap_master [[ord::get_db] findMaster $tap_cell]
set tap_share [expr {[to_um [$tap_master getWidth]] / (2.0 * $tap_distance)}]
lassign $core_box core_x core_y core_right core_top
lassign $die_box die_x die_y die_width die_height
set core_area [expr {($core_right - $core_x) * ($core_top - $core_y)}]
set utilisation [expr {($macro_area * (1.0 - $tap_share) + $planned_cell_area) / $core_area + $tap_share}]
log_step [format "cells %.0f um2 after scan, %.0f um2 planned, taps %.1f%% of rows, macros %.0f um2" \
  $cell_area $planned_cell_area [expr {100.0 * $tap_share}] $macro_area]
log_step [format "core %.2f x %.2f um at (%.2f, %.2f), die %.2f x %.2f um, planned utilisation %.2f%%" \
  [expr {$core_right - $core_x}] [expr {$core_top - $core_y}] $core_x $core_y $die_width $die_height \
  [expr {100.0 * $utilisation}]]

# Stop when the netlist no longer fits the frozen outline
lassign $utilisation_band low high
if {$utilisation < $low || $utilisation > $high} {
  error [format "planned utilisation %.2f%% lies outside %.1f to %.1f%% of the frozen core" \
    [expr {100.0 * $utilisation}] [expr {100.0 * $low}] [expr {100.0 * $high}]]
}
initialize_floorplan -site $site_name \
  -die_area $die_box \
  -core_area $core_box
source $env(FLOW_HOME)/platforms/sky130hd/make_tracks.tcl

# Place the macros
# North macros keep R0 and south macros take MX, so that port 0 on the master's lower edge faces the
# central band. Rows are snapped to the SRAM edge grid, away from the core edge.
proc snap_down {value pitch offset} { expr {floor(($value - $offset) / $pitch) * $pitch + $offset} }
proc snap_up {value pitch offset} { expr {ceil(($value - $offset) / $pitch) * $pitch + $offset} }
proc snap_site_up {value} { expr {$::core_x + ceil(($value - $::core_x) / $::site_width - 1e-9) * $::site_width} }
proc snap_site_down {value} { expr {$::core_x + floor(($value - $::core_x) / $::site_width + 1e-9) * $::site_width} }

set centre_x [expr {($core_x + $core_right) / 2.0}]
foreach {ending row column} $macro_plan {
  set inst {}
  foreach master $macro_masters {
    if {![catch {find_macro $master $ending} found]} { set inst $found }
  }
  if {$inst eq {}} { error "no macro instance named like $ending" }
  set width [to_um [[$inst getMaster] getWidth]]
  set height [to_um [[$inst getMaster] getHeight]]
  switch $column {
    west         { set x [snap_site_up [expr {$core_x + $macro_inset}]] }
    east         { set x [snap_site_down [expr {$core_right - $macro_inset - $width}]] }
    centre_left  { set x [snap_site_down [expr {$centre_x - $macro_gap / 2.0 - $width}]] }
    centre_right { set x [snap_site_up [expr {$centre_x + $macro_gap / 2.0}]] }
  }
  if {$row eq "north"} {
    set top [snap_down [expr {$core_top - $macro_inset}] $sram_edge_pitch $sram_edge_offset]
    set y [expr {$top - $height}]
    set orient R0
  } else {
    set y [snap_up [expr {$core_y + $macro_inset}] $sram_edge_pitch $sram_edge_offset]
    set orient MX
  }
  log_step [format "place %s at (%.3f, %.3f) %s" [$inst getName] $x $y $orient]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  dict set placed_macros $ending [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
}

# Check macro spacing
dict for {first box} $placed_macros {
  lassign $box x0 y0 x1 y1
  if {$x0 < $core_x || $y0 < $core_y || $x1 > $core_right || $y1 > $core_top} {
    error "$first lies outside the core"
  }
  dict for {second other} $placed_macros {
    if {$first eq $second} continue
    lassign $other u0 v0 u1 v1
    set gap_x [expr {max($u0 - $x1, $x0 - $u1)}]
    set gap_y [expr {max($v0 - $y1, $y0 - $v1)}]
    if {max($gap_x, $gap_y) < $macro_gap - 0.01} {
      error [format "%s and %s are %.2f um apart" $first $second [expr {max($gap_x, $gap_y)}]]
    }
  }
}

# Keep placement out of the channels beside the SRAMs
# Soft blockages cover the channel inside each pair and the strips between the macro rows and the core
# edges; the placer leaves them free and repair may still put buffers there.
proc soft_blockage {x0 y0 x1 y1} {
  set blockage [odb::dbBlockage_create [block] [um $x0] [um $y0] [um $x1] [um $y1]]
  $blockage setSoft
}
set channel_pairs {u_fft_ram0_0 u_fft_ram0_1 u_fft_ram1_0 u_fft_ram1_1}
if {[info exists macro_channel_keepouts]} { lappend channel_pairs {*}$macro_channel_keepouts }
foreach {left right} $channel_pairs {
  lassign [dict get $placed_macros $left] x0 y0 x1 y1
  lassign [dict get $placed_macros $right] u0 v0 u1 v1
  soft_blockage $x1 [expr {max($y0, $v0)}] $u0 [expr {min($y1, $v1)}]
}
dict for {ending box} $placed_macros {
  lassign $box x0 y0 x1 y1
  if {$y1 > ($core_y + $core_top) / 2.0} {
    soft_blockage $x0 $y1 $x1 $core_top
  } else {
    soft_blockage $x0 $core_y $x1 $y0
  }
}

# Place the pins
# Each edge takes its interfaces in the order given, on tracks of its layer and spaced a few tracks
# apart. West and east pins are centred on the band between the macro rows; north and south pins on the
# widest stretch of the edge that no macro faces.
set band_bottom $core_y
set band_top $core_top
dict for {ending box} $placed_macros {
  lassign $box x0 y0 x1 y1
  if {$y1 < ($core_y + $core_top) / 2.0} { set band_bottom [expr {max($band_bottom, $y1)}] }
  if {$y0 > ($core_y + $core_top) / 2.0} { set band_top [expr {min($band_top, $y0)}] }
}

proc free_stretch {side} {
  set edges [list $::core_x $::core_right]
  dict for {ending box} $::placed_macros {
    lassign $box x0 y0 x1 y1
    set faces [expr {$side eq "north" ? $y1 > ($::core_y + $::core_top) / 2.0 : $y1 < ($::core_y + $::core_top) / 2.0}]
    if {$faces} { lappend edges $x0 $x1 }
  }
  set edges [lsort -real $edges]
  set best {0 0}
  foreach {start end} $edges {
    if {$end - $start > [lindex $best 1] - [lindex $best 0] + 0.01} { set best [list $start $end] }
  }
  return $best
}

proc port_bits {interface} {
  set bits {}
  foreach bterm [[block] getBTerms] {
    set name [$bterm getName]
    if {$name eq $interface} { lappend bits [list -1 $name] }
    if {[regexp "^[string map {[ \\[ ] \\]} $interface]\\\[(\[0-9\]+)\\\]$" $name -> index]} {
      lappend bits [list $index $name]
    }
  }
  if {![llength $bits]} { error "no port named $interface" }
  return [lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }]
}

proc track_pitch {layer} {
  set tech_layer [[[ord::get_db] getTech] findLayer $layer]
  set grid [[block] findTrackGrid $tech_layer]
  return [to_um [lindex [expr {[$tech_layer getDirection] eq "HORIZONTAL" ? [$grid getGridY] : [$grid getGridX]}] 1]]
}

foreach {side layer interfaces} $pin_plan {
  set names {}
  foreach interface $interfaces { lappend names {*}[port_bits $interface] }
  set pitch [expr {[track_pitch $layer] * $pin_pitch_tracks}]
  set span [expr {$pitch * ([llength $names] - 1)}]
  switch $side {
    west - east {
      set centre [expr {($band_bottom + $band_top) / 2.0}]
      set position [expr {$centre + $span / 2.0}]
      set step [expr {-$pitch}]
      set fixed [expr {$side eq "west" ? 0.0 : $die_width}]
    }
    north - south {
      lassign [free_stretch $side] start end
      set position [expr {($start + $end) / 2.0 - $span / 2.0}]
      set step $pitch
      set fixed [expr {$side eq "south" ? 0.0 : $die_height}]
    }
  }
  log_step [format "place %d pins on the %s edge over %.1f um" [llength $names] $side $span]
  foreach name $names {
    set location [expr {$side in {west east} ? [list $fixed $position] : [list $position $fixed]}]
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

# Place the clock pins in the north channel
lassign [dict get $placed_macros u_fft_ram0_0] x0 y0 x1 y1
lassign [dict get $placed_macros u_fft_ram0_1] u0 v0 u1 v1
set pitch [expr {[track_pitch $clock_pin_layer] * $pin_pitch_tracks}]
set position [expr {($x1 + $u0) / 2.0 - $pitch * ([llength $clock_pins] - 1) / 2.0}]
log_step [format "place %d clock pins on the north edge at x %.2f" [llength $clock_pins] $position]
foreach name $clock_pins {
  place_pin -pin_name $name -layer $clock_pin_layer -location [list $position $die_height] -force_to_die_boundary
  set position [expr {$position + $pitch}]
}

# Cut rows around the macros and insert taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -halo_width_x $macro_halo -halo_width_y $macro_halo

# Build the power grid
source $block_dir/grid.tcl

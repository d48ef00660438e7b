source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/lib/kit.tcl
set_thread_count $::env(THREADS)

read_kit
read_verilog $build_dir/1_synth.v
link_design $::env(TOP)

# OUTLINE
# The die is the outline fixed at RTL freeze. The utilization it gives is reported, so that a netlist that
# has grown or shrunk shows against the plan's 46%.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} { set macro_area [expr {$macro_area + $area}] } else { set cell_area [expr {$cell_area + $area}] }
}
set core_width [expr {$die_width - 2 * $core_margin_x}]
set core_height [expr {$die_height - 2 * $core_margin_y}]
puts [format "cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

set north_roles {u_sb0 u_pb0 u_pb1 u_cb0}
set south_roles {u_sb1 u_pb2 u_pb3 u_cb1}

initialize_floorplan -site unithd \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
make_tracks
odb::dbDoubleProperty_create [ord::get_db_block] synth_cell_area $cell_area

# MACROS
# Port 0 (write data, read data 0, address 0) is on each SRAM's south edge, so the north row stays R0 and
# the south row is mirrored (MX), and both face the central band. Top edges lie 0.5 um above a multiple of
# 6.9 um (the router's gcell), so the SRAM obstructions, 0.62 um inside the outline, end below a gcell edge.
# At 0.8 um they reached into the gcells of the first pin-cell rows, which the router then closed vertically.
proc snap_top {top} {
  global macro_top_grid macro_top_offset
  return [expr {floor(($top - $macro_top_offset) / $macro_top_grid) * $macro_top_grid + $macro_top_offset}]
}

set x $macro_channel
foreach role $north_roles {
  set inst [find_sram $role]
  set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
  set top [snap_top [expr {$die_height - $macro_channel}]]
  place_macro -macro_name [$inst getName] -location [list $x [expr {$top - $height}]] -orientation R0 -exact
  set x [expr {$x + $width + $macro_channel}]
}

set x $macro_channel
foreach role $south_roles {
  set inst [find_sram $role]
  set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
  set top [expr {[snap_top [expr {$macro_channel + $height}]] + $macro_top_grid}]
  place_macro -macro_name [$inst getName] -location [list $x [expr {$top - $height}]] -orientation MX -exact
  set x [expr {$x + $width + $macro_channel}]
}

# central band between the rows
set band_low 0
set band_high $die_height
foreach role $south_roles { set band_low [expr {max($band_low, [[[find_sram $role] getBBox] yMax] / double($dbu))}] }
foreach role $north_roles { set band_high [expr {min($band_high, [[[find_sram $role] getBBox] yMin] / double($dbu))}] }

# KEEP-OUT
# The chip's process monitor sits in the north-east corner: no rows, cells or macros there, and no
# routing below met4.
set keepout [list [expr {$die_width - $keepout_size}] [expr {$die_height - $keepout_size}] $die_width $die_height]
set keepout_dbu [lmap value $keepout { expr {round($value * $dbu)} }]
odb::dbBlockage_create $block {*}$keepout_dbu
foreach layer $keepout_layers {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$keepout_dbu
}

foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= [lindex $keepout_dbu 1] || [$box xMax] <= [lindex $keepout_dbu 0]} continue
  set site [$row getSite]
  set name [$row getName]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  # one site short, since a cell's n-well reaches 0.09 um past its edge
  set sites [expr {([lindex $keepout_dbu 0] - [lindex $origin 0]) / $spacing - 1}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites $spacing
}

# CHANNELS
# Soft blockages keep global placement out of the channels between macros of a row, whose mouths
# otherwise overflow in global routing. The outer channels stay open for the port 1 capture registers.
foreach roles [list $north_roles $south_roles] {
  foreach left [lrange $roles 0 end-1] right [lrange $roles 1 end] {
    set left_box [[find_sram $left] getBBox]
    set right_box [[find_sram $right] getBBox]
    set blockage [odb::dbBlockage_create $block [$left_box xMax] [expr {max([$left_box yMin], [$right_box yMin])}] \
      [$right_box xMin] [expr {min([$left_box yMax], [$right_box yMax])}]]
    $blockage setSoft
  }
}

# PINS
# Samples enter on the west and the stream leaves on the east, both on met3 at the band's height. Clocks,
# resets, test pins and the register bus are on the south edge on met2, each group in a channel that leads
# to its logic.
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set found [lmap bterm [[ord::get_db_block] getBTerms] {
      expr {[string match $pattern [$bterm getName]] ? [$bterm getName] : [continue]}
    }]
    fail_if {![llength $found]} "no port matches $pattern"
    lappend names {*}$found
  }
  return $names
}
proc gap_between {left right} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[[[find_sram $left] getBBox] xMax] / double($dbu)}] [expr {[[[find_sram $right] getBBox] xMin] / double($dbu)}]]
}

set band_middle [expr {($band_low + $band_high) / 2}]
set side_span [expr {($band_high - $band_low) / 4}]
set band_range [format "%.2f-%.2f" [expr {$band_middle - $side_span}] [expr {$band_middle + $side_span}]]
set_io_pin_constraint -pin_names [port_names {smp_*}] -region left:$band_range
set_io_pin_constraint -pin_names [port_names {m_axis_*}] -region right:$band_range

lassign [gap_between u_pb2 u_pb3] gap_left gap_right
set_io_pin_constraint -pin_names [port_names {clk_core clk_reg core_rst_n reg_rst_n}] \
  -region [format "bottom:%.2f-%.2f" [expr {$gap_left + 15}] [expr {$gap_right - 15}]]
set_io_pin_constraint -pin_names [port_names {clk_sample sample_rst_n}] \
  -region [format "bottom:%.2f-%.2f" [expr {$core_margin_x + 10}] [expr {$macro_channel - 10}]]
lassign [gap_between u_pb3 u_cb1] gap_left gap_right
set_io_pin_constraint -pin_names [port_names {test_mode scan_en scan_in* scan_out*}] \
  -region [format "bottom:%.2f-%.2f" [expr {$gap_left + 5}] [expr {$gap_right - 5}]]
set bus_left [expr {[[[find_sram u_cb1] getBBox] xMax] / double($dbu) + 10}]
set_io_pin_constraint -pin_names [port_names {s_axil_* irq_*}] \
  -region [format "bottom:%.2f-%.2f" $bus_left [expr {$die_width - $core_margin_x - 10}]]

place_pins -hor_layers $pin_layer_side -ver_layers $pin_layer_bottom -corner_avoidance 10 -min_distance 2 -min_distance_in_tracks

# CLOCK PINS
# The clock pins move to met4, the trunk's vertical layer, so each trunk starts on its own rule without a
# met2 stub. Each keeps the place that place_pins gave it, unless that lies within 5 um of a met4 strap line.
set strap_origin [expr {[[$block getCoreArea] xMin] + $strap4_pitch / 4 * $dbu}]
foreach name {clk_core clk_reg clk_sample} {
  set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set offset [expr {fmod($x - $strap_origin, $strap4_pitch * $dbu)}]
  if {$offset < 5 * $dbu} { set x [expr {$x + 5 * $dbu}] }
  if {$offset > ($strap4_pitch - 5) * $dbu} { set x [expr {$x - 5 * $dbu}] }
  place_pin -pin_name $name -layer $clock_pin_layer -location [list [expr {$x / double($dbu)}] 0] \
    -pin_size [list [expr {2 * [[[ord::get_db_tech] findLayer $clock_pin_layer] getWidth] / double($dbu)}] 2.0] -force_to_die_boundary
}

# SCAN FLOPS
# Flops become their scan equivalents before placement, so placed timing carries the scan mux. Their scan
# enables and inputs stay open until the chains are stitched.
scan_replace
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} { incr scan_flops }
}
fail_if {$scan_flops == 0} "no scan flops after scan_replace"

# TAPS
tapcell -distance $tap_distance -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 -halo_width_x 0 -halo_width_y 0

# POWER GRID
add_global_connection -net VPWR -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net VGND -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -power VPWR -ground VGND

define_pdn_grid -name core -pins met5
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $strap4_width -pitch $strap4_pitch -offset [expr {$strap4_pitch / 4}]
add_pdn_stripe -grid core -layer met5 -width $strap5_width -pitch $strap5_pitch -offset [expr {$strap5_pitch / 4}] -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# The SRAMs' supply rings have met4 sides, which the met5 straps cross.
define_pdn_grid -name sram -macro -cells $sram_masters -halo {2 2 2 2} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}
pdngen

# CHECKS
source [file dirname [info script]]/lib/checks.tcl
check_macros $keepout_dbu
check_supplies

write_db $build_dir/2_floorplan.odb

# REPORT
set report [open $build_dir/2_floorplan.rpt w]
puts $report [format "die %.2f x %.2f um, core %.2f x %.2f um" $die_width $die_height $core_width $core_height]
puts $report [format "cell area %.0f um2, macro area %.0f um2, utilization %.1f%%" $cell_area $macro_area \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $report "scan flops $scan_flops"
puts $report [format "central band y %.2f to %.2f um" $band_low $band_high]
foreach role [concat $north_roles $south_roles] {
  set inst [find_sram $role]
  set box [$inst getBBox]
  puts $report [format "%-6s %-36s %8.2f %8.2f %8.2f %8.2f %s" $role [$inst getName] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] [$inst getOrient]]
}
close $report

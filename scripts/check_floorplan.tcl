set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/settings.tcl
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/tcr"}]
set db_file [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/3_place.odb"}]

set failures 0
proc item {name ok detail} {
  global failures
  puts [format "%-4s %-28s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} { incr failures }
}

# TARGETS
set target_utilization 0.46
set target_aspect 1.5
set target_keepout 200.0
set target_channel 60.0
set north {u_sb0 u_pb0 u_pb1 u_cb0}
set south {u_sb1 u_pb2 u_pb3 u_cb1}

# SETTINGS

# The locked outline is a goal of the limits file, read here without a TOML parser.
set limits_file $root/signoff/tcr.limits.toml
set die_area_limit ""
if {[file exists $limits_file]} {
  set file [open $limits_file]
  set text [read $file]
  close $file
  regexp {figure\s*=\s*"die_area_um2"\s*\n\s*max\s*=\s*([0-9.]+)} $text -> die_area_limit
}
item settings:outline_limit [expr {$die_area_limit ne ""}] "die_area_um2 in $limits_file: [expr {$die_area_limit eq "" ? "not found" : $die_area_limit}]"
if {$die_area_limit eq ""} { set die_area_limit 0 }
set settings_area [expr {$die_width * $die_height}]
item settings:outline [expr {$settings_area <= $die_area_limit && abs($die_width / $die_height / $target_aspect - 1) < 0.01}] \
  [format "die %.2f x %.2f um, %.0f um2" $die_width $die_height $settings_area]
item settings:keepout [expr {$keepout_size == $target_keepout && $keepout_layers eq {met1 met2 met3}}] "$keepout_size um, blocked $keepout_layers"
item settings:channel [expr {$macro_channel == $target_channel}] "macro_channel $macro_channel"
item settings:routing_layers [expr {$min_routing_layer eq "met1" && $max_routing_layer eq "met4"}] "signals $min_routing_layer to $max_routing_layer"
item settings:pin_layers [expr {$pin_layer_side eq "met3" && $pin_layer_bottom eq "met2"}] "sides $pin_layer_side, south $pin_layer_bottom"

read_db $db_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} { return [expr {$value / $::dbu}] }

# OUTLINE AND UTILIZATION
set same_die [expr {abs([um [$die dx]] - $die_width) < 0.005 && abs([um [$die dy]] - $die_height) < 0.005 && [$die xMin] == 0 && [$die yMin] == 0}]
item die_outline $same_die [format "%.2f x %.2f um, %.0f um2 (fixed %.2f x %.2f um, at most %.0f um2)" \
  [um [$die dx]] [um [$die dy]] [expr {[um [$die dx]] * [um [$die dy]]}] $die_width $die_height $die_area_limit]
set die_aspect [expr {double([$die dx]) / [$die dy]}]
item die_aspect [expr {abs($die_aspect / $target_aspect - 1) < 0.01}] [format "%.2f x %.2f um, %.3f" [um [$die dx]] [um [$die dy]] $die_aspect]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set macro_area 0.0
set cell_area 0.0
set tap_area 0.0
set srams {}
set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend srams $inst
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  set name [$master getName]
  if {[string match sky130_fd_sc_hd__sdf* $name]} { incr scan_flops }
  if {[regexp {^sky130_fd_sc_hd__(df|edf)} $name]} { incr plain_flops }
}
set property [odb::dbDoubleProperty_find $block synth_cell_area]
if {$property eq "NULL"} {
  item utilization:floorplan 0 "no synthesized cell area recorded in the database"
} else {
  set floorplan_utilization [expr {([$property getValue] + $macro_area) / $core_area}]
  item utilization:floorplan [expr {abs($floorplan_utilization - $target_utilization) < 0.005}] \
    [format "%.1f%% (synthesized cells %.0f um2, macros %.0f um2, core %.0f um2)" [expr {100 * $floorplan_utilization}] [$property getValue] $macro_area $core_area]
}
puts [format "INFO utilization now %.1f%% (cells %.0f um2, taps %.0f um2)" [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}] $cell_area $tap_area]

# KEEP-OUT
set keepout [odb::Rect]
$keepout init [expr {[$die xMax] - round($target_keepout * $dbu)}] [expr {[$die yMax] - round($target_keepout * $dbu)}] [$die xMax] [$die yMax]
proc overlaps {box} { expr {[$box xMax] > [$::keepout xMin] && [$box xMin] < [$::keepout xMax] && [$box yMax] > [$::keepout yMin] && [$box yMin] < [$::keepout yMax]} }
proc covers {box} { expr {[$box xMin] <= [$::keepout xMin] && [$box yMin] <= [$::keepout yMin] && [$box xMax] >= [$::keepout xMax] && [$box yMax] >= [$::keepout yMax]} }
set rows [llength [lmap row [$block getRows] { expr {[overlaps [$row getBBox]] ? $row : [continue]} }]]
item keepout:rows [expr {$rows == 0}] "$rows rows"
set cells [llength [lmap inst [$block getInsts] { expr {[overlaps [$inst getBBox]] ? $inst : [continue]} }]]
item keepout:instances [expr {$cells == 0}] "$cells cells or macros"
set placement_blocked 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [covers [$blockage getBBox]]} { set placement_blocked 1 }
}
item keepout:placement_blockage $placement_blocked "hard blockage over the corner"
foreach layer {met1 met2 met3} {
  set blocked 0
  foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq $layer && [covers [$obstruction getBBox]]} { set blocked 1 }
  }
  item keepout:routing_$layer $blocked "routing blockage over the corner"
}

# MACROS
proc sram {role} {
  foreach inst $::srams {
    if {[regexp "(^|\[./\])${role}\[./\]u_macro\$" [$inst getName]]} { return $inst }
  }
  return ""
}
set band_low 0
set band_high [$die yMax]
foreach roles [list $north $south] orient {R0 MX} side {north south} {
  set previous_edge [$die xMin]
  foreach role $roles {
    set inst [sram $role]
    if {$inst eq ""} { item macro:$role 0 "not found"; continue }
    set box [$inst getBBox]
    set top [um [$box yMax]]
    set steps [expr {($top - $macro_top_offset) / $macro_top_grid}]
    set problems {}
    if {[$inst getOrient] ne $orient} { lappend problems "orientation [$inst getOrient]" }
    if {abs($steps - round($steps)) > 1e-4} { lappend problems [format "top edge %.3f off the 6.9 um grid" $top] }
    if {abs([um [expr {[$box xMin] - $previous_edge}]] - $target_channel) > 0.01} { lappend problems "channel to the west [um [expr {[$box xMin] - $previous_edge}]] um" }
    if {$side eq "north"} {
      if {[um [expr {[$die yMax] - [$box yMax]}]] < $target_channel} { lappend problems "closer than the channel to the north edge" }
      if {[overlaps $box] || [um [expr {[$keepout xMin] - [$box xMax]}]] < $target_channel} { lappend problems "within a channel of the keep-out" }
      set band_high [expr {min($band_high, [$box yMin])}]
    } else {
      if {[um [$box yMin]] < $target_channel} { lappend problems "closer than the channel to the south edge" }
      set band_low [expr {max($band_low, [$box yMax])}]
    }
    item macro:$role [expr {![llength $problems]}] [format "%s %s at (%.2f, %.2f) %s %s" [$inst getName] [[$inst getMaster] getName] \
      [um [$box xMin]] [um [$box yMin]] [$inst getOrient] [join $problems ", "]]
    set previous_edge [$box xMax]
  }
}

# PINS
proc gap {left right} { list [[[sram $left] getBBox] xMax] [[[sram $right] getBBox] xMin] }
set pin_rules [list \
  {smp_*} left met3 [list $band_low $band_high] \
  {m_axis_*} right met3 [list $band_low $band_high] \
  {clk_core clk_reg} bottom met4 [gap u_pb2 u_pb3] \
  {core_rst_n reg_rst_n} bottom met2 [gap u_pb2 u_pb3] \
  {clk_sample} bottom met4 [list [$die xMin] [[[sram u_sb1] getBBox] xMin]] \
  {sample_rst_n} bottom met2 [list [$die xMin] [[[sram u_sb1] getBBox] xMin]] \
  {test_mode scan_en scan_in* scan_out*} bottom met2 [gap u_pb3 u_cb1] \
  {s_axil_* irq_*} bottom met2 [list [[[sram u_cb1] getBBox] xMax] [$die xMax]]]
set unplaced [lmap bterm [$block getBTerms] { expr {[$bterm getSigType] in {POWER GROUND} ? [continue] : [$bterm getName]} }]
foreach {patterns edge layer span} $pin_rules {
  set count 0
  set wrong {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![llength [lmap pattern $patterns { expr {[string match $pattern $name] ? 1 : [continue]} }]]} continue
    set unplaced [lsearch -all -inline -not -exact $unplaced $name]
    incr count
    set pins [$bterm getBPins]
    if {[llength $pins] != 1} { lappend wrong "$name has [llength $pins] pins"; continue }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set box_layer [[$box getTechLayer] getName]
    set where [dict get {left xMin right xMax bottom yMin} $edge]
    set on_edge [expr {[$box $where] == [$die $where]}]
    set along [expr {$edge eq "bottom" ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
    if {!$on_edge || $box_layer ne $layer || $along < [lindex $span 0] || $along > [lindex $span 1]} {
      lappend wrong "$name on $box_layer at [um $along] um"
    }
  }
  item pins:[lindex $patterns 0] [expr {$count > 0 && ![llength $wrong]}] \
    "$count pins, $edge edge, $layer, [um [lindex $span 0]] to [um [lindex $span 1]] um [join [lrange $wrong 0 3] {, }]"
}
item pins:all_assigned [expr {![llength $unplaced]}] "[llength $unplaced] ports outside every group [lrange $unplaced 0 5]"

foreach net {VPWR VGND} {
  set layers {}
  set bterm [$block findBTerm $net]
  if {$bterm ne "NULL"} {
    foreach bpin [$bterm getBPins] { foreach box [$bpin getBoxes] { dict set layers [[$box getTechLayer] getName] 1 } }
  }
  item pins:$net [expr {[dict keys $layers] eq "met5"}] "supply pins on [dict keys $layers]"
}

# ROUTING AND GRID LAYERS
# Straps and rails only; the landing pads of via stacks are short.
set grid_layers {}
set signal_wires 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && max([$box getDX], [$box getDY]) > 10 * $dbu} { dict set grid_layers [[$box getTechLayer] getName] 1 }
      }
    }
  } elseif {[$net getWire] ne "NULL"} {
    incr signal_wires
  }
}
set grid_layers [lsort [dict keys $grid_layers]]
item grid:layers [expr {$grid_layers eq {met1 met4 met5}}] "straps and rails on $grid_layers"
set high_pins 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > [[$tech findLayer met4] getRoutingLevel] && [$bterm getSigType] ni {POWER GROUND}} { incr high_pins }
    }
  }
}
item routing:signal_layers [expr {$high_pins == 0}] "$high_pins signal pins above met4, $signal_wires routed nets"

# SCAN
item scan:flops [expr {$scan_flops > 0 && $plain_flops == 0}] "$scan_flops scan flops, $plain_flops plain flops"

# FINAL LAYOUT
# Chains and wiring exist from the scan and routing stages on, so a placed database checks only the above.
set final [expr {[info exists ::env(CHECK_STAGE)] && $::env(CHECK_STAGE) eq "final"}]
if {!$final} {
  puts "INFO chains, wiring in the keep-out and signal layers are checked on the final layout only (CHECK_STAGE=final)"
  puts "check_floorplan: $failures failed"
  exit [expr {$failures ? 1 : 0}]
}
if {![info exists ::env(BUILD_DIR)]} { set ::env(BUILD_DIR) $build_dir }
source $root/flow/lib/kit.tcl
source $root/flow/lib/scan.tcl
source $root/flow/lib/clock.tcl

# Each chain is followed from its scan input through buffers and delay cells to the next SCD pin.
proc next_scan_flop {net} {
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} { return [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SCD"} { return [list flop $inst] }
      if {[regexp {__(buf|dlygate|dlymetal|clkbuf|clkdlybuf)} $master]} {
        lappend queue [[$inst findITerm X] getNet]
      }
    }
  }
  return {}
}
set stitched {}
set domains {}
set chain_count 0
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
  incr chain_count
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set flops {}
  set ending ""
  while {1} {
    lassign [next_scan_flop $net] kind found
    if {$kind ne "flop"} { set ending $found; break }
    if {[dict exists $stitched [$found getName]]} { set ending "a loop at [$found getName]"; break }
    dict set stitched [$found getName] $index
    lappend flops $found
    set net [[$found findITerm Q] getNet]
    if {$net eq "NULL"} { set ending "an unconnected Q"; break }
  }
  set clocks [lsort -unique [lmap inst $flops { clock_source [$inst findITerm CLK] }]]
  set last [lindex $flops end]
  set problems {}
  if {$ending ne "scan_out\[$index\]"} { lappend problems "ends at $ending" }
  if {[llength $clocks] != 1} { lappend problems "clocks $clocks" }
  if {$last ne "" && [synchronizer_stage $last]} { lappend problems "last flop [$last getName] is a synchronizer's first stage" }
  dict lappend domains [lindex $clocks 0] [llength $flops]
  item scan:chain_$index [expr {[llength $flops] > 0 && ![llength $problems]}] "[llength $flops] flops on [join $clocks]; [join $problems {, }]"
}
item scan:chains [expr {$chain_count == 8}] "$chain_count chains"
item scan:coverage [expr {[dict size $stitched] == $scan_flops}] "[dict size $stitched] of $scan_flops scan flops in a chain"
dict for {clock sizes} $domains {
  set sorted [lsort -integer $sizes]
  item scan:balance_$clock [expr {[lindex $sorted end] - [lindex $sorted 0] <= 1}] "[llength $sizes] chains of $sizes flops"
}

# No wire below met4 in the keep-out, and no signal wire above met4.
set low_layers {met1 met2 met3}
set inside 0
set high 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} continue
        if {[[$box getTechLayer] getName] in $low_layers && [overlaps $box]} { incr inside }
      }
    }
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach segment [wire_segments $wire] {
    lassign $segment layer x0 y0 x1 y1
    if {$layer ni {li1 met1 met2 met3 met4}} { incr high }
    if {$layer in $low_layers && $x1 > [$keepout xMin] && $x0 < [$keepout xMax] && $y1 > [$keepout yMin] && $y0 < [$keepout yMax]} { incr inside }
  }
}
item keepout:wiring [expr {$inside == 0}] "$inside wire segments on met1 to met3 inside the keep-out"
item routing:signal_wires [expr {$high == 0}] "$high signal wire segments above met4"

puts "check_floorplan: $failures failed"
exit [expr {$failures ? 1 : 0}]

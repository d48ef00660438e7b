source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/lib/kit.tcl
source [file dirname [info script]]/lib/timing.tcl
source [file dirname [info script]]/lib/checks.tcl
source [file dirname [info script]]/lib/layout.tcl
source [file dirname [info script]]/lib/clock.tcl
source [file dirname [info script]]/lib/trunk.tcl
set_thread_count $::env(THREADS)

load_stage $build_dir/4_scan.odb func
set block [ord::get_db_block]

# STRIPS BEHIND THE MACROS
# The rows between each SRAM and the die edge lead nowhere but round the macro. Buffers that the resizer
# legalizes there pull their wires straight across the SRAM, where global routing has no capacity, so those
# rows are cut back to the channels, their taps removed and their cells moved out before the tree is built.
# The band of rows next to the macro that holds its pin cells is kept, one row beyond the farthest of them:
# cut with the rest in run back-3, it sent the port-1 read-data gates up to 300 um away from their pins.
set core [$block getCoreArea]
set row_height [expr {round(2.72 * [$block getDbUnitsPerMicron])}]
set pin_cells [sram_pin_cells]
set strips {}
set bands {}
foreach inst [sram_instances] {
  set box [$inst getBBox]
  set south [expr {[$box yMin] - [$core yMin] < [$core yMax] - [$box yMax]}]
  set band $row_height
  foreach cell $pin_cells {
    set cell_box [$cell getBBox]
    if {[$cell_box xMax] <= [$box xMin] || [$cell_box xMin] >= [$box xMax]} continue
    if {$south && [$cell_box yMax] <= [$box yMin]} {
      set band [expr {max($band, [$box yMin] - [$cell_box yMin] + $row_height)}]
    } elseif {!$south && [$cell_box yMin] >= [$box yMax]} {
      set band [expr {max($band, [$cell_box yMax] - [$box yMax] + $row_height)}]
    }
  }
  lappend bands [format "%s %.1f" [$inst getName] [expr {double($band) / [$block getDbUnitsPerMicron]}]]
  if {$south} {
    lappend strips [list [$box xMin] [$core yMin] [$box xMax] [expr {[$box yMin] - $band}]]
  } else {
    lappend strips [list [$box xMin] [expr {[$box yMax] + $band}] [$box xMax] [$core yMax]]
  }
}
puts "rows kept behind each SRAM for its pin cells (um): [join $bands {, }]"
foreach strip $strips {
  lassign $strip x0 y0 x1 y1
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $y0 || [$box yMax] > $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1} continue
    set site [$row getSite]
    set name [$row getName]
    set spacing [$row getSpacing]
    lassign [$row getOrigin] row_x row_y
    set orient [$row getOrient]
    set row_end [$box xMax]
    odb::dbRow_destroy $row
    set left [expr {($x0 - $row_x) / $spacing}]
    if {$left > 0} { odb::dbRow_create $block ${name}_west $site $row_x $row_y $orient HORIZONTAL $left $spacing }
    set start [expr {$row_x + (($x1 - $row_x + $spacing - 1) / $spacing) * $spacing}]
    set right [expr {($row_end - $start) / $spacing}]
    if {$right > 0} { odb::dbRow_create $block ${name}_east $site $start $row_y $orient HORIZONTAL $right $spacing }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} continue
    set box [$inst getBBox]
    if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} { odb::dbInst_destroy $inst }
  }
}
legalize -max_displacement {1200 100}
check_placement_but_srams
estimate_parasitics -placement

# CORE TREE
# Every clk_core sink is reached through the same stages: a clkinv_16 at the pin, five inverter levels
# (centre, branch, region, column, tap) and one leaf cell beside its sinks. A leaf is a clkbuf_8 for free
# registers and SRAM clock pins, or a copy of the clock gate for gated registers, so that no gate has a tree
# below it. The two centre inverters and the twelve branch inverters stand together at the middle of the
# sinks, and each branch drives the long wire out to one region inverter: so a net that crosses the die
# carries one load, and each centre net, which carries six, is short (two loads a branch net left 0.389 ns
# of transition against 0.4 ns in run back-14). Leaves and taps never take sinks from two regions (the
# central band, the north side and the south side), so the strips behind the macros get leaves and taps of
# their own, which their column's net reaches through the nearest channel.
set free_leaf {sky130_fd_sc_hd__clkbuf_8 14 120}  ;# cell, sinks, span (um, half perimeter of the sinks)
set gate_leaf {sky130_fd_sc_hd__sdlclkp_4 8 100}
set trunk_levels {
  tap     sky130_fd_sc_hd__clkinv_8  14 100000
  column  sky130_fd_sc_hd__clkinv_16  4 400
  region  sky130_fd_sc_hd__clkinv_16 12 0
  branch  sky130_fd_sc_hd__clkinv_16 12 0
  centre  sky130_fd_sc_hd__clkinv_16  2 0
}
set star_levels {branch centre}     ;# levels whose cells stand together at the middle of the level below
set side_tap_span 300               ;# um, leaves of one tap behind a macro row
set pin_cell sky130_fd_sc_hd__clkinv_16
set dbu [$block getDbUnitsPerMicron]
set port_net [[$block findBTerm clk_core] getNet]

# sinks by owner (a clock gate or none) and region
set groups {}
foreach iterm [$port_net getITerms] {
  fail_if {[$iterm isOutputSignal]} "clk_core is driven by [[$iterm getInst] getName]"
  set inst [$iterm getInst]
  set owner free
  set sinks [list $iterm]
  if {[regexp {__s?dlclkp_} [[$inst getMaster] getName]]} {
    set owner [$inst getName]
    set sinks {}
    foreach sink [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$sink isOutputSignal]} continue
      fail_if {[regexp {__(clk)?(buf|inv)|dlclkp} [[[$sink getInst] getMaster] getName]]} "$owner drives a clock cell"
      lappend sinks $sink
    }
  }
  foreach sink $sinks {
    lassign [$sink getAvgXY] found x y
    set x [expr {$x / double($dbu)}]
    set y [expr {$y / double($dbu)}]
    dict lappend groups [list $owner [clock_region $x $y]] [list $x $y $sink]
  }
}

# leaves
set scan_enable_port_net [[$block findBTerm scan_en] getNet]
set scan_enable_leaves {}
foreach inst [$block getInsts] {
  if {[regexp {^scan_enable_leaf_[0-9]+$} [$inst getName]]} { lappend scan_enable_leaves [list {*}[$inst getLocation] [[$inst findITerm X] getNet]] }
}
fail_if {![llength $scan_enable_leaves]} "no scan-enable leaf buffers"
# Whether a net is the scan_en port's, directly or through buffers.
proc from_scan_enable_port {net} {
  for {set step 0} {$step < 20} {incr step} {
    foreach bterm [$net getBTerms] { if {[$bterm getName] eq "scan_en"} { return 1 } }
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver eq "" || ![regexp {__(clk)?buf_[0-9]+$} [[$driver getMaster] getName]]} { return 0 }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}
proc nearest_scan_enable_leaf {x y} {
  global scan_enable_leaves dbu
  set best ""
  set best_distance 1e30
  foreach leaf $scan_enable_leaves {
    lassign $leaf lx ly net
    set distance [expr {abs($lx / double($dbu) - $x) + abs($ly / double($dbu) - $y)}]
    if {$distance < $best_distance} { set best $net; set best_distance $distance }
  }
  return $best
}
set nodes {}
set gate_used [dict create]
dict for {key items} $groups { if {[lindex $key 0] ne "free"} { dict set gate_used [lindex $key 0] 0 } }
set leaf_count 0
set gate_copies 0
dict for {key items} $groups {
  lassign $key owner region
  set index 0
  lassign [expr {$owner eq "free" ? $free_leaf : $gate_leaf}] leaf_master leaf_size leaf_span
  foreach cluster [cluster_items $items $leaf_size $leaf_span] {
    lassign [clock_site {*}[item_centroid $cluster] $region] x y
    if {$owner eq "free"} {
      set cell_name clock_leaf_$leaf_count
      set net [clock_cell $cell_name $leaf_master $x $y ""]
      set cell [$block findInst $cell_name]
      incr leaf_count
    } elseif {$index == 0 && [dict get $gate_used $owner] == 0} {
      set cell [$block findInst $owner]
      fail_if {$cell eq "NULL"} "clock gate '$owner' not found"
      dict set gate_used $owner 1
      $cell swapMaster [[ord::get_db] findMaster $leaf_master]
      $cell setLocation [expr {round($x * $dbu - [[$cell getMaster] getWidth] / 2)}] [expr {round($y * $dbu - [[$cell getMaster] getHeight] / 2)}]
      set net [[$cell findITerm GCLK] getNet]
    } else {
      set cell [odb::dbInst_create $block [[ord::get_db] findMaster $leaf_master] ${owner}_copy$gate_copies]
      $cell setLocation [expr {round($x * $dbu - [[$cell getMaster] getWidth] / 2)}] [expr {round($y * $dbu - [[$cell getMaster] getHeight] / 2)}]
      $cell setPlacementStatus PLACED
      set original [$block findInst $owner]
      [$cell findITerm GATE] connect [[$original findITerm GATE] getNet]
      # A copy's test enable comes from the nearest leaf of the scan-enable tree when its gate's is the
      # scan_en port itself: hung on the port's net, 1,063 copies made the enable 0.87 ns later at every
      # scan flop (run back-14, scan_en to u_seq.count[5]_reg -0.632 ns).
      set enable_net [[$original findITerm SCE] getNet]
      if {[from_scan_enable_port $enable_net]} { set enable_net [nearest_scan_enable_leaf $x $y] }
      [$cell findITerm SCE] connect $enable_net
      set net [odb::dbNet_create $block ${owner}_copy${gate_copies}_clock]
      $net setSigType CLOCK
      [$cell findITerm GCLK] connect $net
      incr gate_copies
    }
    foreach item $cluster {
      set iterm [lindex $item 2]
      $iterm disconnect
      $iterm connect $net
    }
    lappend nodes [list $x $y $cell $region]
    incr index
  }
}
set counts [list leaves [llength $nodes] gate_copies $gate_copies]
set level_cells [dict create leaf [lmap node $nodes { lindex $node 2 }]]
puts "clk_core: [llength $nodes] leaves, $gate_copies gate copies"

# trunk levels
# Taps take up to the given number of leaves within the span (um) in their region. Each level above has the
# given number of cells, each over an equal share of the level below, cut across the longer side.
foreach {level master size span} $trunk_levels {
  if {$level eq "tap"} {
    set partition {}
    # Clock gate copies and free leaves take separate taps: a gate copy with eight registers reaches them
    # about 0.2 ns after a free leaf with one, more than leaf sizes make up (a trial, 0.25 ns on one tap),
    # while taps of one kind are balanced by the tap's own size or one delay cell at its input.
    foreach region {C N S} {
      foreach kind {gate free} {
        set members [lmap node $nodes {
          expr {[lindex $node 3] eq $region && [regexp {dlclkp} [[[lindex $node 2] getMaster] getName]] == ($kind eq "gate") ? $node : [continue]}
        }]
        if {[llength $members]} { lappend partition {*}[cluster_items $members $size [expr {$region eq "C" ? $span : $side_tap_span}]] }
      }
    }
  } else {
    set partition [expr {$span ? [cluster_items $nodes $size $span] : [split_groups $nodes $size]}]
  }
  set next {}
  foreach group $partition {
    lassign [item_centroid [expr {$level in $star_levels ? $nodes : $group}]] x y
    set region [lindex $group 0 3]
    if {$region ne "C"} {
      # A tap of leaves behind a macro row stands at the nearest channel's mouth in the band, so its net
      # runs out through the channel and the taps above it stay in the band.
      lassign [channel_mouth $region $x] x y
    }
    lassign [clock_site $x $y C] x y
    set name clk_core_${level}_[llength $next]
    set net [clock_cell $name $master $x $y ""]
    foreach node $group { [clock_input [lindex $node 2]] connect $net }
    lappend next [list $x $y [$block findInst $name] C]
  }
  lappend counts $level [llength $next]
  dict set level_cells $level [lmap node $next { lindex $node 2 }]
  puts "clk_core: [llength $next] $level cells"
  set nodes $next
}
fail_if {[llength $nodes] > 2} "clk_core trunk ends in [llength $nodes] cells"

set port_box [lindex [[lindex [[$block findBTerm clk_core] getBPins] 0] getBoxes] 0]
set pin_net [clock_cell clk_core_pin $pin_cell [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}] \
  [expr {[$port_box yMax] / double($dbu) + 5}] $port_net]
foreach node $nodes { [clock_input [lindex $node 2]] connect $pin_net }
global_connect
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
legalize -max_displacement {400 40}

# BALANCE
# Each cell is balanced against its siblings, the cells that the same parent drives, from the leaves up: the
# middle of each sibling's earliest and latest sink is brought to the latest such middle among them, on
# placement estimates, by cell size first and then by a delay cell at the input of a sibling still early by
# more than a size step gives. Since the levels below are balanced first, one delay cell at the input of
# the highest cell whose whole subtree is early does what release 1.1 did with a delay cell at each of its
# leaves (476 of 533 delay cells at the leaves of run back-15, where each level was balanced against the
# latest cell of the whole level). The transition at a cell's loads stays under 0.36 ns on the trunk and
# 0.22 ns at the leaves (slow corner, for 150 ps at the typical one: 0.23 ns left three clock pins at 150.97
# ps on run back-14).
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set delay_cells {sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkdlybuf4s15_1 sky130_fd_sc_hd__clkdlybuf4s18_1
  sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkdlybuf4s50_1}
# A trunk cell's input is large, so the small delay cells add 0.32 to 0.47 ns there. Strong buffers give the
# smaller steps.
set trunk_delay_cells [concat {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4} $delay_cells]

# A free leaf with few sinks is early whatever its size (0.25 ns against a gate copy with eight registers on
# one tap of a trial), so an early free leaf may also take a delay buffer's master: the same cell, slower.
set slow_leaves {}
foreach family {clkdlybuf4s15 clkdlybuf4s18 clkdlybuf4s25 clkdlybuf4s50} {
  foreach size {1 2} { lappend slow_leaves sky130_fd_sc_hd__${family}_$size }
}

# The clock cell that drives a cell, through any delay cell between
proc clock_parent {cell} {
  set net [[clock_input $cell] getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver eq "" || ![regexp {_delay[0-9]*$} [$driver getName]]} { return $driver }
    set net [[clock_input $driver] getNet]
  }
}

set balance {}
set tree_delays {}
foreach level {leaf tap column region branch centre} {
  lassign [expr {$level eq "leaf" ? {0.05 0.22 0.30} : {0.03 0.36 0.12}}] tolerance max_slew min_delay
  set masters [expr {$level eq "leaf" ? $delay_cells : $trunk_delay_cells}]
  set families {}
  foreach cell [dict get $level_cells $level] { dict lappend families [clock_parent $cell] $cell }
  set resized 0
  set delays {}
  dict for {parent siblings} $families {
    if {[llength $siblings] < 2} continue
    lassign [balance_subtrees $siblings $tolerance $max_slew $masters $min_delay [expr {$level eq "leaf" ? $slow_leaves : {}}]] count target added
    incr resized $count
    lappend delays {*}$added
  }
  lappend balance $level $resized
  lappend tree_delays {*}$delays
  puts [format "clk_core balance: %d %s cells in %d families resized, %d delay cells" $resized $level [dict size $families] [llength $delays]]
}

# Siblings share their parent's net, so each cell resized or delayed moves the others, and what is left
# between families adds up level by level (0.646 ns of skew on a trial). Each level, from the top, is
# then balanced once more against the latest cell of the whole level, as in release 1.1, which now leaves
# its delay cells mostly at the upper levels.
foreach level {branch region column tap leaf} {
  lassign [expr {$level eq "leaf" ? {0.05 0.22 0.35} : {0.03 0.36 0.12}}] tolerance max_slew min_delay
  set masters [expr {$level eq "leaf" ? $delay_cells : $trunk_delay_cells}]
  lassign [balance_subtrees [dict get $level_cells $level] $tolerance $max_slew $masters $min_delay [expr {$level eq "leaf" ? $slow_leaves : {}}]] \
    resized target delays
  lappend tree_delays {*}$delays
  puts [format "clk_core balance across the level: %d %s cells resized, %d delay cells, target %.3f ns" $resized $level [llength $delays] $target]
}

# A cell sized down or given a delay cell at its input changes the transition below it, so every cell of the
# tree, from the top, takes the smallest larger size that brings its loads back under the bound.
set slew_fixes 0
foreach level {centre branch region column tap leaf} {
  set max_slew [expr {$level eq "leaf" ? 0.22 : 0.36}]
  foreach cell [concat [dict get $level_cells $level] [lmap delay $tree_delays { expr {[string match "clk_core_${level}_*" [$delay getName]] || ($level eq "leaf" && ![string match clk_core_* [$delay getName]]) ? $delay : [continue]} }]] {
    set master [[$cell getMaster] getName]
    set sizes [family_sizes $master]
    foreach larger [lrange $sizes [expr {[lsearch $sizes $master] + 1}] end] {
      if {[load_slew $cell] <= $max_slew} break
      swap_clock_cell $cell $larger
      incr slew_fixes
    }
  }
}
puts "clk_core: $slew_fixes cells sized up for transition after balancing"
lappend counts delay_cells [llength $tree_delays]
legalize

# SAMPLE CLOCK
proc place_clock_buffer {name master x y input_net} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  clock_cell $name $master [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $input_net
}
proc mean_location {iterms} {
  set xs 0.0
  set ys 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set xs [expr {$xs + $x}]
    set ys [expr {$ys + $y}]
  }
  return [list [expr {$xs / [llength $iterms]}] [expr {$ys / [llength $iterms]}]]
}
# The sample registers stand in two groups, the input FIFO by the west edge and the drop counter by the
# register interface on the east edge. Given both on one net, the tree builder put leaf buffers 500 um from
# their registers (550 ps of clock transition at the typical corner, run back-3). Each half of the die gets a
# leaf net of its own instead, the east one fed by repeaters every 600 um, and the builder works below them.
set sample_net [[$block findBTerm clk_sample] getNet]
set die [$block getDieArea]
set die_middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
set sample_groups {west {} east {}}
foreach iterm [$sample_net getITerms] {
  fail_if {[$iterm isOutputSignal]} "clk_sample is driven by [[$iterm getInst] getName]"
  dict lappend sample_groups [expr {[lindex [$iterm getAvgXY] 1] < $die_middle_x ? "west" : "east"}] $iterm
}
set sample_leaf_nets {}
set sample_repeaters 0
foreach side {west east} {
  set sinks [dict get $sample_groups $side]
  if {![llength $sinks]} continue
  lassign [mean_location $sinks] leaf_x($side) leaf_y($side)
  set input_net $sample_net
  if {$side eq "east" && [info exists leaf_x(west)]} {
    # along the band at the west group's height, then down or up the east channel
    set spacing [expr {600 * $dbu}]
    set legs [list [list $leaf_x(west) $leaf_y(west) $leaf_x(east) $leaf_y(west)] \
      [list $leaf_x(east) $leaf_y(west) $leaf_x(east) $leaf_y(east)]]
    set travelled 0.0
    set next $spacing
    foreach leg $legs {
      lassign $leg x0 y0 x1 y1
      set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      while {$next < $travelled + $length - $spacing / 3} {
        set fraction [expr {($next - $travelled) / double($length)}]
        set input_net [place_clock_buffer clk_sample_repeater_$sample_repeaters sky130_fd_sc_hd__clkbuf_16 \
          [expr {$x0 + $fraction * ($x1 - $x0)}] [expr {$y0 + $fraction * ($y1 - $y0)}] $input_net]
        incr sample_repeaters
        set next [expr {$next + $spacing}]
      }
      set travelled [expr {$travelled + $length}]
    }
  }
  set leaf_net [place_clock_buffer clk_sample_$side sky130_fd_sc_hd__clkbuf_16 $leaf_x($side) $leaf_y($side) $input_net]
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $leaf_net
  }
  lappend sample_leaf_nets [$leaf_net getName]
}
puts "clk_sample: [llength [dict get $sample_groups west]] sinks west, [llength [dict get $sample_groups east]] east, $sample_repeaters repeaters"

# LOCAL TREES
# Given a list of nets, the builder makes trees for those only: the register clock's port, the sample clock's
# two leaf nets and its gated nets. The core tree is complete already.
set tree_nets [list [[[$block findBTerm clk_reg] getNet] getName] {*}$sample_leaf_nets]
dict for {name kind} [clock_tree_nets clk_sample] {
  foreach iterm [[$block findNet $name] getITerms] {
    if {[$iterm isOutputSignal] && [regexp {__s?dlclkp_} [[[$iterm getInst] getMaster] getName]]} { lappend tree_nets $name }
  }
}
set tree_nets [lsort -unique $tree_nets]
puts "clock trees built below [llength $tree_nets] nets"
clock_tree_synthesis -clk_nets [join $tree_nets " "] -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -sink_clustering_enable -apply_ndr none -repair_clock_nets -dont_use_dummy_load
set_propagated_clock [all_clocks]

# The sample clock's root sits among the FIFO registers by the west edge, and the wire from its pin reached
# 1.75 ns of transition. A large buffer goes in right at the pin.
set port [$block findBTerm clk_sample]
lassign [[lindex [$port getBPins] 0] getBoxes] box
insert_buffer -net [[$port getNet] getName] -buffer_cell sky130_fd_sc_hd__clkbuf_16 -buffer_name clk_sample_pin \
  -location [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {[$box yMax] / 1000.0 + 5}]]
estimate_parasitics -placement

# REGISTER TREE
proc clock_windows {} {
  set windows {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    set times {}
    dict for {pin corners} $pins { dict for {corner time} $corners { dict lappend times $corner [sta::time_sta_ui $time] } }
    dict for {corner values} $times { dict set windows $clock $corner [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]] }
  }
  return $windows
}

proc register_window_margin {} {
  set windows [clock_windows]
  set margin inf
  foreach corner {slow fast} {
    lassign [dict get $windows clk_core $corner] core_low core_high
    lassign [dict get $windows clk_reg $corner] register_low register_high
    set margin [expr {min($margin, $register_low - $core_low, $core_high - $register_high)}]
  }
  return $margin
}

# clk_reg is divided from clk_core outside the block and arrives in phase with it, so its tree is delayed at
# the root until its registers' mean arrival comes within 0.05 ns of the core registers' at the slow corner.
set delay_cells {sky130_fd_sc_hd__clkdlybuf4s50_2 sky130_fd_sc_hd__clkdlybuf4s25_2 sky130_fd_sc_hd__clkdlybuf4s15_2 sky130_fd_sc_hd__clkbuf_4}
set tolerance 0.05
# A large buffer at the pin drives the long wire to the tree's root, and the delay cells go between the pin
# and that buffer. Driven by the last delay cell, the wire reached 2.2 ns of transition at global routing.
set port [$block findBTerm clk_reg]
lassign [[lindex [$port getBPins] 0] getBoxes] box
set location [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {[$box yMax] / 1000.0 + 5}]]
insert_buffer -net [[$port getNet] getName] -buffer_cell sky130_fd_sc_hd__clkbuf_16 -buffer_name clk_reg_pin -location $location
set gap [expr {[mean_clock_arrival clk_core slow] - [mean_clock_arrival clk_reg slow]}]
set start_gap $gap
set count 0
while {$gap > $tolerance && $count < 16} {
  insert_buffer -net [[$port getNet] getName] -buffer_cell [lindex $delay_cells 0] -buffer_name clk_reg_delay -location $location
  set name [[[lindex [[$port getNet] getITerms] 0] getInst] getName]
  set best ""
  foreach cell $delay_cells {
    replace_cell $name $cell
    estimate_parasitics -placement
    set trial [expr {[mean_clock_arrival clk_core slow] - [mean_clock_arrival clk_reg slow]}]
    if {$trial > -$tolerance} { set best $cell; set best_gap $trial; break }
  }
  if {$best eq ""} {
    remove_buffers $name
    break
  }
  set gap $best_gap
  incr count
}

# The delay cells slow down more than the core tree's buffers from the fast corner to the slow one, so a tree
# balanced at the slow corner alone reached its registers up to 0.021 ns ahead of the core tree's earliest at
# the fast corner (runs back-28 and back-29). The delay cell at the pin and the pin buffer's size are chosen
# together for the widest margin between the register tree's window and the core tree's at both corners. A
# smaller pin buffer must keep the transition at its loads within the trunk's bound, and the largest stays
# allowed, since the long wire to the tree's root is over that bound at the slow corner with any size.
set net [$port getNet]
while {1} {
  set pin_buffer [[lindex [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [continue] : $iterm} }] 0] getInst]
  if {![string match clk_reg_delay* [$pin_buffer getName]]} break
  set net [[clock_output $pin_buffer] getNet]
}
fail_if {![regexp {__clkbuf_16$} [[$pin_buffer getMaster] getName]]} "clk_reg pin buffer not found, [$pin_buffer getName] instead"
set port_cell ""
if {$count > 0} {
  set port_cell [[[lindex [[$port getNet] getITerms] 0] getInst] getName]
  set delay_choices $delay_cells
} else {
  set delay_choices {""}
}
set best_margin -inf
foreach delay_cell $delay_choices {
  if {$delay_cell ne ""} { replace_cell $port_cell $delay_cell }
  foreach size {16 8 4 2} {
    swap_clock_cell $pin_buffer sky130_fd_sc_hd__clkbuf_$size
    estimate_parasitics -placement
    set margin [register_window_margin]
    if {($size == 16 || [load_slew $pin_buffer] <= 0.36) && $margin > $best_margin} {
      set best [list $delay_cell sky130_fd_sc_hd__clkbuf_$size]
      set best_margin $margin
    }
  }
}
lassign $best delay_cell pin_master
if {$delay_cell ne ""} { replace_cell $port_cell $delay_cell }
swap_clock_cell $pin_buffer $pin_master
estimate_parasitics -placement
legalize
check_placement_but_srams
estimate_parasitics -placement

# REPORT
set report [open $build_dir/4_1_tree.rpt w]
puts $report "clk_core cells: $counts"
puts $report [format "clk_reg delay cells %d, mean arrival gap to clk_core %.3f ns before, %.3f ns after" $count $start_gap \
  [expr {[mean_clock_arrival clk_core slow] - [mean_clock_arrival clk_reg slow]}]]
foreach clock {clk_core clk_reg clk_sample} {
  puts $report [format "%-10s mean register arrival slow %.3f ns, fast %.3f ns" $clock [mean_clock_arrival $clock slow] [mean_clock_arrival $clock fast]]
}
set windows [clock_windows]
foreach corner {slow fast} {
  puts $report [format "%-5s register tree %.3f to %.3f ns inside core tree %.3f to %.3f ns" $corner {*}[dict get $windows clk_reg $corner] {*}[dict get $windows clk_core $corner]]
}
puts $report [format "clk_reg window margin to clk_core %.3f ns" [register_window_margin]]
puts $report [trunk_sink_spacing_line]
puts $report [timing_summary]
close $report
report_clock_skew -scenes slow >> $build_dir/4_1_tree.rpt
write_db $build_dir/4_1_tree.odb
